# ---------------------------------------------------------------------------
# jumper_image.py
# Picture of one ECO jumper beside its SRAM pin
# ---------------------------------------------------------------------------
import os

import pya

results = os.environ["RESULTS_DIR"]
tech_dir = os.path.join(os.environ["KIT_DIR"], "libs.tech", "klayout", "tech")
x, y = (float(value) for value in os.environ["JUMPER_XY"].split())
half = float(os.environ.get("JUMPER_HALF_UM", "4"))

view = pya.LayoutView()
view.load_layout(os.path.join(results, "7_final.gds"), True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()

# Metal2 to Metal5 and their vias only, so that the jumper stands out
shown = {"Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name.split(".")[0] in shown or properties.name.split(".")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_box(pya.DBox(x - half, y - half, x + half, y + half))
view.save_image(os.path.join(results, "jumper.png"), 500, 500)
