import pya

# inputs come as klayout -rd variables
def_file = globals()["def_file"]
gds_out = globals()["gds_out"]
top_name = globals()["top"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
layer_tech = globals()["layer_tech"]
# layouts of hardened blocks, given to the level above them
block_gds = globals().get("block_gds", "").split()

# layout from the def, with every lef macro left as a named cell to be filled from gds
tech = pya.Technology()
tech.load(layer_tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# cell layouts
drawn = set()
for path in cell_gds:
    layout.read(path)
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# Each hardened block's layout replaces its abstract, together with the cell layouts that it holds.
# Those are the kit's own, and the via cells of both levels come from the same rules, so a via
# cell of the same name must hold the same shapes; one that differs stops the merge.
def shapes_by_layer(cell):
    found = {}
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            found[(info.layer, info.datatype)] = region
    return found

def same_shapes(first, second):
    ours = shapes_by_layer(first)
    theirs = shapes_by_layer(second)
    return ours.keys() == theirs.keys() and all((ours[key] ^ theirs[key]).is_empty() for key in ours)

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name.startswith("VIA_") and layout.has_cell(cell.name):
            if not same_shapes(layout.cell(cell.name), cell):
                raise RuntimeError("via cell %s differs in %s" % (cell.name, path))
    layout.read(path, overwrite)
    drawn.update(cell.name for cell in library.each_cell())

# the sram macros have no layout in the kit and stay as their lef abstracts
top = layout.cell(top_name)
used = set(layout.cell(index).name for index in top.called_cells())
vias = set(name for name in used if name.startswith("VIA_"))
print("cells without layout: " + " ".join(sorted(used - drawn - vias)))

# Pin shapes are copied onto the drawing datatype, so that a parent's wires that end on a pin meet
# metal rather than a pin marker only.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print("pin shapes copied to drawing: %d" % copied)

# top cell and what it uses
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)
output.write(gds_out)
