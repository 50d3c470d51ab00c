import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

# Supply straps on met5 and via4 would cover the whole block, so only the signal metals are shown.
# Met1 is left out as well, since its rails cover every row.
shown = {(69, 20): "#ff40a0", (70, 20): "#30c0c0", (71, 20): "#c0a000", (235, 4): "#ffffff"}
view.clear_layers()
for (layer, datatype), colour in shown.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if layer == 235 else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(image, int(width), height)
