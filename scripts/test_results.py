# ==============================================================================
# test_results.py: memory test and scan tables for the run record
# ==============================================================================

# Run as: python3 scripts/test_results.py SIGNOFF_DIR FINAL.odb --run R2
# Runs the SRAM capture check and the scan shift simulation on the database,
# reads the gatesim and shift mode reports, and prints the record's tables.
# Exits 1 when a figure cannot be read or a check did not pass.

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")

CHAINS = 8
CHAIN_SPREAD_LIMIT = 0.05
SHIFT_PERIOD_NS = 40.0
STARTS = ["seed1", "seed2", "seed3", "ones"]
NETLISTS = ["synth", "final"]
CORNERS = ["slow", "typ", "fast"]

SRAMS = [(f"u_coef{index}", "coef_sram", index) for index in range(4)] + \
        [(f"u_hist{index}", "hist_sram", 4 + index) for index in range(4)]


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} not found")
    with open(path) as handle:
        return handle.read()


def search(pattern, text, where):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        raise Missing(f"{where}: no line matching '{pattern}'")
    return match


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
             for cells in [header] + list(rows)]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


# ------------------------------------------------------------------------------
# March from the RTL
# ------------------------------------------------------------------------------

def localparam(text, name, where):
    return int(search(rf"localparam\s+[^=]*\b{name}\s*=\s*(?:\d+'d)?(\d+)\s*;", text, where).group(1))


def march_from_rtl():
    controller = os.path.join(ROOT, "rtl", "mbist_ctrl.sv")
    text = read(controller)
    top_address = localparam(text, "TOP_ADDRESS", controller)
    last_element = localparam(text, "LAST_ELEMENT", controller)
    guard = localparam(text, "GUARD_CYCLES", controller)
    drain = localparam(text, "DRAIN_CYCLES", controller)

    # Elements 0 and LAST_ELEMENT make one access per word, the others two.
    words = top_address + 1
    operations = 2 + 2 * (last_element - 1)
    phases = [
        ("open", guard + 1, f"GUARD_CYCLES + 1 = {guard} + 1"),
        ("enter", guard + 1, f"GUARD_CYCLES + 1 = {guard} + 1"),
        ("march", operations * words, f"{operations} operations x {words} addresses"),
        ("leave", guard + 1, f"GUARD_CYCLES + 1 = {guard} + 1"),
        ("close", guard + 1, f"GUARD_CYCLES + 1 = {guard} + 1"),
        ("drain", drain + 1, f"DRAIN_CYCLES + 1 = {drain} + 1"),
    ]

    design = json.loads(read(os.path.join(ROOT, "design.json")))
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if "core_clk" not in periods:
        raise Missing("design.json: no core_clk period")

    widths = {}
    for wrapper in ("coef_sram", "hist_sram"):
        path = os.path.join(ROOT, "rtl", f"{wrapper}.sv")
        widths[wrapper] = int(search(r"\.ADDR_WIDTH\s*\(\s*(\d+)\s*\)", read(path), path).group(1))
    return phases, periods["core_clk"], operations, widths


def march_tables(phases, period, operations, widths):
    total = sum(cycles for _, cycles, _ in phases)
    rows = [(name, f"{cycles:,}", how) for name, cycles, how in phases]
    rows.append(("total", f"{total:,}", f"{total:,} x {period} ns = {total * period / 1000:.2f} us"))
    print(table(("Phase", "Core cycles", "Computed from the RTL"), rows))
    print()

    # Each word gets w0, w1, w0, w1, w0 and r0, r1, r0, r1, r0.
    accesses = operations // 2
    rows = []
    for instance, wrapper, bit in SRAMS:
        words = 1 << widths[wrapper]
        count = f"{accesses * words:,}"
        rows.append((f"``{instance}``", "A", words, count, count, 8 + bit))
        if wrapper == "hist_sram":
            rows.append((f"``{instance}``", "B", words, "0", count, 8 + bit))
    print(table(("SRAM", "Port", "Words", "BIST writes", "BIST reads", "MBIST_STATUS fail bit"), rows))
    print()
    print(f"computed from the RTL: {accesses} writes and {accesses} reads per word on port A, "
          f"and port B of a history SRAM reads with port A")
    print()
    return total * period / 1000


# ------------------------------------------------------------------------------
# Gate-level march from sign-off
# ------------------------------------------------------------------------------

