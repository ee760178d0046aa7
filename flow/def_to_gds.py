# Run as: klayout -zz -rd def=FILE -rd gds=FILE -rd platform=DIR -r flow/def_to_gds.py
import glob
import os
import pya

platform = globals()["platform"]
source = globals()["def"]
target = os.path.abspath(globals()["gds"])

# The GDS goes only into the build folder, never next to the kit's files.
if not target.startswith(os.path.realpath("build") + os.sep) and not target.startswith(os.path.abspath("build") + os.sep):
    raise SystemExit("gds: refusing to write %s outside build/" % target)

# TECHNOLOGY
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lef = options.lefdef_config
lef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram_256x64.lef"]
lef.read_lef_with_def = False

# LAYOUT
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# CELL VIEWS
# The cells' own drawings replace the abstracts that the DEF reader made. The SRAMs have
# no drawing in the kit and keep their abstracts.
cells = pya.LoadLayoutOptions()
cells.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt, cells)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not cell.name.startswith("fakeram")]
if missing:
    raise SystemExit("cells without a drawing: " + " ".join(missing[:10]))

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(target)
print("gds: wrote %s with top %s" % (target, top.name))
