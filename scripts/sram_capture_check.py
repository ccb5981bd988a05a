# ==============================================================================
# sram_capture_check.py: SRAM read data captured straight into flops
# ==============================================================================

# Run as: openroad -exit -no_splash -python scripts/sram_capture_check.py DESIGN.odb
# Prints a table per SRAM and exits 1 on any read data pin not captured.

import os
import re
import sys

import odb

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {"A_DOUT": 64},
    "RM_IHPSG13_2P_256x32_c2_bm_bist": {"A_DOUT": 32, "B_DOUT": 32},
}
MACRO_COUNT = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4, "RM_IHPSG13_2P_256x32_c2_bm_bist": 4}

FLOP = re.compile(r"sg13g2_s?df\w+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
DIODE = re.compile(r"sg13g2_antenna\w*$")
DOUT = re.compile(r"([AB]_DOUT)\[(\d+)\]$")


def fail(message):
    print(f"FAIL {message}")
    print("FAIL")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"{path}: no chip in the database")
    return database.getChip().getBlock()


# ------------------------------------------------------------------------------
# Trace from one read data pin
# ------------------------------------------------------------------------------

def trace(source):
    """Follows the pin's net through buffers and inverters. Returns the flops
    reached at D, the cells passed and the reasons the pin fails."""
    flops, passed, problems = [], [], []
    pending = [(source.getNet(), source, 0)]
    seen = set()
    while pending:
        net, driver, inversions = pending.pop()
        if net.getName() in seen:
            problems.append(f"net {net.getName()} is reached twice")
            continue
        seen.add(net.getName())
        if net.getBTerms():
            problems.append(f"net {net.getName()} reaches a chip port")

        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            label = f"{inst.getName()}/{pin} ({master})"
            if iterm.isOutputSignal():
                if inst.getName() != driver.getInst().getName() or pin != driver.getMTerm().getName():
                    problems.append(f"second driver {label}")
                continue

            if DIODE.match(master):
                continue
            if FLOP.match(master):
                if pin != "D":
                    problems.append(f"reaches {label}, not a functional data input")
                elif inversions % 2:
                    problems.append(f"reaches {label} through an odd number of inverters")
                else:
                    flops.append(inst.getName())
                continue

            output = "X" if BUFFER.match(master) else "Y" if INVERTER.match(master) else None
            if output is None or pin != "A":
                problems.append(f"logic gate {label}")
                continue
            passed.append((inst.getName(), master))
            onward = inst.findITerm(output)
            if onward.getNet() is None:
                problems.append(f"{inst.getName()}/{output} ({master}) drives nothing")
                continue
            pending.append((onward.getNet(), onward, inversions + (output == "Y")))

    if not flops and not problems:
        problems.append("no flop captures it")
    return flops, passed, problems


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

if len(sys.argv) != 2:
    print("usage: sram_capture_check.py DESIGN.odb")
    sys.exit(2)

block = load(sys.argv[1])

srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in MACROS),
               key=lambda inst: inst.getName())
counts = {name: sum(inst.getMaster().getName() == name for inst in srams) for name in MACROS}
failures = []
if counts != MACRO_COUNT:
    failures.append("SRAM count " + ", ".join(f"{name} {count}" for name, count in counts.items()))

print(f"{'sram':<26}{'port':<8}{'pins':>5}{'direct':>8}{'1 cell':>8}{'2 cells':>9}{'3 or more':>11}{'failed':>8}")
print("-" * 83)
listings = []
for inst in srams:
    master = inst.getMaster()
    widths = MACROS[master.getName()]
    pins = {}
    for mterm in master.getMTerms():
        match = DOUT.match(mterm.getName())
        if match:
            pins.setdefault(match.group(1), []).append(int(match.group(2)))
    for port, width in widths.items():
        if sorted(pins.get(port, [])) != list(range(width)):
            failures.append(f"{inst.getName()}: {master.getName()} has no {port}[{width - 1}:0]")

    for port, width in widths.items():
        through = [0, 0, 0, 0]
        failed = 0
        for bit in range(width):
            name = f"{port}[{bit}]"
            iterm = inst.findITerm(name)
            if iterm is None or iterm.getNet() is None:
                failures.append(f"{inst.getName()}/{name}: not connected")
                failed += 1
                continue
            flops, passed, problems = trace(iterm)
            if problems:
                failures.extend(f"{inst.getName()}/{name}: {problem}" for problem in problems)
                failed += 1
                continue
            through[min(len(passed), 3)] += 1
            if passed:
                chain = ", ".join(f"{cell} ({kind})" for cell, kind in passed)
                listings.append(f"{inst.getName()}/{name} to {', '.join(flops)} through {chain}")
        print(f"{inst.getName():<26}{port:<8}{width:>5}{through[0]:>8}{through[1]:>8}{through[2]:>9}{through[3]:>11}{failed:>8}")

print()
for line in listings:
    print(f"buffered {line}")
for line in failures:
    print(f"FAIL {line}")
print("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