def gatesim_table(signoff, run, computed_us):
    report = json.loads(read(os.path.join(signoff, "report.json")))
    check = report.get("checks", {}).get("gatesim")
    if not check:
        raise Missing(f"{signoff}/report.json: no gatesim check")
    items = {item["name"]: item for item in check.get("items", [])}

    rows = []
    failed = []
    for netlist in NETLISTS:
        item = items.get(f"{netlist}/test=mbist")
        if item is None:
            raise Missing(f"{signoff}/report.json: no gatesim item {netlist}/test=mbist")
        for start in STARTS:
            path = os.path.join(signoff, "gatesim", netlist, f"run.test=mbist.{start}.log")
            text = read(path)
            march = float(search(r"mbist: march took about ([\d.]+) us", text, path).group(1))
            checks = search(r"mbist: (\d+) checks, (\d+) errors", text, path)
            verdict = search(r"^BENCH (PASS|FAIL)", text, path).group(1)
            if verdict != "PASS" or int(checks.group(2)):
                failed.append(f"{netlist} from {start}")
            # The bench times the march from the return of the SPI write, after
            # the start was accepted, so its figure runs about 0.1 us short.
            if abs(march - computed_us) > 0.3:
                failed.append(f"{netlist} from {start}: {march} us against {computed_us:.2f} us computed")
            rows.append((run, netlist, start, f"{march:.1f}", checks.group(1), checks.group(2), verdict))
        if item["status"] != "pass":
            failed.append(f"gatesim {netlist}/test=mbist {item['status']}")

    print(table(("Run", "Netlist", "Start", "March (us)", "Checks", "Errors", "Bench"), rows))
    print()
    print(f"sign-off gatesim, final/test=mbist ({run}): {items['final/test=mbist']['status']}, "
          f"{items['final/test=mbist'].get('text', '')}")
    print()
    return failed


# ------------------------------------------------------------------------------
# Own checks on the database
# ------------------------------------------------------------------------------

