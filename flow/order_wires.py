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

# orderWires takes every net marked unordered, and the detailed router marks
# none ordered. Ordering every net bent some pin access paths into diagonal
# wires, which the next detailed route refuses (DRT-1010), so the other nets
# are held ordered for the call and then restored.
selected = set()
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"order_wires: no net {name}")
    if net.getWire() is not None:
        selected.add(name)

held = []
for net in block.getNets():
    if net.getWire() is None:
        continue
    if net.getName() in selected:
        net.setWireOrdered(False)
    elif not net.isWireOrdered():
        net.setWireOrdered(True)
        held.append(net)

odb.orderWires(design.getLogger(), block)

for net in held:
    net.setWireOrdered(False)
design.writeDb(output)
print(f"order_wires: {len(selected)} nets ordered, {len(held)} held")
print("session finished")
