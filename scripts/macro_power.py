#!/usr/bin/env python3
"""Access power of the memories in each power run.

The power analysis weighs each state-dependent energy of a memory's clock
pin by the product of its enables' duties over the whole run, not by the
state at each edge, so a memory read one cycle in eight is given about an
eighth of its read power. This script counts each memory's reads and
writes per second from the run's activity, prices them with the Liberty's
read and write energies at the analysis corner, and

  generate  writes the sign-off setting of each run (macro_mw, added by the
            analysis to each instance of a memory) that brings the run's
            memory power to that figure, with a table of the counts;
  check     fails when a run's activity gives a memory power more than 1%
            from what the run's setting states.

Counting: a memory's enables are registered, so its read (write) enable is
high for whole cycles, and the cycles with it high are its duty times the
clock's rate. Each such cycle must end in a rising edge of the memory's
clock, and the read and write enables must never be high together; both are
checked. With the test enable high over the whole window the test port's
enables count, with it low the function port's; anything else fails.

Pricing: the clock pin's energy for a read (memory, read enables high,
write low) and for a write is taken to cover the whole access, and the
analysis' own internal figure for the instance, which holds that energy
weighed by duties and the input pins' own, is taken off. Where a memory
has no access in a run the setting is 0 and the analysis' own figure
stands. The setting applies to every instance of a memory, so it is the
mean over the instances; the total is what counts.
"""

import argparse
import collections
import json
import os
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOLERANCE = 0.01
# Below this per instance, a memory without accesses is taken as idle
IDLE_MW = 0.001


def fail(message):
    sys.exit("macro_power: " + message)


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            key = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[key] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no activity read from %s" % path)
    return activity


def read_instances(path):
    macros = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in %s" % path)
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) < 6:
                fail("unreadable line in %s: %s" % (path, line.rstrip()))
            if words[1].startswith("RM_"):
                macros[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    if not macros:
        fail("no memory in %s" % path)
    return macros


def liberty_energies(path, clock_pin, prefix):
    """Read and write energy of the clock pin, in pJ, from its when-conditions."""
    text = open(path).read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail("%s: energies are not in pF times V squared" % path)
    start = re.search(r"\bpin\s*\(\s*%s\s*\)\s*\{" % clock_pin, text)
    if not start:
        fail("%s has no pin %s" % (path, clock_pin))
    following = re.search(r"\bpin\s*\(", text[start.end():])
    block = text[start.end():start.end() + following.start()] if following else text[start.end():]
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
                                 r'values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)', block):
        terms = frozenset(term.strip() for term in when.split("&"))
        energies[terms] = float(rise)
    men, wen, ren = prefix + "MEN", prefix + "WEN", prefix + "REN"
    read = energies.get(frozenset((men, "!" + wen, ren)))
    write = energies.get(frozenset((men, wen, "!" + ren)))
    if read is None or write is None:
        fail("%s: no read or write energy on %s" % (path, clock_pin))
    return read, write


def find_liberty(lib_dir, cell, corner):
    path = os.path.join(lib_dir, "%s_%s.lib" % (cell, corner))
    if not os.path.exists(path):
        fail("no Liberty %s" % path)
    return path


def count(activity, instance, clock_hz, window):
    """Reads and writes per second of one memory instance."""
    def get(pin):
        key = instance + "." + pin
        if key not in activity:
            fail("%s: no activity for %s" % (window, key))
        return activity[key]

    test = get("A_BIST_EN")[1]
    if test == 0.0 and get("A_BIST_EN")[0] == 0.0:
        prefix = "A_"
    elif test == 1.0 and get("A_BIST_EN")[0] == 0.0:
        prefix = "A_BIST_"
    else:
        fail("%s: %s changes between its ports within the window (test enable duty %g)" % (window, instance, test))
    ren, wen, men = get(prefix + "REN")[1], get(prefix + "WEN")[1], get(prefix + "MEN")[1]
    reads, writes = ren * clock_hz, wen * clock_hz
    # Read and write enables never high together: the memory enable is their OR
    if abs(men - (ren + wen)) > 1e-3 * max(men, 1e-9) + 1e-6:
        fail("%s: %s has memory-enable duty %.6f against read %.6f plus write %.6f; "
             "reads and writes overlap or the enable runs alone" % (window, instance, men, ren, wen))
    edges = get("A_CLK")[0] / 2.0
    if edges < (reads + writes) * (1 - 1e-3):
        fail("%s: %s has %.4g rising clock edges a second for %.4g accesses" % (window, instance, edges, reads + writes))
    return prefix, reads, writes, edges


def measure(run_dir, lib_dir, corner, period_ns):
    clock_hz = 1e9 / period_ns
    activity = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(run_dir, "power", "instances.tsv"))
    energy_cache = {}
    rows = []
    for instance in sorted(instances):
        cell, internal, switching, leakage = instances[instance]
        prefix, reads, writes, edges = count(activity, instance, clock_hz, run_dir)
        if (cell, prefix) not in energy_cache:
            path = find_liberty(lib_dir, cell, corner)
            energy_cache[(cell, prefix)] = liberty_energies(path, prefix + "CLK", prefix)
        read_pj, write_pj = energy_cache[(cell, prefix)]
        access_mw = (reads * read_pj + writes * write_pj) * 1e-12 * 1e3
        rows.append(dict(instance=instance, cell=cell, port=prefix.rstrip("_"), reads=reads, writes=writes,
                         edges=edges, read_pj=read_pj, write_pj=write_pj, access_mw=access_mw,
                         internal_mw=internal * 1e3, switching_mw=switching * 1e3, leakage_mw=leakage * 1e3))
    return rows


