#!/usr/bin/env python3
"""Idle and windowed standard-cell power against full load."""

import argparse
import json
import sys

# Standard-cell power is the total less the macros' own power
LIMITS = {"idle": 0.15, "window": 0.45}


def cell_power(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit("power_ratios: cannot read %s: %s" % (path, error))
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        sys.exit("power_ratios: %s has no power_mw or macro_power_mw figure" % path)
    total = float(figures["power_mw"])
    macros = float(figures["macro_power_mw"])
    print("power_ratios: %s: %.3f mW in all, %.3f mW in macros, %.3f mW in cells, clock %.3f mW" % (
        path, total, macros, total - macros, float(figures.get("clock_power_mw", 0.0))))
    return total - macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="report of the full-load run")
    parser.add_argument("--idle", required=True, help="report of the idle run")
    parser.add_argument("--window", required=True, help="report of the 512-pixel window run")
    args = parser.parse_args()

    full = cell_power(args.workload)
    if full <= 0.0:
        sys.exit("power_ratios: full-load cell power is %.3f mW" % full)
    failed = 0
    for name in ("idle", "window"):
        ratio = cell_power(getattr(args, name)) / full
        passed = ratio <= LIMITS[name]
        failed += not passed
        print("%s %s cell power is %.1f%% of full load (at most %.0f%%)" % (
            "ok  " if passed else "FAIL", name, 100.0 * ratio, 100.0 * LIMITS[name]))
    print("power_ratios: %d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
