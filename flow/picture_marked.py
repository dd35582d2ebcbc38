# Picture of a routed GDS in KLayout, active area in grey, the SRAMs framed in blue and marked cells on top:
# either a list of cell names in red, placed from the DEF (-rd cells=LIST -rd def=D), or a marks file of
# lines "CLASS NAME X Y" and "line X1 Y1 X2 Y2" (-rd marks=M), trunk cells and lines in red, spares in green
# klayout -b -r flow/picture_marked.py -rd gds=G (-rd def=D -rd cells=LIST | -rd marks=M) -rd png=P -rd width=W
import re

import pya

COLOURS = {"added": 0xff0000, "trunk": 0xff0000, "spare": 0x00c000, "macro": 0x3060ff}

points = []
lines = []
if "marks" in globals():
    for number, row in enumerate(open(marks), 1):
        words = row.split()
        if not words:
            continue
        if words[0] == "line" and len(words) == 5:
            lines.append(tuple(float(word) for word in words[1:]))
        elif words[0] in COLOURS and len(words) == 4:
            points.append((words[0], float(words[2]), float(words[3])))
        else:
            raise RuntimeError(f"picture: {marks}:{number}: unparsed line")
else:
    names = set(row.strip() for row in open(cells) if row.strip())
    text = open(globals()["def"]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(3)) / units + 1.0, int(match.group(4)) / units + 1.0)
    missing = names - set(places)
    if missing:
        raise RuntimeError(f"picture: {len(missing)} cells not placed in the DEF, such as {sorted(missing)[0]}")
    points = [("added", x, y) for x, y in places.values()]
if not points:
    raise RuntimeError("picture: nothing to mark")

view = pya.LayoutView()
view.load_layout(gds, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
layers = {kind: layout.layer(pya.LayerInfo(1000 + index, 0, kind)) for index, kind in enumerate(COLOURS)}

# A mark of 8 um square at each cell, so that a single cell shows at the picture's scale
half = 4.0
for kind, x, y in points:
    top.shapes(layers[kind]).insert(pya.DBox(x - half, y - half, x + half, y + half))
for x1, y1, x2, y2 in lines:
    path = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2)]
    top.shapes(layers["trunk"]).insert(pya.DPath(path, 3.0))
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        box = instance.dbbox()
        edges = (pya.DBox(box.left, box.bottom, box.right, box.bottom + 6),
                 pya.DBox(box.left, box.top - 6, box.right, box.top),
                 pya.DBox(box.left, box.bottom, box.left + 6, box.top),
                 pya.DBox(box.right - 6, box.bottom, box.right, box.top))
        for edge in edges:
            top.shapes(layers["macro"]).insert(edge)
        macros += 1

view.add_missing_layers()
for layer in view.each_layer():
    colour = next((COLOURS[kind] for index, kind in enumerate(COLOURS) if layer.source_layer == 1000 + index), None)
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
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
print(f"picture: {len(points)} cells and {len(lines)} lines marked, {macros} SRAMs framed in {png}")
