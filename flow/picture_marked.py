# Picture of a routed GDS in KLayout, active area in grey and a list of cells marked in red, their places read
# from the DEF
# klayout -b -r flow/picture_marked.py -rd gds=G -rd def=D -rd cells=LIST -rd png=P -rd width=W
import re

import pya

names = set(line.strip() for line in open(cells) if line.strip())
text = open(globals()["def"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    name = match.group(1).replace("\\", "")
    if name in names:
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
missing = names - set(places)
if missing:
    raise RuntimeError(f"picture: {len(missing)} cells not placed in the DEF, such as {sorted(missing)[0]}")

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(pya.LayerInfo(1000, 0, "marked"))

# A mark of 8 um square at each cell, so that a single cell shows at the picture's scale
half = 4.0
for x, y in places.values():
    top.shapes(marker).insert(pya.DBox(x - half + 1.0, y - half + 1.0, x + half + 1.0, y + half + 1.0))

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
    elif layer.source_layer == 1:
        layer.fill_color = 0x606060
        layer.frame_color = 0x606060
    else:
        layer.visible = False
view.max_hier()
view.zoom_fit()
pixels = int(width)
box = top.dbbox()
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
print(f"picture: {len(places)} cells marked in {png}")
