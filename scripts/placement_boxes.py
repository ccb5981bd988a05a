# ==============================================================================
# placement_boxes.py: instance outlines of a database, grouped by unit
# ==============================================================================
# Run as: openroad -exit -no_splash -python scripts/placement_boxes.py DB OUT

import re
import sys

import odb

from units import unit_of

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    core = block.getCoreArea()
    out.write(f"core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\n")

    for blockage in block.getBlockages():
        box = blockage.getBBox()
        out.write(f"blockage {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            kind = "macro"
        elif not master.isCore():
            kind = "pad"
        else:
            kind = unit_of(inst.getName()) or "other"
            kind = re.sub(r"(coef|hist)\d", r"\1", kind)
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
