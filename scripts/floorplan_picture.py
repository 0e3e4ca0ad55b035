# Floorplan picture from a DEF

import glob
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
platform = os.environ["PLATFORM_DIR"]
macro_names = os.environ["MACRO_NAMES"].split()
width = int(os.environ.get("PICTURE_WIDTH", "1300"))
congestion_path = os.environ.get("PICTURE_CONGESTION")

# Read the overflowing gcells of the global route report
# Every line must belong to a complete entry, because a report cut short would otherwise draw as less congestion.
entry_patterns = [
    ("type", re.compile(r"violation type: (Horizontal|Vertical) congestion")),
    ("sources", re.compile(r"\s+srcs:.*")),
    ("comment", re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")),
    ("bbox", re.compile(r"\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer -")),
]
overflows = []
if congestion_path:
    with open(congestion_path) as report:
        lines = report.read().splitlines()
    step = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() and step == 0:
            continue
        kind, pattern = entry_patterns[step]
        match = pattern.fullmatch(line)
        if not match:
            sys.exit(f"{congestion_path}:{number}: expected the {kind} line of an entry, found: {line[:100]!r}")
        if kind == "type":
            direction = match.group(1).lower()
        elif kind == "comment":
            overflow = int(match.group(3))
            if overflow <= 0:
                sys.exit(f"{congestion_path}:{number}: an entry without overflow")
        elif kind == "bbox":
            overflows.append((direction, overflow, tuple(float(value) for value in match.groups())))
        step = (step + 1) % len(entry_patterns)
    if step:
        sys.exit(f"{congestion_path}: the last entry ends before its {entry_patterns[step][0]} line")
    if not overflows:
        sys.exit(f"{congestion_path} lists no overflowing gcells")
    print(f"read {len(overflows)} overflowing gcells from {congestion_path}")

# Read cell sizes from the LEFs
lef_files = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
lef_files += [f"{platform}/lef/{name}.lef" for name in macro_names]
sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
print(f"read {len(sizes)} cell sizes from {len(lef_files)} LEFs")

# Parse components, pins and net connections from the DEF
design_name = None
scale = 1000.0
die = None
components = []
pins = []
nets = []
section = None
record = []
connecting = False
connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")

def placement(words):
    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
    return float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]

with open(def_path) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword == "DESIGN":
                design_name = words[1]
            elif keyword == "UNITS":
                scale = float(words[3])
            elif keyword == "DIEAREA":
                die = [float(words[i]) / scale for i in (2, 3, 6, 7)]
            elif keyword in ("COMPONENTS", "PINS", "NETS"):
                section = keyword
            continue
        if keyword == "END" and words[1:2] == [section]:
            section = None

        elif section == "COMPONENTS":
            record += words
            if record[-1] == ";":
                if "PLACED" in record or "FIXED" in record:
                    components.append((record[1], record[2], *placement(record)))
                record = []

        elif section == "PINS":
            if keyword == "-":
                pins.append([words[1], None])
            elif ("PLACED" in words or "FIXED" in words) and pins[-1][1] is None:
                pins[-1][1] = placement(words)[:2]

        elif section == "NETS":
            if keyword == "-":
                nets.append([])
                connecting = True
            elif keyword in ("+", "NEW"):
                connecting = False
            if connecting:
                connections = line.split(" + ", 1)[0]
                nets[-1] += [instance for instance in connection.findall(connections) if instance != "PIN"]
                connecting = " + " not in line and not line.rstrip().endswith(";")
print(f"read {len(components)} components, {len(pins)} pins and {len(nets)} nets from {def_path}")
if die is None or not components or not nets:
    sys.exit(f"{def_path} has no die area, placed components or nets")

# Sort the cells by the first level of their hierarchical names
# A cell without one is either a buffer that the tool inserted or logic that synthesis left unnamed.
hierarchy = re.compile(r"(?<!\\)\.")
physical_masters = ("FILLER", "DECAP", "TAPCELL")
buffer_masters = re.compile(r"(BUF|INV|CKINV|HB)")
NEUTRAL = "clock tree and repair buffers"
index = {}
cells = []
cell_unit = []
macros = []
for name, master, x, y, orient in components:
    if master.startswith(physical_masters):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = (x, y, x + w, y + h)
    levels = [level.replace("\\", "") for level in hierarchy.split(name)]
    if master in macro_names:
        macros.append((levels, box))
        continue
    if len(levels) > 1:
        unit = levels[0]
    elif re.fullmatch(r"_\d+_", name) or not buffer_masters.match(master):
        unit = None
    else:
        unit = NEUTRAL
    index[name] = len(cells)
    cells.append(box)
    cell_unit.append(unit)
