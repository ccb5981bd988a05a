# ==============================================================================
# check_density.py: the kit's density deck on a chip GDS
# ==============================================================================
# Run as: python3 scripts/check_density.py CHIP.gds RUN_DIR [--top NAME] [--threads N] [--timeout S]
# Exits 1 on any marker, and on a run that fails, times out or leaves no report.

import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DENSITY_LINE = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*\])?")


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise RuntimeError("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", *parts)


def run_tool(command, log_path, timeout, env=None):
    """Run a command in its own process group and kill the group on time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   env=env, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise TimeoutError(f"{command[0]} did not end within {timeout:.0f} s, see {log_path}")


def read_markers(report_path):
    counts = {}
    root = ElementTree.parse(report_path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def read_densities(log_path):
    rows = []
    with open(log_path, errors="replace") as log:
        text = log.read()
    if "KLayout DRC run for density table completed" not in text:
        raise RuntimeError(f"the density deck did not complete, see {log_path}")
    for match in DENSITY_LINE.finditer(text):
        rows.append((match.group(1), float(match.group(2)), match.group(3) or ""))
    return rows


def check_density(gds_path, run_dir, top, threads, timeout):
    """Return True when the kit's density deck leaves no marker on the GDS."""
    if not os.path.isfile(gds_path):
        raise FileNotFoundError(f"no GDS at {gds_path}")
    runner = kit_path("tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        raise FileNotFoundError(f"no density runner at {runner}")

    os.makedirs(run_dir, exist_ok=True)
    stem = os.path.splitext(os.path.basename(gds_path))[0]
    report_path = os.path.join(run_dir, f"{stem}_{top}_density.lyrdb")
    log_path = os.path.join(run_dir, f"{stem}_{top}_density.log")
    for stale in (report_path, log_path):
        if os.path.exists(stale):
            os.remove(stale)

    # The runner's exit code alone is not trusted: the report and the log must
    # both be there and the log must show the deck's last step.
    command = [sys.executable, runner, f"--path={os.path.abspath(gds_path)}",
               f"--topcell={top}", "--density_only", f"--density_thr={threads}",
               "--mp=1", f"--run_dir={os.path.abspath(run_dir)}"]
    start = time.time()
    status = run_tool(command, os.path.join(run_dir, "run_drc.log"), timeout)
    elapsed = time.time() - start

    if not os.path.isfile(report_path):
        raise RuntimeError(f"the density deck left no report at {report_path}")
    markers = read_markers(report_path)
    densities = read_densities(log_path)

    print(f"density: {gds_path} ({elapsed:.0f} s)")
    for layer, percent, limits in densities:
        print(f"  {layer:<10} {percent:6.2f} %  {limits}")
    for rule, count in sorted(markers.items()):
        print(f"  FAIL {rule}: {count} marker(s)")
    if status not in (0, 1):
        raise RuntimeError(f"the density runner stopped with status {status}")
    if (status == 0) != (not markers):
        raise RuntimeError(f"runner status {status} disagrees with {sum(markers.values())} marker(s)")
    return not markers


def main():
    parser = argparse.ArgumentParser(description="Run the kit's density deck on a chip GDS")
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("--top", default="asrc_chip")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800.0)
    args = parser.parse_args()

    try:
        passed = check_density(args.gds, args.run_dir, args.top, args.threads, args.timeout)
    except (OSError, RuntimeError, TimeoutError, ElementTree.ParseError) as error:
        print(f"density: FAIL {error}")
        return 1
    print(f"density: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
