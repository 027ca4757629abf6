# Layout picture
import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build_dir = os.path.abspath(os.environ["BUILD_DIR"])
lefs = [platform + "asap7_tech_1x_201209.lef", platform + "fakeram7_64x256.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
lefs += [os.path.join(os.path.dirname(build_dir), block, "views", block + ".lef") for block in os.environ.get("BLOCKS", "").split()]

# Read the placed or routed DEF with the kit's and the routed partitions' abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(os.path.join(build_dir, os.environ.get("DEF", "placed.def")), options, True)
view.max_hier()
view.add_missing_layers()

# Show only the named layers, where LAYERS names some, so that the wires of a routed level are not covered by the
# power straps and the cells' own shapes
shown = os.environ.get("LAYERS", "").split()
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source.split("@")[0].split(" ")[0].split(".")[0]
        properties.visible = name in shown and ".OBS" not in properties.source
        view.set_layer_properties(layer, properties)
        layer.next()

# Draw the whole die at the picture's width
die = view.active_cellview().cell.dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
height = max(200, int(width * die.height() / die.width()))
view.resize(width, height)
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))
view.save_image(os.environ["IMAGE"], width, height)
print("image: wrote %s, %d x %d" % (os.environ["IMAGE"], width, height))
