# Pin shapes and labels of a GDS top cell

import re
import sys

import pya

# Read the layer names from the technology's layer map
# KLayout sets gds and layers from its -rd options.
with open(layers) as stream:
    mapping = re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", stream.read())
if not mapping:
    print(f"ERROR: {layers} holds no PIN or LABEL layers")
    sys.exit(1)
names = {(int(layer), int(datatype)): (name, purpose) for name, purpose, layer, datatype in mapping}

# Read the layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
unit = layout.dbu
print(f"TOP {top.name}")

# List the pin boxes with their net and the labels, in microns
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in names:
        continue
    name, purpose = names[key]
    for shape in top.shapes(index).each():
        if purpose == "PIN":
            if not shape.is_box():
                print(f"ERROR: pin shape on {name} is not a box: {shape}")
                sys.exit(1)
            box = shape.box
            net = shape.property(1)
            print(f"PIN {net} {name} {box.left * unit:.4f} {box.bottom * unit:.4f} "
                  f"{box.right * unit:.4f} {box.top * unit:.4f}")
        elif shape.is_text():
            text = shape.text
            print(f"LABEL {text.string} {name} {text.x * unit:.4f} {text.y * unit:.4f}")
