# ============================================================================
# pad_ring.py  Pad cells and bond pads of the final layout
# ============================================================================
import ast
import os
import re

import klayout.db as db

SIDES = ("west", "north", "east", "south")

# The kit's supply pad cells and the net that each one brings in
SUPPLY_PADS = {
    "sg13g2_IOPadVdd":   ("vdd", "VDD", "POWER"),
    "sg13g2_IOPadVss":   ("vss", "VSS", "GROUND"),
    "sg13g2_IOPadIOVdd": ("iovdd", "IOVDD", "POWER"),
    "sg13g2_IOPadIOVss": ("iovss", "IOVSS", "GROUND"),
}

# DEF orientations that turn a cell by a quarter
TURNED = {"W", "E", "FW", "FE"}


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stream-out numbers
# ----------------------------------------------------------------------------
# The bond pads exist only in the stream-out. Their exit length and metals are
# read from flow/gds.py itself and their size from the bond pad GDS that it
# places, so that each number stays in one place.
def stream_out_numbers(gds_script):
    """Top-level constants of flow/gds.py, with um(x) given as x in um."""
    with open(gds_script) as stream:
        tree = ast.parse(stream.read(), gds_script)
    numbers = {}
    for statement in tree.body:
        if not isinstance(statement, ast.Assign) or len(statement.targets) != 1:
            continue
        target, value = statement.targets[0], statement.value
        if (isinstance(value, ast.Call) and isinstance(value.func, ast.Name)
                and value.func.id == "um" and len(value.args) == 1):
            value = value.args[0]
        try:
            value = ast.literal_eval(value)
        except (ValueError, TypeError):
            continue
        if isinstance(target, ast.Name):
            numbers[target.id] = value
        elif isinstance(target, ast.Tuple) and isinstance(value, tuple) and len(value) == len(target.elts):
            for element, item in zip(target.elts, value):
                if isinstance(element, ast.Name):
                    numbers[element.id] = item
    for name in ("EXIT", "METAL", "DRAWING"):
        if name not in numbers:
            raise LayoutError(f"{gds_script} sets no {name} at its top level")
    return numbers


def bond_pad(gds_script, bondpad_gds):
    """Size, exit length and metals of the bond pad, as the stream-out places it."""
    numbers = stream_out_numbers(gds_script)
    layout = db.Layout()
    layout.read(bondpad_gds)
    cell = layout.top_cell()
    if cell is None or cell.bbox().empty():
        raise LayoutError(f"{bondpad_gds} holds no bond pad")
    box = cell.bbox()
    if box.width() != box.height():
        raise LayoutError(f"{bondpad_gds} gives a bond pad of {box.width()} by {box.height()} nm")
    metals = []
    for name, number in numbers["METAL"].items():
        index = layout.find_layer(number, numbers["DRAWING"])
        if index is not None and cell.bbox(index) == box:
            metals.append(name)
    if not metals:
        raise LayoutError(f"{bondpad_gds} has no metal over the whole pad")
    return {"size": box.width() * layout.dbu, "exit": float(numbers["EXIT"]), "metals": metals}


# ----------------------------------------------------------------------------
# Pad cells from the DEF
# ----------------------------------------------------------------------------
def cell_sizes(lef):
    sizes, macro = {}, None
    with open(lef) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def kit_io_lef():
    if not os.environ.get("PDK_ROOT"):
        raise LayoutError("PDK_ROOT is not set, so the kit's pad LEF cannot be found")
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef")


def read_pads(def_file, io_lef=None):
    """Die side and every pad cell with its box, side, place and pin."""
    sizes = cell_sizes(io_lef or kit_io_lef())
    units = die = design = None
    pads, pins, pad_nets = [], {}, {}
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    net_name = None
    with open(def_file) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN":
                design = fields[1]
            elif fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                die = [int(fields[i]) for i in (2, 3, 6, 7)]
            elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                section = fields[0]
            elif fields[0] == "END":
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    pads.append({"instance": name, "cell": master, "x": int(x), "y": int(y), "orient": orient})
            elif section == "PINS" and fields[0] == "-":
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                pins[fields[1]] = direction.group(1).lower() if direction else None
            elif section == "NETS":
                if fields[0] == "-":
                    net_name = fields[1]
                for instance in re.findall(r"\(\s*(\S+)\s+pad\s*\)", line):
                    pad_nets[instance] = net_name
    if units is None or die is None or design is None:
        raise LayoutError(f"{def_file} gives no design name, units or die area")
    if die[0] != 0 or die[1] != 0 or die[2] != die[3]:
        raise LayoutError(f"{def_file} has a die of {die}, not a square from the origin")
    side = die[2] / units

    for pad in pads:
        if pad["cell"] not in sizes:
            raise LayoutError(f"{io_lef} has no size for {pad['cell']}")
        width, height = sizes[pad["cell"]]
        if pad["orient"] in TURNED:
            width, height = height, width
        left, bottom = pad["x"] / units, pad["y"] / units
        pad["box"] = (left, bottom, left + width, bottom + height)

        # The side is the one whose die edge lies nearest, as in the stream-out
        gaps = {"west": left, "east": side - (left + width), "south": bottom, "north": side - (bottom + height)}
        pad["side"] = min(gaps, key=gaps.get)

        if pad["cell"] in SUPPLY_PADS:
            pad["pin"], pad["net"], pad["use"] = SUPPLY_PADS[pad["cell"]]
            pad["direction"] = "supply"
        else:
            net = pad_nets.get(pad["instance"])
            if net is None or net not in pins:
                raise LayoutError(f"pad {pad['instance']} has no port on its pad pin")
            pad["pin"] = pad["net"] = net
            pad["use"] = "SIGNAL"
            pad["direction"] = pins[net]

    # Places count from the south end of the west and east sides and from the
    # west end of the north and south sides
    for name in SIDES:
        row = [pad for pad in pads if pad["side"] == name]
        axis = 1 if name in ("west", "east") else 0
        row.sort(key=lambda pad: pad["box"][axis])
        for place, pad in enumerate(row, 1):
            pad["place"] = place
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), pad["place"]))
    return {"design": design, "side": side, "pads": pads}


def add_bond_pads(ring, bond):
    """Bond pad box of every pad, placed as flow/gds.py places it."""
    half = bond["size"] / 2
    exit_length = bond["exit"]
    for pad in ring["pads"]:
        left, bottom, right, top = pad["box"]
        x, y = (left + right) / 2, (bottom + top) / 2
        if pad["side"] == "west":
            x = left - exit_length - half
        elif pad["side"] == "east":
            x = right + exit_length + half
        elif pad["side"] == "south":
            y = bottom - exit_length - half
        else:
            y = top + exit_length + half
        pad["bond_centre"] = (x, y)
        pad["bond_box"] = (x - half, y - half, x + half, y + half)
        if min(pad["bond_box"]) < 0 or max(pad["bond_box"]) > ring["side"]:
            raise LayoutError(f"the bond pad of {pad['instance']} leaves the die")
    return ring
