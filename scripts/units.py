# ==============================================================================
# units.py: unit of a cell by its hierarchical name
# ==============================================================================

import re

# Kept modules are found by their path and flattened ones by the module
# prefix that their registers carry. Gates of flattened modules have no
# unit here.
UNIT_OF_MODULE = {
    "u_coef_engine": "centre", "u_frame_ctrl": "centre", "u_mbist": "centre",
    "u_hist_writer": "centre", "u_result_buffer": "centre",
    "u_hb": "backend", "u_cic": "backend", "u_shaper": "backend", "u_dwa": "backend",
    "u_frame_timer": "backend",
    "u_tracker": "west", "u_tdm": "west", "u_spi": "west", "u_regs": "west",
}


def unit_of(name):
    match = re.match(r"u_core/g_lane\\\[(\d)\\\]\.u_lane/", name)
    if match:
        return "lane" + match.group(1)
    match = re.match(r"u_core/u_(coef|hist)([0-3])/", name)
    if match:
        return match.group(1) + match.group(2)
    match = re.match(r"u_core/(u_[a-z_]+?)\d*[./]", name)
    if match:
        return UNIT_OF_MODULE.get(match.group(1))
    return None


UNITS = ["lane0", "lane1", "lane2", "lane3", "centre", "backend", "west"] + \
        [f"{kind}{index}" for kind in ("coef", "hist") for index in range(4)]
