# Renders a placed or routed DEF to a PNG without cell names:
#   klayout -zz -r flow/lib/render_layout.py -rd input=build/vtx_chip/place.def \
#       -rd image=build/vtx_chip/place.png [-rd lefs="extra.lef ..."] [-rd width=1600]
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

settings = globals()
def_file = settings["input"]
png_file = settings["image"]
width = int(settings.get("width", "1600"))
extra_lefs = settings.get("lefs", "").split()
shown = settings.get("layers", "OUTLINE PLACEMENT_BLK Metal5 TopMetal1 TopMetal2").split()
lef_files = [os.path.join(platform, name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef")]
lef_files.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "bondpad_70x70.lef"))
lef_files += [os.path.join(sram, name + ".lef") for name in srams]
lef_files += [os.path.abspath(name) for name in extra_lefs]
lane_lef = os.path.join("build", "vtx_lane", "vtx_lane.lef")
if os.path.exists(lane_lef) and os.path.abspath(lane_lef) not in lef_files:
    lef_files.append(os.path.abspath(lane_lef))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.clear_layers()
layout = view.cellview(0).layout()

# outlines and blockages hatched, supplies and the upper signal layers solid
colors = {
    "OUTLINE": 0xffffff, "PLACEMENT_BLK": 0xff8000, "Metal2": 0xa0a0a0, "Metal3": 0x20c020,
    "Metal4": 0x00c0c0, "Metal5": 0xffff00, "TopMetal1": 0xff3030, "TopMetal2": 0xff40ff,
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in shown:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer = info.layer
    node.source_datatype = info.datatype
    node.fill_color = colors.get(info.name, 0x808080)
    node.frame_color = colors.get(info.name, 0x808080)
    node.dither_pattern = 5 if info.name in ("OUTLINE", "PLACEMENT_BLK") else 0
    node.name = info.name
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height}")
