# Stream a routed DEF to GDS with the platform's cell layouts
# Run as: klayout -zz -r scripts/stream_gds.py -rd def=FILE -rd top=NAME
#   -rd tech=LYT -rd map=MAP -rd lefs="LEF ..." -rd gds="GDS ..." -rd out=FILE
import os
import sys

import pya


def fail(message):
    print(f"stream_gds: FAIL {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"no {name} given")
    return value


def_file = os.path.abspath(setting("def"))
top_name = setting("top")
lefs = [os.path.abspath(path) for path in setting("lefs").split()]
cell_layouts = [os.path.abspath(path) for path in setting("gds").split()]
out_file = os.path.abspath(setting("out"))

# Read the DEF with the LEFs named here
# The technology's own LEF list is empty, and KLayout would otherwise look for
# LEFs beside the DEF, where a missing one loses vias with only a warning.
technology = pya.Technology()
technology.load(os.path.abspath(setting("tech")))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(setting("map"))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"stream_gds: reading {def_file} with {len(lefs)} LEF files")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no cell {top_name}")

# Empty the LEF abstracts, keeping the vias, and read the real layouts
# Each layout replaces the cells of the same name. A partition's layout holds
# its own copies of the standard cells and vias, which were otherwise added
# to the kit's, so that every shape of 61 cells stood twice in the top.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_layouts:
    print(f"stream_gds: merging {path}")
    layout.read(path, merge_options)

# Copy the design alone into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))

# Check that every placed master has a layout
# Cells that a macro's own layout leaves empty are fine; an instance of an
# empty cell directly under the top is not.
missing = sorted({result.cell(inst.cell_index).name for inst in result.top_cell().each_inst()
                  if result.cell(inst.cell_index).is_empty()})
if missing:
    fail(f"no layout for {len(missing)} placed cells: {' '.join(missing[:10])}")
orphans = [cell.name for cell in result.top_cells() if cell.name != top_name]
if orphans:
    fail(f"cells outside the design: {' '.join(orphans[:10])}")

# Write the stream with zero dates
# KLayout otherwise stamps the library and every cell with the time of the
# run, and a rebuild of one commit could not match the released checksums.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
save_options.gds2_libname = top_name
result.write(out_file, save_options)
print(f"stream_gds: wrote {out_file} with {result.top_cell().child_instances()} instances")
