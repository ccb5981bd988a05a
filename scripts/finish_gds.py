# ==============================================================================
# finish_gds.py: seal ring and density fill on the chip GDS
# ==============================================================================
# Run as: python3 scripts/finish_gds.py IN.gds OUT.gds [--work DIR] [--top NAME]
#         [--threads N] [--timeout S]
# Exits 1 on a missing input, a failed step, a time-out or a density marker.

import argparse
import collections
import faulthandler
import os
import random
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_density import check_density, kit_path, run_tool  # noqa: E402

# ------------------------------------------------------------------------------
# Layers and keep-out distances (um)
# ------------------------------------------------------------------------------

FILL_DATATYPE = 22
BOUNDARY      = (189, 4)
EDGE_SEAL     = (39, 0)
EDGE_SEAL_BOX = (39, 4)
SEAL_SPACE    = 4.9                     # Seal.b
CELL_SPACE    = 1.1                     # AFil.c, GFil.d, GFil.e

ACTIV   = 1
GATPOLY = 5

# Shapes in the top cell itself that Activ and GatPoly fill keep away from
# (AFil.c to AFil.i, GFil.d to GFil.f). Shapes inside instances are covered
# by the cell outlines.
DEVICE_KEEPOUT = [
    ((1, 0),   1.1), ((1, 2),   1.1), ((1, 22), 1.1), ((1, 23), 0.0),
    ((5, 0),   1.1), ((5, 2),   1.1), ((5, 22), 1.1), ((5, 23), 0.0),
    ((6, 0),   1.1),
    ((7, 21),  1.1),
    ((14, 0),  1.1),
    ((26, 0),  1.1),
    ((28, 0),  1.1),
    ((31, 0),  1.1),
    ((32, 0),  1.1),
    ((46, 21), 1.5),
]

TRANS         = (26, 0)
NO_METAL_FILL = (160, 0)

# ------------------------------------------------------------------------------
# Fill tiles (um): footprint pitch and the box drawn inside it
# ------------------------------------------------------------------------------

# Activ and GatPoly fill share one tile. GatPoly crosses the Activ square with
# a 0.2 um end cap (GFil.j), as in the kit's own fill patterns, so both layers
# reach their density on the little free area outside the cells.
DEVICE_PITCH = (6.0, 5.8)
DEVICE_TILE  = {
    (ACTIV, FILL_DATATYPE):   (0.7, 0.5, 5.3, 5.3),
    (GATPOLY, FILL_DATATYPE): (0.5, 1.2, 5.5, 4.6),
}

# Each pass fills what the one before left. Metal fill keeps 0.6 um from
# other fill (MFil.b), TopMetal fill 3.05 um (TM1Fil.b, TM2Fil.b), since
# exactly 3.0 um gives stray spacing markers in the kit's own fill.
METAL_TILES     = [(4.4, 4.4), (3.0, 3.0), (2.0, 2.0), (1.5, 1.5), (1.0, 1.0)]
TOP_METAL_TILES = [(5.0, 10.0), (5.0, 5.0)]

# Layer, keep-out from its own metal and from TRANS, gap between tiles,
# tiles. Metal fill keeps 0.5 um from wires, the kit's 0.42 um (MFil.c)
# rounded up.
METALS = [
    ("Metal1",    8,   0.5, 1.0, 0.6,  METAL_TILES),
    ("Metal2",    10,  0.5, 1.0, 0.6,  METAL_TILES),
    ("Metal3",    30,  0.5, 1.0, 0.6,  METAL_TILES),
    ("Metal4",    50,  0.5, 1.0, 0.6,  METAL_TILES),
    ("Metal5",    67,  0.5, 1.0, 0.6,  METAL_TILES),
    ("TopMetal1", 126, 3.0, 4.9, 3.05, TOP_METAL_TILES),
    ("TopMetal2", 134, 3.0, 4.9, 3.05, TOP_METAL_TILES),
]