unnamed = [cell for cell, unit in enumerate(cell_unit) if unit is None]
print(f"{len(cells)} standard cells, {len(unnamed)} of them without a unit, and {len(macros)} macros")

# Give each unnamed cell the unit of most of its neighbours
# Buffers take a unit too, so that it passes through them, but they keep the neutral colour.
# Nets of more than 32 cells (clocks, resets, scan enable) join the units and are left out.
label = [None if unit == NEUTRAL else unit for unit in cell_unit]
neighbours = defaultdict(list)
for members in nets:
    members = [index[member] for member in members if member in index]
    if len(members) > 32:
        continue
    for member in members:
        if label[member] is None:
            neighbours[member] += [other for other in members if other != member]
rounds = 0
while True:
    votes = {}
    for cell, others in neighbours.items():
        if label[cell] is None:
            count = Counter(label[other] for other in others if label[other] is not None)
            if count:
                votes[cell] = count.most_common(1)[0][0]
    if not votes:
        break
    for cell, unit in votes.items():
        label[cell] = unit
    rounds += 1
for cell in unnamed:
    cell_unit[cell] = label[cell] or NEUTRAL
left_over = sum(1 for cell in unnamed if label[cell] is None)
print(f"gave {len(unnamed) - left_over} unnamed cells a unit in {rounds} rounds, {left_over} reach no named cell")

# Name the macros, a bank's by bank and memory and the others by unit
def macro_label(levels):
    bank = re.fullmatch(r"gen_bank\[(\d+)\]", levels[0])
    if bank:
        memory = re.match(r"u_(data|tag)", levels[-2])
        return f"bank{bank.group(1)} {memory.group(1)}" if memory else f"bank{bank.group(1)}"
    return levels[0].removeprefix("u_").replace("_", " ")

# Group the macros of one name that lie within 8 um of each other, to label each group once
def near(box, other, gap=8):
    return box[0] <= other[2] + gap and other[0] <= box[2] + gap and box[1] <= other[3] + gap and other[1] <= box[3] + gap

groups = []
for levels, box in sorted(macros, key=lambda macro: macro[1]):
    name = macro_label(levels)
    group = next((group for group in groups if group[0] == name and any(near(box, other) for other in group[1])), None)
    if group:
        group[1].append(box)
    else:
        groups.append((name, [box]))

# Sum the overflow of each gcell and check that the report belongs to this die
gcells = defaultdict(int)
direction_total = Counter()
for direction, overflow, box in overflows:
    if box[0] < die[0] - 1 or box[1] < die[1] - 1 or box[2] > die[2] + 1 or box[3] > die[3] + 1:
        sys.exit(f"{congestion_path} has a gcell at ({box[0]}, {box[1]}) outside the die of {def_path}")
    gcells[box] += overflow
    direction_total[direction] += overflow
total_overflow = sum(gcells.values())

def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

bin_size = 20

