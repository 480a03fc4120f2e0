# ----------------------------------------------------------------------------
# break_design.py  --  Database copy over the Vt and utilization bounds
# ----------------------------------------------------------------------------

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()

masters = {master.getName(): master for library in database.getLibs() for master in library.getMasters()}

# Every third LVT cell that has an SLVT twin moves to it, which puts about a
# third of the instances on SLVT
swapped = 0
lvt = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
for index, inst in enumerate(lvt):
    twin = masters.get(inst.getMaster().getName()[:-1] + "SL")
    if index % 3 == 0 and twin is not None:
        inst.swapMaster(twin)
        swapped += 1

# The recorded starting cell area grows by a tenth, about 1.9 points of
# utilization
recorded = odb.dbDoubleProperty_find(block, "start_cell_area_um2")
recorded.setValue(recorded.getValue() * 1.1)

odb.write_db(database, os.environ["OUTPUT_DB"])
print(f"break_design: {swapped} cells moved to SLVT, start_cell_area_um2 now {recorded.getValue():.1f}")
