import os
import sys

import klayout.db as db
import klayout.lay as lay

# READ THE PLACED DESIGN
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 640, 720)
sys.exit(0)
