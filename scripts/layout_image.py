# ============================================================================
# layout_image.py  Layout picture of a DEF through KLayout
# ============================================================================

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")
lefs = [os.path.join(platform, "lef/sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef/sky130_fd_sc_hd_merged.lef")] + [os.path.abspath(path) for path in lef.split()]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
outline = view.cellview(0).layout().top_cell().dbbox()
view.save_image(png, int(width), int(int(width) * outline.height() / outline.width()))
print(f"layout_image: {png}")
