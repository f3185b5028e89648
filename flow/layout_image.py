import re
import sys

import pya

# Called as klayout -zz -r flow/layout_image.py -rd design=DEF -rd lefs="..." -rd out=PNG [-rd width=PIXELS]
# [-rd added=FILE [-rd added_label=TEXT]] [-rd nets=FILE], where FILE lists cells or nets to mark, one name a
# line as the DEF gives it

# memories by role
roles = {f"u_band_{index}": f"band {index}" for index in range(3)}
roles["u_current_row"] = "current row"
roles.update({f"u_frame_store_{index}": f"frame store {index}" for index in range(4)})
roles.update({f"u_accumulator_{index}": f"accumulator {index}" for index in range(4)})
west_roles = [role for role in roles if role.startswith(("u_band_", "u_current_row"))]

# cell shading by top-level unit, first match
units = [("search", ("u_search_window.", "u_search_control."), "search unit"),
         ("block", ("u_current_block.",), "current block"),
         ("other", ("",), "other")]
stagger_gate = re.compile(r"u_clock_control\.u_stagger_\d+\.u_cell$")
width_pixels = int(globals().get("width", 800))


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# cell library
masters = {}
sites = {}
for path in lefs.split():
    with open(path) as lef:
        master = None
        site = None
        pin = None
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and words[-1] != ";":
                site = words[1]
            elif words[0] == "MACRO":
                site = None
                master = {"class": "", "size": (0.0, 0.0), "outputs": set(), "clocks": set()}
                masters[words[1]] = master
            elif words[0] == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif pin and words[0] == "USE" and words[1] == "CLOCK":
                master["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

# design
# Statements are gathered up to their semicolon. Of the nets only the clock nets are kept, since the
# routing of the others is most of the file.
design_name = ""
die = None
rows = []
components = {}
pins = {}
clock_nets = {}
marked_names = set()
if "nets" in globals():
    with open(nets) as listing:
        marked_names = {line.split()[0] for line in listing if line.strip()}
marked_nets = {}
section = None
statement = []
with open(design) as source:
    for line in source:
        text = line.strip()
        if section is None:
            words = text.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design_name = words[1]
            elif words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) / dbu for word in words if re.fullmatch(r"-?\d+", word)]
                die = pya.DBox(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                rows.append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if text.startswith("END " + section):
            section = None
            continue
        if not statement and not text.startswith("-"):
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        words = joined.split()
        name = words[1]
        if section == "NETS" and name in marked_names:
            marked_nets[name] = words
        if section == "NETS" and "+ USE CLOCK" not in joined:
            continue
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if section == "COMPONENTS" and place:
            components[name] = (words[2], float(words[place[0] + 2]) / dbu, float(words[place[0] + 3]) / dbu,
                                words[place[0] + 5])
        elif section == "PINS" and place:
            pins[name] = pya.DPoint(float(words[place[0] + 2]) / dbu, float(words[place[0] + 3]) / dbu)
        elif section == "NETS":
            clock_nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+")[0]), words)

if die is None or not rows or not components:
    fail(f"{design} has no die area, rows or components")


def row_box(words):
    x, y, across, up = float(words[3]) / dbu, float(words[4]) / dbu, int(words[7]), int(words[9])
    site_width, site_height = sites[words[2]]
    step_x, step_y = float(words[11]) / dbu, float(words[12]) / dbu
    return pya.DBox(x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height)


core = pya.DBox()
for words in rows:
    core += row_box(words)


def placed_box(name):
    master, x, y, orientation = components[name]
    across, up = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        across, up = up, across
    return pya.DBox(x, y, x + across, y + up)


# memories
memories = {}
for name, (master, *_) in components.items():
    if masters[master]["class"].startswith("BLOCK"):
        unit = name.split(".")[0]
        if unit in memories or unit not in roles:
            fail(f"memory {name} has no role of its own")
        memories[unit] = placed_box(name)
for unit, label in roles.items():
    if unit not in memories:
        fail(f"no memory found for {label} ({unit}.*)")

# regions of the plan
# The search logic is planned in the column between the banks and its foot in the strip, and the other
# logic in the pocket beside the current row memory and the strip on either side of the foot. Both are
# found from the memories, as the floorplan finds them.
region_caption = "planned regions"
west = [memories[unit] for unit in west_roles]
east = [box for unit, box in memories.items() if unit not in west_roles]
column_left = max(box.right for box in west)
column_right = min(box.left for box in east)
strip_top = min(box.bottom for box in memories.values())
current_row = memories["u_current_row"]
regions = {
    "search logic": [pya.DBox(column_left, core.bottom, column_right, core.top)],
    "other logic": [pya.DBox(core.left, core.bottom, column_left, strip_top),
                    pya.DBox(current_row.right, strip_top, column_left, current_row.top),
                    pya.DBox(column_right, core.bottom, core.right, strip_top)],
}

# clock trunk
# The trunk is followed from the clk pin through buffers and the stagger gates. A net that reaches a
# register, clock gate or memory clock pin is a leaf net and is left out. A net that feeds a memory
# clock buffer, or reaches a memory, is drawn as a memory clock feed.
root = [name for name, (connections, _) in clock_nets.items() if ("PIN", "clk") in connections]
if not root:
    fail("no clock net on the clk pin")
outputs = {}
for name, (connections, _) in clock_nets.items():
    for instance, pin in connections:
        if instance in components and pin in masters[components[instance][0]]["outputs"]:
            outputs.setdefault(instance, []).append(name)


def sinks(name):
    return [(instance, pin) for instance, pin in clock_nets[name][0]
            if instance in components and pin not in masters[components[instance][0]]["outputs"]]


def passes(instance):
    master = masters[components[instance][0]]
    return not master["class"].startswith("BLOCK") and (not master["clocks"] or stagger_gate.match(instance))


reached = {}
staggers = set()
pending = [root[0]]
while pending:
    name = pending.pop()
    if name in reached:
        continue
    reached[name] = [instance for instance, _ in sinks(name)]
    for instance in reached[name]:
        if passes(instance):
            pending.extend(outputs.get(instance, []))
            if stagger_gate.match(instance):
                staggers.add(instance)
memory_clocks = {name for name, ends in reached.items()
                 if any(masters[components[instance][0]]["class"].startswith("BLOCK") for instance in ends)}
memory_clocks |= {name for name, ends in reached.items() if ends and all(
    outputs.get(instance) and set(outputs[instance]) <= memory_clocks for instance in ends)}
trunk = [name for name, ends in reached.items()
         if name not in memory_clocks and all(passes(instance) for instance in ends)]


def wires(words):
    segments = []
    routing = False
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            last = None
            index += 3 if routing else 1
        elif not routing:
            index += 1
        elif word == "NEW":
            last = None
            index += 2
        elif word in ("(", "RECT", "VIRTUAL"):
            start = index + 1 if word == "(" else index + 2
            end = words.index(")", start)
            values = words[start:end]
            if word != "RECT":
                point = pya.DPoint(last.x if values[0] == "*" else float(values[0]) / dbu,
                                   last.y if values[1] == "*" else float(values[1]) / dbu)
                if word == "(" and last is not None and point != last:
                    segments.append((last, point))
                last = point
            index = end + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return segments


trunk_wires = [segment for name in trunk for segment in wires(clock_nets[name][1])]
feed_wires = [segment for name in memory_clocks for segment in wires(clock_nets[name][1])]
if not trunk_wires:
    fail("the clock trunk has no routed wires")
print(f"clock trunk: {len(trunk)} nets, {len(staggers)} stagger gates, {len(memory_clocks)} memory clock nets")

# picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design_name or "picture")
scale = width_pixels / (die.width() + 4.0)
line = 1.0 / scale
styles = []

# text size
# Texts are 15 pixels high unless the legend's two columns would be wider than the die. The font
# advances about 0.85 of the text size per character.
advance = 0.85
captions = ["die and core outline", "memory"] + [f"{caption} cells" for _, _, caption in units]
captions += [region_caption, "clock trunk from clk", f"stagger gates ({len(staggers)})", "memory clock feed"]

# cells of a change, marked over the rest
added_cells = []
if "added" in globals():
    with open(added) as listing:
        added_cells = [line.split()[0] for line in listing if line.strip()]
    missing = [name for name in added_cells if name not in components]
    if missing:
        fail(f"{len(missing)} marked cells are not in the design, such as {missing[0]}")
    caption = added_label if "added_label" in globals() else "cells added in release 1.1"
    captions.append(f"{caption} ({len(added_cells)})")
if marked_names:
    missing = sorted(marked_names - set(marked_nets))
    if missing:
        fail(f"{len(missing)} marked nets are not in the design, such as {missing[0]}")
    captions.append(f"changed nets ({len(marked_nets)})")
legend_rows = (len(captions) + 1) // 2
first_caption = advance * max(len(caption) for caption in captions[:legend_rows])
second_caption = advance * max(len(caption) for caption in captions[legend_rows:])
text_size = min(15 * line, die.width() / (2.8 + first_caption + 3 + 2.8 + second_caption))


def layer(fill, frame=None, pattern=0, style=0, thickness=1):
    styles.append((fill, fill if frame is None else frame, pattern, style, thickness))
    return layout.layer(len(styles), 0)


def insert(target, shape):
    top.shapes(target).insert(shape)


# cell density
# Cells are counted in bins of eight rows by the unit that owns most of their area, and each bin is
# shaded in three steps of placement density. Fill, decap and taps are left out.
shades = {"search": (0xd4e3f7, 0xa9c6ee, 0x7ea6e0),
          "block": (0xd5eed5, 0xabdcab, 0x7fc47f),
          "other": (0xececec, 0xd6d6d6, 0xbdbdbd)}
density_layers = {unit: [layer(colour) for colour in colours] for unit, colours in shades.items()}
bin_size = 8 * sites[rows[0][2]][1]
areas = {}
for name, (master, x, y, _) in components.items():
    kind = masters[master]["class"]
    if kind.startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        continue
    cell_width, cell_height = masters[master]["size"]
    key = (int((x + cell_width / 2 - core.left) / bin_size), int((y + cell_height / 2 - core.bottom) / bin_size))
    unit = next(unit for unit, prefixes, _ in units if name.startswith(prefixes))
    areas.setdefault(key, {}).setdefault(unit, 0.0)
    areas[key][unit] += cell_width * cell_height
shapes = {}
for (column, row), by_unit in areas.items():
    density = sum(by_unit.values()) / (bin_size * bin_size)
    if density < 0.05:
        continue
    step = 0 if density < 0.35 else 1 if density < 0.65 else 2
    unit = max(by_unit, key=by_unit.get)
    box = pya.DBox(core.left + column * bin_size, core.bottom + row * bin_size,
                   core.left + (column + 1) * bin_size, core.bottom + (row + 1) * bin_size) & core
    shapes.setdefault((unit, step), pya.Region()).insert(box.to_itype(layout.dbu))
for (unit, step), region in shapes.items():
    insert(density_layers[unit][step], region.merged())

# outlines, regions and memories
core_layer = layer(0x808080, pattern=1, style=2)
die_layer = layer(0x303030, pattern=1, thickness=2)
memory_fill = 0xd8c9a3
memory_layer = layer(memory_fill, 0x7a6a45)
region_layer = layer(0x1a3d8f, pattern=1, thickness=3)
insert(core_layer, core)
insert(die_layer, die)
for boxes in regions.values():
    for box in boxes:
        insert(region_layer, box)
for box in memories.values():
    insert(memory_layer, box)

# clock
wire_width = 2.5 * line
trunk_layer = layer(0xd7191c)
feed_layer = layer(0xf08c00)
stagger_layer = layer(0x600000)
for target, segments in ((feed_layer, feed_wires), (trunk_layer, trunk_wires)):
    for start, end in segments:
        insert(target, pya.DPath([start, end], wire_width, wire_width / 2, wire_width / 2))
for instance in staggers:
    centre = placed_box(instance).center()
    insert(stagger_layer, pya.DBox(centre, centre).enlarged(3.5 * line))
clock_pin = pins.get("clk")
if clock_pin:
    insert(trunk_layer, pya.DBox(clock_pin, clock_pin).enlarged(3 * line))
changed_layer = layer(0x008b8b)
added_layer = layer(0xe0007f)
for words in marked_nets.values():
    for start, end in wires(words):
        insert(changed_layer, pya.DPath([start, end], wire_width / 2, wire_width / 4, wire_width / 4))
for instance in added_cells:
    centre = placed_box(instance).center()
    insert(added_layer, pya.DBox(centre, centre).enlarged((3.5 if marked_nets else 2) * line))

# labels
# The font draws a dot at each text origin in the layer's frame colour, so every text layer takes the
# colour of the ground that its texts stand on.
label_layers = {}
tag_layer = layer(0xffffff, 0x1a3d8f)


def label(text, origin, ground, size=text_size, rotate=False, centre=True):
    if ground not in label_layers:
        label_layers[ground] = layer(0, ground)
    shape = pya.DText(text, pya.DTrans(1 if rotate else 0, False, origin.x, origin.y), size, -1)
    shape.halign = 1 if centre else 0
    shape.valign = 1
    insert(label_layers[ground], shape)


def fitted(text, box, ground):
    length = advance * text_size * len(text)
    rotate = length > 0.9 * box.width() and box.height() > box.width()
    room = 0.9 * (box.height() if rotate else box.width())
    label(text, box.center(), ground, min(text_size, text_size * room / length), rotate)


def tag(text, centre, rotate=False):
    length = advance * text_size * len(text) + 6 * line
    half = pya.DVector(0.7 * text_size, length / 2) if rotate else pya.DVector(length / 2, 0.7 * text_size)
    insert(tag_layer, pya.DBox(centre - half, centre + half))
    label(text, centre, 0xffffff, rotate=rotate)


for unit, box in memories.items():
    fitted(roles[unit], box, memory_fill)
for name, boxes in regions.items():
    box = max(boxes, key=lambda box: box.area())
    if advance * text_size * len(name) + 6 * line > box.width() and box.height() > box.width():
        tag(name, box.center(), rotate=True)
    else:
        tag(name, pya.DPoint(box.center().x, box.top - 1.5 * text_size))
if clock_pin:
    inward = pya.DVector(1 if clock_pin.x < die.left + 1 else -1 if clock_pin.x > die.right - 1 else 0,
                         1 if clock_pin.y < die.bottom + 1 else -1 if clock_pin.y > die.top - 1 else 0)
    tag("clk", clock_pin + inward * 3 * text_size + pya.DVector(abs(inward.y), abs(inward.x)) * 1.2 * text_size)


# legend
# Two columns of keys below the die, the second one after the longest caption of the first.
def bar(target):
    return lambda box: insert(target, pya.DBox(box.left, box.center().y - wire_width / 2, box.right,
                                               box.center().y + wire_width / 2))


def outline(box):
    insert(die_layer, box)
    insert(core_layer, box.enlarged(-2 * line))


def mark(box):
    insert(stagger_layer, pya.DBox(box.center(), box.center()).enlarged(3.5 * line))


keys = [outline, lambda box: insert(memory_layer, box)]
keys += [lambda box, unit=unit: insert(density_layers[unit][1], box) for unit, _, _ in units]
keys += [lambda box: insert(region_layer, box), bar(trunk_layer), mark, bar(feed_layer)]
keys += [lambda box: insert(added_layer, pya.DBox(box.center(), box.center()).enlarged(2.5 * line))] if added_cells else []
keys += [bar(changed_layer)] if marked_nets else []
pitch = 1.8 * text_size
legend_top = die.bottom - 1.5 * text_size
second_column = die.left + (2.8 + first_caption + 3) * text_size
for index, (caption, draw) in enumerate(zip(captions, keys)):
    left = die.left if index < legend_rows else second_column
    middle = legend_top - (index % legend_rows + 0.5) * pitch
    draw(pya.DBox(left, middle - 0.45 * text_size, left + 2.2 * text_size, middle + 0.45 * text_size))
    label(caption, pya.DPoint(left + 2.8 * text_size, middle), 0xffffff, centre=False)
legend_bottom = legend_top - legend_rows * pitch

# render
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                   ("apply-text-trans", "true"), ("text-color", "#000000")):
    view.set_config(key, value)
for index, (fill, frame, pattern, style, thickness) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.line_style = style
    properties.width = thickness
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
picture = pya.DBox(die.left - 2.0, legend_bottom - 0.5 * text_size, die.right + 2.0, die.top + 2.0)
height_pixels = round(width_pixels * picture.height() / picture.width())
view.save_image_with_options(out, width_pixels, height_pixels, 0, 3, 0, picture, False)
print(f"wrote {out}: {width_pixels} x {height_pixels} pixels")
