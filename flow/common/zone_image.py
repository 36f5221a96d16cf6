# Run as: klayout -zz -r zone_image.py -rd def_file=... -rd lef_files="a.lef b.lef" -rd image=out.png
#   -rd window="x0 y0 x1 y1" (um) -rd width=1200 -rd height=600 -rd hide="FILLER TAPCELL"
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False

view = pya.LayoutView(True)
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Fill and tap cells are taken out, so that the picture shows the logic's density
hidden = tuple(hide.split())
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(hidden):
        instance.delete()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, the lower signal layers and pins
shown = {"OUTLINE": 0x404040, "M5.PIN": 0xd00000, "M7.PIN": 0xd00000}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0].split("@")[0]
    node.visible = name in shown
    if node.visible:
        node.fill_color = shown[name]
        node.frame_color = shown[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    layer.next()

x0, y0, x1, y1 = (float(value) for value in window.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, int(width), int(height))