# Metal fill is cut back to one density ceiling in every 100 um bin, the
# lowest ceiling at which the die still lands midway between the kit's global
# limits (35 to 60 %, TopMetal 25 to 70 %). The ceiling stays at or under
# 65 %, well below the 75 % allowed in an 800 um window.
TARGET_DENSITY = 0.475
BIN_CEILING    = 0.65
DENSITY_BIN    = 100.0

MANUFACTURING_GRID       = 0.005
STANDARD_CELL_MAX_HEIGHT = 8.5          # two rows of 3.78 um and the well overhang


def log(message):
    print(f"finish_gds: {message}", flush=True)


class Chip:
    """The input layout, its top cell and flat views of its layers."""

    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        self.dbu = self.layout.dbu
        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name not in tops:
            raise RuntimeError(f"top cell {top_name} not found (top cells: {', '.join(tops)})")
        if len(tops) != 1:
            raise RuntimeError(f"expected one top cell, found {', '.join(tops)}")
        self.top = self.layout.cell(top_name)

    def um(self, value):
        return int(round(value / self.dbu))

    def index(self, layer):
        return self.layout.find_layer(layer[0], layer[1])

    # Regions are copies, since the layout changes under them. Properties from
    # the DEF (net names) are dropped: with them a merge leaves overlaps.
    def flat(self, layer, skipped=()):
        region = db.Region()
        index = self.index(layer)
        if index is not None:
            shapes = self.top.begin_shapes_rec(index)
            if skipped:
                shapes.unselect_cells(list(skipped))
            region.insert(shapes)
            region.remove_properties()
        return region

    def local(self, layer):
        region = db.Region()
        index = self.index(layer)
        if index is not None:
            region.insert(self.top.shapes(index))
            region.remove_properties()
        return region

    def target(self, layer):
        return self.layout.layer(layer[0], layer[1])

    def die(self):
        index = self.index(BOUNDARY)
        boxes = [] if index is None else [shape.bbox() for shape in self.top.shapes(index).each()]
        if len(boxes) != 1:
            raise RuntimeError(f"expected one die outline on {BOUNDARY[0]}/{BOUNDARY[1]} "
                               f"in the top cell, found {len(boxes)}")
        return boxes[0]


# ------------------------------------------------------------------------------
# Instance outlines
# ------------------------------------------------------------------------------

def classify_cells(chip):
    """Sort the top's child cells into vias, standard cells and blocks."""
    wiring = set()
    for _, number, _, _, _, _ in METALS:
        for datatype in (0, 2, 25):
            wiring.add((number, datatype))
    for via in (19, 29, 49, 66, 125, 133):
        wiring.add((via, 0))
    wiring.add((63, 0))

    kinds = {}
    for index in chip.top.each_child_cell():
        cell = chip.layout.cell(index)
        used = set()
        for layer_index in chip.layout.layer_indexes():
            if not cell.bbox(layer_index).empty():
                info = chip.layout.get_info(layer_index)
                used.add((info.layer, info.datatype))
        if used <= wiring:
            kinds[index] = "via"
        elif cell.dbbox().height() <= STANDARD_CELL_MAX_HEIGHT:
            kinds[index] = "standard"
        else:
            kinds[index] = "block"
    return kinds


def outlines(chip, kinds):
    cells = db.Region()
    blocks = db.Region()
    counts = {"via": 0, "standard": 0, "block": 0}
    for instance in chip.top.each_inst():
        kind = kinds[instance.cell_index]
        counts[kind] += 1
        if kind == "via":
            continue
        cells.insert(instance.bbox())
        if kind == "block":
            blocks.insert(instance.bbox())
    cells.merge()
    blocks.merge()
    log(f"instances: {counts['standard']} standard, {counts['block']} macro and pad, "
        f"{counts['via']} via")
    return cells, blocks


