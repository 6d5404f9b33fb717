# Picture of the routed GDS: macros, and the drawing layers of met1 to met5
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=FILE.gds -rd out=FILE.png [-rd width=1200]
import pya

gds_path = globals().get("gds")
out_path = globals().get("out")
width = int(globals().get("width", "1200"))
if not gds_path or not out_path:
    raise SystemExit("give -rd gds=FILE -rd out=FILE.png")

# sky130 drawing layers, lowest first, with the colour each is drawn in
layers = [
    ("met1", 68, 20, 0x3060ff),
    ("met2", 69, 20, 0xff40c0),
    ("met3", 70, 20, 0x30c0ff),
    ("met4", 71, 20, 0x40d040),
    ("met5", 72, 20, 0xffc020),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
if top is None:
    raise SystemExit(f"{gds_path}: no single top cell")
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in layers:
    info = pya.LayerInfo(layer, datatype)
    if layout.find_layer(info) is None:
        raise SystemExit(f"{gds_path}: layer {name} ({layer}/{datatype}) is missing")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out_path, width, height)
print(f"gds picture: {out_path}, {width} x {height}")
