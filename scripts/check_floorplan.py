# ==============================================================================
# check_floorplan.py: floorplan, pad order and scan targets on the database
# ==============================================================================

# Run as: openroad -exit -no_splash -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb
# Prints one line per check and exits 1 on any miss.

import csv
import math
import os
import re
import sys

import odb

from units import UNITS, unit_of

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
HALO_UM = 20.0
COEF_GAP_UM = 40.0
HIST_CHANNEL_UM = 130.0
CHAIN_COUNT = 8
UNIT_MARGIN_UM = 20.0
UNIT_INSIDE = 0.50
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["TopMetal1", "TopMetal2"]

ROWS = {
    "coef0": (1, "R0"), "coef1": (1, "R0"),
    "hist0": (2, "R0"), "hist1": (2, "R0"),
    "hist2": (3, "MX"), "hist3": (3, "MX"),
    "coef2": (4, "MX"), "coef3": (4, "MX"),
}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL database: {path} not found")
        sys.exit(1)
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def sram_instances(block):
    found = {}
    for inst in block.getInsts():
        match = re.search(r"u_(coef|hist)([0-3])", inst.getName())
        if inst.getMaster().isBlock() and match:
            found[match.group(1) + match.group(2)] = inst
    return found


def make_variables():
    values = {}
    for line in open(os.path.join(ROOT, "flow", "config.mk")):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


# ------------------------------------------------------------------------------
# Core size and utilization at the floorplan
# ------------------------------------------------------------------------------

def check_core(block):
    x0, y0, x1, y1 = box_um(block, block.getCoreArea())
    width, height = x1 - x0, y1 - y0
    report("core_square", abs(width - height) <= 0.005 * width,
           f"core {width:.2f} x {height:.2f} um")

    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isCore():
            used += area_um2(block, master)
    utilization = 100.0 * used / (width * height)
    report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core (target {TARGET_UTILIZATION:.0f}%)")


# ------------------------------------------------------------------------------
# SRAM rows, orientations and keep-outs
# ------------------------------------------------------------------------------

def check_macros(block):
    core = box_um(block, block.getCoreArea())
    srams = sram_instances(block)
    report("sram_count", len(srams) == 8, f"{len(srams)} of 8 SRAMs found")
    if len(srams) != 8:
        return

    boxes = {name: box_um(block, inst.getBBox()) for name, inst in srams.items()}
    for name, inst in sorted(srams.items()):
        row, orientation = ROWS[name]
        actual = inst.getOrient()
        x0, y0, x1, y1 = boxes[name]
        inside = x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3]
        report(f"sram_{name}", actual == orientation and inside and inst.isFixed(),
               f"row {row}, orientation {actual} (want {orientation}), "
               f"{'inside' if inside else 'outside'} the core, {inst.getPlacementStatus()}")

    def row_bottom(names):
        return {boxes[n][1] for n in names}

    rows_level = all(len(row_bottom(pair)) == 1 for pair in
                     (("coef0", "coef1"), ("hist0", "hist1"), ("hist2", "hist3"), ("coef2", "coef3")))
    order = (boxes["coef0"][1] > boxes["hist0"][1] > boxes["hist2"][1] > boxes["coef2"][1])
    west_east = all(boxes[a][2] < boxes[b][0] for a, b in
                    (("coef0", "coef1"), ("hist0", "hist1"), ("hist2", "hist3"), ("coef2", "coef3")))
    report("sram_rows", rows_level and order and west_east,
           "rows coef0/1, hist0/1, hist2/3, coef2/3 from north to south, index 0 and 2 to the west")

    edges = (core[3] - boxes["coef0"][3], boxes["coef2"][1] - core[1])
    report("sram_outer_rows_on_edge", max(edges) < 3.78,
           f"north gap {edges[0]:.2f} um, south gap {edges[1]:.2f} um")

    coef_gaps = [boxes["coef1"][0] - boxes["coef0"][2], boxes["coef3"][0] - boxes["coef2"][2]]
    hist_gaps = [boxes["hist1"][0] - boxes["hist0"][2], boxes["hist3"][0] - boxes["hist2"][2]]
    report("sram_gaps", all(abs(g - COEF_GAP_UM) < 1.0 for g in coef_gaps)
           and all(g >= HIST_CHANNEL_UM - 1.0 for g in hist_gaps),
           f"outer rows {coef_gaps[0]:.2f}/{coef_gaps[1]:.2f} um, "
           f"channel {hist_gaps[0]:.2f}/{hist_gaps[1]:.2f} um")

    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    missing = []
    for name, (x0, y0, x1, y1) in boxes.items():
        want = (max(x0 - HALO_UM, core[0]), max(y0 - HALO_UM, core[1]),
                min(x1 + HALO_UM, core[2]), min(y1 + HALO_UM, core[3]))
        covered = any(b[0] <= want[0] + 0.01 and b[1] <= want[1] + 0.01 and
                      b[2] >= want[2] - 0.01 and b[3] >= want[3] - 0.01 for b in blockages)
        if not covered:
            missing.append(name)
    report("sram_keepouts", not missing,
           f"{HALO_UM:.0f} um placement keep-out around every SRAM"
           + (f", missing on {' '.join(missing)}" if missing else ""))


