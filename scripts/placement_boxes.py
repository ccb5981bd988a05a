# ==============================================================================
# placement_boxes.py: instance outlines of a database, grouped by unit
# ==============================================================================
# Run as: openroad -exit -no_splash -python scripts/placement_boxes.py DB OUT

import re
import sys

import odb

UNITS = [
    ("lane",   r"g_lane"),
    ("engine", r"u_coef_engine|u_frame_ctrl|u_result_buffer|u_hist_writer"),
    ("mbist",  r"u_mbist"),
    ("back",   r"u_hb|u_cic|u_shaper|u_dwa|u_frame_timer|u_tracker"),
    ("west",   r"u_tdm|u_spi|u_regs"),
    ("sram",   r"u_coef\d|u_hist\d"),
]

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
            kind = "other"
            for unit, pattern in UNITS:
                if re.search(pattern, inst.getName()):
                    kind = unit
                    break
        out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
