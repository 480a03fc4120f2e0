# ----------------------------------------------------------------------------
# stream_gds.py  --  Stream the routed DEF to GDS with KLayout
# ----------------------------------------------------------------------------

import glob
import os
import sys

import pya

kit_dir = os.path.abspath(os.environ["KIT_DIR"])
top = os.environ["DESIGN_TOP"]

# The kit's technology file carries the layer map. Its LEF paths are relative
# to the DEF's folder, so they are replaced here by the kit's own files, or
# the stream would lose every via without an error.
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")]
for flavour in os.environ["FLOW_VT"].split():
    tag = {"SLVT": "SL", "LVT": "L", "RVT": "R"}[flavour]
    lefs.append(os.path.join(kit_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lefs += [os.path.join(kit_dir, "lef", f"{macro}.lef") for macro in os.environ["MACROS"].split()]
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top_index = layout.cell(top).cell_index()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader fills each cell with its LEF abstract. Those are cleared and
# the kit's GDS is read over them; vias generated from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = []
for flavour in os.environ["FLOW_VT"].split():
    tag = {"SLVT": "SL", "LVT": "L", "RVT": "R"}[flavour]
    cell_gds += glob.glob(os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
for path in cell_gds:
    layout.read(path)

# ----------------------------------------------------------------------------
# Top cell and checks
# ----------------------------------------------------------------------------

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# The kit ships no layout for the fakeram macros, so they stay empty cells,
# which sign-off treats as black boxes.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            print(f"stream_gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(os.environ["OUTPUT"])
print(f"stream_gds: {stream.cells()} cells written to {os.environ['OUTPUT']}")
