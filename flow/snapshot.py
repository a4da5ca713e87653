import os
import pya

# LAYOUT
# Cells show by their Metal1, SRAMs by their Metal4 obstruction, and the grid on Metal5 and TopMetal1.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.endswith(".lef")]
if "extra_lef" in globals():
    options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + [extra_lef]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
hidden = hide.split(",") if "hide" in globals() else []
for source, colour in (("8/0@1", 0xc8c8c8), ("50/4@1", 0xd08080), ("67/0@1", 0x3070d0), ("126/0@1", 0xe0a020),
                       ("189/4@1", 0x000000)):
    if source.split("@")[0] in hidden:
        continue
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = colour
    layer.fill_color = colour
    layer.dither_pattern = {"8/0@1": 0, "189/4@1": 1}.get(source, 5)
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()

# IMAGE
view.save_image(png_file, int(width), int(height))
