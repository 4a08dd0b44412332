# Layout picture
# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd png=PNG
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_DFFHQNV2X.lef",
    "fakeregfile_32x46.lef",
)]

# Read the design over the kit's abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# Show outlines, macros and the upper straps only
keep = ("OUTLINE", "M7", "M8", "M9", "PLACEMENT_BLK")
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source
    layer.visible = any(name.startswith(k) for k in keep)
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(png, 460, 598)
print("layout_picture: wrote", png)
