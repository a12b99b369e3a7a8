# ============================================================================
# order_wires.py  Join the wire paths of nets into one tree each
# ============================================================================
# The detailed router can end one path of a net on a point of another path
# without a junction. The shapes touch, but extraction follows the paths and
# finds the net split. Ordering the wire again joins the paths; no shape
# moves.
import sys

import odb
from openroad import Design, Tech

database, names_file, output = sys.argv[1:4]
with open(names_file) as stream:
    names = [line.strip() for line in stream if line.strip()]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

marked = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"order_wires: no net {name}")
    if net.getWire() is not None:
        net.setWireOrdered(False)
        marked += 1

# Only nets marked unordered are touched
odb.orderWires(design.getLogger(), block)
design.writeDb(output)
print(f"order_wires: {marked} nets ordered")
print("session finished")