def settings(rows):
    """Per memory: instances, access and own internal in all, and the setting.
    The analysis lists each instance without the setting, and adds the
    setting to the run's memory figure."""
    cells = collections.OrderedDict()
    for row in rows:
        cell = cells.setdefault(row["cell"], dict(count=0, access_mw=0.0, internal_mw=0.0))
        cell["count"] += 1
        cell["access_mw"] += row["access_mw"]
        cell["internal_mw"] += row["internal_mw"]
    for name, cell in cells.items():
        excess = cell["access_mw"] - cell["internal_mw"]
        cell["macro_mw"] = excess / cell["count"] if excess > 0 else 0.0
    return cells


def read_setting(path):
    stated = {}
    meta = None
    for line in open(path):
        match = re.match(r"^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)\s*$", line.strip())
        if match:
            stated[match.group(1)] = float(match.group(2))
        match = re.match(r"^# counts: (\{.*\})$", line.strip())
        if match:
            meta = json.loads(match.group(1))
    if meta is None:
        fail("%s holds no counts line; it was not written by this script" % path)
    return stated, meta


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(cell.rjust(width) if index else cell.ljust(width)
                              for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def print_table(name, rows):
    print("Run %s" % name)
    print()
    print(table(["instance", "port", "reads/s", "writes/s", "read pJ", "write pJ", "access mW", "analysis mW"],
                [[row["instance"].replace(".u_macro", ""), row["port"], "%.4g" % row["reads"], "%.4g" % row["writes"],
                  "%.2f" % row["read_pj"], "%.2f" % row["write_pj"], "%.3f" % row["access_mw"],
                  "%.4f" % (row["internal_mw"] + row["switching_mw"] + row["leakage_mw"])] for row in rows]))
    print()


def parse_runs(values):
    runs = []
    for value in values:
        if "=" not in value:
            fail("a run is NAME=FOLDER, not %s" % value)
        runs.append(tuple(value.split("=", 1)))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("generate", "check", "table"))
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off power run")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="typ_1p20V_25C")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--settings", default="signoff/power", help="folder of the runs' settings")
    parser.add_argument("--source", default="", help="what the runs were made from, for the file's header")
    args = parser.parse_args()

    failed = False
    for name, folder in parse_runs(args.runs):
        rows = measure(folder, args.lib_dir, args.corner, args.period_ns)
        path = os.path.join(args.settings, "%s.macros.toml" % name)
        if args.action == "table":
            print_table(name, rows)
            continue
        if args.action == "generate":
            cells = settings(rows)
            meta = {cell: dict(count=value["count"], access_mw=round(value["access_mw"], 6),
                               internal_mw=round(value["internal_mw"], 6)) for cell, value in cells.items()}
            lines = ["# Memory access power of the %s power run. Generated by scripts/macro_power.py" % name,
                     "# (make macro-power) from %s; do not edit." % (args.source or folder),
                     "# Each memory's reads and writes per second, from the run's activity, priced",
                     "# with the Liberty's read and write energies at the typical corner, less the",
                     "# analysis' own internal figure; added to each instance, so the mean of them.",
                     "# counts: %s" % json.dumps(meta, sort_keys=True)]
            for cell, value in cells.items():
                lines.append("# %s: %d instances, access %.3f mW, analysis' internal %.4f mW, in all"
                             % (cell, value["count"], value["access_mw"], value["internal_mw"]))
            # The analysis takes no setting of zero, so a memory without
            # accesses gets none and keeps its own figure
            keys = ["macro_mw.%s = %.6f" % (cell, value["macro_mw"]) for cell, value in cells.items()
                    if value["macro_mw"] > 0]
            for cell, value in cells.items():
                if value["macro_mw"] <= 0:
                    lines.append("# %s: no setting, the analysis' own figure stands" % cell)
            if keys:
                lines += ["[power]"] + keys
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print("macro_power: wrote %s" % path)
            continue
        # check
        if not os.path.exists(path):
            fail("no setting %s for run %s" % (path, name))
        stated, meta = read_setting(path)
        cells = settings(rows)
        # The run must have applied its setting: its memory figure is the
        # instances' own plus the setting of each
        report = json.load(open(os.path.join(folder, "report.json")))
        figure = report.get("figures", {}).get("macro_power_mw")
        expected = sum(row["internal_mw"] + row["switching_mw"] + row["leakage_mw"] for row in rows) + \
            sum(stated.get(cell, 0.0) * value["count"] for cell, value in cells.items())
        if figure is None:
            print("FAIL %s: the run's report gives no memory power" % name)
            failed = True
        elif abs(figure - expected) > 1e-3 * max(expected, 1e-3):
            print("FAIL %s: the run gives %.4f mW of memory power, its instances and setting %.4f mW; "
                  "it did not run with %s" % (name, figure, expected, path))
            failed = True
        else:
            print("PASS %s: the run's memory power %.4f mW holds the setting of %s" % (name, figure, path))
        for cell, value in cells.items():
            if cell not in meta:
                print("FAIL %s: %s is not counted in %s" % (name, cell, path))
                failed = True
                continue
            setting = stated.get(cell, 0.0)
            given = setting * value["count"] + value["internal_mw"]
            access = value["access_mw"]
            bound = max(TOLERANCE * access, IDLE_MW * value["count"])
            verdict = "PASS" if abs(given - access) <= bound else "FAIL"
            failed |= verdict == "FAIL"
            print("%s %s: %s, %d instances: activity gives %.4f mW, the setting gives %.4f mW "
                  "(%.4f each and %.4f of the analysis' own), off by %.2f%%"
                  % (verdict, name, cell, value["count"], access, given, setting, value["internal_mw"],
                     100 * (given - access) / access if access else 0.0))
        for cell in stated:
            if cell not in cells:
                print("FAIL %s: setting for %s, which the run does not hold" % (name, cell))
                failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
