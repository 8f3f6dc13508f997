#!/usr/bin/env python3
"""Power of each run and the idle and window ratios"""

import argparse
import hashlib
import json
import sys

# Standard-cell power is the total less the macros' own power
LIMITS = {"idle": 0.15, "window": 0.45}
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw"]


def fail(message):
    print("power_ratios: FAIL: " + message)
    sys.exit(1)


def read_run(name, path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail("%s: the power check of the %s run did not pass (%s)" % (path, name, check.get("status") if check else "not run"))
    figures = report.get("figures", {})
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        fail("%s has no %s" % (path, " or ".join(missing)))
    total, macros, clock = (float(figures[figure]) for figure in FIGURES)
    workload = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    window = [note for note in check.get("notes", []) if note.startswith("activity is counted")]
    print("power_ratios: %s: %s" % (name, workload))
    if window:
        print("power_ratios: %s: %s" % (name, window[0]))
    return {"total": total, "macros": macros, "cells": total - macros, "clock": clock,
            "def": report.get("inputs", {})}


def main():
    parser = argparse.ArgumentParser(description="Power table of the sign-off's power runs, and the ratios to full load")
    parser.add_argument("--workload", required=True, help="report of the full-load run")
    parser.add_argument("--idle", required=True, help="report of the idle run")
    parser.add_argument("--window", required=True, help="report of the 512-pixel window run")
    parser.add_argument("--bist", help="report of the memory-test run")
    parser.add_argument("--report", help="text file for the tables")
    parser.add_argument("--layout", help="DEF of the layout that every run must have read")
    args = parser.parse_args()

    names = ["workload", "idle", "window"] + (["bist"] if args.bist else [])
    runs = {name: read_run(name, getattr(args, name)) for name in names}
    layouts = {json.dumps({path: digest for path, digest in run["def"].items() if path.endswith(".def")}, sort_keys=True)
               for run in runs.values()}
    if len(layouts) != 1:
        fail("the runs were made on different layouts")
    if args.layout:
        hasher = hashlib.sha256()
        try:
            with open(args.layout, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    hasher.update(block)
        except OSError as error:
            fail("cannot read the layout %s: %s" % (args.layout, error))
        for name, run in runs.items():
            read = [digest for path, digest in run["def"].items() if path.endswith(".def")]
            if read != [hasher.hexdigest()]:
                fail("the %s run was not made on %s" % (name, args.layout))
        print("power_ratios: every run was made on %s" % args.layout)
    full = runs["workload"]["cells"]
    if full <= 0.0:
        fail("full-load cell power is %.3f mW" % full)

    # Table of every run
    lines = ["%-9s %9s %9s %9s %9s" % ("run", "total mW", "cells mW", "macros mW", "clock mW")]
    for name in names:
        run = runs[name]
        lines.append("%-9s %9.3f %9.3f %9.3f %9.3f" % (name, run["total"], run["cells"], run["macros"], run["clock"]))
    lines.append("")

    # Cell power of idle and window against full load
    failed = 0
    lines.append("Cell power against full load's cell power; the memories are left out")
    lines.append("%-9s %9s %9s  %s" % ("run", "of full", "limit", "verdict"))
    for name in ("idle", "window"):
        ratio = runs[name]["cells"] / full
        passed = ratio <= LIMITS[name]
        failed += not passed
        lines.append("%-9s %8.1f%% %8.0f%%  %s" % (name, 100.0 * ratio, 100.0 * LIMITS[name], "PASS" if passed else "FAIL"))

    # The memory test loads the macros far above full load
    if args.bist:
        bist = runs["bist"]
        lines.append("")
        lines.append("bist      %8.1f%% of full-load total power, macros %.1f times full load's"
                     % (100.0 * bist["total"] / runs["workload"]["total"], bist["macros"] / runs["workload"]["macros"]))
        if bist["macros"] <= runs["workload"]["macros"]:
            failed += 1
            lines.append("FAIL the memory-test window draws no more macro power than full load, so it misses the test")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("power_ratios: wrote %s" % args.report)
    print("power_ratios: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
