# Picture of the fill in one window of a filled GDS

import pya

# Window in um, as "x1 y1 x2 y2"
x1, y1, x2, y2 = [float(value) for value in window.split()]

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Show the signal layers and their fill, drawn shapes solid and fill hatched
colors = {8: "#0000ff", 10: "#ff0000", 30: "#00a000", 50: "#c000c0", 67: "#00a0a0", 126: "#ff8000", 1: "#808000"}
shown = [int(value) for value in layers.split()]
view.clear_layers()
for layer in shown:
    for datatype, dither in ((0, 0), (22, 5)):
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = int(colors[layer][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = dither
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)

view.zoom_box(pya.DBox(x1, y1, x2, y2))
width = int(size)
view.save_image(picture, width, int(width * (y2 - y1) / (x2 - x1)))
print(f"written {picture}")
