import pya

# Run as: klayout -zz -r flow/readme_picture.py -rd gds=GDS -rd out=PNG -rd width=PIXELS
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()

# OUTLINE LAYERS
# RAMs and partitions are drawn from their instance boxes on two layers that exist only in this session
rams = layout.layer(1000, 0)
partitions = layout.layer(1001, 0)
for cell in [top] + [layout.cell(index) for index in top.each_child_cell()]:
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_"):
            cell.shapes(rams).insert(instance.bbox())
        elif name == "pnc_part":
            cell.shapes(partitions).insert(instance.bbox())

# LAYERS SHOWN
# Gate poly marks every placed logic cell and leaves out the fill. Supplies and the routing layers are left out,
# because at this scale they cover the cells.
view.clear_layers()
shown = [
    ("5/0", 0x4a6fa5, 0x4a6fa5, 0, 0),      # GatPoly, standard cells
    ("1000/0", 0xe08a2c, 0xb8651a, 0, 1),   # RAM macros
    ("1001/0", 0x202020, 0x202020, 1, 3),   # partition outlines
]
for source, fill, frame, hollow, line in shown:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

box = top.dbbox().enlarged(10.0, 10.0)
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.save_image_with_options(out, pixels, height, 0, 2, 0, box, False)
print("wrote %s, %d x %d" % (out, pixels, height))
