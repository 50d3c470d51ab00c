import re

import pya


def places(path, names):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in names:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return found


added = set()
removed = set()
for line in open(changes):
    fields = line.split()
    if fields[0] == "added":
        added.add(fields[1])
    elif fields[0] == "removed" and not fields[1].startswith("FILLER_"):
        removed.add(fields[1])
added_places = places(eco_def, added)
removed_places = places(released_def, removed)
if len(added_places) != len(added) or len(removed_places) != len(removed):
    raise SystemExit(f"ECO PICTURE FAIL: {len(added_places)} of {len(added)} added and "
                     f"{len(removed_places)} of {len(removed)} removed cells found in the DEF files")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# MARKERS
# DEF places are in nanometres, and each marker is a 6 um square at the cell's origin.
size = 6000
scale = layout.dbu * 1000
markers = {}
for name, (places_found, layer) in {"added": (added_places, 1000), "removed": (removed_places, 1001)}.items():
    markers[name] = layout.layer(layer, 0)
    for x, y in places_found.values():
        top.shapes(markers[name]).insert(pya.Box(int(x / scale), int(y / scale), int((x + size) / scale), int((y + size) / scale)))

# The signal metals are drawn dim, so that the markers stand out.
shown = {"70/20": "#303838", "71/20": "#383420", "235/4": "#ffffff", "1001/0": "#40a0ff", "1000/0": "#ff3030"}
view.clear_layers()
for source, colour in shown.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{source}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if source == "235/4" else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.zoom_fit()
bbox = top.dbbox()
height = int(int(width) * bbox.height() / bbox.width())
view.save_image(image, int(width), height)
print(f"ECO PICTURE {len(added_places)} added cells in red, {len(removed_places)} removed gates in blue")
