import os
import sys

import klayout.db as db
import klayout.lay as lay

# definition and image come from klayout -rd
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram7_256x32.lef",
]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
# a hardened block's abstract, given with -rd block_lef=
if "block_lef" in globals():
    options.lefdef_config.lef_files.append(block_lef)
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 600)
if not os.path.exists(image):
    sys.exit(f"picture: {image} was not written")
