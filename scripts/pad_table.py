# ==============================================================================
# pad_table.py: pad ring table from the pad order and RTL
# ==============================================================================

# Run as: python3 scripts/pad_table.py [--order CSV] [--rtl SV] [--check RST]
# Prints the table, or with --check compares it with the one in RST.
# Exits 1 when the pad order and the RTL disagree or the document differs.

import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SIDES = ["west", "north", "east", "south"]
PADS_PER_SIDE = 16

# Supply pads carry no port, so the table names the net that the flow's
# global connections give their pad pin.
SUPPLY_NETS = {
    "sg13g2_IOPadVdd":   "VDD (core)",
    "sg13g2_IOPadVss":   "VSS (core)",
    "sg13g2_IOPadIOVdd": "IOVDD (I/O)",
    "sg13g2_IOPadIOVss": "IOVSS (I/O)",
}

PAD_INSTANCE = re.compile(r"(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*?)\);", re.S)
PAD_PIN = re.compile(r"\.pad\s*\(\s*([\w\[\]]+)\s*\)")


class Mismatch(Exception):
    pass


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

def read_order(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or set(rows[0]) != {"side", "position", "instance", "port"}:
        raise Mismatch(f"{path}: header side,position,instance,port expected")
    for row in rows:
        if row["side"] not in SIDES or not row["position"].isdigit():
            raise Mismatch(f"{path}: cannot read row {row}")
        row["position"] = int(row["position"])
    return rows


def read_pads(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    pads = {}
    for cell, instance, body in PAD_INSTANCE.findall(text):
        match = PAD_PIN.search(body)
        pads[instance] = (cell, match.group(1) if match else "-")
    if not pads:
        raise Mismatch(f"{path}: no pad instances found")
    return pads


# ------------------------------------------------------------------------------
# Cross-check
# ------------------------------------------------------------------------------

def check(rows, pads):
    problems = []

    for side in SIDES:
        positions = sorted(row["position"] for row in rows if row["side"] == side)
        if positions != list(range(1, PADS_PER_SIDE + 1)):
            problems.append(f"{side}: positions {positions} instead of 1 to {PADS_PER_SIDE}")

    listed = [row["instance"] for row in rows]
    for instance in sorted(set(listed)):
        if listed.count(instance) > 1:
            problems.append(f"{instance} listed {listed.count(instance)} times")
    for instance in sorted(set(pads) - set(listed)):
        problems.append(f"{instance} is in the RTL but not in the pad order")

    for row in rows:
        if row["instance"] not in pads:
            problems.append(f"{row['instance']} is in the pad order but not in the RTL")
            continue
        cell, port = pads[row["instance"]]
        if cell in SUPPLY_NETS:
            if row["port"] != "-":
                problems.append(f"{row['instance']}: supply pad listed with port {row['port']}")
        elif port != row["port"]:
            problems.append(f"{row['instance']}: port {row['port']} in the pad order, {port} in the RTL")

    if problems:
        raise Mismatch("; ".join(problems))


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(rows, pads):
    order = sorted(rows, key=lambda row: (SIDES.index(row["side"]), row["position"]))
    lines = []
    for row in order:
        cell, _ = pads[row["instance"]]
        signal = SUPPLY_NETS.get(cell, f"``{row['port']}``")
        lines.append((row["side"], str(row["position"]), cell, signal))

    header = ("Side", "Position", "Pad cell", "Signal")
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", default=os.path.join(ROOT, "flow", "pad_order.csv"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "asrc_chip.sv"))
    parser.add_argument("--check", metavar="RST")
    arguments = parser.parse_args()

    rows = read_order(arguments.order)
    pads = read_pads(arguments.rtl)
    check(rows, pads)
    text = table(rows, pads)

    if arguments.check:
        with open(arguments.check) as handle:
            if text not in handle.read():
                raise Mismatch(f"{arguments.check} does not hold the generated pad table")
        print(f"PASS {len(rows)} pads, table in {arguments.check} is current")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Mismatch, OSError) as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
