# ----------------------------------------------------------------------------
# dump_holds.py : start's cell count, holds and plain supply pins
# ----------------------------------------------------------------------------
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as handle:
    handle.write(f"cells {len(block.getInsts())}\n")
    for inst in block.getInsts():
        if inst.isDoNotTouch():
            handle.write(f"inst {inst.getName()}\n")
    for net in block.getNets():
        if net.isDoNotTouch():
            handle.write(f"net {net.getName()}\n")
    for net in block.getNets():
        if net.isSpecial():
            for term in net.getITerms():
                if not term.isSpecial():
                    handle.write(f"plain {term.getInst().getName()} {term.getMTerm().getName()}\n")
sys.stdout.flush()
os._exit(0)
