# ============================================================================
# image.py
# Layout picture of a placed or routed DEF
# ============================================================================

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x64_c2_bm_bist"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + \
                   [sram + name + ".lef" for name in macros]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)

# Flattened so that the cells' names are not drawn
view.active_cellview().layout().top_cell().flatten(-1, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Cell and macro outlines, the notch keep-out, the SRAM and supply straps
# and the signal pins. Every other layer is hidden.
styles = {
    "OUTLINE": (0x404040, 1),
    "PLACEMENT_BLK": (0xb0b0b0, 2),
    "Metal5": (0xd08030, 0),
    "TopMetal1": (0x5080d0, 0),
    "Metal2.PIN": (0xd02020, 0),
    "Metal3.PIN": (0xd02020, 0),
}

# Signal wiring below the straps, for a routed DEF
if globals().get("routed", "0") == "1":
    styles.update({
        "Metal2": (0x60b060, 0),
        "Metal3": (0x9060c0, 0),
        "Metal4": (0xc0c040, 0),
    })

layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source.split(" ")[0]
    if name in styles:
        color, dither = styles[name]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        props.visible = True
    else:
        props.visible = False
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 900, 620)
