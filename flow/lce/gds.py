# GDS stream of the final layout
# Run as: klayout -zz -r gds.py -rd def_file=... -rd out=... -rd tech=... -rd lefs=a,b -rd gds=a,b -rd top=lce

import sys

import pya

# Read the DEF with the kit's layer map and the flow's LEFs
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
print(f"Read {def_file}")

# Empty the cell abstracts so that the library GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in gds.split(","):
    layout.read(library)
    print(f"Merged {library}")

# Copy the design alone into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# Report cells without layout; only the SRAM abstracts may stay empty
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram"):
            print(f"Black box {cell.name}")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1

# Draw each pin shape on its metal too, so a trace of the metal reaches the pin
copied = 0
for info in list(result.layer_infos()):
    if info.datatype != 251:
        continue
    pin_layer = result.layer(info)
    metal_layer = result.layer(info.layer, 0)
    for shape in result_top.shapes(pin_layer).each():
        result_top.shapes(metal_layer).insert(shape)
        copied += 1
print(f"Copied {copied} pin shapes onto metal")

result.write(out)
print(f"Wrote {out}")
sys.exit(1 if errors else 0)