def block_metal(chip, kinds):
    """Outline and metal density of each macro and pad, by layer number."""
    density = {}
    for index, kind in kinds.items():
        if kind != "block":
            continue
        cell = chip.layout.cell(index)
        for _, number, _, _, _, _ in METALS:
            layer_index = chip.index((number, 0))
            area = 0.0
            if layer_index is not None:
                area = db.Region(cell.begin_shapes_rec(layer_index)).area()
            density[index, number] = area / cell.bbox().area()

    blocks = collections.defaultdict(list)
    for instance in chip.top.each_inst():
        if kinds[instance.cell_index] == "block":
            for _, number, _, _, _, _ in METALS:
                blocks[number].append((instance.bbox(), density[instance.cell_index, number]))
    return blocks


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

def make_seal_ring(chip, die, work, timeout):
    for layer in (EDGE_SEAL, EDGE_SEAL_BOX):
        if not chip.flat(layer).is_empty():
            raise RuntimeError("the input already holds a seal ring (EdgeSeal shapes)")

    script = kit_path("tech", "scripts", "sealring.py")
    if not os.path.isfile(script):
        raise FileNotFoundError(f"no seal ring script at {script}")
    seal_path = os.path.join(work, "sealring.gds")
    if os.path.exists(seal_path):
        os.remove(seal_path)

    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_path())
    width = die.width() * chip.dbu
    height = die.height() * chip.dbu
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={width:.3f}", "-rd", f"height={height:.3f}",
               "-rd", f"offset_x={die.left * chip.dbu:.3f}",
               "-rd", f"offset_y={die.bottom * chip.dbu:.3f}",
               "-rd", f"output={seal_path}"]
    status = run_tool(command, os.path.join(work, "sealring.log"), timeout, environment)
    if status != 0 or not os.path.isfile(seal_path):
        raise RuntimeError(f"the kit's seal ring script failed (status {status})")

    # Shapes go flat into the top cell. The PCell's two text labels (size and
    # PDK version) are left out, so that no stray label reaches extraction.
    seal = db.Layout()
    seal.read(seal_path)
    seal_top = seal.top_cell()
    for layer_index in seal.layer_indexes():
        info = seal.get_info(layer_index)
        region = db.Region(seal_top.begin_shapes_rec(layer_index))
        region.merge()
        if not region.is_empty():
            chip.top.shapes(chip.target((info.layer, info.datatype))).insert(region)

    boundary = chip.flat(EDGE_SEAL_BOX)
    if boundary.bbox() != die:
        raise RuntimeError(f"seal ring boundary {boundary.bbox()} differs from the die {die}")
    inside = chip.flat(EDGE_SEAL).holes()
    if inside.count() != 1:
        raise RuntimeError("the seal ring does not enclose one area")
    return inside


# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

def keepout(chip, entries):
    region = db.Region()
    for layer, distance in entries:
        shapes = chip.local(layer)
        if shapes.is_empty():
            continue
        shapes.merge()
        region += shapes.sized(chip.um(distance)) if distance > 0 else shapes
    region.merge()
    return region


def place_tiles(chip, region, pitch, shapes):
    """Tile each polygon of the region; return the flat shapes by layer and the rest."""
    layout = chip.layout
    scratch = layout.create_cell("FILL_SCRATCH")
    tile = layout.create_cell("FILL_TILE")
    for layer, box in shapes.items():
        tile.shapes(chip.target(layer)).insert(
            db.Box(*[chip.um(value) for value in box]))

    remaining = db.Region()
    footprint = db.Box(0, 0, chip.um(pitch[0]), chip.um(pitch[1]))
    scratch.fill_region(region, tile.cell_index(), footprint, None, remaining,
                        db.Vector(0, 0), None, db.Box())

    placed = {}
    for layer in shapes:
        placed[layer] = db.Region()
        placed[layer].insert(scratch.begin_shapes_rec(chip.target(layer)))
    layout.prune_cell(scratch.cell_index(), -1)
    return placed, remaining