def bin_of(box):
    x, y = centre(box)
    return int((x - die[0]) // bin_size), int((y - die[1]) // bin_size)

# Give each overflowing gcell to a macro that it overlaps, else to the unit with most cells in it
# Cells go to the gcell under their centre, on the grid of the report's most common gcell size.
if gcells:
    pitch = Counter(round(box[2] - box[0], 4) for box in gcells).most_common(1)[0][0]

    def grid(x, y):
        return int((x - die[0]) // pitch), int((y - die[1]) // pitch)

    gcell_at = {grid(*centre(box)): box for box in gcells}
    residents = defaultdict(Counter)
    bin_cells = defaultdict(Counter)
    for cell, box in enumerate(cells):
        place = gcell_at.get(grid(*centre(box)))
        if place:
            residents[place][cell_unit[cell]] += 1
        bin_cells[bin_of(box)][cell_unit[cell]] += 1
    owner = {}
    for box in gcells:
        below = [macro_label(levels) for levels, macro in macros
                 if macro[0] < box[2] and box[0] < macro[2] and macro[1] < box[3] and box[1] < macro[3]]
        if below:
            owner[box] = f"over {below[0]} macro"
        elif residents[box]:
            owner[box] = residents[box].most_common(1)[0][0]
        else:
            owner[box] = "no cells"

    # Print the overflow binned by 20 um, from the top of the die down
    binned = Counter()
    bin_owners = defaultdict(Counter)
    owner_total = Counter()
    for box, overflow in gcells.items():
        binned[bin_of(box)] += overflow
        bin_owners[bin_of(box)][owner[box]] += overflow
        owner_total[owner[box]] += overflow
    columns = range(int(-(-(die[2] - die[0]) // bin_size)))
    rows = range(int(-(-(die[3] - die[1]) // bin_size)))
    print(f"overflow in tracks by {bin_size} um bin, labelled by the lower left corner in um")
    print("    y\\x" + "".join(f"{die[0] + column * bin_size:>6.0f}" for column in columns))
    for row in reversed(rows):
        print(f"{die[1] + row * bin_size:>8.0f}" + "".join(f"{binned[(column, row)] or '.':>6}" for column in columns))
    print(f"{len(gcells)} gcells overflow by {total_overflow} tracks, "
          f"{direction_total['horizontal']} horizontal and {direction_total['vertical']} vertical")
    print("overflow by gcell owner: " + ", ".join(f"{name} {overflow}" for name, overflow in owner_total.most_common()))

    # List the hottest bins down to half the overflow, with the units of the cells in and around each
    print(f"hottest {bin_size} um bins, by gcell owner and by the units of the cells within {bin_size} um:")
    listed = 0
    for place, overflow in binned.most_common():
        owners = ", ".join(f"{name} {100 * part / overflow:.0f}%" for name, part in bin_owners[place].most_common(2))
        around = Counter()
        for column in (place[0] - 1, place[0], place[0] + 1):
            for row in (place[1] - 1, place[1], place[1] + 1):
                around.update(bin_cells[(column, row)])
        count = sum(around.values())
        nearby = ", ".join(f"{unit} {100 * part / count:.0f}%" for unit, part in around.most_common(3))
        print(f"  x {die[0] + place[0] * bin_size:.0f} y {die[1] + place[1] * bin_size:.0f}: {overflow} tracks ({owners}); "
              f"{count} cells ({nearby or 'none'})")
        listed += overflow
        if listed >= total_overflow / 2:
            break

# Choose the colours, the most distinct for the largest units and shades of blue for the banks
palette = ["#d95f02", "#1b9e77", "#7570b3", "#e7298a", "#66a61e", "#e6ab02", "#a6761d", "#e41a1c", "#17becf",
           "#f781bf", "#b3de69", "#fb8072"]
bank_colours = ["#08306b", "#2171b5", "#6baed6", "#9ecae1"]
cell_count = Counter(cell_unit)
banks = sorted(unit for unit in cell_count if unit.startswith("gen_bank"))
others = sorted((unit for unit in cell_count if unit not in banks and unit != NEUTRAL), key=lambda unit: -cell_count[unit])
colours = dict(zip(banks, bank_colours))
colours.update(zip(others, palette))
colours[NEUTRAL] = "#c8c8c8"
units = banks + sorted(others) + [NEUTRAL]

# Draw into a layout, one layer for each colour
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design_name or "top")
layers = {}
font = db.TextGenerator.default_generator()

def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[name])

def text(name, string, x, y, height, anchor="left", rotate=False, backing=None):
    region = font.text(string.upper(), layout.dbu, height)
    box = region.bbox()
    region.move({"left": -box.left, "centre": -box.center().x}[anchor], -box.center().y)
    if rotate:
        region.transform(db.Trans.R90)
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    if backing:
        shapes(backing).insert(region.bbox().enlarged(round(0.3 * height / layout.dbu)))
    shapes(name).insert(region)

shapes("die").insert(db.DBox(*die))
for cell, box in enumerate(cells):
    shapes(cell_unit[cell]).insert(db.DBox(*box))
for levels, box in macros:
    shapes("macro").insert(db.DBox(*box))

# Fill each overflowing gcell by its overflow, the last colour for that many tracks and more
heat = ["#ffd21f", "#fd9a28", "#f0522b", "#c8102e", "#7a0019"]
heat_layers = [f"overflow {level}" for level in range(1, len(heat) + 1)] if gcells else []
for box, overflow in gcells.items():
    shapes(heat_layers[min(overflow, len(heat)) - 1]).insert(db.DBox(*box))
for name, boxes in groups:
    x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    text("macro text", name, x, y, 4, "centre", backing="macro backing")

# Mark the signal pins outside the die, with one caption for each interface and side
def interface(name):
    for prefix, title in (("host_", "host"), ("net_", "network"), ("ring_", "ring"), ("scan_en", "scan enable")):
        if name.startswith(prefix):
            return title
    return "clock, reset, test, scan"

sides = defaultdict(list)
for name, at in pins:
    if at is None or name in ("VDD", "VSS"):
        continue
    x, y = at
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distance, key=distance.get)
    sides[(interface(name), side)].append(y if side in ("west", "east") else x)

bar = 3
captions = defaultdict(list)
for (title, side), places in sorted(sides.items(), key=lambda item: -len(item[1])):
    captions[side].append(f"{title} pins ({len(places)})")
for side in captions:
    places = [place for (title, where), group in sides.items() if where == side for place in group]
    middle = (min(places) + max(places)) / 2
    caption = ", ".join(captions[side])
    if side == "west":
        text("text", caption, die[0] - bar - 3, middle, 4, "centre", rotate=True)
    elif side == "east":
        text("text", caption, die[2] + bar + 3, middle, 4, "centre", rotate=True)
    elif side == "south":
        text("text", caption, middle, die[1] - bar - 4, 4, "centre")
    else:
        text("text", caption, middle, die[3] + bar + 4, 4, "centre")
for (title, side), places in sides.items():
    for place in places:
        if side == "west":
            shapes("pin").insert(db.DBox(die[0] - bar, place - 0.05, die[0], place + 0.05))
        elif side == "east":
            shapes("pin").insert(db.DBox(die[2], place - 0.05, die[2] + bar, place + 0.05))
        elif side == "south":
            shapes("pin").insert(db.DBox(place - 0.05, die[1] - bar, place + 0.05, die[1]))
        else:
            shapes("pin").insert(db.DBox(place - 0.05, die[3], place + 0.05, die[3] + bar))
print(", ".join(f"{len(places)} {title} pins {side}" for (title, side), places in sorted(sides.items())))

# Add the legend, notes and a scale bar beside the die
left = die[2] + 16
y = die[3] - 3
text("text", f"{top.name} global route overflow" if gcells else f"{top.name} floorplan", left, y, 5.5)
y -= 13
text("text", "standard cells by unit", left, y, 4)
y -= 9
for unit in units:
    shapes(unit).insert(db.DBox(left, y - 2.5, left + 5, y + 2.5))
    text("text", unit, left + 8, y, 4)
    y -= 8
y -= 4
shapes("macro").insert(db.DBox(left, y - 2.5, left + 5, y + 2.5))
text("text", "SRAM macro", left + 8, y, 4)
y -= 8
shapes("pin").insert(db.DBox(left, y - 1, left + 5, y + 1))
text("text", "signal pins", left + 8, y, 4)
y -= 14
notes = ["Cells without a hierarchical name", "take the unit of most of their", "neighbours. The power grid and", "the wires are not shown."]
lift = 0
if gcells:
    text("text", "overflow per gcell in tracks", left, y, 4)
    y -= 9
    level_count = Counter(min(overflow, len(heat)) for overflow in gcells.values())
    for level, name in enumerate(heat_layers, 1):
        shapes(name).insert(db.DBox(left, y - 2.5, left + 5, y + 2.5))
        more = " or more" if level == len(heat) else ""
        text("text", f"{level}{more} ({level_count[level]} gcells)", left + 8, y, 4)
        y -= 8
    y -= 3
    text("text", f"{len(gcells)} gcells, {total_overflow} tracks", left, y, 4)
    y -= 7
    text("text", f"{direction_total['horizontal']} horizontal, {direction_total['vertical']} vertical", left, y, 4)
    y -= 12
    notes = [f"Each square is a gcell of {pitch:.2f} um", "whose wires need more tracks than", "it has. Cells are drawn faint, and",
             "those without a hierarchical name", "take the unit of most of their", "neighbours."]
    lift = 5.5
for line in notes:
    text("note", line, left, y, 3)
    y -= 5.5
shapes("text").insert(db.DBox(left, die[1] + 12 + lift, left + 50, die[1] + 13 + lift))
text("text", "50 um", left + 54, die[1] + 12.5 + lift, 3.5)
if gcells:
    report_name = congestion_path[congestion_path.rfind("reports/"):] if "reports/" in congestion_path else os.path.basename(congestion_path)
    text("note", f"overflow from {report_name}", left, die[1] + 3 + lift, 3)
text("note", f"made by make picture from {os.path.basename(def_path)}", left, die[1] + 3, 3)

# Render without a display, oversampled to smooth the small cells and the text
styles = {"die": ("#ffffff", "#000000"), "macro": ("#f2ead3", "#5a4a2a"), "macro backing": ("#fffbef", None),
          "macro text": ("#000000", None), "pin": ("#000000", None), "text": ("#000000", None), "note": ("#404040", None)}
styles.update((unit, (colour, None)) for unit, colour in colours.items())

# Pale the unit colours under the overflow, so that the gcells stand out
if gcells:
    for unit, colour in colours.items():
        pale = "".join(f"{round(255 - (255 - int(colour[at:at + 2], 16)) * 0.4):02x}" for at in (1, 3, 5))
        styles[unit] = (f"#{pale}", None)
    styles.update((name, (colour, None)) for name, colour in zip(heat_layers, heat))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name in ["die"] + units + ["macro", "macro backing"] + heat_layers + ["macro text", "pin", "text", "note"]:
    fill, outline = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((outline or fill)[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

area = top.dbbox().enlarged(6, 6)
height = round(width * area.height() / area.width())
view.save_image_with_options(png_path, width, height, 0, 3, 0, area, False)
print(f"wrote {png_path}, {width} x {height} pixels")
