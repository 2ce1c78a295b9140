# Copy of a database without one spare group, the bad input that checks/spares.py must fail on
# Usage: openroad -python -exit checks/spares_remove_group.py INPUT.odb GROUP OUTPUT.odb
import sys

import odb

source, group, target = sys.argv[1:4]
db = odb.dbDatabase.create()
if odb.read_db(db, source) is None or db.getChip() is None:
    sys.exit(f"spares_remove_group: cannot read {source}")
block = db.getChip().getBlock()
prefix = f"spare_{group}_"
cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
nets = [net for net in block.getNets() if net.getName().startswith(prefix)]
if not cells:
    sys.exit(f"spares_remove_group: no cell named {prefix}* in {source}")
# dont_touch stops any disconnection (ODB-0372), so it comes off first.
for item in cells + nets:
    item.setDoNotTouch(False)
for inst in cells:
    odb.dbInst_destroy(inst)
for net in nets:
    odb.dbNet_destroy(net)
odb.write_db(db, target)
print(f"spares_remove_group: {len(cells)} cells and {len(nets)} nets of group {group} removed, written to {target}")
