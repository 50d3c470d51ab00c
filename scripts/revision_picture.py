import re

import pya

# The metal-only revision over its layout: the spare cells in use framed in green, the diodes in yellow,
# and the wiring of every changed net drawn in red, zoomed to the area that they cover.
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = {}
body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", body, flags=re.M):
    components[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)

changed = {line.strip().replace("\\", "") for line in open(changed_nets) if line.strip()}
used = {}
for line in open(changes):
    fields = line.split()
    if fields and fields[0] == "cell":
        used[fields[3]] = 250
    elif fields and fields[0] == "diode":
        used[fields[2]] = 252
if not changed or not used:
    raise SystemExit(f"revision picture: no changed net in {changed_nets} or spare in {changes}")

# Changed nets' wiring, one box a segment, widened so that it shows at this scale
wires = top.shapes(layout.layer(251, 0))
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.S | re.M).group(1)
area = pya.DBox()
for block in re.findall(r"^\s*- .*?;\s*$", nets, flags=re.S | re.M):
    if block.split()[1].replace("\\", "") not in changed:
        continue
    for path in re.findall(r"(?:ROUTED|NEW) \w+ ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", block):
        points = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", path):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
        for start, end in zip(points, points[1:]):
            box = pya.DBox(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
            wires.insert(box.enlarged(1.0, 1.0))
            area += box

for name, layer in used.items():
    x, y = components[name]
    box = pya.DBox(x, y, x + 5.0, y + 2.72)
    top.shapes(layout.layer(layer, 0)).insert(box.enlarged(3.0, 3.0))
    area += box

view.clear_layers()
for source, colour, fill in (("68/20@1", 0x303030, False), ("69/20@1", 0x503050, False), ("70/20@1", 0x305050, False),
                             ("251/0@1", 0xff3030, True), ("250/0@1", 0x40ff40, True), ("252/0@1", 0xffff40, True)):
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0 if fill else 1
    props.width = 2 if fill else 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_box(area.enlarged(40.0, 40.0))
height = int(int(width) * (area.height() + 80.0) / (area.width() + 80.0))
view.save_image(image, int(width), height)
