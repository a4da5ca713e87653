import os
import re
import pya

# LAYOUT
# SRAMs show by their Metal4 obstruction, cells by their outline in light grey.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.endswith(".lef")]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# OVERFLOW
# One layer a level of overflow, from the global router's congestion report.
levels = ((1, 1, 0xf0d000), (2, 3, 0xf08000), (4, 1000000, 0xd00000))
targets = [layout.layer(1000 + index, 0) for index in range(len(levels))]
boxes = 0
with open(report_file) as report:
    text = report.read()
for overflow, x0, y0, x1, y1 in re.findall(
        r"overflow:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text):
    for index, (low, high, colour) in enumerate(levels):
        if low <= int(overflow) <= high:
            top.shapes(targets[index]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
            boxes += 1
if boxes == 0:
    raise SystemExit("no overflow boxes read from " + report_file)

for source, colour, pattern in (("50/4@1", 0x3070d0, 5), ("189/4@1", 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
for index, (low, high, colour) in enumerate(levels):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (1000 + index)
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# IMAGE
view.save_image(png_file, int(width), int(height))
print("overflow boxes drawn: %d" % boxes)
