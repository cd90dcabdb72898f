# Floorplan picture of one level from a floorplan_dump.tcl text file: macros, keep-outs and cells by group
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

dump_path, png_path, stage = sys.argv[1], sys.argv[2], sys.argv[3]

# Groups of standard cells, first match on the instance name wins. Clock drivers (clock gates and tree buffers)
# come before any rule and cells left without a group are drawn as other.
GROUPS = {
    "fst_top": [
        ("Link receivers", r"\.u_receive\."),
        ("Export merge", r"^u_merge\."),
        ("Capture stage 1", r"^u_capture_west\."),
        ("Capture stage 2, repeaters", r"^(u_capture_east\.|capture_repeater_)"),
        ("Control and status", r"^u_(control|sensor_port|reset)\."),
    ],
    "fst_front": [
        ("Descriptor input", r"^u_input\."),
        ("Hash", r"^u_hash\."),
        ("Bank 0 queue, sender", r"^g_bank\[0\]\."),
        ("Bank 1 queue, sender", r"^g_bank\[1\]\."),
        ("Bank 2 queue, sender", r"^g_bank\[2\]\."),
        ("Bank 3 queue, sender", r"^g_bank\[3\]\."),
        ("Configuration", r"^u_config\."),
    ],
    "fst_bank": [
        ("Request link", r"^u_request_link\."),
        ("Issue, stage A", r"^(u_issue\.|a_)"),
        ("Stage B", r"^b_"),
        ("Write data, SRAM ports", r"^(w_data|ram_|write_phase)"),
        ("Export slots, queue, link", r"^(x_|u_export_queue\.|u_evx_link\.)"),
    ],
}

# Cells that synthesis and repair leave without a register or hierarchy name take the group of their neighbours
UNNAMED = re.compile(r"^(_\d+_|(place|hold|hold_delay_|eco_delay_|load_slew|wire|input|output|rebuffer|split|clone)\d+_?)$")

# Fill colours of the groups in order, then clock tree and other
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
CLOCK_COLOUR = 0x000000
OTHER_COLOUR = 0xa0a0a0

# Taps, fillers and antenna cells are left out
DRAWN_TYPES = ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")

# Read the dump
level = None
outlines = {}
instances = []
blockages = []
nets = []
with open(dump_path) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "level":
            level = fields[1]
        elif kind in ("die", "core"):
            outlines[kind] = tuple(float(value) for value in fields[1:5])
        elif kind == "inst":
            instances.append({
                "id": int(fields[1]),
                "name": fields[2].replace("\\", ""),
                "master": fields[3],
                "type": fields[4],
                "block": fields[5] == "1",
                "status": fields[6],
                "box": tuple(float(value) for value in fields[7:11]),
                "clock": fields[11] == "1",
            })
        elif kind == "blockage":
            if fields[5] == "0":
                blockages.append(tuple(float(value) for value in fields[1:5]))
        elif kind == "net":
            nets.append((None if fields[1] == "-" else int(fields[1]), [int(value) for value in fields[2:]]))
        else:
            sys.exit(f"floorplan picture: unexpected line in {dump_path}: {line.strip()}")
if level not in GROUPS or "die" not in outlines or "core" not in outlines or not instances:
    sys.exit(f"floorplan picture: {dump_path} has no level, outline or instances that this script knows")

rules = [(label, re.compile(pattern)) for label, pattern in GROUPS[level]]
labels = [label for label, _ in rules] + ["Clock tree", "Other"]
colours = dict(zip(labels, PALETTE[:len(rules)] + [CLOCK_COLOUR, OTHER_COLOUR]))

# Group by name
macros = [inst for inst in instances if inst["block"]]
cells = {inst["id"]: inst for inst in instances
         if not inst["block"] and inst["type"] in DRAWN_TYPES and inst["status"] not in ("NONE", "UNPLACED")}
