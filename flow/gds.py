# ============================================================================
# gds.py  Stream-out with bond pads, seal ring, fill and pin labels
# ============================================================================
# klayout -n sg13g2 -zz -r flow/gds.py -rd design=DEF -rd sealring=GDS
#         -rd bondpad=GDS -rd output=GDS -rd report=FILE
import os
import sys
import time

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
started = time.time()


def log(message):
    print(f"gds: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


for name in ("design", "sealring", "bondpad", "output", "report"):
    if name not in globals():
        fail(f"-rd {name}=... is missing")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
METAL = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
DRAWING, PIN, FILLER, NOFILL, LABEL = 0, 2, 22, 23, 25
ACTIV, GATPOLY, EDGESEAL, TRANS, NO_METAL_FILL = 1, 5, 39, 26, 160


def um(value):
    return int(round(value * 1000))


# ----------------------------------------------------------------------------
# Design with the kit's cell layouts
# ----------------------------------------------------------------------------
lefs = [
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
]
cell_layouts = [
    f"{kit}/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
]
sram_dir = f"{kit}/libs.ref/sg13g2_sram"
for entry in sorted(os.listdir(f"{sram_dir}/lef")):
    macro = entry[:-4]
    if os.path.exists(f"{sram_dir}/gds/{macro}.gds"):
        lefs.append(f"{sram_dir}/lef/{entry}")
        cell_layouts.append(f"{sram_dir}/gds/{macro}.gds")

# Every path is absolute, so that vias and cells resolve wherever the DEF lies
config = db.LEFDEFReaderConfiguration()
config.map_file = f"{kit}/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = lefs
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
config.produce_pins = True
config.produce_labels = True
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config

# Design name and die from the DEF header
top_name, die_area, units = None, None, None
with open(design) as stream:
    for line in stream:
        fields = line.split()
        if line.startswith("DESIGN "):
            top_name = fields[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(fields[3])
        elif line.startswith("DIEAREA"):
            die_area = [int(fields[i]) for i in (2, 3, 6, 7)]
            break
if top_name is None or die_area is None or units is None:
    fail(f"{design} gives no design name, units or die area")

layout = db.Layout()
layout.read(design, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{design} gave no cell {top_name}")

# Library cells that the design does not use come in as further top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
log(f"read {design}, top cell {top.name}")

# A placed cell that kept no layout would go out as an empty box. Some
# leaf cells inside the SRAMs are empty in the kit itself.
missing = sorted({
    layout.cell(index).name for index in top.each_child_cell()
    if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
})
if missing:
    fail(f"no layout for {', '.join(missing)}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def region(number, datatype, cell=top):
    return db.Region(cell.begin_shapes_rec(layer(number, datatype)))


scale = 1000 // units
die = db.Box(*[value * scale for value in die_area])
report_lines = []

# ----------------------------------------------------------------------------
# Port pins
# ----------------------------------------------------------------------------
# The decks read drawn metal with a text on the label datatype in the top
# cell. Each pin shape from the DEF is copied to drawing and given a label.
ports = 0
for name, number in METAL.items():
    pin_layer = layer(number, PIN)
    for shape in top.shapes(pin_layer).each():
        if not shape.is_box() and not shape.is_polygon():
            continue
        top.shapes(layer(number, DRAWING)).insert(shape)
        ports += 1
    for shape in list(top.shapes(pin_layer).each()):
        if shape.is_text():
            top.shapes(layer(number, LABEL)).insert(shape.text)
            shape.delete()
report_lines.append(f"{'port pin shapes':<28} {ports:>10d}")
log(f"{ports} port pin shapes")

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------
# The kit's 70 um bond pad is centred on the pad pin of every pad cell and
# flattened into the top cell. It stands 7 um off the cell's outer edge, and
# the gap is bridged on each of its metals: the pad pin is only 3 um deep,
# and the kit recommends 7 um of metal where it leaves a bond pad (Pad.fR).
EXIT = um(7.0)
pads = db.Layout()
pads.read(bondpad)
pad_cell = pads.top_cell()
pad_box = pad_cell.bbox()
pad_size = pad_box.width()
half = pad_size // 2
pad_metals = [
    number for number in METAL.values()
    if pads.find_layer(number, DRAWING) is not None
    and pad_cell.bbox(pads.find_layer(number, DRAWING)) == pad_box
]
if not pad_metals:
    fail(f"{bondpad} has no metal over the whole pad")
bond_cells = {c.cell_index() for c in layout.each_cell() if c.name.startswith("sg13g2_IOPad")}
bond_count = 0
bridges = db.Region()
staging = layout.create_cell("bond_pad")
staging.copy_tree(pad_cell)
for instance in top.each_inst():
    if instance.cell_index not in bond_cells:
        continue
    box = instance.bbox()
    # The side is the one whose die edge lies nearest
    gaps = {
        "west": box.left - die.left, "east": die.right - box.right,
        "south": box.bottom - die.bottom, "north": die.top - box.top,
    }
    side = min(gaps, key=gaps.get)
    x, y = box.center().x, box.center().y
    if side == "west":
        spot = db.Point(box.left - EXIT - half, y)
        bridges.insert(db.Box(box.left - EXIT, y - half, box.left, y + half))
    elif side == "east":
        spot = db.Point(box.right + EXIT + half, y)
        bridges.insert(db.Box(box.right, y - half, box.right + EXIT, y + half))
    elif side == "south":
        spot = db.Point(x, box.bottom - EXIT - half)
        bridges.insert(db.Box(x - half, box.bottom - EXIT, x + half, box.bottom))
    else:
        spot = db.Point(x, box.top + EXIT + half)
        bridges.insert(db.Box(x - half, box.top, x + half, box.top + EXIT))
    top.insert(db.CellInstArray(staging.cell_index(),
                                db.Trans(spot - pad_box.center())))
    bond_count += 1
for instance in list(top.each_inst()):
    if instance.cell_index == staging.cell_index():
        instance.flatten()
layout.delete_cell_rec(staging.cell_index())
for number in pad_metals:
    top.shapes(layer(number, DRAWING)).insert(bridges)
report_lines.append(f"{'bond pads':<28} {bond_count:>10d}")
log(f"{bond_count} bond pads")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# Made by the kit's sealring.py for the die size and flattened here
ring = db.Layout()
ring.read(sealring)
ring_top = ring.top_cell()
if ring_top.bbox() != die:
    fail(f"seal ring {ring_top.bbox()} is not the die {die}")
staging = layout.create_cell("seal_ring")
staging.copy_tree(ring_top)
top.insert(db.CellInstArray(staging.cell_index(), db.Trans()))
for instance in list(top.each_inst()):
    if instance.cell_index == staging.cell_index():
        instance.flatten()
layout.delete_cell_rec(staging.cell_index())
# Fill keeps 5 um inside the ring, clear of its own Activ and implant
inside = region(EDGESEAL, 0).merged().holes().sized(-um(5.0))
if inside.is_empty():
    fail("the seal ring has no inner edge")
log("seal ring")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Shapes on the filler datatype in the top cell, in tiles of 400 um so that
# no layer is flattened at once. Each pattern is aligned to every free polygon
# on its own, not to one grid for the die, which packs the gaps between routes
# far better. Smaller patterns then take what the larger ones left.
TILE = 400000


def tiles(space):
    """Tiles shrunk by half the fill space, so that two tiles' fill keeps apart."""
    box = inside.bbox()
    for x in range(box.left, box.right, TILE):
        for y in range(box.bottom, box.top, TILE):
            tile = db.Box(x, y, min(x + TILE, box.right), min(y + TILE, box.top))
            yield tile.enlarged(-space // 2, -space // 2)


# A pattern lands wherever it fits best in its polygon, so the placed shapes
# are moved onto the 5 nm manufacturing grid afterwards. That move is under
# 5 nm, which every clearance below allows for.
GRID = 5


def fill(free, patterns, space):
    """Places each pattern (shapes, footprint, steps) in turn; {layer: Region}."""
    work = layout.create_cell("fill")
    cells = []
    for shapes, footprint, step_x, step_y in patterns:
        cell = layout.create_cell("fill_pattern")
        cells.append(cell.cell_index())
        for index, box in shapes:
            cell.shapes(index).insert(box)
        remaining, untouched = db.Region(), db.Region()
        work.fill_region(free, cell.cell_index(), footprint, db.Vector(step_x, 0), db.Vector(0, step_y),
                         None, remaining, db.Vector(space, space), untouched)
        free = remaining + untouched
    placed = {}
    for index in {index for shapes, *_ in patterns for index, _ in shapes}:
        placed[index] = db.Region()
        placed[index].insert(work.begin_shapes_rec(index))
        placed[index] = placed[index].snapped(GRID, GRID)
    layout.delete_cell(work.cell_index())
    for index in cells:
        layout.delete_cell(index)
    return placed


# Two free polygons can touch at a corner, and shapes placed into both can
# meet there. Those few are dropped.
def apart(placed, rule):
    return placed.not_interacting(placed.space_check(rule).polygons())


instance_outlines = db.Region()
for instance in top.each_inst():
    instance_outlines.insert(instance.bbox())
instance_outlines.merge()

# The large squares stand far enough apart to hold Metal3 and Metal4 under
# the 60% global maximum over the open areas. Smaller squares 0.6 um apart
# then go between the routes, where the logic would leave Metal1 to Metal4
# near the 25% local minimum otherwise. The first figure is both the space
# to drawn metal and the least space between fill shapes (0.42 um, TopMetal
# 3 um). Every metal also keeps 1 um from TRANS.
metal_fill = {
    "Metal1":    (0.42, [(3.5, 3.5, 1.5), (2.0, 2.0, 0.6), (1.0, 1.0, 0.6)]),
    "Metal2":    (0.42, [(3.0, 3.0, 1.2), (1.5, 1.5, 0.6), (1.0, 1.0, 0.6)]),
    "Metal3":    (0.42, [(3.0, 3.0, 1.2), (1.5, 1.5, 0.6), (1.0, 1.0, 0.6)]),
    "Metal4":    (0.42, [(3.0, 3.0, 1.6), (1.5, 1.5, 0.6), (1.0, 1.0, 0.6)]),
    "Metal5":    (0.42, [(4.0, 4.0, 2.0), (1.0, 1.0, 2.0)]),
    "TopMetal1": (3.0, [(5.0, 10.0, 3.05)]),
    "TopMetal2": (3.0, [(5.0, 10.0, 3.05)]),
}
areas = {}
total = inside.area()
for name, (clearance, sizes) in metal_fill.items():
    number = METAL[name]
    index = layer(number, FILLER)
    patterns = []
    for width, height, space in sizes:
        box = db.Box(0, 0, um(width), um(height))
        patterns.append(([(index, box)], box, um(width + space), um(height + space)))
    space = min(space for *_, space in sizes)
    filled = 0
    for window in tiles(um(space)):
        halo = window.enlarged(um(6), um(6))
        blocked = db.Region()
        for datatype in (DRAWING, PIN, NOFILL):
            blocked += db.Region(top.begin_shapes_rec_touching(layer(number, datatype), halo))
        blocked = blocked.sized(um(clearance) + GRID)
        blocked += db.Region(top.begin_shapes_rec_touching(layer(TRANS, 0), halo)).sized(um(1.0) + GRID)
        blocked += db.Region(top.begin_shapes_rec_touching(layer(NO_METAL_FILL, 0), halo))
        free = (inside & db.Region(window)) - blocked
        placed = apart(fill(free, patterns, um(space))[index], um(clearance))
        top.shapes(index).insert(placed)
        filled += placed.area()
    areas[name] = filled
    log(f"{name} fill")

# Activ and GatPoly only where no cell or bond pad lies, 1.5 um off every
# outline, which also keeps them clear of the device layers inside the cells.
# Each pattern is an Activ square with a GatPoly square 1.1 um above it,
# because the cells alone hold far less GatPoly than the 15% global minimum,
# and the smaller one takes the narrow places.
activ = layer(ACTIV, FILLER)
poly = layer(GATPOLY, FILLER)
patterns = []
for side in (3.4, 2.0):
    shapes = [(activ, db.Box(0, 0, um(side), um(side))),
              (poly, db.Box(0, um(side + 1.1), um(side), um(2 * side + 1.1)))]
    patterns.append((shapes, db.Box(0, 0, um(side), um(2 * side + 1.1)), um(side + 0.8), um(2 * side + 2.2)))
areas["Activ"] = 0
areas["GatPoly"] = 0
bond_area = region(41, 0).sized(um(5.0))
open_area = inside - instance_outlines.sized(um(1.5)) - bond_area
for window in tiles(um(1.1)):
    free = open_area & db.Region(window)
    if free.is_empty():
        continue
    placed = fill(free, patterns, um(1.1))
    crowded = placed[activ].space_check(um(0.42)).polygons()
    crowded += placed[poly].space_check(um(0.8)).polygons()
    crowded += placed[activ].separation_check(placed[poly], um(1.0)).polygons()
    for index in (activ, poly):
        kept = placed[index].not_interacting(crowded)
        top.shapes(index).insert(kept)
        areas["Activ" if index == activ else "GatPoly"] += kept.area()
log("Activ and GatPoly fill")

report_lines.append("")
report_lines.append(f"{'fill area, % of the ring':<28} {'':>10}")
for name, area in areas.items():
    report_lines.append(f"  {name:<26} {100.0 * area / total:>9.1f} %")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
layout.cleanup()
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
with open(report, "w") as stream:
    stream.write(f"{'die':<28} {die.width() / 1000:>10.1f} um\n")
    stream.write("\n".join(report_lines) + "\n")
log(f"wrote {output}")
