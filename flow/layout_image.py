# ---------------------------------------------------------------------------
# layout_image.py
# Picture of the final layout
# ---------------------------------------------------------------------------
import os

import pya

results = os.environ["RESULTS_DIR"]
layout = os.environ.get("LAYOUT_GDS", os.path.join(results, "7_final.gds"))
tech_dir = os.path.join(os.environ["KIT_DIR"], "libs.tech", "klayout", "tech")

view = pya.LayoutView()
view.load_layout(layout, True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# The frame is the die, since the SRAM pin labels reach beyond it
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(os.environ.get("IMAGE_WIDTH", "800"))
view.save_image(os.path.join(results, "layout.png"), width, round(width * box.height() / box.width()))
