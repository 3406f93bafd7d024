# Layout picture by unit
# Run as: klayout -zz -r draw_layout.py -rd def_file=6_final.def -rd lefs=LEF_FOLDER -rd out=lce_layout.png
#
# Synthesis is flat, so most cells carry generated names such as _070843_. A cell goes to
# the clock tree when it drives a clock net, to a unit when its own name starts with the
# unit's instance, and otherwise by the nets that it drives, then the nets that it reads,
# as long as their names start with a unit's instance. Cells left over take the majority
# unit of the assigned cells that they share nets with, repeated until nothing changes.
# Nets of more than 64 pins are left out of that vote, so that reset, scan enable and the
# parameter broadcast cannot pull cells across units.

import glob
import os
import re
from collections import Counter, defaultdict

import pya

UNITS = [
    ("aligner and pixel buffer", r"^(u_aligner|u_pixel_buffer)\.", 0x1f77b4),
    ("parameter fetch", r"^u_param_fetch\.", 0xff7f0e),
    ("lane 0", r"^g_lane\[0\]\.", 0x2ca02c),
    ("lane 1", r"^g_lane\[1\]\.", 0x9467bd),
    ("write-back", r"^(u_writeback|u_output_stage)\.", 0xd62728),
    ("register interface", r"^(u_ahb_regs|u_cdc_bridge)\.", 0x8c564b),
    ("clock tree", None, 0xe377c2),
    ("other", None, 0xb0b0b0),
]
MACRO_LABELS = [
    (r"u_pixel_buffer\..*g_bank\[(\d)\]", "pixel buffer {}"),
    (r"u_param_fetch\.class_memory\[(\d)\]", "parameters {}"),
    (r"u_writeback\..*g_bank\[(\d)\].*u_sram_low", "write-back {} low"),
    (r"u_writeback\..*g_bank\[(\d)\].*u_sram_high", "write-back {} high"),
]
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
IMAGE_WIDTH = 1200
VOTE_LIMIT = 64


def unit_of(name):
    for index, (label, pattern, colour) in enumerate(UNITS):
        if pattern and re.search(pattern, name):
            return index
    return None


# Read cell sizes and output pins from the kit's LEFs
sizes = {}
outputs = defaultdict(set)
for path in sorted(glob.glob(os.path.join(lefs, "*.lef"))):
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
print(f"Read {len(sizes)} cell sizes from {lefs}")

# Read the placed components and the net connections of the DEF
cells = {}
nets = []
scale = 1000.0
die = None
section = None
statement = ""
with open(def_file) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            scale = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
            die = [value / scale for value in numbers[:4]]
        elif stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        elif section == "components" and stripped.startswith("-"):
            match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
            if not match:
                raise RuntimeError(f"cannot read the component '{stripped}'")
            name, master, x, y, orientation = match.groups()
            cells[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orientation)
        elif section == "nets":
            if stripped.startswith("-"):
                statement = stripped
            elif statement:
                statement += " " + stripped
            if statement and ("+ USE" in statement or statement.endswith(";")):
                head = statement.split(" + ", 1)[0]
                name = head.split()[1].replace("\\", "")
                pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                use = re.search(r"\+ USE (\w+)", statement)
                nets.append((name, pins, use.group(1) if use else "SIGNAL"))
                statement = ""
if die is None or not cells or not nets:
    raise RuntimeError(f"{def_file} lacks the die, components or nets")
print(f"Read {len(cells)} components and {len(nets)} nets from {def_file}")

# Assign cells by their own names and the nets they drive or read
logic = {name for name, (master, *_) in cells.items() if master in sizes and not PHYSICAL.match(master)
         and not master.startswith("fakeram")}
assigned = {}
clock_unit = [label for label, *_ in UNITS].index("clock tree")
driven = defaultdict(list)
read = defaultdict(list)
neighbours = defaultdict(set)
for name, pins, use in nets:
    members = [inst for inst, pin in pins if inst in logic]
    for inst, pin in pins:
        if inst not in logic:
            continue
        if pin in outputs[cells[inst][0]]:
            driven[inst].append((name, use))
        else:
            read[inst].append(name)
    if len(pins) <= VOTE_LIMIT:
        for inst in members:
            neighbours[inst].update(member for member in members if member != inst)
