#!/usr/bin/env python3
# ==============================================================================
# check_tm2_space.py: TopMetal2 space beside a wide line (kit rule TM2.bR)
# ==============================================================================
# Run as: python3 scripts/check_tm2_space.py CHIP.gds [--top NAME] [--report FILE]
#
# The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider
# than 5.0 um over a parallel run of more than 50 um. The kit's deck checks it
# as a separation between all TopMetal2 and its parts wider than 5.0 um, which
# reports a wide line beside a narrow one but not two wide lines side by side,
# such as the two lines of a power ring. This check measures the space between
# any two TopMetal2 edges under 5.0 um over a projection of more than 50 um,
# and keeps each pair where either edge bounds a part wider than 5.0 um.
# Drawn TopMetal2 and its fill count together.
#
# Exits 0 with no marker, 1 with one or more, and 2 when the GDS cannot be
# read or holds no TopMetal2.

import argparse
import sys

import klayout.db as db

RULE = "TM2.bR"
TOPMETAL2 = [(134, 0), (134, 22)]   # drawing, fill
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def tm2_markers(layout, top):
    """TopMetal2 edge pairs that break the rule, as (space um, x um, y um)."""
    dbu = layout.dbu
    metal = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        return None, 0, 0
    half = int(round(WIDE_UM / 2 / dbu))
    # A part that survives shrinking by half the width on each side is wider
    # than WIDE_UM; the width itself shrinks to nothing and drops out.
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    pairs = metal.space_check(int(round(MIN_SPACE_UM / dbu)), False, db.Metrics.Euclidian,
                              None, int(round(RUN_UM / dbu)) + 1, None)
    markers = []
    for pair in pairs.each():
        if (db.Edges([pair.first, pair.second]) & wide_edges).is_empty():
            continue
        centre = pair.bbox().center()
        markers.append((pair.distance() * dbu, centre.x * dbu, centre.y * dbu))
    return sorted(markers, key=lambda m: (m[1], m[2])), metal.count(), wide.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--report", help="file for the marker list")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises RuntimeError with the reader's text
        print(f"check_tm2_space: cannot read {args.gds}: {error}", file=sys.stderr)
        return 2
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"check_tm2_space: no cell {args.top} in {args.gds}", file=sys.stderr)
            return 2
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"check_tm2_space: {len(tops)} top cells in {args.gds}, name one with --top",
                  file=sys.stderr)
            return 2
        top = tops[0]

    markers, polygons, wide_parts = tm2_markers(layout, top)
    if markers is None:
        print(f"check_tm2_space: no TopMetal2 in {top.name} of {args.gds}", file=sys.stderr)
        return 2

    lines = [f"{RULE}: TopMetal2 of {top.name} in {args.gds}",
             f"{polygons} merged polygons, {wide_parts} parts wider than {WIDE_UM} um",
             f"space under {MIN_SPACE_UM} um beside a part wider than {WIDE_UM} um "
             f"over a run of more than {RUN_UM} um: {len(markers)} markers"]
    for space, x, y in markers:
        lines.append(f"{top.name}:drc:rule/{RULE} space {space:.3f} um at ({x:.2f}, {y:.2f})")
    lines.append("FAIL" if markers else "PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
