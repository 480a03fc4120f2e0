# ----------------------------------------------------------------------------
# break_floorplan.py  --  Bad floorplan input for the floorplan check
# ----------------------------------------------------------------------------

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
die = block.getDieArea()

# One data macro of the south row turned to R0 in place
south = [inst for inst in block.getInsts()
         if inst.getMaster().getName() == "fakeram_256x128" and inst.getOrient() == "MX"]
if not south:
    sys.exit("break_floorplan: no south data macro in MX")
macro = south[0]
x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0")
macro.setLocation(x, y)
macro.setPlacementStatus("FIRM")

# The west port req_valid moved onto the east edge
pin = next(iter(block.findBTerm("req_valid").getBPins()))
shape = pin.getBoxes()[0]
layer, width, y_min, y_max = shape.getTechLayer(), shape.getDX(), shape.yMin(), shape.yMax()
odb.dbBPin_destroy(pin)
moved = odb.dbBPin_create(block.findBTerm("req_valid"))
odb.dbBox_create(moved, layer, die.xMax() - width, y_min, die.xMax(), y_max)
moved.setPlacementStatus("FIRM")

print(f"break_floorplan: {macro.getName()} turned to R0, req_valid moved to the east edge")
odb.write_db(database, os.environ["OUTPUT_DB"])
