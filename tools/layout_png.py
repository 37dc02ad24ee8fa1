# renders a DEF or GDS of toe_slice to a small PNG for the README and runs/
import os
import sys

import klayout.db as db
import klayout.lay as lay

source = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = db.LoadLayoutOptions()
if source.endswith(".def"):
    # cells and macros come from the kit's LEF views
    config = options.lefdef_config
    lefs = [os.path.join(kit, "lef", name) for name in sorted(os.listdir(os.path.join(kit, "lef")))]
    config.lef_files = [path for path in lefs if "tech" in path] + [path for path in lefs if "tech" not in path]
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, options, True)
view.active_cellview_index = index
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

height = int(width * 1.3)
view.save_image(picture, width, height)
