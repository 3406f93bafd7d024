# Picture of a functional ECO: the cells that the ECO added, over the layout that it started from
# Run as: klayout -zz -r draw_eco.py -rd old_def=OLD.def -rd new_def=NEW.def -rd lefs=LEF_FOLDER -rd out=eco.png
#
# A cell counts as added when its instance name is in the new DEF and not in the old one. Fill,
# decap and tap cells are left out, since the finishing stage places them anew. Added cells are
# drawn at their place, enlarged to a square of MARKER um at least so that they show at the
# picture's scale, and coloured by the ECO step that made them, which their names give.

import glob
import os
import re
from collections import Counter

import pya

KINDS = [
    ("patched netlist: flops", r"^(u_ahb_regs|u_output_stage)\.", 0xd62728),
    ("patched netlist: logic", r"^eco_cell", 0xff7f0e),
    ("hand gates (read mux, response)", r"^eco_patch", 0x9467bd),
    ("clock buffers under the new gate", r"^eco_clock_buffer", 0xe377c2),
    ("buffers on long nets", r"^eco_buffer", 0x1f77b4),
    ("hold buffers", r"^hold", 0x2ca02c),
]
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
IMAGE_WIDTH = 1600
MARKER = 1.2


def read_def(path, with_places):
    cells = {}
    scale = 1000.0
    die = None
    section = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                die = [value / scale for value in numbers[:4]]
            elif stripped.startswith("COMPONENTS "):
                section = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif section and stripped.startswith("-"):
                if not with_places:
                    cells[stripped.split()[1].replace("\\", "")] = None
                    continue
                match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    raise RuntimeError(f"cannot read the component '{stripped}'")
                name, master, x, y, orientation = match.groups()
                cells[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orientation)
    if die is None or not cells:
        raise RuntimeError(f"{path} lacks the die or the components")
    return die, cells


# Read cell sizes from the kit's LEFs
sizes = {}
for path in sorted(glob.glob(os.path.join(lefs, "*.lef"))):
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) > 3 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    raise RuntimeError(f"no cell sizes in {lefs}")

old_die, old_cells = read_def(old_def, False)
die, cells = read_def(new_def, True)
removed = [name for name in old_cells if name not in cells]
added = {name: value for name, value in cells.items() if name not in old_cells
         and not PHYSICAL.match(value[0])}
removed_logic = [name for name in removed if not name.startswith(("FILLER", "DECAP", "TAP"))]
print(f"Read {len(old_cells)} components from {old_def} and {len(cells)} from {new_def}")
print(f"Added {len(added)} logic cells; {len(removed_logic)} logic cells of the old DEF are gone")


def kind_of(name):
    for index, (label, pattern, colour) in enumerate(KINDS):
        if re.search(pattern, name):
            return index
    raise RuntimeError(f"added cell {name} matches no ECO step")


counts = Counter(kind_of(name) for name in added)
for index, (label, pattern, colour) in enumerate(KINDS):
    print(f"  {label:36s} {counts[index]:5d} cells")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lce_eco")
old_layer = layout.layer(1, 0)
kind_layers = [layout.layer(index + 10, 0) for index in range(len(KINDS))]
macro_layer = layout.layer(30, 0)
outline_layer = layout.layer(31, 0)
text_layer = layout.layer(32, 0)


def box(x1, y1, x2, y2):
    return pya.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))


def write(text, x, y, height, vertical=False):
    region = pya.TextGenerator.default_generator().text(text, 0.001, height)
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
        bounds = region.bbox()
        region.move(int(x * 1000) - bounds.center().x, int(y * 1000) - bounds.center().y)
    else:
        bounds = region.bbox()
        region.move(int(x * 1000) - bounds.left, int(y * 1000) - bounds.bottom)
    top.shapes(text_layer).insert(region)


top.shapes(outline_layer).insert(box(*die))
for name, (master, x, y, orientation) in cells.items():
    if master not in sizes or PHYSICAL.match(master):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        continue
    if name in added:
        cx, cy = x + width / 2, y + height / 2
        half_w, half_h = max(width, MARKER) / 2, max(height, MARKER) / 2
        top.shapes(kind_layers[kind_of(name)]).insert(box(cx - half_w, cy - half_h, cx + half_w, cy + half_h))
    else:
        top.shapes(old_layer).insert(box(x, y, x + width, y + height))

# Legend under the die
legend_top = die[1] - 4.0
columns = 3
column_width = (die[2] - die[0]) / columns
entries = [(label, colour, kind_layers[index], counts[index]) for index, (label, pattern, colour)
           in enumerate(KINDS)]
for index, (label, colour, layer, count) in enumerate(entries):
    row, column = divmod(index, columns)
    x = die[0] + column * column_width
    y = legend_top - (row + 1) * 7.0
    top.shapes(layer).insert(box(x, y, x + 4.0, y + 4.0))
    write(f"{label} ({count})", x + 6.0, y + 0.3, 3.2)
rows = (len(entries) + columns - 1) // columns
view_box = box(die[0] - 3.0, legend_top - rows * 7.0 - 3.0, die[2] + 3.0, die[3] + 3.0)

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


add_layer(old_layer, 0xdddddd, 0xdddddd)
add_layer(macro_layer, 0xf4f4f4, 0x808080, width=1)
for layer_index, (label, pattern, colour) in zip(kind_layers, KINDS):
    add_layer(layer_index, colour, 0x000000, width=1)
add_layer(outline_layer, 0xffffff, 0x000000, width=1, dither=1)
add_layer(text_layer, 0x000000, 0x000000)
view.max_hier()
view.zoom_box(pya.DBox(view_box.left / 1000, view_box.bottom / 1000, view_box.right / 1000, view_box.top / 1000))
image_height = int(IMAGE_WIDTH * view_box.height() / view_box.width())
view.save_image(out, IMAGE_WIDTH, image_height)
print(f"Wrote {out}, {IMAGE_WIDTH} x {image_height} pixels")
