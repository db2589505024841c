# GDS from the final DEF
#
# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd top=NAME
#   -rd platform=PLATFORM_DIR -rd lefs="MACRO LEFS" -rd gds="BLOCK GDS"

import os
import sys

import pya

platform = globals()["platform"]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += globals().get("lefs", "").split()

# Read the DEF with the platform's layer map. The LEFs are named with
# absolute paths and the DEF's own folder is not searched, because the
# slice's abstract lies there under the design's own name.
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(globals()["top"])
print(f"Read {globals()['def']}: {top.child_instances()} instances")

# Replace the LEF views of the cells by their layouts. The SRAMs have no
# layout and stay as their empty LEF cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Put each hardened block's own layout into its cell. Its cells come along
# under names of their own, so that equal names with other content (vias)
# never merge.
for path in globals().get("gds", "").split():
    block_layout = pya.Layout()
    block_layout.read(path)
    source = block_layout.top_cell()
    target = layout.cell(source.name)
    if target is None:
        print(f"Error: {path} holds {source.name}, which the DEF does not use")
        sys.exit(1)
    target.clear()
    target.copy_tree(source)
    print(f"Block {source.name} from {path}")

# Keep the top cell's tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

# Check that pin shapes came out on the pin datatype with their labels
pins = labels = 0
for index in output.layer_indexes():
    info = output.get_info(index)
    shapes = output.cell(top.name).shapes(index)
    if info.datatype == 251:
        pins += shapes.size()
    if info.datatype == 2:
        labels += shapes.size()
print(f"Top cell: {pins} pin shapes, {labels} labels")
if not pins or not labels:
    print("Error: the top cell has no pin shapes or no labels")
    errors += 1

output.write(globals()["out"])
print(f"Wrote {globals()['out']}")
sys.exit(1 if errors else 0)
