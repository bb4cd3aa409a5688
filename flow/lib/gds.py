# GDS of a routed block: the DEF read with the kit's layer map, with the cells' own
# layouts merged in as instances

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# The LEF views of the cells are emptied and marked as ghosts, so that the streams
# fill them in. The vias that the DEF reader builds stay. A cell that is already
# filled keeps its first layout: a hardened block's GDS carries the kit's cells and
# its own vias again, and adding them a second time would double every shape.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in gds_files.split():
    layout.read(stream, stream_options)
for cell in layout.each_cell():
    cell.ghost_cell = False

# Only the design's own tree is written.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(top)

# The kit has no layout for its SRAM models, so those cells stay empty and are allowed
# to. Any other empty cell is an error.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != design_name and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {design_name}")
        errors += 1

merged.write(out_file)
print(f"gds: wrote {out_file} with {merged.cells()} cells")

# Picture of the routed block, with the kit's layer colours
if globals().get("image"):
    view = pya.LayoutView()
    view.load_layout(out_file, False)
    view.load_layer_props(layer_properties)
    # Routing metal and its vias only, M1 to M5 unless layers names others; the
    # outline layers would cover the rest.
    shown = {int(number) for number in globals().get("layers", "19 20 30 40 50 21 25 35 45").split()}
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer in shown and node.source_datatype == 0
        layer.next()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1200, 1200)
    print(f"gds: wrote {image}")

sys.exit(1 if errors else 0)