unplaced = sum(1 for inst in instances if not inst["block"] and inst["status"] in ("NONE", "UNPLACED"))
group = {}
for key, inst in cells.items():
    if inst["clock"] or inst["master"].startswith("ICG"):
        group[key] = "Clock tree"
        continue
    if UNNAMED.match(inst["name"]):
        continue
    group[key] = next((label for label, pattern in rules if pattern.search(inst["name"])), "Other")
named = len(group)

# Group unnamed cells by connectivity, first by the cells that they drive, so that logic joins the registers it
# feeds, then by any neighbour for what is left (logic that only drives ports, for example). Each round gives every
# ungrouped cell next to a grouped one the most common group among those neighbours. Clock tree cells pass no
# group on, because the clock reaches every group. Nets above 32 loads (resets, scan enable, selects) would join
# unrelated logic as neighbours, so they count only for their drivers.
fanout = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for driver, loads in nets:
    loads = [key for key in loads if key in cells]
    if driver in cells:
        fanout[driver].extend(loads)
    if len(loads) > 32:
        continue
    if driver in cells:
        neighbours[driver].extend(loads)
        for key in loads:
            neighbours[key].append(driver)
    for key in loads:
        neighbours[key].extend(other for other in loads if other != key)
reverse = collections.defaultdict(list)
for key, loads in fanout.items():
    for other in loads:
        reverse[other].append(key)
for followers, sources in ((reverse, fanout), (neighbours, neighbours)):
    frontier = [key for key in cells if key in group and group[key] != "Clock tree"]
    while frontier:
        candidates = {other for key in frontier for other in followers[key] if other not in group}
        assigned = {}
        for key in candidates:
            votes = collections.Counter(group[other] for other in sources[key]
                                        if other in group and group[other] != "Clock tree")
            if votes:
                assigned[key] = max(votes, key=lambda name: (votes[name], -labels.index(name)))
        group.update(assigned)
        frontier = list(assigned)
isolated = sum(1 for key in cells if key not in group)
for key in cells:
    group.setdefault(key, "Other")
counts = collections.Counter(group.values())

# Legend entries: groups, then blockages and macros, as (swatch layers, text)
entries = [([name], f"{name} ({counts.get(name, 0):,})") for name in labels]
if blockages:
    entries.append((["keepout"], "Hard placement blockage"))
if macros:
    entries.append((["macro", "macro fill"], f"Macro ({len(macros)})"))

