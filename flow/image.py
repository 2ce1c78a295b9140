# Layout picture of a placed level, drawn by KLayout from its DEF
import os

import klayout.db as db
import klayout.lay as lay
from stream import cell_lefs, platform

level = os.environ["LEVEL"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = (
    cell_lefs()
    + [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    + [os.path.abspath(f"build/{name}/{name}.lef") for name in ("copp_slice", "copp_agg") if level == "copp_top"]
)
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(f"build/{level}/4_place.def", options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(f"build/{level}/4_place.png", 1200, 1200)
print(f"image: build/{level}/4_place.png")
