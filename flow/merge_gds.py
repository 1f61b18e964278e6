# Streams a final DEF to GDS with the layouts of its cells.
# Run as: klayout -zz -r flow/merge_gds.py -rd def=... -rd lefs="A B" -rd gds="C D" -rd map=... -rd out=...
import os
import pya

lefs = [os.path.abspath(path) for path in lefs.split()]
cell_gds = [os.path.abspath(path) for path in gds.split()]

# DEF WITH ITS LEFS
# The LEF files are given by absolute path, so that no via or macro is looked
# up relative to the DEF's folder and lost.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(map)
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_obstructions = False
config.macro_resolution_mode = 2    # every macro comes from a layout file, none from LEF geometry
layout = pya.Layout()
layout.read(os.path.abspath(globals()["def"]), options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (globals()["def"], top.name, layout.cells()))

# CELL LAYOUTS
# Each macro cell from the DEF is an empty shell named as in its LEF. Every
# layout file overwrites the cells of the same name, so a partition's GDS and
# the kit's give equal copies of a kit cell, and the last one read stands.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, merge)
    print("merged %s" % path)

# CHECK
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without a layout: %s" % " ".join(sorted(missing)))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# The library and structure dates are written as zero, so that two builds of
# one commit give the same bytes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save)
print("wrote %s" % out)
