#!/usr/bin/env python3
# ==============================================================================
# test_tm2_space.py: the TopMetal2 space check on drawn cases
# ==============================================================================
# Each case is a small GDS with TopMetal2 lines; the check must give the exit
# code and marker count listed. Run as: python3 tests/unit/layout/test_tm2_space.py WORK_DIR

import pathlib
import re
import subprocess
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_tm2_space.py"

# name: (boxes in um as (x0, y0, x1, y1) on TopMetal2, layer, expected exit, markers)
CASES = {
    # Two 10 um lines 3.0 um apart over 100 um, as a power ring with its
    # lines too close: the case the kit's deck does not report
    "wide_wide_3um": ([(0, 0, 100, 10), (0, 13, 100, 23)], (134, 0), 1, 1),
    # The same lines 5.0 um apart
    "wide_wide_5um": ([(0, 0, 100, 10), (0, 15, 100, 25)], (134, 0), 0, 0),
    # A wide line beside a 2 um line, 3.0 um apart
    "wide_narrow_3um": ([(0, 0, 100, 10), (0, 13, 100, 15)], (134, 0), 1, 1),
    # Two 2 um lines 3.0 um apart: no part is wider than 5.0 um
    "narrow_narrow_3um": ([(0, 0, 100, 2), (0, 5, 100, 7)], (134, 0), 0, 0),
    # Two wide lines 3.0 um apart over a run of 40 um only
    "short_run": ([(0, 0, 40, 10), (0, 13, 40, 23)], (134, 0), 0, 0),
    # Lines exactly 5.0 um wide are not wider than 5.0 um
    "width_5um": ([(0, 0, 100, 5), (0, 8, 100, 13)], (134, 0), 0, 0),
    # A fill shape of TopMetal2 counts with the drawn line beside it
    "wide_fill_3um": ([(0, 0, 100, 10)], (134, 0), 1, 1),
    # No TopMetal2 at all: the check cannot judge and fails
    "no_topmetal2": ([(0, 0, 100, 10)], (126, 0), 2, None),
}
EXTRA = {"wide_fill_3um": [((0, 13, 100, 15), (134, 22))]}


def write_case(path, name, boxes, layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("probe")
    index = layout.layer(*layer)
    for box in boxes:
        top.shapes(index).insert(db.DBox(*box))
    for box, other in EXTRA.get(name, []):
        top.shapes(layout.layer(*other)).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit/layout")
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, (boxes, layer, code, count) in CASES.items():
        gds = work / f"{name}.gds"
        write_case(gds, name, boxes, layer)
        result = subprocess.run([sys.executable, str(CHECK), str(gds)],
                                capture_output=True, text=True)
        found = re.search(r": (\d+) markers$", result.stdout, re.M)
        markers = int(found.group(1)) if found else None
        listed = len(re.findall(r"drc:rule/TM2\.bR", result.stdout))
        ok = result.returncode == code and markers == count and (count is None or listed == count)
        print(f"{'pass' if ok else 'FAIL'} {name}: exit {result.returncode} (want {code}), "
              f"markers {markers} (want {count})")
        if not ok:
            print(result.stdout + result.stderr)
            failed += 1
    print("PASS test_tm2_space" if failed == 0 else f"FAIL test_tm2_space: {failed} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
