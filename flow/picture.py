# Layout picture

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
# A routed picture shows the signal layers up to Metal5, a placed one the cells and Metal2
routed = os.environ.get("PICTURE_ROUTED", "0") == "1"

# Collect the views
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for width in (64, 48, 32):
    name = f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.lef"
    own = os.path.join(platform, "lef", name)
    lefs.append(own if os.path.exists(own) else os.path.join(kit, "sg13g2_sram", "lef", name))

# Read the layout
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Fill every layer solid, and hide the row and region outlines
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.dither_pattern = 0
    source = properties.source
    name = source.upper()
    hidden = ("OUTLINE", "ROW", "REGION", "LABEL", "TEXT", "TOPMETAL")
    if not routed:
        hidden += ("METAL3", "METAL4", "METAL5")
    if any(word in name for word in hidden):
        properties.visible = False
    layer.next()
view.set_config("grid-visible", "false")
view.zoom_fit()

# Write the picture
view.save_image(png_file, 700, 1000)
print(f"picture: {png_file}")
