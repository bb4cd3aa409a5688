# Picture of a block's units, macros and clock tree from the list that picture_units.tcl writes, drawn by KLayout

import collections
import math
import os
import re

import pya

# Colours on a white ground
units_palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0x76b7b2, 0xedc948, 0x9c755f, 0xff9da7]
macros_palette = [0xc6dbef, 0xfdd0a2, 0xd9f0a3, 0xdadaeb, 0xfcc5c0]
fill_colour = 0xe6e6e6
clock_colour = 0x808080
other_colour = 0xc9b99b
outline_colour = 0xa0a0a0
pin_colour = 0x1f3b73
ink = 0x202020

# Macro labels by instance name, the instance name where none matches
functions = [
    (r"way\\?\[(\d+)\\?\]", "way {}"),
    (r"u_post_data", "post data"),
    (r"u_post_meta", "post meta"),
]

# Pixels of the picture. The labels use KLayout's fixed font at size 3, whose
# glyphs stand 16 pixels above a 7-pixel descent, 13 pixels apart.
margin = 16
column_width = 250
line_height = 24
font_size = 3
advance = 13
cap_height = 16
descent = 7

outline = None
macros = []
pins = collections.defaultdict(list)
fill_boxes = []
cells = []
with open(boxes) as handle:
    for line in handle:
        kind, *fields = line.split()
        if kind == "outline":
            outline = pya.Box(*map(int, fields))
        elif kind == "macro":
            name, master, orient = fields[:3]
            x, y, *corners = map(int, fields[3:])
            macros.append((name, master, orient, pya.Point(x, y), pya.Box(*corners)))
        elif kind == "pin":
            pins[fields[0]].append(pya.Box(*map(int, fields[1:5])))
        elif kind in ("fill", "tap"):
            fill_boxes.append(pya.Box(*map(int, fields)))
        elif kind == "cell":
            name, role = fields[:2]
            box = pya.Box(*map(int, fields[2:6]))
            cells.append((name, role, box, [int(net) for net in fields[6:]]))
        else:
            raise ValueError(f"{boxes}: unknown line {line.strip()}")
if outline is None:
    raise ValueError(f"{boxes} has no outline")

# Units by hierarchical prefix, numbered instances of one kind (u_gate0..7) as one
def prefix_unit(name):
    match = re.match(r"(u_[A-Za-z0-9_]+?)(\d*)(\\?\[[^\]]*\])?[./]", name)
    if not match:
        return None
    return match.group(1) + ("*" if match.group(2) or match.group(3) else "")

units = [prefix_unit(name) for name, role, box, nets in cells]
clock = [role == "clock" and unit is None for (name, role, box, nets), unit in zip(cells, units)]
named = collections.Counter(unit for unit in units if unit)

# Cells that synthesis or repair left without a prefix take the unit that most of
# their net neighbours have, one ring of neighbours a round.
members = collections.defaultdict(list)
for index, (name, role, box, nets) in enumerate(cells):
    if not clock[index]:
        for net in nets:
            members[net].append(index)
while True:
    votes = {}
    for net, indices in members.items():
        votes[net] = collections.Counter(units[index] for index in indices if units[index])
    found = {}
    for index, (name, role, box, nets) in enumerate(cells):
        if units[index] or clock[index]:
            continue
        tally = collections.Counter()
        for net in nets:
            tally.update(votes[net])
        if tally:
            found[index] = min(tally, key=lambda unit: (-tally[unit], unit))
    if not found:
        break
    for index, unit in found.items():
        units[index] = unit

drawn = collections.Counter(unit or "no unit" for unit, on_clock in zip(units, clock) if not on_clock)
for unit, count in sorted(drawn.items()):
    print(f"{unit:12} {count:7} cells, {named[unit]} of them by name")
print(f"{'clock tree':12} {sum(clock):7} cells")

# Layers, drawn from the bottom up. Text takes the text colour and marks its origin
# in the frame colour of its layer, so each text layer has the colour of the ground
# that it is written on.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []

def layer(colour, frame=None, hollow=False):
    number = len(styles) + 1
    styles.append((number, colour, colour if frame is None else frame, hollow))
    return top.shapes(layout.layer(number, 0))

unit_names = sorted({unit for unit in units if unit})
fill_layer = layer(fill_colour)
unit_layers = {unit: layer(units_palette[index % len(units_palette)]) for index, unit in enumerate(unit_names)}
other_layer = layer(other_colour)
clock_layer = layer(clock_colour)
masters = sorted({master for name, master, orient, origin, box in macros})
macro_colours = {master: macros_palette[index % len(macros_palette)] for index, master in enumerate(masters)}
macro_layers = {master: layer(colour, ink) for master, colour in macro_colours.items()}
pin_layer = layer(pin_colour)
notch_layer = layer(ink)
outline_layer = layer(outline_colour, hollow=True)
label_layers = {master: layer(colour) for master, colour in macro_colours.items()}
legend_layer = layer(0xffffff)

for box in fill_boxes:
    fill_layer.insert(box)
