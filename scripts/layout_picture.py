# Layout picture
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png=PNG
#   [-rd style=placement|routed|spares] [-rd layers=NAME,...] [-rd size=WIDTHxHEIGHT]
#   [-rd box=LEFT,BOTTOM,RIGHT,TOP] (um) [-rd numbers=yes|no] (spares)
import fnmatch
import os
import re
import sys
import pya


# Stop with a message
# Klayout exits with status 0 on a SystemExit that carries text, so the
# message and the status are given apart.
def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "fakeregfile_32x46.lef",
)]

# Layers and size of each style
# The placement names are patterns, so M9* also brings in M9.PIN. The routed
# names are exact and are drawn in the order given, the last on top.
defaults = {
    "placement": ("OUTLINE*,M7*,M8*,M9*,PLACEMENT_BLK*", "460x598"),
    "routed": ("OUTLINE,M2,M3,M4,M5,M6,M7,M8.SUPPLY,M9.SUPPLY,M4.OBS", "616x800"),
    "spares": ("OUTLINE", "800x1040"),
}
style = globals().get("style", "placement")
if style not in defaults:
    fail("unknown style " + style)
keep = globals().get("layers", defaults[style][0]).split(",")
width, height = (int(value) for value in globals().get("size", defaults[style][1]).split("x"))

# Colour the routed signal wires in pairs of shades
signal_colours = {
    "M2": 0x9ECAE1, "M3": 0x6BAED6,
    "M4": 0xA1D99B, "M5": 0x41AB5D,
    "M6": 0xFDAE6B, "M7": 0xF16913,
}
supply_colour = 0x404040

# Read the design over the kit's abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = False

# Read supply wires onto layers of their own
# DEF puts them on the same metals as the signal wires. Apart, the grid can be
# drawn as frames over the signal wiring.
if style == "routed":
    options.lefdef_config.special_routing_suffix = ".SUPPLY"
    options.lefdef_config.special_routing_datatype = 5

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
print("layout_picture: read", def_file)

if style == "placement":
    # Show the chosen layers in the reader's colours
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        layer.visible = any(fnmatch.fnmatchcase(layer.source_name, pattern) for pattern in keep)
        view.set_layer_properties(iterator, layer)
        iterator.next()
    view.zoom_fit()
    view.save_image(png, width, height)
elif style == "spares":
    # Sort the placed cells
    # Supply vias are instances too, but without a name. Fill, decap and taps
    # are left out, or they would shade the whole core evenly. Anything over
    # ten rows high is taken for a macro.
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    logic = []
    macros = []
    groups = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None:
            continue
        cell_box = instance.dbbox()
        if name.startswith("spare_g"):
            match = re.match(r"spare_g(\d\d)_", name)
            if not match:
                fail("spare cell %s named against the pattern spare_gNN_KIND_K" % name)
            groups.setdefault(match.group(1), []).append(cell_box)
        elif re.match(r"(FILLER|DECAP|TAPCELL)", instance.cell.name):
            continue
        elif cell_box.height() > 2.7:
            macros.append(cell_box)
        else:
            logic.append(cell_box)
    if not groups:
        fail("no spare_g cells in " + def_file)
    print("layout_picture: %d logic cells, %d macros, %d spare groups with %d cells" % (
        len(logic), len(macros), len(groups), sum(len(boxes) for boxes in groups.values())))

    # Draw each sort on a layer of its own
    def drawing(name, boxes):
        index = layout.layer(pya.LayerInfo("PICTURE." + name))
        shapes = top.shapes(index)
        for box in boxes:
            shapes.insert(box)
        return index

    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    if outline is None:
        fail("no die outline in " + def_file)
    extents = {number: pya.DBox() for number in groups}
    for number, boxes in groups.items():
        for cell_box in boxes:
            extents[number] += cell_box

    # Frame each group 1.5 um out, so that a group of small cells still shows at 800 px
    sorts = [
        (drawing("LOGIC", logic), 0xC8C8C8, 0xC8C8C8, 0, 1),
        (drawing("MACROS", macros), 0x808080, 0x808080, 1, 1),
        (outline, 0x404040, 0x404040, 1, 1),
        (drawing("GROUPS", [extent.enlarged(1.5, 1.5) for extent in extents.values()]), 0xD7191C, 0xD7191C, 1, 2),
        (drawing("SPARES", [box for boxes in groups.values() for box in boxes]), 0xD7191C, 0xD7191C, 0, 1),
    ]
    if globals().get("numbers", "yes") == "yes":
        index = layout.layer(pya.LayerInfo("PICTURE.NUMBERS"))
        for number, extent in extents.items():
            top.shapes(index).insert(pya.DText("g" + number, extent.left - 1.5, extent.top + 2.0))
        sorts.append((index, 0x000000, 0x000000, 0, 1))

    # Show the sorts, the spares on top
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
    view.set_config("default-text-size", "3")
    view.zoom_fit()
    target = pya.DBox()
    if "box" in globals():
        left, bottom, right, top_edge = (float(value) for value in box.split(","))
        target = pya.DBox(left, bottom, right, top_edge)
    view.save_image_with_options(png, width, height, 0, 3, 0, target, False)
else:
    # Refuse a layer with nothing on it
    # Wires and the die outline are taken from the top cell only, because the
    # cells below it hold the supply vias and every cell outline. Macro
    # obstructions (.OBS) exist only in the cells below.
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    indices = {}
    for name in keep:
        index = indices[name] = layout.find_layer(pya.LayerInfo(name))
        if index is None:
            found = False
        elif name.endswith(".OBS"):
            found = not top.begin_shapes_rec(index).at_end()
        else:
            found = not top.shapes(index).is_empty()
        if not found:
            fail("nothing on layer %s of %s" % (name, def_file))

    # Fill the signal wires and frame everything else
    view.clear_layers()
    for name in keep:
        node = pya.LayerPropertiesNode()
        node.source_cellview = 0
        node.source_layer_index = indices[name]
        colour = signal_colours.get(name, supply_colour if name.endswith(".SUPPLY") else 0)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if name in signal_colours else 1
        node.width = 2 if name.endswith(".OBS") else 1
        if not name.endswith(".OBS"):
            node.upper_hier_level = 1
        view.insert_layer(view.end_layers(), node)

    # Oversample, so dense wiring blends into its layer's shade
    view.zoom_fit()
    target = pya.DBox()
    if "box" in globals():
        left, bottom, right, top_edge = (float(value) for value in box.split(","))
        target = pya.DBox(left, bottom, right, top_edge)
    view.save_image_with_options(png, width, height, 0, 3, 0, target, False)
print("layout_picture: wrote", png)
