#!/usr/bin/env python3
# ============================================================================
# strict_antenna_report.py  Gates over the limit in an antenna report
# ============================================================================
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EXPECTED = ["Ant.a", "Ant.c"] + [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.e_{metal}" for metal in METALS]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.,; ]+)\)$")


def fail(message):
    print(f"strict_antenna: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        print("usage: strict_antenna_report.py LYRDB")
        sys.exit(2)
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a marker database")

    # Every rule of the deck must have run
    categories = {element.findtext("name", "").strip("'") for element in root.iter("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"{path} lacks the categories {' '.join(missing)}, so the deck did not finish")

    # Markers, one per gate polygon and rule
    gates = {}
    items = root.find("items")
    if items is None:
        fail(f"{path} has no items section")
    for item in items:
        category = item.findtext("category", "").strip("'")
        if not category.startswith("Ant."):
            fail(f"marker of unknown category '{category}' in {path}")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            match = VALUE.match(text)
            if not match:
                fail(f"unparsed marker value '{text}' in {path}")
            values[match.group(1)] = float(match.group(2))
        if polygon is None:
            fail(f"marker of {category} without a polygon in {path}")
        metal = max([values.get("m1_ratio", 0.0)] +
                    [number for name, number in values.items() if name.startswith("sum_m")])
        via = max([0.0] + [number for name, number in values.items() if name.startswith("sum_v")])
        entry = gates.setdefault(polygon, {"rules": set(), "metal": 0.0, "via": 0.0})
        entry["rules"].add(category)
        entry["metal"] = max(entry["metal"], metal)
        entry["via"] = max(entry["via"], via)

    # Gates of one input share every ratio, so they are listed together
    inputs = {}
    for polygon, entry in gates.items():
        key = (round(entry["metal"], 6), round(entry["via"], 6), tuple(sorted(entry["rules"])))
        inputs.setdefault(key, []).append(polygon)

    print(f"strict_antenna: {len(gates)} gate polygons over a limit, in {len(inputs)} groups of equal ratios")
    for (metal, via, rules), polygons in sorted(inputs.items(), reverse=True):
        corner = polygons[0].split(";")[0]
        print(f"  metal ratio {metal:8.1f}  via ratio {via:6.1f}  at ({corner})  "
              f"{len(polygons)} polygons  {' '.join(rules)}")
    if gates:
        worst = max(entry["metal"] for entry in gates.values())
        fail(f"{len(gates)} gate polygons over a limit, worst cumulative metal ratio {worst:.1f}")
    print("strict_antenna: pass, no gate over a limit")


if __name__ == "__main__":
    main()
