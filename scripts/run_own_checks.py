#!/usr/bin/env python3
# ==============================================================================
# run_own_checks.py: project checks beside sign-off, against the pending list
# ==============================================================================
"""Run each named make target, write a summary, and fail on a miss that
signoff/pending does not list under the target's name, or on a pending
row that has nothing failing under it."""

import argparse
import pathlib
import subprocess
import sys
import time


def pending_keys(path):
    keys = {}
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--summary", default="build/checks/summary.txt")
    parser.add_argument("--make", default="make")
    args = parser.parse_args()

    summary = pathlib.Path(args.summary)
    summary.parent.mkdir(parents=True, exist_ok=True)
    logs = summary.parent
    listed = pending_keys(pathlib.Path(args.pending))

    rows = []
    unlisted = []
    for target in args.targets:
        log = logs / f"{target}.log"
        start = time.time()
        with log.open("w") as handle:
            result = subprocess.run([args.make, "--no-print-directory", target],
                                    stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        if result.returncode == 0:
            verdict = "pass"
        elif target in listed:
            verdict = "miss, pending"
        else:
            verdict = "miss"
            unlisted.append(target)
        rows.append((target, verdict, result.returncode, seconds, log))

    lines = [f"{'check':<20} {'verdict':<14} {'exit':>4} {'seconds':>8}  log"]
    for target, verdict, code, seconds, log in rows:
        lines.append(f"{target:<20} {verdict:<14} {code:>4} {seconds:>8.0f}  {log}")
    stale = [row[0] for row in rows if row[1] == "pass" and row[0] in listed]
    for target in stale:
        lines.append(f"pending row '{target}' has nothing failing under it")
    text = "\n".join(lines) + "\n"
    summary.write_text(text)
    print(text, end="")

    if unlisted:
        print("own checks missed and not pending: " + " ".join(unlisted))
    if unlisted or stale:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