for inst in sorted(logic):
    if any(use == "CLOCK" for name, use in driven[inst]):
        assigned[inst] = clock_unit
        continue
    unit = unit_of(inst)
    if unit is None:
        votes = Counter(unit_of(name) for name, use in driven[inst])
        votes.pop(None, None)
        if not votes:
            votes = Counter(unit_of(name) for name in read[inst])
            votes.pop(None, None)
        if votes:
            unit = votes.most_common(1)[0][0]
    if unit is not None:
        assigned[inst] = unit
by_names = len(assigned)

# Give the rest the majority unit of their neighbours
rounds = 0
while True:
    rounds += 1
    updates = {}
    for inst in sorted(logic):
        if inst in assigned:
            continue
        votes = Counter(assigned[other] for other in sorted(neighbours[inst]) if other in assigned
                        and assigned[other] != clock_unit)
        if votes:
            updates[inst] = votes.most_common(1)[0][0]
    if not updates:
        break
    assigned.update(updates)
other_unit = len(UNITS) - 1
unassigned = len(logic) - len(assigned)
print(f"Assigned {by_names} of {len(logic)} cells by names, {len(assigned) - by_names} more by neighbours"
      f" in {rounds} rounds, {unassigned} unassigned ({100.0 * unassigned / len(logic):.1f}%)")
counts = Counter(assigned.get(inst, other_unit) for inst in logic)
for index, (label, pattern, colour) in enumerate(UNITS):
    print(f"  {label:26s} {counts[index]:7d} cells")

# Draw every cell on its unit's layer and the macros with their labels
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lce")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)


def box(x1, y1, x2, y2):
    return pya.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))


def write(text, x, y, height, vertical=False):
    region = pya.TextGenerator.default_generator().text(text, 0.001, height)
    bounds = region.bbox()
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
        bounds = region.bbox()
        region.move(int(x * 1000) - bounds.center().x, int(y * 1000) - bounds.center().y)
    else:
        region.move(int(x * 1000) - bounds.left, int(y * 1000) - bounds.bottom)
    top.shapes(text_layer).insert(region)
    return bounds.width() / 1000.0


top.shapes(outline_layer).insert(box(*die))
for name, (master, x, y, orientation) in cells.items():
    if master not in sizes or PHYSICAL.match(master):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        label = name
        for pattern, text in MACRO_LABELS:
            match = re.search(pattern, name)
            if match:
                label = text.format(match.group(1))
                break
        write(label, x + width / 2, y + height / 2, 3.0, vertical=True)
        continue
    top.shapes(unit_layers[assigned.get(name, other_unit)]).insert(box(x, y, x + width, y + height))

# Add the legend under the die
legend_top = die[1] - 4.0
columns = 4
column_width = (die[2] - die[0]) / columns
for index, (label, pattern, colour) in enumerate(UNITS):
    row, column = divmod(index, columns)
    x = die[0] + column * column_width
    y = legend_top - (row + 1) * 7.0
    top.shapes(unit_layers[index]).insert(box(x, y, x + 4.0, y + 4.0))
    write(label, x + 6.0, y + 0.3, 3.4)
view_box = box(die[0] - 3.0, legend_top - 2 * 7.0 - 3.0, die[2] + 3.0, die[3] + 3.0)

# Render with a colour a layer
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.clear_layers()

def add_layer(layer_index, fill, frame, width=0, dither=0):
    info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for layer_index, (label, pattern, colour) in zip(unit_layers, UNITS):
    add_layer(layer_index, colour, colour)
add_layer(macro_layer, 0xe8e8e8, 0x404040, width=1)
add_layer(outline_layer, 0xffffff, 0x000000, width=1, dither=1)
add_layer(text_layer, 0x000000, 0x000000)
view.max_hier()
view.zoom_box(pya.DBox(view_box.left / 1000, view_box.bottom / 1000, view_box.right / 1000, view_box.top / 1000))
image_height = int(IMAGE_WIDTH * view_box.height() / view_box.width())
view.save_image(out, IMAGE_WIDTH, image_height)
print(f"Wrote {out}, {IMAGE_WIDTH} x {image_height} pixels")