def check_halo_cells(block):
    boxes = [box_um(block, inst.getBBox()) for inst in sram_instances(block).values()]
    inside = []
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        for b in boxes:
            if x1 > b[0] - HALO_UM and x0 < b[2] + HALO_UM and y1 > b[1] - HALO_UM and y0 < b[3] + HALO_UM:
                inside.append(inst.getName())
                break
    report("placed_keepouts", not inside,
           f"{len(inside)} placed cells within {HALO_UM:.0f} um of an SRAM"
           + (f" (first {inside[0]})" if inside else ""))


def check_placed(block):
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    report("all_placed", not unplaced, f"{len(unplaced)} instances unplaced")


# ------------------------------------------------------------------------------
# Units in their bands
# ------------------------------------------------------------------------------

# Bands are written by the floorplan stage as block properties.
def unit_bands(block):
    bands = {}
    for label in UNITS:
        prop = odb.dbStringProperty_find(block, "unit_band_" + label)
        if prop is not None:
            bands[label] = tuple(float(v) for v in prop.getValue().split())
    return bands


def check_units(floorplan, placed):
    bands = unit_bands(floorplan)
    wanted = set(UNITS)
    missing = sorted(wanted - set(bands))
    report("unit_bands", not missing, f"{len(bands)} unit bands on the floorplan"
           + (f", missing {' '.join(missing)}" if missing else ""))
    if missing:
        return

    # Registers that drive SRAM pins, such as the bank address registers,
    # belong beside their macro rather than in their unit's band.
    at_pins = set()
    for sram in sram_instances(placed).values():
        for iterm in sram.getITerms():
            net = iterm.getNet()
            if not iterm.isInputSignal() or net is None:
                continue
            driver = source(net).getFirstOutput() if source(net) is not None else None
            if driver is not None:
                at_pins.add(driver.getInst().getName())

    # Registers carry the unit's name through every stage, while gates and
    # repair buffers are renamed or added, so only registers are counted.
    counts = {label: [0, 0] for label in bands}
    for inst in placed.getInsts():
        if not re.match(r"sg13g2_(s?dfrbp|dllrq)", inst.getMaster().getName()):
            continue
        if inst.getName() in at_pins:
            continue
        label = unit_of(inst.getName())
        if label is None or label not in bands:
            continue
        x0, y0, x1, y1 = box_um(placed, inst.getBBox())
        bx0, by0, bx1, by1 = bands[label]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        inside = (bx0 - UNIT_MARGIN_UM <= x <= bx1 + UNIT_MARGIN_UM and
                  by0 - UNIT_MARGIN_UM <= y <= by1 + UNIT_MARGIN_UM)
        counts[label][0] += inside
        counts[label][1] += 1

    for label in sorted(counts):
        inside, total = counts[label]
        share = inside / total if total else 0.0
        report(f"unit_{label}", total > 0 and share >= UNIT_INSIDE,
               f"{inside} of {total} registers ({100 * share:.1f}%, SRAM pin drivers aside) within {UNIT_MARGIN_UM:.0f} um "
               f"of band {' '.join(f'{v:.0f}' for v in bands[label])}")


# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

def check_pads(block):
    die = box_um(block, block.getDieArea())
    rows = []
    with open(os.path.join(ROOT, "flow", "pad_order.csv")) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for entry in csv.DictReader(lines):
        rows.append(entry)

    by_side = {}
    wrong = []
    for entry in rows:
        inst = block.findInst(entry["instance"])
        if inst is None:
            wrong.append(f"{entry['instance']} missing")
            continue
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(distances, key=distances.get)
        if side != entry["side"]:
            wrong.append(f"{entry['instance']} on {side}")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        by_side.setdefault(entry["side"], []).append((int(entry["position"]), along, entry["instance"]))

    for side, pads in by_side.items():
        positions = [p[1] for p in sorted(pads)]
        if positions != sorted(positions):
            wrong.append(f"{side} order")
        if len(pads) != 16:
            wrong.append(f"{side} has {len(pads)} pads")
    report("pad_sides", not wrong and len(rows) == 64,
           f"{len(rows)} pads against flow/pad_order.csv" + (f", {', '.join(wrong[:4])}" if wrong else ""))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|clkbuf|dlygate)", inst.getMaster().getName()) is not None


