"""Picture of the placed design, from its DEF and the kit's LEF views.

    klayout -zz -r scripts/placement_image.py -rd def=build/ric/5_place.def -rd out=runs/placement.png
"""

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef = os.path.join(platform, "lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([os.path.join(lef, "asap7_tech_1x_201209.lef")]
                    + sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
                    + [os.path.join(lef, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")])
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, False)  # set by -rd def=
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 450)  # noqa: F821, set by -rd out=
