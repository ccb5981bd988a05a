#!/usr/bin/env python3
# ==============================================================================
# grid_current_check.py: power-grid currents against DC limits
# ==============================================================================
# Run as: python3 scripts/grid_current_check.py SIGNOFF_RUN [--odb DB] [--lef LEF] [--table OUT]
#
# The current files give the layer, end points and current of each segment of
# the solver, but neither its width nor its number of cuts. Both come from the
# database, read by this file again under openroad -python. Exit status is 0
# when every segment is within its limit, 1 when one is over it and 2 when the
# check cannot run.

import argparse
import csv
import glob
import math
import os
import re
import subprocess
import sys
import tempfile

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 5000                   # dbu
NODE_PITCH_UM = 10.0            # node merging pitch of the solver
NODE_PITCH_TRACKS = 10


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Database pass (openroad -python)
# ------------------------------------------------------------------------------

def dump_geometry(odb_path, out_path):
    import odb

    database = odb.read_db(odb.dbDatabase.create(), odb_path)
    if database is None or database.getChip() is None:
        raise CannotRun(f"{odb_path} holds no design")
    block = database.getChip().getBlock()

    def write_box(net, source, layer, rect):
        out.write(f"box\t{net}\t{source}\t{layer}\t" + "\t".join(map(str, rect)) + "\n")

    with open(out_path, "w") as out:
        out.write(f"units\t{block.getDbUnitsPerMicron()}\n")
        for layer in database.getTech().getLayers():
            if layer.getType() in ("ROUTING", "CUT"):
                out.write(f"layer\t{layer.getName()}\t{layer.getType()}\t{layer.getPitch()}\n")

        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            name = net.getName()
            loads = sum(1 for iterm in net.getITerms()
                        if iterm.getInst().getMaster().isCore() or iterm.getInst().getMaster().isBlock())
            out.write(f"net\t{name}\t{net.getSigType()}\t{loads}\n")

            # Special wires and vias
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        write_box(name, "grid", box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    cuts = []
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                        if layer.getType() == "CUT":
                            cuts.append((layer.getName(), rect))
                        else:
                            write_box(name, "grid", layer.getName(), rect)
                    if not cuts or len({layer for layer, _ in cuts}) != 1:
                        raise CannotRun(f"via {via.getName()} at ({x}, {y}) on {name} has no single cut layer")
                    bound = (min(r[0] for _, r in cuts), min(r[1] for _, r in cuts),
                             max(r[2] for _, r in cuts), max(r[3] for _, r in cuts))
                    out.write(f"via\t{name}\t{cuts[0][0]}\t{len(cuts)}\t" + "\t".join(map(str, bound)) + "\n")

            # Block pins
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        write_box(name, "grid", box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

            # Instance pins
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not inst.isPlaced():
                    continue
                source = "cell" if inst.getMaster().isCore() else "grid"
                transform = inst.getTransform()
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        if geometry.isVia():
                            via = geometry.getTechVia() or geometry.getBlockVia()
                            x, y = geometry.getViaXY()
                            shapes = [(shape.getTechLayer(), shape.xMin() + x, shape.yMin() + y,
                                       shape.xMax() + x, shape.yMax() + y) for shape in via.getBoxes()]
                        else:
                            shapes = [(geometry.getTechLayer(), geometry.xMin(), geometry.yMin(),
                                       geometry.xMax(), geometry.yMax())]
                        for layer, *corners in shapes:
                            if layer.getType() != "ROUTING":
                                continue
                            # The Python binding transforms points, not rectangles
                            low, high = odb.Point(*corners[:2]), odb.Point(*corners[2:])
                            transform.apply(low)
                            transform.apply(high)
                            write_box(name, source, layer.getName(),
                                      (min(low.x(), high.x()), min(low.y(), high.y()),
                                       max(low.x(), high.x()), max(low.y(), high.y())))


# ------------------------------------------------------------------------------
# Technology limits
# ------------------------------------------------------------------------------

def read_limits(lef_path):
    if not os.path.isfile(lef_path):
        raise CannotRun(f"technology LEF {lef_path} not found")
    limits, kinds, layer = {}, {}, None
    with open(lef_path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)$", text)
            if match:
                layer = match.group(1)
                continue
            if layer is None:
                continue
            if re.match(rf"END\s+{re.escape(layer)}$", text):
                layer = None
                continue
            match = re.match(r"TYPE\s+(\w+)\s*;", text)
            if match:
                kinds[layer] = match.group(1)
                continue
            if text.startswith("DCCURRENTDENSITY"):
                match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", text)
                if not match:
                    raise CannotRun(f"{lef_path}:{number}: DCCURRENTDENSITY form not read: {text}")
                limits[layer] = float(match.group(1))
    return limits, kinds


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

class Layer:
    def __init__(self):
        self.boxes = []
        self.buckets = {}

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets.setdefault((column, row), []).append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(int(x0) // BUCKET, int(x1) // BUCKET + 1):
            for row in range(int(y0) // BUCKET, int(y1) // BUCKET + 1):
                found.update(self.buckets.get((column, row), ()))
        return [self.boxes[index] for index in found
                if self.boxes[index][0] <= x1 and x0 <= self.boxes[index][2]
                and self.boxes[index][1] <= y1 and y0 <= self.boxes[index][3]]

    def covers(self, point):
        return bool(self.near(point[0], point[1], point[0], point[1]))

    def interval(self, axis, position, across):
        """Metal through the point, measured across the axis: (low, high), or None."""
        other = 1 - axis
        low = high = across
        seen = set()
        while True:
            if axis == 0:
                boxes = self.near(position, low, position, high)
            else:
                boxes = self.near(low, position, high, position)
            grown = False
            for box in boxes:
                if box in seen:
                    continue
                seen.add(box)
                if box[other] < low:
                    low, grown = box[other], True
                if box[other + 2] > high:
                    high, grown = box[other + 2], True
            if not seen:
                return None
            if not grown:
                return low, high


def read_geometry(path):
    units, pitches, order, nets = None, {}, [], {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                units = int(fields[1])
            elif kind == "layer":
                order.append((fields[1], fields[2]))
                pitches[fields[1]] = int(fields[3])
            elif kind == "net":
                nets[fields[1]] = {"loads": int(fields[3]), "metal": {}, "grid": {}, "vias": {}}
            elif kind == "box":
                net, source, layer = nets[fields[1]], fields[2], fields[3]
                box = tuple(int(value) for value in fields[4:8])
                net["metal"].setdefault(layer, Layer()).add(box)
                if source == "grid":
                    net["grid"].setdefault(layer, Layer()).add(box)
            elif kind == "via":
                box = tuple(int(value) for value in fields[4:8])
                nets[fields[1]]["vias"].setdefault(fields[2], Layer()).add(box + (int(fields[3]),))
            else:
                raise CannotRun(f"geometry line not read: {line.strip()}")
    if units is None:
        raise CannotRun("the database pass wrote no units")
    return units, pitches, order, nets


def cut_between(order, lower, upper):
    names = [name for name, _ in order]
    first, last = sorted((names.index(lower), names.index(upper)))
    between = order[first + 1:last]
    if len(between) == 1 and between[0][1] == "CUT":
        return between[0][0]
    return None


# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------

def segment_width(layer, start, end):
    """Width of the metal that runs the whole length of the segment, or None."""
    dx, dy = end[0] - start[0], end[1] - start[1]
    axis = 0 if abs(dx) >= abs(dy) else 1
    other = 1 - axis
    span = (dx, dy)
    steps = {0.0, 1.0}
    for box in layer.near(min(start[0], end[0]), min(start[1], end[1]),
                          max(start[0], end[0]), max(start[1], end[1])):
        for edge in (box[axis], box[axis + 2]):
            steps.add((edge - start[axis]) / span[axis])
        if span[other]:
            for edge in (box[other], box[other + 2]):
                steps.add((edge - start[other]) / span[other])
    steps = sorted(step for step in steps if 0.0 <= step <= 1.0)

    low, high = -math.inf, math.inf
    for first, second in zip(steps, steps[1:]):
        middle = (first + second) / 2
        point = (start[0] + middle * dx, start[1] + middle * dy)
        interval = layer.interval(axis, point[axis], point[other])
        if interval is None:
            return None
        low, high = max(low, interval[0]), min(high, interval[1])
    return high - low if high > low else None


def nearest_via(vias, points, radii):
    """The via whose cuts lie within the node merging radius of both ends."""
    best, best_distance = None, None
    x0 = min(point[0] - radius for point, radius in zip(points, radii))
    y0 = min(point[1] - radius for point, radius in zip(points, radii))
    x1 = max(point[0] + radius for point, radius in zip(points, radii))
    y1 = max(point[1] + radius for point, radius in zip(points, radii))
    for via in vias.near(x0, y0, x1, y1):
        distances = [max(via[0] - point[0], point[0] - via[2], via[1] - point[1], point[1] - via[3], 0)
                     for point in points]
        if any(distance > radius for distance, radius in zip(distances, radii)):
            continue
        if best is None or sum(distances) < best_distance:
            best, best_distance = via, sum(distances)
    return best


def check_net(net, path, geometry, units, pitches, order, limits, table):
    metal, grid, vias = geometry["metal"], geometry["grid"], geometry["vias"]
    radius = {name: min(NODE_PITCH_UM * units, NODE_PITCH_TRACKS * max(1, pitch)) // 2 + 1
              for name, pitch in pitches.items()}
    wires, pins, via_current, via_rows = {}, {}, {}, {}

    def location(point):
        return f"({point[0] / units:.2f}, {point[1] / units:.2f})"

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotRun(f"{path}: header {header} is not {COLUMNS}")
        rows = 0
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(row)} columns, {len(COLUMNS)} expected")
            try:
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6])) * 1e3
            except ValueError:
                raise CannotRun(f"{path}:{number}: not a number in {row}")
            if not math.isfinite(current):
                raise CannotRun(f"{path}:{number}: current {row[6]} is not finite")
            lower, upper = row[0], row[3]
            for name in (lower, upper):
                if name not in pitches:
                    raise CannotRun(f"{path}:{number}: layer {name} is not in the database")
            rows += 1

            # Wire segment
            if lower == upper:
                if lower not in limits:
                    raise CannotRun(f"{path}:{number}: {lower} has no DCCURRENTDENSITY")
                if start == end:
                    raise CannotRun(f"{path}:{number}: segment of no length on {lower}")
                if lower not in metal or not (metal[lower].covers(start) and metal[lower].covers(end)):
                    raise CannotRun(f"{path}:{number}: an end lies on no metal of {net} on {lower}")

                # The solver carries each cell's current from the centres of
                # its pin shapes, through slabs of the pin as narrow as a few
                # nanometres. That metal is the library's, so such segments are
                # counted but not held to the grid's limit.
                on_grid = lower in grid and grid[lower].covers(start) and grid[lower].covers(end)
                if not on_grid:
                    entry = pins.setdefault(lower, {"rows": 0, "worst": None})
                    entry["rows"] += 1
                    if entry["worst"] is None or current > entry["worst"][0]:
                        entry["worst"] = (current, start, end)
                    if table:
                        table.write(f"{net}\t{lower}\tpin\t{number}\t{current:.6g}\t\t\t\n")
                    continue

                width = segment_width(metal[lower], start, end)
                if not width:
                    raise CannotRun(f"{path}:{number}: segment leaves the metal of {net} on {lower}")
                density = current / (width / units)
                entry = wires.setdefault(lower, {"rows": 0, "worst": None})
                entry["rows"] += 1
                if entry["worst"] is None or density > entry["worst"][0]:
                    entry["worst"] = (density, current, width / units, start, end)
                if table:
                    table.write(f"{net}\t{lower}\twire\t{number}\t{current:.6g}\t{width / units:.4f}\t"
                                f"{density:.6g}\t{limits[lower]:g}\n")
                continue

            # Via
            cut = cut_between(order, lower, upper)
            if cut is None:
                raise CannotRun(f"{path}:{number}: {lower} and {upper} are not joined by one cut layer")
            if cut not in limits:
                raise CannotRun(f"{path}:{number}: {cut} has no DCCURRENTDENSITY")
            if cut not in vias:
                raise CannotRun(f"{path}:{number}: {net} has no via on {cut}")
            via = nearest_via(vias[cut], (start, end), (radius[lower], radius[upper]))
            if via is None:
                raise CannotRun(f"{path}:{number}: no {cut} via of {net} near {location(start)}")
            key = (cut, via)
            via_current[key] = via_current.get(key, 0.0) + current
            via_rows[key] = via_rows.get(key, 0) + 1
            if table:
                table.write(f"{net}\t{cut}\tvia\t{number}\t{current:.6g}\t{via[4]}\t"
                            f"{current / via[4]:.6g}\t{limits[cut]:g}\n")

    if rows == 0:
        raise CannotRun(f"{path} holds no segment")

    # Worst per layer
    results = []
    for layer, entry in wires.items():
        density, current, width, start, end = entry["worst"]
        results.append((layer, "wire", entry["rows"], density, limits[layer], "mA/um",
                        f"{current:.4g} mA over {width:.3f} um, {location(start)}-{location(end)}"))
    for layer, entry in pins.items():
        current, start, end = entry["worst"]
        results.append((layer, "pin", entry["rows"], current, None, "mA",
                        f"largest current, {location(start)}-{location(end)}"))
    cut_layers = {}
    for (cut, via), current in via_current.items():
        entry = cut_layers.setdefault(cut, {"rows": 0, "vias": 0, "worst": None})
        entry["rows"] += via_rows[(cut, via)]
        entry["vias"] += 1
        if entry["worst"] is None or current / via[4] > entry["worst"][0]:
            entry["worst"] = (current / via[4], current, via)
    for cut, entry in cut_layers.items():
        per_cut, current, via = entry["worst"]
        centre = ((via[0] + via[2]) // 2, (via[1] + via[3]) // 2)
        results.append((cut, "via", entry["rows"], per_cut, limits[cut], "mA/cut",
                        f"{current:.4g} mA through {via[4]} cuts at {location(centre)}, "
                        f"{entry['vias']} vias"))
    levels = [name for name, _ in order]
    return sorted(results, key=lambda result: (levels.index(result[0]), result[1]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def file_stem(name):
    return re.sub(r"[^\w.!-]", "_", name)


def run(arguments):
    folder = arguments.run
    current_files = sorted(glob.glob(os.path.join(folder, "ir", "*.current.csv")))
    if not current_files:
        raise CannotRun(f"no ir/*.current.csv under {folder}")
    odb_path = arguments.odb or os.path.join(folder, "layout", "final.odb")
    if not os.path.isfile(odb_path):
        raise CannotRun(f"database {odb_path} not found")
    limits, kinds = read_limits(arguments.lef)

    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "geometry.tsv")
        command = ["openroad", "-exit", "-no_splash", "-python", os.path.abspath(__file__),
                   "--geometry", odb_path, dump]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            raise CannotRun(f"openroad did not start: {error}")
        if result.returncode != 0 or not os.path.isfile(dump):
            lines = [line for line in (result.stderr + result.stdout).splitlines()
                     if "ERROR" in line or "Error" in line or "terminate" in line]
            raise CannotRun(f"database pass on {odb_path} failed with status {result.returncode}"
                            + (f": {lines[0].strip()}" if lines else ""))
        units, pitches, order, nets = read_geometry(dump)

    for name, kind in order:
        if kind == "ROUTING" and name not in kinds:
            raise CannotRun(f"database layer {name} is not in {arguments.lef}")

    files = {os.path.basename(path)[:-len(".current.csv")]: path for path in current_files}
    stems = {file_stem(name): name for name in nets}
    for stem, path in files.items():
        if stem not in stems:
            raise CannotRun(f"{path} names no supply net of the database")
    for name, net in nets.items():
        if net["loads"] and file_stem(name) not in files:
            raise CannotRun(f"supply net {name} feeds cells but has no current file")

    print(f"currents: {os.path.join(folder, 'ir')}")
    print(f"widths and cuts: {odb_path}")
    print(f"limits: {arguments.lef}")
    print()
    header = (f"{'net':<6} {'layer':<10} {'kind':<5} {'segments':>9} {'worst':>10} {'limit':>6} "
              f"{'unit':<7} {'margin':>8}  where")
    print(header)
    print("-" * len(header))

    table = open(arguments.table, "w") if arguments.table else None
    if table:
        table.write("net\tlayer\tkind\tline\tcurrent_ma\twidth_um_or_cuts\tdensity\tlimit\n")
    over = []
    try:
        for stem, path in sorted(files.items()):
            net = stems[stem]
            for layer, kind, rows, worst, limit, unit, where in check_net(
                    net, path, nets[net], units, pitches, order, limits, table):
                if limit is None:
                    print(f"{net:<6} {layer:<10} {kind:<5} {rows:>9} {worst:>10.4g} {'-':>6} {unit:<7} "
                          f"{'-':>8}  {where}")
                    continue
                margin = 100.0 * (1.0 - worst / limit)
                print(f"{net:<6} {layer:<10} {kind:<5} {rows:>9} {worst:>10.4g} {limit:>6g} {unit:<7} "
                      f"{margin:>7.1f}%  {where}")
                if worst > limit:
                    over.append(f"{net} {layer}")
    finally:
        if table:
            table.close()

    print()
    if over:
        print(f"FAIL grid current: over the DC limit on {', '.join(over)}")
        return 1
    print("PASS grid current: every grid segment and via within its DC limit")
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--geometry":
        try:
            dump_geometry(sys.argv[2], sys.argv[3])
        except CannotRun as error:
            print(f"ERROR {error}", file=sys.stderr)
            return 2
        return 0
    parser = argparse.ArgumentParser(description="Power-grid currents against DC limits")
    parser.add_argument("run", help="signoff run folder holding ir/NET.current.csv")
    parser.add_argument("--odb", help="database of the run (default: RUN/layout/final.odb)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--table", help="write every segment with its width or cuts to this file")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"ERROR grid current: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
