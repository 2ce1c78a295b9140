# KLayout steps shared by the GDS scripts: the platform's LEF, a routed DEF with the library's cells, a picture
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def cell_lefs():
    return (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    )


# The technology file names its LEF relative to the flow's own folder, so the list is given in full here.
# A missing LEF costs the DEF its vias with only a warning. Cells keep their DEF instances and take their
# contents from the library GDS, and via cells stay as the DEF made them.
def read_routed_def(path, level, lef_files):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = cell_lefs() + lef_files
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(path, options)
    top_index = layout.cell(level).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(library)
    return layout


def save_picture(gds, picture, width, height, shown=None):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.set_config("text-visible", "false")
    view.max_hier()
    if shown is not None:
        layer = view.begin_layers()
        while not layer.at_end():
            properties = layer.current()
            properties.visible = properties.source_layer in shown
            view.set_layer_properties(layer, properties)
            layer.next()
    view.zoom_fit()
    view.save_image(picture, width, height)
