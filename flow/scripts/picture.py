# Layout picture of a placed or routed database

import os
import re
import pya

# Read the DEF with the kit's LEFs, keeping instance names
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "asap7_tech_1x_201209.lef"] + \
    [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [platform + "fakeram_256x128.lef", platform + "fakeram7_256x32.lef"]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = "name"
design = pya.Layout()
design.read(globals()["def"], options)
print("picture: read", globals()["def"])

# Copy the outlines into a flat picture: die, macros, other cells and each lane's slice registers
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
lane_layers = [picture.layer(10 + lane, 0) for lane in range(4)]
clock_layer = picture.layer(4, 0)
mark_layer = picture.layer(5, 0)
mark = globals().get("mark", "")
marked = 0
lane_name = re.compile(r"^(.*u_lane[^.]*)\.")
top = design.top_cell()
canvas.shapes(die_layer).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        continue
    name = (instance.property("name") or "").replace("\\", "")
    found = lane_name.match(name)
    if mark and name.startswith(mark):
        layer = mark_layer
        marked += 1
    elif master.startswith("fakeram"):
        layer = macro_layer
    elif name.startswith("clkbuf"):
        layer = clock_layer
    elif master.startswith("SDF") and found:
        layer = lane_layers[int(re.findall(r"\d+", found.group(1))[-1]) % 4]
    else:
        layer = cell_layer
    canvas.shapes(layer).insert(instance.bbox())

# Render the layers in flat colors
view = pya.LayoutView()
view.show_layout(picture, True)
colors = {1: None, 2: 0x606060, 3: 0xb0b0b0, 4: 0x000000, 5: 0xd400d4, 10: 0xd62728, 11: 0x1f77b4, 12: 0x2ca02c, 13: 0xff7f0e}
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current().dup()
    fill = colors[node.source_layer]
    node.frame_color = 0xff000000 | (fill if fill is not None else 0)
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = 0xff000000 | fill
        node.dither_pattern = 0
    view.set_layer_properties(nodes, node)
    nodes.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], 1000, 520)
if mark:
    print("picture: %d cells named %s* marked" % (marked, mark))
print("picture: wrote", globals()["png"])
