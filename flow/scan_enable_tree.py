# ----------------------------------------------------------------------------
# scan_enable_tree.py  --  Buffer tree for scan_en by location
# ----------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from location_groups import centre, groups  # noqa: E402

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

buffer_master = database.findMaster(os.environ["SCAN_ENABLE_BUFFER"])
leaf_sinks = int(os.environ["SCAN_ENABLE_SINKS"])
leaf_span = float(os.environ["SCAN_ENABLE_SPAN"]) * dbu
branch_fanout = int(os.environ["SCAN_ENABLE_FANOUT"])

# The timing repair sees scan_en as a constant in function mode and leaves it
# alone, and the clock-gate copies made since placement hang on the leaf nets
# of their originals, across the die. The whole distribution is torn down
# here and built again by location, once every enable pin is in place.

port_net = block.findNet("scan_en")
if port_net is None or block.findBTerm("scan_en") is None:
    raise SystemExit("scan_enable_tree: no scan_en port")

# ----------------------------------------------------------------------------
# Old distribution
# ----------------------------------------------------------------------------

sinks = []
old_buffers = []
old_nets = []
pending = [port_net]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            old_buffers.append(inst)
            output = inst.findITerm("Y").getNet()
            if output is not None:
                pending.append(output)
                old_nets.append(output)
        else:
            sinks.append(iterm)

for iterm in sinks:
    iterm.disconnect()
for inst in old_buffers:
    odb.dbInst_destroy(inst)
for net in old_nets:
    odb.dbNet_destroy(net)

# ----------------------------------------------------------------------------
# New tree
# ----------------------------------------------------------------------------

level = 0
levels = []
loads = sinks
while True:
    size, span = (leaf_sinks, leaf_span) if level == 0 else (branch_fanout, float("inf"))
    parts = groups(loads, size, span)
    if len(parts) == 1 and level > 0:
        break
    inputs = []
    for index, part in enumerate(parts):
        buffer = odb.dbInst_create(block, buffer_master, f"scan_en_buf_{level}_{index}")
        net = odb.dbNet_create(block, f"scan_en_{level}_{index}")
        buffer.findITerm("Y").connect(net)
        for pin in part:
            pin.connect(net)
        buffer.setLocation(sum(centre(pin)[0] for pin in part) // len(part),
                           sum(centre(pin)[1] for pin in part) // len(part))
        buffer.setPlacementStatus("PLACED")
        inputs.append(buffer.findITerm("A"))
    levels.append(len(parts))
    loads = inputs
    level += 1

# One buffer at the port's pin drives the top level
bterm = block.findBTerm("scan_en")
root = odb.dbInst_create(block, buffer_master, "scan_en_buf_root")
root.findITerm("A").connect(port_net)
top_net = odb.dbNet_create(block, "scan_en_root")
root.findITerm("Y").connect(top_net)
for pin in loads:
    pin.connect(top_net)
found, x, y = bterm.getFirstPinLocation()
core = block.getCoreArea()
root.setLocation(min(max(x, core.xMin()), core.xMax() - buffer_master.getWidth()),
                 min(max(y, core.yMin()), core.yMax() - buffer_master.getHeight()))
root.setPlacementStatus("PLACED")

report_path = os.path.join(os.environ["FLOW_REPORTS"], "scan_enable_tree.txt")
with open(report_path, "w") as report:
    report.write(f"{'enable pins':<36}{len(sinks):>8}\n")
    report.write(f"{'buffers removed':<36}{len(old_buffers):>8}\n")
    for index, count in enumerate(levels):
        report.write(f"{'buffers at level ' + str(index):<36}{count:>8}\n")
    report.write(f"{'root buffer at the port':<36}{1:>8}\n")
    report.write(f"\nat most {leaf_sinks} pins within {leaf_span / dbu:.0f} um on a leaf buffer, "
                 f"at most {branch_fanout} buffers on a branch\n")
print(open(report_path).read())

odb.write_db(database, os.environ["OUTPUT_DB"])