def loads(net):
    """Input pins on a net and, through repair buffers, on the nets they drive."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                out = pin_net(inst, "X")
                if out is not None:
                    pending.append(out)
            else:
                found.append(iterm)
    return found


def source(net):
    """The net ahead of any repair buffers that drive this one."""
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or not is_buffer(driver.getInst()):
            return net
        net = pin_net(driver.getInst(), "A")
    return net


def check_scan(block):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdfrbp")]
    plain = [i for i in block.getInsts() if re.match(r"sg13g2_dfrbpq?_\d", i.getMaster().getName())]
    report("scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops left")

    scan_en = pin_net(block.findInst("u_pad_scan_en"), "p2c").getName()
    off_enable = [f.getName() for f in flops if pin_net(f, "SCE") is None
                  or source(pin_net(f, "SCE")).getName() != scan_en]
    report("scan_enable", not off_enable, f"{len(off_enable)} scan flops off the scan_en pad net")

    lengths = []
    bad_ends = []
    visited = set()
    for index in range(CHAIN_COUNT):
        net = pin_net(block.findInst(f"u_pad_elem_out_{16 + index}"), "p2c")
        count = 0
        last = None
        while net is not None:
            step = None
            for iterm in loads(net):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SCD" and inst.getName() not in visited:
                    step = inst
                elif pin == "D" and inst.getName().startswith("scan_lockup"):
                    step = inst
                if step is not None:
                    break
            if step is None:
                break
            if step.getMaster().getName().startswith("sg13g2_sdfrbp"):
                visited.add(step.getName())
                count += 1
                last = step
            net = pin_net(step, "Q")
        pad_net = source(pin_net(block.findInst(f"u_pad_elem_out_{index}"), "c2p"))
        mux = pad_net.getFirstOutput().getInst() if pad_net is not None and pad_net.getFirstOutput() else None
        reaches_pad = (net is not None and mux is not None and
                       any(i.getInst().getName() == mux.getName() and i.getMTerm().getName() == "A1"
                           for i in loads(net)))
        lengths.append(count)
        if not reaches_pad or last is None or "stage_q" in last.getName():
            bad_ends.append(f"chain {index} at {last.getName() if last else 'none'}")

    spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
    report("scan_chains", len(lengths) == CHAIN_COUNT and min(lengths) > 0 and spread <= CHAIN_SPREAD,
           f"lengths {' '.join(str(n) for n in lengths)}, spread {100 * spread:.1f}%")
    report("scan_coverage", len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops in chains")
    report("scan_ends", not bad_ends,
           "every chain ends on its elem_out pad through the test_mode mux, never on a first synchronizer stage"
           + (f"; bad: {', '.join(bad_ends[:3])}" if bad_ends else ""))


# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

def check_layers(block):
    settings = make_variables()
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    inside = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and high == "Metal5"
    report("signal_layers", inside, f"signals {low} to {high} (allowed Metal1 to Metal5)")

    srams = [box_um(block, i.getBBox()) for i in sram_instances(block).values()]
    layers = {}
    strap_cover = [0] * len(srams)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                box = (microns(block, shape.xMin()), microns(block, shape.yMin()),
                       microns(block, shape.xMax()), microns(block, shape.yMax()))
                layers.setdefault(name, 0)
                layers[name] += 1
                if name == "Metal5":
                    for k, s in enumerate(srams):
                        if box[0] < s[2] and box[2] > s[0] and box[1] < s[3] and box[3] > s[1]:
                            strap_cover[k] += 1
    grid_ok = all(layers.get(name, 0) > 0 for name in GRID_LAYERS)
    stray = [name for name in layers if name not in GRID_LAYERS + ["Metal1", "Metal5"]]
    report("grid_layers", grid_ok and not stray,
           "supply shapes on " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    report("sram_straps", srams and all(c >= 2 for c in strap_cover),
           f"Metal5 supply straps per SRAM: {' '.join(str(c) for c in strap_cover)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

if len(sys.argv) != 3:
    print("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb")
    sys.exit(2)

floorplan = load(sys.argv[1])
check_core(floorplan)
check_macros(floorplan)
check_pads(floorplan)
check_layers(floorplan)

placed = load(sys.argv[2])
check_placed(placed)
check_halo_cells(placed)
check_scan(placed)
check_units(floorplan, placed)

print(f"{len(failures)} of the checks failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