# Picture scale. A level about as wide as tall gets 776 px across and the legend below in columns, a tall one
# (the front end) up to 800 px down and the legend in one column to the east.
die = outlines["die"]
die_width, die_height = die[2] - die[0], die[3] - die[1]
wide = die_width >= 0.8 * die_height
scale = min(776 / die_width, 760 / die_height) if wide else min(540 / die_width, 800 / die_height)
margin = 12 / scale
row = 18 / scale
character = 9 / scale
column_width = (40 + 9 * max(len(text) for _, text in entries)) / scale
columns = max(1, int(die_width / column_width)) if wide else 1
legend_rows = 2 + -(-len(entries) // columns)
if wide:
    legend_x, legend_y = die[0], die[1] - margin - row
    view_box = db.DBox(die[0] - margin, legend_y - (legend_rows - 1) * row - margin, die[2] + margin, die[3] + margin)
else:
    legend_x, legend_y = die[2] + margin + 10 / scale, die[3] - row
    view_box = db.DBox(die[0] - margin, min(die[1], die[3] - (legend_rows + 1) * row) - margin,
                       die[2] + 2 * margin + column_width, die[3] + margin)
width = round(view_box.width() * scale)
height = round(view_box.height() * scale)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layer_style = {}


def new_layer(fill, frame, pattern, line_width=1):
    number = len(layer_style) + 1
    layer_style[number] = (fill, frame, pattern, line_width)
    return top.shapes(layout.layer(number, 0))


def box(shapes, corners):
    shapes.insert(db.DBox(*corners))


def label(string, x, y, centred=False):
    # The viewer marks a text's origin with a dot. A left-aligned text therefore starts with a space, and the
    # dot in front of it is covered.
    text = db.DText(string if centred else " " + string, x, y)
    text.halign = db.DText.HAlignCenter if centred else db.DText.HAlignLeft
    text.valign = db.DText.VAlignCenter
    text_shapes.insert(text)
    if not centred:
        box(origin_cover, (x - 2 / scale, y - 2 / scale, x + 2 / scale, y + 2 / scale))


# Layers stack in the order made, the last on top. Texts take their layer's frame colour. In the stock dither
# list, pattern 0 is solid, 1 hollow and 5 a diagonal hatch.
macro_fill = new_layer(0xe6e6e6, 0xe6e6e6, 0)
group_shapes = {name: new_layer(colours[name], colours[name], 0) for name in labels}
keepout_shapes = new_layer(0x000000, 0x000000, 5, 1)
core_shapes = new_layer(0x808080, 0x808080, 1, 1)
die_shapes = new_layer(0x000000, 0x000000, 1, 2)
macro_shapes = new_layer(0x202020, 0x202020, 1, 2)
text_back = new_layer(0xffffff, 0xffffff, 0)
text_shapes = new_layer(0x000000, 0x000000, 1)
origin_cover = new_layer(0xffffff, 0xffffff, 0)

# Outlines and keep-outs
box(die_shapes, die)
box(core_shapes, outlines["core"])
for corners in blockages:
    box(keepout_shapes, corners)

# Macros, named in one line or, where that is wider than the macro, one line per level of hierarchy. A name that
# is still wider than its macro (the sensor's) stands on white.
line_height = 14 / scale
for inst in macros:
    box(macro_shapes, inst["box"])
    box(macro_fill, inst["box"])
    x0, y0, x1, y1 = inst["box"]
    lines = [inst["name"]]
    if len(inst["name"]) * character > x1 - x0:
        lines = inst["name"].split(".")
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_width = (max(len(line) for line in lines) * character + 6 / scale) / 2
    half_height = len(lines) * line_height / 2
    if 2 * half_width > x1 - x0:
        box(text_back, (centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height))
    for index, line in enumerate(lines):
        label(line, centre_x, centre_y + ((len(lines) - 1) / 2 - index) * line_height, centred=True)

# Cells as filled marks at least one pixel across, so that single cells stay visible at the top's scale
mark = 1.0 / scale
for key, inst in cells.items():
    x0, y0, x1, y1 = inst["box"]
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_width, half_height = max(x1 - x0, mark) / 2, max(y1 - y0, mark) / 2
    box(group_shapes[group[key]],
        (centre_x - half_width, centre_y - half_height, centre_x + half_width, centre_y + half_height))

# Legend
label(f"{level}, {stage}", legend_x, legend_y)
swatch = 11 / scale
shapes_by_name = dict(group_shapes, keepout=keepout_shapes, macro=macro_shapes)
shapes_by_name["macro fill"] = macro_fill
for index, (swatch_layers, text) in enumerate(entries):
    x = legend_x + (index % columns) * column_width
    y = legend_y - (1.5 + index // columns) * row
    for name in swatch_layers:
        box(shapes_by_name[name], (x, y, x + swatch, y + swatch))
    label(text, x + swatch + 5 / scale, y + swatch / 2)

# Draw
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                    ("text-visible", "true"), ("default-font-size", "1"), ("text-lazy-rendering", "false")):
    view.set_config(name, value)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    fill, frame, pattern, line_width = layer_style[node.source_layer]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    iterator.next()
view.save_image_with_options(png_path, width, height, 0, 1, 0, view_box, False)

print(f"floorplan picture: {png_path}, {width} x {height} px, {len(cells)} cells ({named} by name, "
      f"{len(cells) - named - isolated} by connectivity, {isolated} without a grouped neighbour), {len(macros)} macros, "
      f"{len(blockages)} hard blockages, {unplaced} unplaced cells left out")
for name in labels:
    print(f"  {name}: {counts.get(name, 0)}")
