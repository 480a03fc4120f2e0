# ----------------------------------------------------------------------------
# scan_swap.py  --  Swap flip-flops for scan flip-flops
# ----------------------------------------------------------------------------

import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()

masters = {master.getName(): master
           for library in database.getLibs()
           for master in library.getMasters()}

scan_enable = block.findNet("scan_en")
if scan_enable is None or block.findBTerm("scan_en") is None:
    sys.exit("scan_swap: no scan_en port")

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQNxN becomes SDFHxN of the same drive and flavour. SE goes to
# scan_en now. SI goes to the cell's own QN until the chains are stitched by
# location after placement, so no input is left floating.
plain = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
swapped = 0
refused = []

for inst in list(block.getInsts()):
    match = plain.match(inst.getMaster().getName())
    if not match:
        if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL")):
            refused.append(f"{inst.getName()} ({inst.getMaster().getName()})")
        continue
    scan_master = masters.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if scan_master is None:
        refused.append(f"{inst.getName()} (no scan twin)")
        continue

    name = inst.getName()
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    odb.dbInst_destroy(inst)

    scan_inst = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        if net is not None:
            scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SE").connect(scan_enable)
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet_create(block, name + "_qn")
        scan_inst.findITerm("QN").connect(nets["QN"])
    scan_inst.findITerm("SI").connect(nets["QN"])
    swapped += 1

# Flip-flops without a scan twin would leave holes in the chains.
if refused:
    sys.exit("scan_swap: flip-flops not swapped:\n  " + "\n  ".join(refused[:20]))

print(f"scan_swap: {swapped} flip-flops swapped to SDFH, SE on scan_en, SI on own QN")
odb.write_db(database, os.environ["OUTPUT_DB"])
