import os
import sys

import klayout.db as db
import klayout.lay as lay

# INPUTS
def_file, png_file = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# READ PLACED DESIGN
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
] + [os.path.abspath(lef) for lef in extra_lefs]
config.produce_routing = False
config.produce_special_routing = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, 1000, 520)