def check_grid(chip, region, name):
    step = chip.um(MANUFACTURING_GRID)
    if not (region ^ region.snapped(step, step)).is_empty():
        raise RuntimeError(f"{name} fill is off the {MANUFACTURING_GRID} um grid")


def fill_devices(chip, inside, cells):
    start = time.time()
    allowed = inside.sized(-chip.um(SEAL_SPACE))
    allowed -= cells.sized(chip.um(CELL_SPACE))
    allowed -= keepout(chip, DEVICE_KEEPOUT)
    placed, _ = place_tiles(chip, allowed, DEVICE_PITCH, DEVICE_TILE)
    for layer, region in placed.items():
        check_grid(chip, region, f"{layer[0]}/{layer[1]}")
        chip.top.shapes(chip.target(layer)).insert(region)
    count = placed[(ACTIV, FILL_DATATYPE)].count()
    log(f"Activ and GatPoly: {count} tiles, {allowed.area() * chip.dbu ** 2 / 1e6:.3f} mm2 "
        f"free, {time.time() - start:.0f} s")


class Bins:
    """A grid of square bins over the die for local density."""

    def __init__(self, chip, die):
        self.step = chip.um(DENSITY_BIN)
        self.origin = die.p1
        self.columns = -(-die.width() // self.step)
        self.rows = -(-die.height() // self.step)
        self.area = self.raster(db.Region(die))

    def raster(self, region):
        pitch = db.Vector(self.step, self.step)
        return region.rasterize(self.origin, pitch, self.columns, self.rows)

    def locate(self, box):
        center = box.center()
        return ((center.y - self.origin.y) // self.step, (center.x - self.origin.x) // self.step)


def even_out(bins, fill, design, blocks, seed):
    """Drop fill tiles at random, bin by bin, down to one density ceiling."""
    design_area = bins.raster(design)
    for box, density in blocks:
        covered = bins.raster(db.Region(box))
        for row in range(bins.rows):
            for column in range(bins.columns):
                design_area[row][column] += covered[row][column] * density
    fill_area = bins.raster(fill)

    def shares(ceiling):
        result = [[1.0] * bins.columns for _ in range(bins.rows)]
        for row in range(bins.rows):
            for column in range(bins.columns):
                room = max(ceiling * bins.area[row][column] - design_area[row][column], 0.0)
                if fill_area[row][column] > room:
                    result[row][column] = room / fill_area[row][column]
        return result

    def total(share):
        return sum(design_area[row][column] + share[row][column] * fill_area[row][column]
                   for row in range(bins.rows) for column in range(bins.columns))

    # Lowest ceiling that still reaches the target, by bisection
    goal = TARGET_DENSITY * sum(map(sum, bins.area))
    low, high = 0.0, BIN_CEILING
    if total(shares(high)) > goal:
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (middle, high) if total(shares(middle)) < goal else (low, middle)
    kept_share = shares(high)

    generator = random.Random(seed)
    kept = db.Region()
    for polygon in fill.each():
        row, column = bins.locate(polygon.bbox())
        if generator.random() < kept_share[row][column]:
            kept.insert(polygon)
    total_design = sum(map(sum, design_area))
    return kept, total_design


def fill_metal(chip, inside, bins, blocks, block_cells, block_metal_density, transistors, metal):
    name, number, space, trans_space, gap, sizes = metal
    start = time.time()
    drawn = db.Region()
    for datatype in (0, 2, FILL_DATATYPE):
        drawn += chip.flat((number, datatype), block_cells)
    drawn.merge()

    # The region holds tile footprints, which are half a gap larger than the
    # tiles on each side, so every keep-out shrinks by that half gap.
    half_gap = gap / 2
    allowed = inside - drawn.sized(chip.um(space - half_gap))
    allowed -= blocks.sized(chip.um(space - half_gap))
    if not transistors.is_empty():
        allowed -= transistors.sized(chip.um(trans_space - half_gap))
    for datatype in (23, 24):
        allowed -= chip.flat((number, datatype))
    allowed -= chip.flat(NO_METAL_FILL)

    layer = (number, FILL_DATATYPE)
    fill = db.Region()
    for width, height in sizes:
        pitch = (width + gap, height + gap)
        tile = (half_gap, half_gap, width + half_gap, height + half_gap)
        placed, allowed = place_tiles(chip, allowed, pitch, {layer: tile})
        fill += placed[layer]
    full = fill.count()

    design = chip.flat((number, 0), block_cells)
    design.merge()
    fill, design_area = even_out(bins, fill, design, block_metal_density[number], number)
    check_grid(chip, fill, name)
    chip.top.shapes(chip.target(layer)).insert(fill)
    die_area = sum(map(sum, bins.area))
    log(f"{name}: {fill.count()} of {full} tiles kept, design {design_area / die_area:.1%}, "
        f"with fill {(design_area + fill.area()) / die_area:.1%}, {time.time() - start:.0f} s")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def finish(args):
    start = time.time()
    if not os.path.isfile(args.input):
        raise FileNotFoundError(f"no input GDS at {args.input}")
    os.makedirs(args.work, exist_ok=True)
    output_dir = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(output_dir, exist_ok=True)
    if os.path.exists(args.output):
        os.remove(args.output)

    chip = Chip(args.input, args.top)
    die = chip.die()
    if die.left % chip.um(MANUFACTURING_GRID) or die.bottom % chip.um(MANUFACTURING_GRID):
        raise RuntimeError(f"die origin {die.p1} is off the manufacturing grid")
    log(f"read {args.input}: die {die.width() * chip.dbu:.2f} x {die.height() * chip.dbu:.2f} um, "
        f"{time.time() - start:.0f} s")

    inside = make_seal_ring(chip, die, args.work, args.timeout)
    log(f"seal ring added, {time.time() - start:.0f} s")

    kinds = classify_cells(chip)
    cells, blocks = outlines(chip, kinds)
    block_cells = [index for index, kind in kinds.items() if kind == "block"]
    block_metal_density = block_metal(chip, kinds)
    bins = Bins(chip, die)

    fill_devices(chip, inside, cells)
    transistors = chip.flat(TRANS, block_cells)
    for metal in METALS:
        fill_metal(chip, inside, bins, blocks, block_cells, block_metal_density, transistors, metal)

    partial = args.output + ".part"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    chip.layout.write(partial, options)
    os.replace(partial, args.output)
    log(f"wrote {args.output}, {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Add the kit's seal ring and density fill to the chip GDS")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="asrc_chip")
    parser.add_argument("--work", default="build/gds")
    parser.add_argument("--threads", type=int, default=3,
                        help="threads of the density deck (the fill runs on one)")
    parser.add_argument("--timeout", type=float, default=3600.0,
                        help="limit in seconds for the fill and for the density check each")
    parser.add_argument("--no-check", action="store_true",
                        help="leave the density check to its own run")
    args = parser.parse_args()

    # A hung geometry step holds the interpreter, so a watchdog thread ends
    # the process instead of a Python signal handler.
    faulthandler.dump_traceback_later(args.timeout, exit=True)
    try:
        finish(args)
    except (OSError, RuntimeError, TimeoutError) as error:
        log(f"FAIL {error}")
        return 1
    faulthandler.cancel_dump_traceback_later()
    if args.no_check:
        log("density check left to its own run")
        return 0

    try:
        passed = check_density(args.output, os.path.join(args.work, "density"), args.top,
                               args.threads, args.timeout)
    except (OSError, RuntimeError, TimeoutError) as error:
        log(f"FAIL {error}")
        return 1
    log("PASS" if passed else "FAIL density markers")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
