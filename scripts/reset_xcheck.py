# ==============================================================================
# reset_xcheck.py: four-state reset simulation of the RTL top
# ==============================================================================

# Run as: python3 scripts/reset_xcheck.py [--rtl FOLDER]
# Exits 1 on an unknown output, a missing file, a failed build or a time-out.

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_sim import CELL_MODELS, Failure, run, sram_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "netsim", "xcheck")
BENCH = os.path.join(ROOT, "tests", "xcheck", "reset_xcheck_tb.sv")


BUILD_TIMEOUT = 300
RUN_TIMEOUT = 600


# ------------------------------------------------------------------------------
# Icarus workarounds
# ------------------------------------------------------------------------------

# Icarus 13 rejects two constructs of the RTL, so the build reads rewritten
# copies: an unpacked array localparam of one entry becomes a scalar, and
# '{default: '0} assigned to an unpacked array becomes a foreach loop.
ARRAY_PARAMETER = re.compile(r"localparam\s+(\w+)\s+(\w+)\s*\[\s*\w+\s*\]\s*=\s*'\{([^,{}]+)\};")
DEFAULT_PATTERN = re.compile(r"(\w+)(\s*)<=\s*'\{default:\s*'0\};")


def rewrite(text):
    notes = []
    for match in ARRAY_PARAMETER.finditer(text):
        notes.append((match.start(), f"localparam {match.group(2)} [..] = '{{..}} read as a scalar"))
    for name in [match.group(2) for match in ARRAY_PARAMETER.finditer(text)]:
        text = re.sub(rf"\b{name}\[0\]", name, text)
    text = ARRAY_PARAMETER.sub(r"localparam \1 \2 = \3;", text)
    for match in DEFAULT_PATTERN.finditer(text):
        notes.append((match.start(), f"{match.group(1)} <= '{{default: '0}} read as a foreach loop"))
    text = DEFAULT_PATTERN.sub(r"foreach (\1[i]) \1[i]\2<= '0;", text)
    return text, notes


def copy_sources(files, folder):
    target = os.path.join(BUILD, "rtl")
    os.makedirs(target, exist_ok=True)
    copies = []
    for name in files:
        source = os.path.join(folder, os.path.basename(name)) if folder else os.path.join(ROOT, name)
        if not os.path.isfile(source):
            raise Failure(f"{source} not found")
        with open(source) as handle:
            original = handle.read()
        text, notes = rewrite(original)
        for offset, note in notes:
            print(f"rewritten {name}:{original.count(chr(10), 0, offset) + 1}: {note}")
        copy = os.path.join(target, os.path.basename(name))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", help="folder to take the RTL files from instead of the design's own")
    folder = parser.parse_args().rtl
    os.makedirs(BUILD, exist_ok=True)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    if design["top"] != "asrc_chip":
        raise Failure(f"top {design['top']}, the bench expects asrc_chip")

    models = list(CELL_MODELS)
    for macro in design["macros"]:
        models.extend(sram_models(macro))
    for path in [BENCH] + models:
        if not os.path.isfile(path):
            raise Failure(f"{path} not found")
    sources = copy_sources(design["files"], folder and os.path.abspath(folder))

    executable = os.path.join(BUILD, "reset_xcheck.vvp")
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", executable,
                   BENCH] + sources + models,
                  os.path.join(BUILD, "build.log"), BUILD_TIMEOUT, "iverilog")
    print(f"build: {seconds:.0f} s")

    log = os.path.join(BUILD, "sim.log")
    seconds = run(["vvp", "-n", executable], log, RUN_TIMEOUT, "vvp")
    print(f"simulation: {seconds:.0f} s")

    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(("FAIL", "STATUS", "RESET XCHECK")):
            print(line)
    verdicts = [line for line in lines if line.startswith("RESET XCHECK")]
    if not verdicts or not verdicts[-1].startswith("RESET XCHECK PASS"):
        raise Failure(f"reset simulation failed, see {log}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS reset xcheck")
