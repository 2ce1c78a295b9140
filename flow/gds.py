# GDS of a routed partition, streamed by KLayout from the final DEF and the cell libraries
import os
import re
import sys

import klayout.db as db
from stream import platform, read_routed_def, save_picture

level = os.environ["LEVEL"]
build = f"build/{level}"
source = os.environ.get("INPUT", f"{build}/6_final.def")
output = os.environ.get("OUTPUT", f"{build}/6_final.gds")
picture = os.path.splitext(output)[0] + ".png"
macro_masters = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")

layout = read_routed_def(source, level, [os.path.join(platform, "lef", f"{name}.lef") for name in macro_masters])
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(level)
top.copy_tree(layout.cell(level))

# The fake memories have no layout, so they stay empty black boxes.
errors = []
allowed = re.compile(r"^fake(ram|regfile)_")
for cell in final.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != level and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is an orphan")
if errors:
    for error in errors:
        print(f"gds: ERROR {error}")
    sys.exit(1)

final.write(output)
print(f"gds: {output}, {sum(1 for _ in final.each_cell())} cells")

# Picture
# Metal from M2 up; the cell outlines and front-end layers would cover the routing.
save_picture(output, picture, 1200, 1200, shown={20, 30, 40, 50, 25, 35, 45})
print(f"gds: {picture}")
