# picture of a level's layout with each spare group boxed in red
# klayout -zz -r flow/spare_picture.py -rd gds=G -rd design_def=D -rd picture=P -rd width=W -rd height=H [-rd area='X0 Y0 X1 Y1']
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path = design_def
width, height = int(width), int(height)

# group extents from the placed spares' origins
groups = {}
component = re.compile(r'^\s*-\s+spare_(\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
with open(def_path) as file:
    text = file.read()
units = re.search(r'^UNITS DISTANCE MICRONS (\d+)\s*;', text, re.M)
if not units:
    sys.exit(f'no units in {def_path}')
scale = 1.0 / int(units.group(1))
for match in component.finditer(text):
    x, y = int(match.group(2)) * scale, int(match.group(3)) * scale
    box = groups.setdefault(match.group(1), [x, y, x, y])
    box[:] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not groups:
    sys.exit(f'no spare cells in {def_path}')

view = lay.LayoutView()
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
marks = layout.layer(db.LayerInfo(1000, 0))
for x0, y0, x1, y1 in groups.values():
    layout.top_cell().shapes(marks).insert(db.DBox(x0 - 1.0, y0 - 1.0, x1 + 2.0, y1 + 1.0))

# the cells' layers in grey, the marks on top
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer == 1000:
        properties.fill_color = properties.frame_color = 0xff0000
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.visible = properties.source_layer in (19, 20)
        properties.fill_color = properties.frame_color = 0x808080
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
if globals().get('area'):
    view.zoom_box(db.DBox(*[float(value) for value in area.split()]))
else:
    view.zoom_fit()
view.save_image(picture, width, height)
print(f'{len(groups)} spare groups marked in {picture}')
