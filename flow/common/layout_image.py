# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
routed = sys.argv[3:] == ["routed"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with the kit's LEFs, drawing each cell and macro as its outline
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef)) if name.endswith(".lef")]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
print(f"Reading {def_file}")
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# Show cell outlines, the upper supply straps and the pins
shown = {
    (189, 4): ("#3060c0", 1),
    (67, 0): ("#e08020", 3),
    (126, 0): ("#c02020", 3),
    (30, 2): ("#008000", 0),
    (67, 2): ("#008000", 0),
}
# Add the signal layers below the straps for a routed layout
if routed:
    shown.update({
        (10, 0): ("#a0a0a0", 0),
        (30, 0): ("#60b060", 0),
        (50, 0): ("#b060b0", 0),
    })
view.clear_layers()
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    style = shown.get((info.layer, info.datatype))
    if style is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(style[0][1:], 16)
    props.frame_color = int(style[0][1:], 16)
    props.dither_pattern = style[1]
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()

# Size the picture to the die's aspect
box = view.active_cellview().cell.dbbox()
width = 2400
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"Wrote {png_file} ({width} x {height})")
