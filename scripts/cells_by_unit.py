# ==============================================================================
# cells_by_unit.py: synthesized cells, flops and area per unit
# ==============================================================================
# Run as: python3 scripts/cells_by_unit.py HIER_NETLIST [--flat FLAT_NETLIST] [--work DIR]
# HIER_NETLIST comes from the ORFS synthesis with SYNTH_MINIMUM_KEEP_SIZE=0.

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk/ihp-sg13g2"))
PLATFORM_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib"
SRAM_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
LIBERTY = [
    PLATFORM_LIB / "sg13g2_stdcell_slow_1p08V_125C.lib",
    PLATFORM_LIB / "sg13g2_io_slow_1p08V_3p0V_125C.lib",
    SRAM_LIB / "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    SRAM_LIB / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]

# Flops are sized as their scan twins, as the floorplan does.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
PAD = re.compile(r"sg13g2_IOPad")
MACRO = re.compile(r"RM_IHPSG13_")

# Row label, plan estimate, and the pattern on "module$instance path". Where
# the plan gave one figure for a group of rows, it stands on the first row.
UNITS = [
    ("``tdm_rx``",                 900,   r"tdm_rx\$"),
    ("``hist_writer``",            400,   r"hist_writer\$"),
    ("``ratio_tracker``",          2200,  r"ratio_tracker\$"),
    ("``frame_timer``",            None,  r"frame_timer\$"),
    ("``frame_ctrl``",             500,   r"frame_ctrl\$"),
    ("``coef_engine``",            2500,  r"coef_engine\$"),
    ("``mac_lane`` x {count}",     11600, r"mac_lane\$"),
    ("``result_buffer``",          None,  r"result_buffer\$"),
    ("``hb_interp``",              3000,  r"hb_interp\$"),
    ("``cic_interp``",             1500,  r"cic_interp\$"),
    ("``noise_shaper`` x {count}", 4800,  r"noise_shaper\$"),
    ("``dwa`` x {count}",          600,   r"dwa\$"),
    ("``spi_slave``",              1800,  r"spi_slave\$"),
    ("``reg_bank``",               None,  r"reg_bank\$"),
    ("``mbist_ctrl``",             2000,  r"mbist_ctrl\$"),
    ("``mbist_collar`` x {count}", None,  r"mbist_collar\$"),
    ("``coef_sram`` x {count}",    300,   r"coef_sram\$"),
    ("``hist_sram`` x {count}",    None,  r"hist_sram\$"),
    ("clock gates and muxes",      None,  r"clock_(gate|mux)\$"),
    ("synchronizers",              None,  r"(sync_cell|reset_sync)\$"),
    ("top levels",                 None,  r"(asrc_core\$|asrc_chip$)"),
]


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = path.read_text()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
            if not area:
                sys.exit(f"no area for {match.group(1)} in {path}")
            cells[match.group(1)] = {
                "area": float(area.group(1)),
                "flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
            }
    return cells


def yosys_stat(netlist, out_json):
    script = (f"read_verilog {netlist}; hierarchy -top asrc_chip; "
              f"tee -q -o {out_json} stat -json")
    out_json.unlink(missing_ok=True)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not out_json.exists():
        sys.exit(f"yosys failed on {netlist}:\n{result.stderr[-2000:]}")
    modules = json.loads(out_json.read_text())["modules"]
    return {name.lstrip("\\"): data["num_cells_by_type"] for name, data in modules.items()}


def empty():
    return {"modules": 0, "cells": 0, "flops": 0, "area": 0.0, "buffers": 0,
            "ties": 0, "pads": 0, "pad_area": 0.0, "macros": 0}


def tally(counts, cell_types, library, total):
    for cell_type, count in counts.items():
        if cell_type in cell_types:
            continue
        if cell_type not in library:
            sys.exit(f"cell {cell_type} has no Liberty entry")
        area = library[SCAN_TWIN.get(cell_type, cell_type)]["area"]
        if MACRO.match(cell_type):
            total["macros"] += count
        elif PAD.match(cell_type):
            total["pads"] += count
            total["pad_area"] += count * area
        elif BUFFER.match(cell_type):
            total["buffers"] += count
        elif TIE.match(cell_type):
            total["ties"] += count
        else:
            total["cells"] += count
            total["area"] += count * area
            if library[cell_type]["flop"]:
                total["flops"] += count


def by_unit(modules, library):
    units = {name: empty() for name, _, _ in UNITS}
    for module, counts in modules.items():
        owners = [name for name, _, pattern in UNITS if re.match(pattern, module)]
        if len(owners) != 1:
            sys.exit(f"module {module} matches {len(owners)} units")
        units[owners[0]]["modules"] += 1
        tally(counts, modules, library, units[owners[0]])
    for name, unit in units.items():
        if unit["modules"] == 0:
            sys.exit(f"no module found for {name}")
    return units


def flat_total(modules, library):
    total = empty()
    for counts in modules.values():
        tally(counts, modules, library, total)
    return total


def summary(label, total):
    print(f"{label:<14}cells {total['cells']}  flops {total['flops']}  "
          f"area {total['area']:.1f}  buffers {total['buffers']}  ties {total['ties']}  "
          f"pads {total['pads']} ({total['pad_area']:.0f} um2)  macros {total['macros']}")


def grouped(value):
    return f"{value:,.0f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--flat", type=Path)
    parser.add_argument("--work", type=Path, default=Path("build/cells"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    library = liberty_cells(LIBERTY)
    modules = yosys_stat(args.netlist, args.work / "hier_stat.json")
    units = by_unit(modules, library)

    rows = []
    plan_sum = 0
    total = empty()
    for name, plan, _ in UNITS:
        unit = units[name]
        for key in total:
            total[key] += unit[key]
        plan_sum += plan or 0
        rows.append((name.format(count=unit["modules"]), grouped(plan) if plan else "",
                     grouped(unit["cells"]), grouped(unit["flops"]), grouped(unit["area"])))
    rows.append(("total", grouped(plan_sum), grouped(total["cells"]),
                 grouped(total["flops"]), grouped(total["area"])))

    header = ("Unit", "Plan", "Cells", "Flops", "Area (um2)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    print()
    summary("hierarchical", total)
    if args.flat:
        summary("flat", flat_total(yosys_stat(args.flat, args.work / "flat_stat.json"), library))


if __name__ == "__main__":
    main()