for (name, role, box, nets), unit, on_clock in zip(cells, units, clock):
    if on_clock:
        clock_layer.insert(box)
    elif unit:
        unit_layers[unit].insert(box)
    else:
        other_layer.insert(box)
outline_layer.insert(outline)

entries = [(unit_layers[unit], unit) for unit in unit_names]
for shapes, name in ((other_layer, "no unit"), (clock_layer, "clock tree"), (fill_layer, "fill and taps")):
    if not shapes.is_empty():
        entries.append((shapes, name))
entries += [(macro_layers[master], master) for master in masters]
if macros:
    entries.append((pin_layer, "macro pins"))
    entries.append((notch_layer, "origin corner"))

# Scale in database units a pixel. The legend goes to the right of the outline or in
# columns below it, whichever leaves the outline larger.
size = int(size)
heading = 2.5 if run else 1.5
scale = max(outline.width() / (size - column_width - 3 * margin), outline.height() / (size - 2 * margin))
columns = 0
for count in range(2, 5):
    height_below = (math.ceil(len(entries) / count) + heading) * line_height + margin
    below = max(outline.width() / (size - 2 * margin), outline.height() / (size - height_below - 2 * margin))
    if below < scale and outline.width() / below >= count * column_width:
        scale = below
        columns = count
        legend_height = height_below
if columns:
    width = round(max(outline.width() / scale, columns * column_width) + 2 * margin)
    height = round(outline.height() / scale + legend_height + 2 * margin)
else:
    width = round(outline.width() / scale + column_width + 3 * margin)
    height = round(max(outline.height() / scale, (len(entries) + heading) * line_height) + 2 * margin)

def pixels(count):
    return round(count * scale)

# Lines of text centred on a point
def label(shapes, lines, x, y):
    y += pixels((len(lines) - 1) * line_height / 2 - descent - cap_height / 2)
    for line in lines:
        shapes.insert(pya.Text(line, pya.Trans(pya.Point(x - pixels(len(line) * advance / 2), y))))
        y -= pixels(line_height)

# Macros with their signal pins, a notch at the corner of the master's origin, and
# the function, word by word where the macro is narrow. The orientation is added
# under it where it fits in every macro of the master.
def function(name):
    for pattern, form in functions:
        match = re.search(pattern, name)
        if match:
            return form.format(*match.groups())
    return name.replace("\\", "")

def fits(text, box):
    return pixels(len(text) * advance + 4) <= box.width()

oriented = {master: True for master in masters}
for name, master, orient, origin, box in macros:
    oriented[master] = oriented[master] and fits(orient, box)

notch = pixels(10)
for name, master, orient, origin, box in macros:
    macro_layers[master].insert(box)
    pin_region = pya.Region()
    for pin in pins[name]:
        pin_region.insert(pin.enlarged(pixels(3), pixels(3)) & box)
    pin_layer.insert(pin_region.merged())

    corner_x = box.left if abs(origin.x - box.left) <= abs(origin.x - box.right) else box.right
    corner_y = box.bottom if abs(origin.y - box.bottom) <= abs(origin.y - box.top) else box.top
    step_x = notch if corner_x == box.left else -notch
    step_y = notch if corner_y == box.bottom else -notch
    notch_layer.insert(pya.Polygon([pya.Point(corner_x, corner_y), pya.Point(corner_x + step_x, corner_y),
                                    pya.Point(corner_x, corner_y + step_y)]))

    lines = [function(name)]
    if not fits(lines[0], box):
        lines = lines[0].split()
    if oriented[master]:
        lines.append(orient)
    label(label_layers[master], lines, box.center().x, box.center().y)

# Legend, the title first
if columns:
    x = outline.left
    y = outline.bottom - pixels(margin + line_height)
else:
    x = outline.right + pixels(2 * margin)
    y = outline.top - pixels(line_height - descent)
for line in (title, run):
    if line:
        legend_layer.insert(pya.Text(line, pya.Trans(pya.Point(x, y))))
        y -= pixels(line_height)
y -= pixels(line_height / 2 - descent)
rows = math.ceil(len(entries) / columns) if columns else len(entries)
swatch = pixels(cap_height)
for index, (shapes, name) in enumerate(entries):
    column_x = x + pixels(index // rows * column_width)
    row_y = y - pixels(index % rows * line_height)
    if shapes is notch_layer:
        shapes.insert(pya.Polygon([pya.Point(column_x, row_y), pya.Point(column_x + swatch, row_y),
                                   pya.Point(column_x, row_y + swatch)]))
    else:
        shapes.insert(pya.Box(column_x, row_y, column_x + swatch, row_y + swatch))
    legend_layer.insert(pya.Text(name, pya.Trans(pya.Point(column_x + swatch + pixels(8), row_y - pixels(descent)))))

drawing = out + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.clear_layers()
for number, colour, frame, hollow in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", f"#{ink:06x}")
view.set_config("default-font-size", str(font_size))
view.max_hier()
left = outline.left - pixels(margin)
top_edge = outline.top + pixels(margin)
target = pya.Box(left, top_edge - pixels(height), left + pixels(width), top_edge).to_dtype(layout.dbu)
view.save_image_with_options(out, width, height, 0, 2, 0, target, False)
os.remove(drawing)
