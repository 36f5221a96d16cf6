# Run as: klayout -zz -r layout_image.py -rd def_file=... -rd lef_files="a.lef b.lef" -rd image=out.png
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

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Cell outlines, supply straps and pins only
shown = {"OUTLINE": 0x606060, "M5": 0xe0a040, "M6": 0x6080e0, "M4.PIN": 0xd00000}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split(" ")[0]
    node.visible = name in shown
    if node.visible:
        node.fill_color = shown[name]
        node.frame_color = shown[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    layer.next()
view.zoom_fit()
view.save_image(image, int(width), int(height))
