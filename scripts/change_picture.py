# Picture of a metal-only change
# Usage: klayout -zz -r scripts/change_picture.py -rd def_file=DEF -rd plan=CSV -rd png=PNG
#   -rd box=LEFT,BOTTOM,RIGHT,TOP (um) [-rd size=WIDTHxHEIGHT]
# The plan is the change's table of pins (instance, pin, net after, net
# before). Its spares are filled red, the loads that it reconnects blue, the
# other spares framed orange and every other cell framed grey. Wires of the
# plan's new nets are drawn red, those of its existing nets blue, and every
# other signal wire light grey. Vias are left out.
import csv
import os
import re
import sys
import pya


# Stop with a message
# Klayout exits with status 0 on a SystemExit that carries text, so the
# message and the status are given apart.
def fail(message):
    print("change_picture: " + message, file=sys.stderr)
    sys.exit(1)


for name in ("def_file", "plan", "png", "box"):
    if name not in globals():
        fail("-rd %s is not given" % name)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "fakeregfile_32x46.lef",
)]
width, height = (int(value) for value in globals().get("size", "800x800").split("x"))
left, bottom, right, top_edge = (float(value) for value in box.split(","))
window = pya.DBox(left, bottom, right, top_edge)

# Read the plan
spares = set()
loads = set()
new_nets = set()
old_nets = set()
with open(plan) as handle:
    rows = [line for line in handle if line.strip() and not line.startswith("#")]
for row in csv.DictReader(rows):
    if row["instance"].startswith("spare_g"):
        spares.add(row["instance"])
    else:
        loads.add(row["instance"])
    for key in ("net", "before"):
        net = row[key]
        if not net or re.match(r"spare_g\d+_tie_net_\d+$", net):
            continue
        (new_nets if net.startswith("rel13_") else old_nets).add(net)
if not spares or not new_nets:
    fail("no spares or no new nets in " + plan)
old_nets -= new_nets
print("change_picture: %d spares, %d loads, %d new and %d existing nets in the plan" % (
    len(spares), len(loads), len(new_nets), len(old_nets)))

# Read the design over the kit's abstracts, with net and instance names
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = 1
options.lefdef_config.produce_inst_names = True
options.lefdef_config.inst_property_name = 1
options.lefdef_config.special_routing_suffix = ".SUPPLY"
options.lefdef_config.special_routing_datatype = 5

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
print("change_picture: read", def_file)


def drawing(name):
    return layout.layer(pya.LayerInfo("PICTURE." + name))


# Sort the cells in the window
# Supply vias are instances too, but without a name. Fill, decap and taps
# are left out.
cells = {key: drawing(key) for key in ("CELLS", "SPARES", "USED", "LOADS", "NAMES")}
found = set()
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or re.match(r"(FILLER|DECAP|TAPCELL)", instance.cell.name):
        continue
    cell_box = instance.dbbox()
    if not cell_box.overlaps(window):
        continue
    if name in spares:
        key = "USED"
    elif name in loads:
        key = "LOADS"
    elif name.startswith("spare_g"):
        key = "SPARES"
    else:
        key = "CELLS"
    top.shapes(cells[key]).insert(cell_box)
    if key in ("USED", "LOADS"):
        found.add(name)
        label = re.sub(r"^spare_g\d+_", "", name)
        top.shapes(cells["NAMES"]).insert(pya.DText(label, cell_box.left, cell_box.top + 0.15))
missing = (spares | loads) - found
if missing:
    fail("plan cells outside the box or not in the design: " + ", ".join(sorted(missing)))

# Sort the signal wires in the window by net
wires = {key: drawing(key) for key in ("OTHER", "OLD", "NEW")}
counts = {key: 0 for key in wires}
nets_seen = set()
window_region = pya.Region(pya.Box.from_dbox(window.transformed(pya.DCplxTrans(1 / layout.dbu))))
for metal in ("M2", "M3", "M4", "M5", "M6", "M7"):
    index = layout.find_layer(pya.LayerInfo(metal))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.bbox().touches(window_region.bbox()):
            continue
        net = shape.property(1)
        key = "NEW" if net in new_nets else "OLD" if net in old_nets else "OTHER"
        if key != "OTHER":
            nets_seen.add(net)
        top.shapes(wires[key]).insert(shape)
        counts[key] += 1
if counts["NEW"] == 0:
    fail("no wire of a new net in the box")
print("change_picture: wires in the box: %d of new nets, %d of existing plan nets, %d others; plan nets drawn: %d" % (
    counts["NEW"], counts["OLD"], counts["OTHER"], len(nets_seen)))

# Show the sorts, the change on top
sorts = [
    (wires["OTHER"], 0xDDDDDD, 0xDDDDDD, 0, 1),
    (cells["CELLS"], 0xB0B0B0, 0xB0B0B0, 1, 1),
    (cells["SPARES"], 0xFD8D3C, 0xFD8D3C, 1, 2),
    (cells["LOADS"], 0x2171B5, 0x2171B5, 0, 2),
    (cells["USED"], 0xD7191C, 0xD7191C, 0, 2),
    (wires["OLD"], 0x2171B5, 0x2171B5, 0, 1),
    (wires["NEW"], 0xD7191C, 0xD7191C, 0, 1),
    (cells["NAMES"], 0x000000, 0x000000, 0, 1),
]
view.clear_layers()
for index, fill_colour, frame_colour, dither, line_width in sorts:
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = index
    node.fill_color = fill_colour
    node.frame_color = frame_colour
    node.dither_pattern = dither
    node.width = line_width
    node.upper_hier_level = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("text-font", "0")
view.set_config("default-text-size", "0.4")
view.zoom_fit()
view.save_image_with_options(png, width, height, 0, 3, 0, window, False)
print("change_picture: wrote", png)
