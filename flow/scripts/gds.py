"""GDS of a routed level: its DEF with the platform's KLayout technology, cells from their GDS."""
import os
import re
import sys

import klayout.db as db

def_file, gds_file, design = sys.argv[1], sys.argv[2], sys.argv[3]
block_lefs = [os.path.abspath(name) for name in sys.argv[4:] if name.endswith(".lef")]
block_gds = [os.path.abspath(name) for name in sys.argv[4:] if name.endswith(".gds")]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
sram_masters = ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32")

# The platform's .lyt names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere
# loses its vias with only a warning. We keep its layer map and options and give the LEF by full path.
technology = db.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [platform + "lef/asap7_tech_1x_201209.lef"]
    + [platform + "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    + [platform + "lef/%s.lef" % macro for macro in sram_masters]
    + block_lefs)

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit("gds: no cell %s in %s" % (design, def_file))

# Cells as instances: the LEF views are emptied and filled from the cells' GDS. Vias stay.
# A hardened block's GDS brings via cells of its own DEF, which may share a name and not a
# shape with ours, so ours take the design's name first. Its standard cells only add shapes
# that are already there.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
    if cell.name.startswith("VIA_") and block_gds:
        cell.name = design + "_" + cell.name
for vt in ("R", "L", "SL"):
    layout.read(platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % vt)
for name in block_gds:
    layout.read(name)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The SRAMs have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
vias = sum(1 for cell in streamed.each_cell() if "VIA_" in cell.name)
if vias == 0:
    print("gds: no via cells, so the DEF lost its vias")
    errors += 1
if errors:
    sys.exit(1)

streamed.write(gds_file)
print("gds: %s with %d cells, %d of them vias" % (gds_file, streamed.cells(), vias))
