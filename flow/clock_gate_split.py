# ----------------------------------------------------------------------------
# clock_gate_split.py  --  Clone clock gates into local register groups
# ----------------------------------------------------------------------------

import math
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

fanout = int(os.environ["CLOCK_GATE_FANOUT"])
gate_master = database.findMaster(os.environ["CLOCK_GATE_CELL"])

# A clock gate that drives hundreds of registers sits at the top of its own
# subtree, four or five buffers ahead of its registers, and its enable then
# loses that insertion delay in the gating check. Each gate is cloned so that
# every clone drives one local group of registers directly, with no tree
# below it, and sits at the leaves. Gates and clones take a stronger cell to
# drive their group without buffers.


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Recursive bisection along the longer side, down to groups of at most fanout
def groups(sinks):
    if len(sinks) <= fanout:
        return [sinks]
    xs = [centre(sink)[0] for sink in sinks]
    ys = [centre(sink)[1] for sink in sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(sinks, key=lambda sink: centre(sink)[axis])
    parts = math.ceil(len(sinks) / fanout)
    cut = (parts // 2) * len(sinks) // parts
    return groups(ordered[:cut]) + groups(ordered[cut:])


rows = []
for gate in [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
    output = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in output.getITerms() if iterm.isInputSignal()]
    if len(sinks) <= fanout:
        continue
    parts = groups(sinks)
    for index, part in enumerate(parts[1:], start=1):
        clone = odb.dbInst_create(block, gate_master, f"{gate.getName()}_clone{index}")
        for pin in ("CLK", "ENA", "SE"):
            clone.findITerm(pin).connect(gate.findITerm(pin).getNet())
        net = odb.dbNet_create(block, f"{output.getName()}_clone{index}")
        net.setSigType("CLOCK")
        clone.findITerm("GCLK").connect(net)
        for sink in part:
            sink.disconnect()
            sink.connect(net)
        x = sum(centre(sink)[0] for sink in part) // len(part)
        y = sum(centre(sink)[1] for sink in part) // len(part)
        clone.setLocation(x, y)
        clone.setPlacementStatus("PLACED")
    gate.swapMaster(gate_master)
    first = parts[0]
    gate.setLocation(sum(centre(sink)[0] for sink in first) // len(first),
                     sum(centre(sink)[1] for sink in first) // len(first))
    rows.append((gate.getName(), len(sinks), len(parts)))

with open(os.path.join(os.environ["FLOW_REPORTS"], "clock_gates.txt"), "w") as report:
    report.write(f"{'clock gate':<56}{'registers':>10}{'copies':>8}\n")
    for name, count, copies in rows:
        report.write(f"{name:<56}{count:>10}{copies:>8}\n")
    report.write(f"\n{len(rows)} clock gates split into {sum(row[2] for row in rows)}, "
                 f"at most {fanout} registers each\n")
print(open(os.path.join(os.environ["FLOW_REPORTS"], "clock_gates.txt")).read())

odb.write_db(database, os.environ["OUTPUT_DB"])
