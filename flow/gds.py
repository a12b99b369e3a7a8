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

with open(design) as stream:
    for line in stream:
        if line.startswith("DESIGN "):
            top_name = line.split()[1]
            break
    else:
        fail(f"{design} names no design")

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


die = top.bbox()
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
# The kit's 70 um bond pad abuts the outer edge of every pad cell, centred on
# its pad pin, and is flattened into the top cell
pads = db.Layout()
pads.read(bondpad)
pad_cell = pads.top_cell()
pad_box = pad_cell.bbox()
pad_size = pad_box.width()
bond_cells = {c.cell_index() for c in layout.each_cell() if c.name.startswith("sg13g2_IOPad")}
bond_count = 0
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
    if side == "west":
        spot = db.Point(box.left - pad_size // 2, box.center().y)
    elif side == "east":
        spot = db.Point(box.right + pad_size // 2, box.center().y)
    elif side == "south":
        spot = db.Point(box.center().x, box.bottom - pad_size // 2)
    else:
        spot = db.Point(box.center().x, box.top + pad_size // 2)
    top.insert(db.CellInstArray(staging.cell_index(),
                                db.Trans(spot - pad_box.center())))
    bond_count += 1
for instance in list(top.each_inst()):
    if instance.cell_index == staging.cell_index():
        instance.flatten()
layout.delete_cell_rec(staging.cell_index())
report_lines.append(f"{'bond pads':<28} {bond_count:>10d}")
log(f"{bond_count} bond pads")

# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------
# Made by the kit's sealring.py for the die size and flattened here
ring = db.Layout()
ring.read(sealring)
ring_top = ring.top_cell()
if ring_top.bbox() != die and not die.contains(ring_top.bbox()):
    fail(f"seal ring {ring_top.bbox()} does not fit the die {die}")
staging = layout.create_cell("seal_ring")
staging.copy_tree(ring_top)
top.insert(db.CellInstArray(staging.cell_index(), db.Trans()))
for instance in list(top.each_inst()):
    if instance.cell_index == staging.cell_index():
        instance.flatten()
layout.delete_cell_rec(staging.cell_index())
inside = region(EDGESEAL, 0).merged().holes()
if inside.is_empty():
    fail("the seal ring has no inner edge")
log("seal ring")

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Squares on the filler datatype in the top cell, laid out as the kit's fill
# macros do, but in tiles of 400 um so that no layer is flattened at once
TILE = 400000


def tiles():
    box = inside.bbox()
    for x in range(box.left, box.right, TILE):
        for y in range(box.bottom, box.top, TILE):
            yield db.Box(x, y, min(x + TILE, box.right), min(y + TILE, box.top))


def um(value):
    return int(round(value * 1000))


def grid(window, width, height, step_x, step_y, origin):
    boxes = db.Region()
    x0 = origin[0] + ((window.left - origin[0]) // step_x) * step_x
    y0 = origin[1] + ((window.bottom - origin[1]) // step_y) * step_y
    for x in range(x0, window.right, step_x):
        for y in range(y0, window.top, step_y):
            boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def fill_squares(free, window, sizes, origin=(0, 0)):
    """Largest squares first; each smaller size fills what the larger left."""
    placed = db.Region()
    for width, height, gap in sizes:
        candidates = grid(window, width, height, width + gap, height + gap, origin)
        keep = candidates.inside(free)
        placed += keep
        free = free - keep.sized(gap)
    return placed


instance_outlines = db.Region()
for instance in top.each_inst():
    instance_outlines.insert(instance.bbox())
instance_outlines.merge()

# Metal1 to Metal5: 1 um squares, with 3 um blocks of four first; 0.42 um from
# any metal and 1 um from TRANS. TopMetal: 5 x 10 um, 3 um from any metal.
metal_fill = {
    "Metal1": (0.42, [(3.5, 3.5, 1.5), (1.0, 1.0, 1.5)]),
    "Metal2": (0.42, [(3.5, 3.5, 1.5), (1.0, 1.0, 1.5)]),
    "Metal3": (0.42, [(4.0, 4.0, 2.0), (1.0, 1.0, 2.0)]),
    "Metal4": (0.42, [(4.0, 4.0, 2.0), (1.0, 1.0, 2.0)]),
    "Metal5": (0.42, [(4.0, 4.0, 2.0), (1.0, 1.0, 2.0)]),
    "TopMetal1": (3.0, [(5.0, 10.0, 3.05)]),
    "TopMetal2": (3.0, [(5.0, 10.0, 3.05)]),
}
areas = {}
total = inside.area()
for name, (space, sizes) in metal_fill.items():
    number = METAL[name]
    target = top.shapes(layer(number, FILLER))
    filled = 0
    for window in tiles():
        clip = db.Region(window)
        halo = db.Box(window.left - um(6), window.bottom - um(6), window.right + um(6), window.top + um(6))
        blocked = db.Region()
        for datatype in (DRAWING, PIN, NOFILL):
            blocked += db.Region(top.begin_shapes_rec_touching(layer(number, datatype), halo))
        blocked = blocked.sized(um(space))
        blocked += db.Region(top.begin_shapes_rec_touching(layer(TRANS, 0), halo)).sized(um(1.0))
        blocked += db.Region(top.begin_shapes_rec_touching(layer(NO_METAL_FILL, 0), halo))
        free = (inside & clip) - blocked
        squares = fill_squares(free, window, [(um(w), um(h), um(g)) for w, h, g in sizes])
        target.insert(squares)
        filled += squares.area()
    areas[name] = filled
    log(f"{name} fill")

# Activ and GatPoly only where no cell or bond pad lies, 1.5 um off every
# outline, which also keeps them clear of the device layers inside the cells.
# The open area is a checkerboard of 20 um squares, GatPoly strips on one
# colour and Activ squares on the other, 1.1 um apart, since the cells alone
# hold far less GatPoly than the 15% that the density rules ask for.
SQUARE = um(20.0)
activ_target = top.shapes(layer(ACTIV, FILLER))
poly_target = top.shapes(layer(GATPOLY, FILLER))
areas["Activ"] = 0
areas["GatPoly"] = 0
bond_area = region(41, 0).sized(um(5.0))
open_area = inside - instance_outlines.sized(um(1.5)) - bond_area
for window in tiles():
    free = open_area & db.Region(window)
    board = db.Region()
    for x in range(window.left - window.left % SQUARE, window.right, SQUARE):
        for y in range(window.bottom - window.bottom % SQUARE, window.top, SQUARE):
            if (x // SQUARE + y // SQUARE) % 2 == 0:
                board.insert(db.Box(x, y, x + SQUARE, y + SQUARE))
    poly = fill_squares(free & board, window, [(um(5.0), um(1.4), um(0.8))])
    activ = fill_squares(free - board.sized(um(1.1)), window, [(um(3.4), um(3.4), um(1.6))])
    poly_target.insert(poly)
    activ_target.insert(activ)
    areas["Activ"] += activ.area()
    areas["GatPoly"] += poly.area()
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