def check_log(name, command, work, timeout):
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{name}.log")
    with open(path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Missing(f"{name} timed out after {timeout} s, see {path}")
        except OSError as error:
            raise Missing(f"{name} did not start: {error}")
    return read(path), result.returncode, path


def capture_table(text, code, run, where):
    rows = re.findall(r"^(u_core/u_\w+/u_macro)\s+([AB]_DOUT)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$",
                      text, flags=re.M)
    if len(rows) != 12:
        raise Missing(f"{where}: {len(rows)} SRAM port rows read, 12 expected")
    verdict = search(r"^(PASS|FAIL)$", text, where).group(1)

    printed = []
    for instance, port, pins, direct, one, two, more, failed in rows:
        buffered = int(one) + int(two) + int(more)
        printed.append((run, f"``{instance.split('/')[1]}``", port[0], pins, direct, buffered, failed))
    print(table(("Run", "SRAM", "Port", "DOUT pins", "Direct to a flop", "Through buffers", "Failed"), printed))
    print()
    print(f"sram-capture ({run}): {verdict}, {sum(int(row[2]) for row in rows)} read data pins")
    print()
    return [] if verdict == "PASS" and code == 0 else ["sram-capture did not pass"]


def scan_table(text, code, run, where):
    chains = re.findall(r"^(\d)\s+(\d+)\s+(\d+)\s+(yes|no)\s*$", text, flags=re.M)
    checked = dict(re.findall(r"^PASS chain (\d): \d+ flops, (\d+) bits checked", text, flags=re.M))
    flush = search(r"^SCAN SHIFT (PASS|FAIL): (\d+) chains, (\d+) shift edges at ([\d.]+) ns", text, where)
    total = int(search(r"^scan flops: (\d+), all on a chain", text, where).group(1))
    if len(chains) != CHAINS:
        raise Missing(f"{where}: {len(chains)} chain rows read, {CHAINS} expected")

    rows = []
    for index, flops, lockups, _ in chains:
        rows.append((run, index, f"``elem_out[{16 + int(index)}]``", f"``elem_out[{index}]``", flops, lockups,
                     checked.get(index, "failed")))
    print(table(("Run", "Chain", "Scan in", "Scan out", "Flops", "Lockup latches", "Bits checked"), rows))
    print()

    lengths = [int(flops) for _, flops, _, _ in chains]
    spread = (max(lengths) - min(lengths)) / min(lengths)
    period = float(flush.group(4))
    print(f"scan-shift ({run}): {flush.group(1)}, {total:,} scan flops, chains of {min(lengths)} to "
          f"{max(lengths)} flops (spread {100 * spread:.2f}%), {int(flush.group(3)):,} shift edges at {period} ns")
    print()

    failed = []
    if flush.group(1) != "PASS" or len(checked) != CHAINS or code != 0:
        failed.append("scan-shift did not pass")
    if spread > CHAIN_SPREAD_LIMIT:
        failed.append(f"chain lengths spread {100 * spread:.2f}%, more than {100 * CHAIN_SPREAD_LIMIT:.0f}%")
    if sum(lengths) != total:
        failed.append(f"chains hold {sum(lengths)} flops, the netlist {total}")
    if period != SHIFT_PERIOD_NS:
        failed.append(f"shift simulated at {period} ns, not {SHIFT_PERIOD_NS} ns")
    return failed


# ------------------------------------------------------------------------------
# Shift mode timing from sign-off
# ------------------------------------------------------------------------------

SCAN_IN = re.compile(r"elem_out\[(1[6-9]|2[0-3])\]$")
SCAN_OUT = re.compile(r"elem_out\[[0-7]\]$")


def worst(slacks, kind, chosen):
    values = [value for analysis, value, endpoint, startpoint in slacks
              if analysis == kind and chosen(endpoint, startpoint)]
    if not values:
        raise Missing(f"no {kind} slack for the group")
    return min(values)


def shift_table(signoff, run):
    folders = sorted(glob.glob(os.path.join(signoff, "timing", "shift", "*")))
    by_corner = {}
    for folder in folders:
        prefix = os.path.basename(folder).split("_")[0]
        if prefix in CORNERS:
            by_corner[prefix] = folder
    if sorted(by_corner) != sorted(CORNERS):
        raise Missing(f"{signoff}/timing/shift: corners {sorted(by_corner)}, expected {CORNERS}")

    rows = []
    failed = []
    for corner in CORNERS:
        path = os.path.join(by_corner[corner], "sta.tsv")
        text = read(path)
        period = float(search(r"^clock\tcore_clk\t([\d.]+)", text, path).group(1))
        if period != SHIFT_PERIOD_NS:
            failed.append(f"{corner}: core_clk {period} ns in shift mode")
        setup = float(search(r"^worst\tmax\t(-?[\d.]+)", text, path).group(1))
        hold = float(search(r"^worst\tmin\t(-?[\d.]+)", text, path).group(1))

        slacks = []
        for fields in (line.split("\t") for line in text.splitlines() if line.startswith("slack\t")):
            if len(fields) < 7:
                raise Missing(f"{path}: cannot read '{chr(9).join(fields)}'")
            slacks.append((fields[2].replace("output ", ""), float(fields[4]), fields[5], fields[6]))
        try:
            groups = [
                worst(slacks, "setup", lambda end, start: bool(SCAN_IN.match(start))),
                worst(slacks, "hold", lambda end, start: bool(SCAN_IN.match(start))),
                worst(slacks, "setup", lambda end, start: bool(SCAN_OUT.match(end))),
                worst(slacks, "hold", lambda end, start: bool(SCAN_OUT.match(end))),
                worst(slacks, "setup", lambda end, start: start == "scan_en"),
                worst(slacks, "hold", lambda end, start: start == "scan_en"),
            ]
        except Missing as missing:
            raise Missing(f"{path}: {missing}")
        if min(groups) < 0:
            failed.append(f"{corner}: a scan pin misses in shift mode")
        rows.append((run, corner, f"{period:g}", f"{setup:+.2f} / {hold:+.2f}",
                     f"{groups[0]:+.2f} / {groups[1]:+.2f}", f"{groups[2]:+.2f} / {groups[3]:+.2f}",
                     f"{groups[4]:+.2f} / {groups[5]:+.2f}"))

    print(table(("Run", "Corner", "Period (ns)", "Whole chip", "Scan inputs", "Scan outputs", "scan_en"), rows))
    print()
    return failed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder, such as build/signoff/asrc_chip")
    parser.add_argument("odb", help="final routed database")
    parser.add_argument("--run", required=True, help="run label for the figures, such as R2")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "test_results"))
    args = parser.parse_args()

    signoff = os.path.abspath(args.signoff)
    odb = os.path.abspath(args.odb)
    for path in (signoff, odb):
        if not os.path.exists(path):
            raise Missing(f"{path} not found")

    # The own checks must run on the database that sign-off judged.
    report = json.loads(read(os.path.join(signoff, "report.json")))
    judged = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    with open(odb, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in judged:
        raise Missing(f"{odb} is not the database that {signoff} judged")
    print(f"run {args.run}: sign-off {signoff}, database {odb} (sha256 {digest[:12]})")
    print()

    phases, period, operations, widths = march_from_rtl()
    computed_us = march_tables(phases, period, operations, widths)
    failed = gatesim_table(signoff, args.run, computed_us)

    text, code, path = check_log("sram-capture",
                                 ["openroad", "-exit", "-no_splash", "-python",
                                  os.path.join(SCRIPTS, "sram_capture_check.py"), odb],
                                 args.work, 600)
    failed += capture_table(text, code, args.run, path)

    text, code, path = check_log("scan-shift", [sys.executable, os.path.join(SCRIPTS, "scan_shift_sim.py"), odb],
                                 args.work, 3600)
    failed += scan_table(text, code, args.run, path)

    failed += shift_table(signoff, args.run)

    for line in failed:
        print(f"FAIL {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Missing as missing:
        print(f"FAIL {missing}")
        sys.exit(1)
