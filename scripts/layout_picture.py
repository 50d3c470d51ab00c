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

# Spare groups (green) and the revision ties (red) are framed from the spare list, where one is given.
if "marks" in globals() and marks:
    import csv
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    boxes = {}
    for row in csv.DictReader(open(marks)):
        key = (row["kind"], row["group"] if row["kind"].startswith("spare") else "")
        x, y = float(row["x_um"]), float(row["y_um"])
        box = boxes.get(key, pya.DBox(x, y, x, y))
        boxes[key] = box + pya.DBox(x, y, x + 5.0, y + 2.72)
    for (kind, _), box in boxes.items():
        layer = 251 if kind == "metal revision" else 250
        top.shapes(layout.layer(layer, 0)).insert(box.enlarged(12.0, 12.0))
    for layer, colour in ((250, 0x40ff40), (251, 0xff3030)):
        props = pya.LayerPropertiesNode()
        props.source = f"{layer}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1
        props.width = 3
        view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(image, int(width), height)
