# GDS of the top, streamed by KLayout, and the L assembled with the partitions' own GDS
import os
import subprocess
import sys

import klayout.db as db
from stream import platform, read_routed_def, save_picture

level = "copp_top"
build = f"build/{level}"
partitions = ("copp_slice", "copp_agg")


def partition_lef(partition):
    # The same choice of views as the flow's, from flow/partition_views_top.tcl
    command = f"source flow/partition_views_top.tcl; puts [lindex [partition_views {partition} slow] 0]"
    return subprocess.run(["tclsh"], input=command, capture_output=True, text=True, check=True).stdout.strip()


# The partitions and the memory stay empty here.
lef_files = [os.path.join(platform, "lef", "fakeregfile_64x64.lef")]
lef_files += [os.path.abspath(partition_lef(partition)) for partition in partitions]
layout = read_routed_def(f"{build}/7_eco.def", level, lef_files)

top_only = db.Layout()
top_only.dbu = layout.dbu
top_only.create_cell(level).copy_tree(layout.cell(level))
top_only.write(f"{build}/7_top.gds")
print(f"assemble: {build}/7_top.gds with the partitions as empty cells")

# Assembly
# Each partition's GDS replaces its empty cell. Its standard cells are the same library's, so they
# overwrite equal cells.
missing = [partition for partition in partitions if not os.path.exists(f"build/{partition}/7_eco.gds")]
assembled = db.Layout()
assembled.dbu = layout.dbu
assembled.create_cell(level).copy_tree(layout.cell(level))
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for partition in partitions:
    if partition not in missing:
        assembled.read(f"build/{partition}/7_eco.gds", merge)
errors = []
for cell in assembled.each_cell():
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
    if cell.is_empty() and not cell.name.startswith("fake") and cell.name not in missing:
        errors.append(f"cell {cell.name} has no layout")
if errors:
    for error in errors:
        print(f"assemble: ERROR {error}")
    sys.exit(1)
assembled.write(f"{build}/7_eco.gds")
if missing:
    print(f"assemble: {build}/7_eco.gds lacks the GDS of {' '.join(missing)}, whose cells stay empty")
else:
    print(f"assemble: {build}/7_eco.gds holds the top and the GDS of {' '.join(partitions)}")

# Picture of the L
save_picture(f"{build}/7_eco.gds", f"{build}/7_eco.png", 1600, 800)
print(f"assemble: {build}/7_eco.png")
