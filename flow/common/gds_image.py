# Run as: klayout -zz -r gds_image.py -rd gds_file=final.gds -rd labels="CELL ..." -rd image=out.png
#   -rd width=1200 -rd height=1452
import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# INSTANCE NAMES
label_layer = layout.layer(1000, 0)
labelled = set(labels.split())
orientations = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m45": "FE", "m90": "FN",
                "m135": "FW"}
for instance in top.each_inst():
    if instance.cell.name in labelled:
        box = instance.dbbox()
        turn = instance.dcplx_trans.to_s().split()[0]
        name = f"{instance.property(1)} {orientations.get(turn, turn)}"
        text = pya.DText(name, box.center().x, box.center().y)
        text.size = box.width() / 16
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
view.add_missing_layers()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")

# Die and block outlines, M1 to M5 and pins, by GDS layer
shown = {
    "235/0": 0x202020, "19/0": 0xd8d8d8, "20/0": 0xb0dcb0, "30/0": 0xa8cce8, "40/0": 0xc8b0e8,
    "50/0": 0xe8b060, "40/251": 0xd00000, "50/251": 0xd00000, "1000/0": 0x000000,
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    info = layout.get_info(node.layer_index())
    name = f"{info.layer}/{info.datatype}"
    node.visible = name in shown
    if node.visible:
        node.fill_color = shown[name]
        node.frame_color = shown[name]
        node.dither_pattern = 1 if name == "235/0" else 0
    layer.next()
view.zoom_fit()
view.save_image(image, int(width), int(height))
