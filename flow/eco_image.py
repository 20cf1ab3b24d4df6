# ============================================================================
# eco_image.py
# Picture of the cells that an ECO added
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
lefdef.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()

# New cells as filled boxes on a layer of their own
marker = layout.layer(pya.LayerInfo(1000, 0, "ECO"))
region = pya.Box()
count = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or not str(name).startswith(prefix):
        continue
    box = inst.bbox()
    top.shapes(marker).insert(box)
    region += box
    count += 1
if count == 0:
    raise SystemExit(f"eco_image: no cell named {prefix}* in {def_file}")

top.flatten(-1, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

styles = {
    "OUTLINE": (0x909090, 1),
    "Metal2": (0x60b060, 0),
    "Metal3": (0x9060c0, 0),
    "Metal4": (0xc0c040, 0),
    "Metal5": (0xd08030, 0),
    "ECO": (0xe00000, 0),
}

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

view.add_missing_layers()
for entry in [view.begin_layers()]:
    while not entry.at_end():
        props = entry.current()
        if props.source.startswith("ECO"):
            props.fill_color = 0xe00000
            props.frame_color = 0xe00000
            props.dither_pattern = 0
            props.visible = True
            view.set_layer_properties(entry, props)
        entry.next()

# The new cells with 40 um round them
margin = int(40.0 / layout.dbu)
view.zoom_box(pya.DBox.from_ibox(region.enlarged(margin, margin)) * layout.dbu)
view.save_image(png_file, 1000, 1000)
print(f"eco_image: {count} cells named {prefix}* in a box of "
      f"{region.width() * layout.dbu:.1f} x {region.height() * layout.dbu:.1f} um")
