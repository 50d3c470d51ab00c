import os
import re
import pya

# Registers by domain from their instance names, other cells in grey, macros as outlines, and the gcells that the global route
# left short of tracks in red.
colours = {"die": 0x606060, "other": 0x505050, "smp": 0x4080ff, "bb": 0x40c040, "aon": 0xffc000, "macro": 0xffffff, "short": 0xff2020}
def domain(name):
    if name.startswith(("u_smp", "smp_")) or "_smp" in name[:12]:
        return "smp"
    if name.startswith(("u_bb", "bb_")) or "_bb" in name[:12]:
        return "bb"
    if name.startswith(("u_regs", "u_seq", "u_mains", "aon_")) or "_aon" in name[:12]:
        return "aon"
    return "other"

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
sizes = {}
for lef in lefs.split():
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
top.shapes(layers["die"]).insert(pya.Box(die[0], die[1], die[2], die[3]))
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master not in sizes or "tapvpwrvgnd" in master or "fill" in master or "decap" in master:
        continue
    cell_width, cell_height = (int(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    kind = "macro" if master.startswith("sky130_sram") else domain(name)
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + cell_width, y + cell_height))
if congestion:
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(congestion).read()):
        box = [int(float(value) * units) for value in match.groups()]
        top.shapes(layers["short"]).insert(pya.Box(*box))

# The view renders a layout that it loaded itself, so the drawing goes through a file beside the image.
drawing = image + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, 0)
view.clear_layers()
for number, (name, colour) in enumerate(colours.items()):
    props = pya.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if name in ("macro", "die") else 0
    props.transparent = name in ("macro", "die")
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
height = int(int(width) * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(image, int(width), height)
os.remove(drawing)
