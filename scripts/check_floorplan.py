#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

SCAN_CHAINS = 8
RETIME_FLOP = re.compile(r"u_core\.u_scan_control\.gen_chain\[\d+\]\.u_retime")

# Side that each SRAM's signal pins face, by instance name
PIN_SIDES = {
    "u_mask_a_main": "north",
    "u_mask_b_main": "north",
    "u_mask_a_tail": "south",
    "u_mask_b_tail": "south",
    "u_line_buffer": "north",
    "u_context_state": "north",
    "u_input_fifo_ram": "east",
    "u_output_fifo_ram": "west",
}

# DEF orientation as a map of (x, y) about the cell center
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(path):
    """Evaluate the flow settings in tclsh and return their variables."""
    read_text(path)
    script = (
        "source [lindex $argv 0]\n"
        "foreach name [info vars] {\n"
        "    if {$name in {argv argv0 argc env tcl_interactive auto_path errorCode errorInfo"
        " tcl_library tcl_patchLevel tcl_version tcl_pkgPath tcl_platform}} continue\n"
        "    if {[array exists $name]} continue\n"
        "    puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=script,
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"cannot evaluate {path} in tclsh: {error}")
    if result.returncode != 0:
        raise Unreadable(f"cannot evaluate {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.replace("{", " ").replace("}", " ").split()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters, sites):
    text = read_text(path)
    macro = None
    pin = None
    layer = None
    site = None
    in_properties = False
    for raw in text.splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        if in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "SITE" and macro is None and len(words) == 2:
            site = words[1]
            continue
        if words[0] == "SIZE" and macro is None and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
            site = None
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = macro
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
            pin = None
            continue
        if words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            pin = None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    text = read_text(path)
    design = {"units": 1000.0, "die": None, "rows": [], "components": {},
              "blockages": [], "pins": {}, "wire_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path} has no UNITS line")
    scale = float(units.group(1))
    design["units"] = scale

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Unreadable(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) / scale
                component["y"] = int(words[index + 3]) / scale
                component["orient"] = words[index + 5]
        design["components"][name.replace("\\", "")] = component

    for statement in section("BLOCKAGES").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT":
            continue
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        for index in range(0, len(numbers) - 3, 4):
            design["blockages"].append(tuple(numbers[index:index + 4]))

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
        design["pins"][words[1]] = layers

    nets = section("NETS")
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", nets))
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def footprint(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_side(master, orient):
    """Side that a macro's signal pins face after its DEF orientation."""
    width, height = master["size"]
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2 - width / 2)
            ys.append((y0 + y1) / 2 - height / 2)
    if not xs:
        return None
    x, y = ORIENTATIONS[orient](sum(xs) / len(xs), sum(ys) / len(ys))
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def flop_cells(liberty_path):
    """Flip-flop cell names of a Liberty file, and those that have scan."""
    text = read_text(liberty_path)
    flops, scan = set(), set()
    cells = re.split(r"\n\s*cell\s*\(\s*\"?", text)[1:]
    for cell in cells:
        name = re.match(r"[A-Za-z0-9_]+", cell).group(0)
        if re.search(r"\bff\s*\(", cell):
            flops.add(name)
            if re.search(r"\btest_cell\s*\(", cell):
                scan.add(name)
    if not flops:
        raise Unreadable(f"{liberty_path} defines no flip-flop")
    return flops, scan


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(arguments):
    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    settings = read_settings(arguments.settings)
    for name in ("core_utilization", "macro_halo", "signal_layer_min", "signal_layer_max",
                 "tech_lef", "stdcell_lef", "io_lef", "sram_lefs", "stdcell_slow",
                 "pads_west", "pads_north", "pads_east", "pads_south"):
        if name not in settings:
            raise Unreadable(f"{arguments.settings} does not set {name}")

    masters, sites = {}, {}
    for path in [settings["tech_lef"], settings["stdcell_lef"], settings["io_lef"]] + \
            tcl_list(settings["sram_lefs"]):
        read_lef(path, masters, sites)

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    def master_of(component, where):
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"{where}: master {component['master']} is in no LEF")
        return master

    # Utilization at the floorplan
    if not floorplan["rows"]:
        raise Unreadable(f"{arguments.floorplan} has no rows")
    row_height = {site: size[1] for site, size in sites.items()}
    core = (min(row[1] for row in floorplan["rows"]),
            min(row[2] for row in floorplan["rows"]),
            max(row[1] + row[3] * row[4] for row in floorplan["rows"]),
            max(row[2] + row_height.get(row[0], 0.0) for row in floorplan["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in floorplan["components"].values():
        master = master_of(component, arguments.floorplan)
        if master["class"].startswith(("CORE", "BLOCK")):
            used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["core_utilization"])
    # A frozen outline keeps its core whatever the netlist's area, so the
    # core is held to it and the utilization only reported
    if "frozen_outline" in settings:
        frozen = [float(value) for value in tcl_list(settings["frozen_outline"])]
        width, height = core[2] - core[0], core[3] - core[1]
        if len(frozen) != 3:
            raise Unreadable(f"{arguments.settings}: frozen_outline needs core width, core height and die side")
        if abs(width - frozen[0]) > 0.01 or abs(height - frozen[1]) > 0.01:
            fail(f"core at the floorplan is {width:.2f} x {height:.2f} um, frozen outline "
                 f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
        else:
            notes.append(f"core {width:.2f} x {height:.2f} um as frozen, utilization at the "
                         f"floorplan {utilization:.2f}%")
    elif abs(utilization - target) > arguments.tolerance:
        fail(f"utilization at the floorplan is {utilization:.2f}%, target {target:.2f}% "
             f"within {arguments.tolerance} points")
    else:
        notes.append(f"utilization at the floorplan {utilization:.2f}% (target {target:.2f}%)")

    # Macros: inside the core, apart, oriented as planned, each in its keep-out
    before = len(failures)
    halo = float(settings["macro_halo"])
    macros = {}
    for name, component in placed["components"].items():
        master = master_of(component, arguments.placed)
        if master["class"].startswith("BLOCK"):
            if component["status"] == "UNPLACED":
                fail(f"macro {name} is not placed")
                continue
            macros[name] = (component, master)
    keepouts = []
    for key, side in PIN_SIDES.items():
        found = [name for name in macros if re.search(rf"(^|\.){key}(\.|$)", name)]
        if len(found) != 1:
            fail(f"{len(found)} placed macros match {key}, expected one")
            continue
        name = found[0]
        component, master = macros[name]
        box = footprint(component, master)
        if not contains(core, box):
            fail(f"macro {key} at {box} lies outside the core {core}")
        facing = pin_side(master, component["orient"])
        if facing != side:
            fail(f"macro {key} is placed {component['orient']}, so its pins face {facing}, "
                 f"planned {side}")
        keepout = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                   min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        keepouts.append((key, keepout))
        if not any(contains(blockage, keepout) for blockage in placed["blockages"]):
            fail(f"macro {key} has no placement blockage over its {halo:g} um halo")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(footprint(*macros[first]), footprint(*macros[second])):
                fail(f"macros {first} and {second} overlap")
    if len(failures) == before:
        notes.append(f"{len(keepouts)} macros inside the core, apart, oriented as planned, "
                     f"each with a {halo:g} um keep-out")
    before = len(failures)

    # No cell inside a keep-out
    intruders = 0
    for name, component in placed["components"].items():
        master = master_of(component, arguments.placed)
        if not master["class"].startswith("CORE") or component["status"] == "UNPLACED":
            continue
        box = footprint(component, master)
        for key, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies in the keep-out of {key}")
    if intruders > 5:
        fail(f"{intruders - 5} more cells lie in macro keep-outs")
    unplaced = [name for name, component in placed["components"].items()
                if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")
    if len(failures) == before:
        notes.append("every instance placed, none in a macro keep-out")

    before = len(failures)

    # Pads on their sides, in pinout order
    die = placed["die"]
    for side in ("west", "north", "east", "south"):
        expected = tcl_list(settings[f"pads_{side}"])
        positions = []
        for name in expected:
            component = placed["components"].get(name)
            if component is None or component["status"] == "UNPLACED":
                fail(f"pad {name} is not placed")
                continue
            box = footprint(component, master_of(component, arguments.placed))
            distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                         "south": box[1] - die[1], "north": die[3] - box[3]}
            actual = min(distances, key=distances.get)
            if actual != side:
                fail(f"pad {name} stands on the {actual} side, planned {side}")
            along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
            positions.append((along, name))
        order = [name for _, name in sorted(positions)]
        if order != [name for name in expected if name in order]:
            fail(f"{side} pads are in the order {' '.join(order)}")
    if len(failures) == before:
        notes.append("every pad on its side, in pinout order")

    before = len(failures)

    # Routing layers
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail(f"signal routing layers {low} to {high} leave Metal1 to Metal5")
    elif SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        fail(f"signal routing layers {low} to {high} are reversed")
    for pin, layers in placed["pins"].items():
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                fail(f"port {pin} has a shape on {layer}")
    for layer in placed["wire_layers"] - set(SIGNAL_LAYERS):
        fail(f"signal wiring on {layer}")
    if len(failures) == before:
        notes.append(f"signal routing layers {low} to {high}, port pins within Metal1 to Metal5")

    # Scan
    # Each chain ends on a plain retiming flop on the undelayed clock, which
    # only shifts and captures 0, so exactly one per chain is left without scan
    flops, scan = flop_cells(settings["stdcell_slow"])
    plain = [name for name, component in placed["components"].items()
             if component["master"] in flops and component["master"] not in scan]
    retime = [name for name in plain if RETIME_FLOP.fullmatch(name.replace("\\", ""))]
    plain = [name for name in plain if name not in retime]
    scan_count = sum(1 for component in placed["components"].values() if component["master"] in scan)
    if plain:
        fail(f"{len(plain)} flip-flops have no scan, for example {plain[0]}")
    elif scan_count == 0:
        fail("the placed design holds no scan flip-flop")
    elif len(retime) != SCAN_CHAINS:
        fail(f"{len(retime)} retiming flip-flops at the chain ends, not {SCAN_CHAINS}")
    else:
        notes.append(f"{scan_count} flip-flops with scan, {len(retime)} retiming flip-flops")

    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--placed", default="build/flow/place.def")
    parser.add_argument("--floorplan", default="build/flow/floorplan.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="allowed utilization error at the floorplan, in percentage points")
    parser.add_argument("--json", help="write the result to this file")
    arguments = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("check_floorplan: PDK_ROOT is not set", file=sys.stderr)
        return 2
    try:
        failures, notes = check(arguments)
    except Unreadable as error:
        print(f"check_floorplan: ERROR {error}", file=sys.stderr)
        return 2

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"failures": failures, "notes": notes}, handle, indent=2)
    print(f"check_floorplan: {'PASS' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
