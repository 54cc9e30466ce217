"""Deliberate test bug: the spare XNOR2 gates of every cluster west of the
die's middle are removed from the ECO's routed database."""

import os
import sys

import odb

database = os.environ.get("FAULT_PATH", "build/compact/results/asap7/lodgepole/compact_eco/6_final.odb")
if not os.path.exists(database):
    sys.exit(f"no routed database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
middle = (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2

removed = 0
for inst in list(block.getInsts()):
    if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("XNOR2"):
        if inst.getBBox().xMax() < middle:
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
            odb.dbInst_destroy(inst)
            removed += 1
if removed == 0:
    sys.exit("no spare XNOR2 west of the middle")
print(f"{removed} spare XNOR2 gates removed")

# Written beside the database and renamed, so that a linked file is replaced rather than written through
odb.write_db(db, database + ".damaged")
os.replace(database + ".damaged", database)
