#!/usr/bin/env python3
"""Clock-gate activity of the idle and window runs"""

import argparse
import hashlib
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
ROOT = re.compile(r"^u_clock\.u_root_\w+$")

# Gates that must stay closed while the window run's pixels flow
CLOSED_IN_WINDOW = {
    "memory test": [
        r"^u_clock\.u_root_bist$",
        r"^u_bist\.u_gate_\w+$",
        r"\.u_gate_bist_(request|mode)$",
        r"\.u_linebuf_\w+\.u_gate_fail$",
    ],
    "coefficient load and staging": [
        r"^u_front\.u_prefetch\.u_gate_(stage_low|stage_high|raw|read_addr|read_word)$",
        r"^u_front\.u_bank_[ab]\.u_gate_write$",
    ],
    "configuration registers": [
        r"^u_front\.u_ingress\.u_gate_(cfg|response|window_regs)$",
        r"^u_classifier\.u_line\.u_gate_valid$",
        r"^u_classifier\.u_line\.g_stage\[\d+\]\.u_gate_stage$",
        r"^u_classifier\.u_features\.g_test\[\d+\]\.u_gate_test$",
        r"^u_classifier\.u_tree\.g_node\[\d+\]\.u_gate_node$",
        r"^u_classifier\.u_tree\.g_leaf\[\d+\]\.u_gate_leaf$",
        r"^u_classifier\.u_network\.g_hidden\[\d+\]\.u_gate_(weight|bias)$",
        r"^u_classifier\.u_network\.g_output\[\d+\]\.u_gate_(low|bias)$",
        r"^u_back\.u_morph\.u_gate_classes$",
        r"^u_back\.u_tiles\.u_gate_threshold$",
    ],
}

# Gates that must open while the window run's pixels flow
OPEN_IN_WINDOW = {
    "pixel port": [
        r"^u_front\.u_ingress\.u_port\.u_gate_beat$",
        r"^u_front\.u_ingress\.u_port\.u_gate_decision$",
    ],
}

INSTANCE = re.compile(r"^\s*" + GATE_CELL + r"\s+(\\\S+|[\w.\[\]$]+)\s*\(", re.M)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LISTED = 10

failures = []


def fail(message):
    print("gate_activity: FAIL: " + message)
    sys.exit(1)


def report_fail(message):
    failures.append(message)
    print("gate_activity: FAIL: " + message)


def read_gates(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read the netlist %s: %s" % (path, error))
    gates = sorted({name.lstrip("\\") for name in INSTANCE.findall(text)})
    gates = [re.sub(r"\.u_cell$", "", name) for name in gates]
    if not gates:
        fail("%s has no %s instance" % (path, GATE_CELL))
    print("gate_activity: %d clock gates in %s" % (len(gates), path))
    return gates


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail("cannot read the layout %s: %s" % (path, error))
    return hasher.hexdigest()


def read_run(name, folder, gates, layout=None):
    """Rising edges on each gate output within the run's power window, and
    the activity of each gate's enable and test enable."""
    report_path = folder + "/report.json"
    activity_path = folder + "/activity/activity.tcl"
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (report_path, error))
    if layout:
        read = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
        if list(read.values()) != [layout[1]]:
            fail("%s: the %s run was not made on %s" % (report_path, name, layout[0]))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail("%s: the power check of the %s run did not pass (%s)"
             % (report_path, name, check.get("status") if check else "not run"))
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    if "test=" + name not in total:
        fail("%s: the power check ran another workload: %s" % (report_path, total or "none given"))
    window_ns = check.get("figures", {}).get("workload_ns", {}).get("value")
    if not window_ns or window_ns <= 0:
        fail("%s gives no workload_ns" % report_path)

    density = {}
    pins = {}
    try:
        lines = open(activity_path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (activity_path, error))
    for line in lines:
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail("%s: cannot read the line %r" % (activity_path, line[:120]))
        pin = match.group(1).replace("\\", "")
        if pin.endswith(".GCLK") or pin == "clk":
            density[pin.removesuffix(".GCLK")] = float(match.group(2))
        elif pin.endswith(".u_cell.GATE") or pin.endswith(".u_cell.SCE"):
            pins[pin] = (float(match.group(2)), float(match.group(3)))

    # Transitions per second over the window give the rising edges
    edges = {}
    missing = []
    for gate in gates:
        cell = gate + ".u_cell"
        if cell not in density:
            missing.append(gate)
            continue
        transitions = round(density[cell] * window_ns * 1e-9)
        edges[gate] = (transitions + 1) // 2
    if missing:
        fail("%s has no GCLK activity for %d gates, first %s" % (activity_path, len(missing), missing[0]))

    # An enable pin that is ever high, by its transitions or by the share of
    # the window for which it is high
    enables = {}
    tests = {}
    for gate in gates:
        for pin, found in (("GATE", enables), ("SCE", tests)):
            key = gate + ".u_cell." + pin
            if key not in pins:
                missing.append(key)
                continue
            found[gate] = pins[key]
    if missing:
        fail("%s has no activity for %d enable pins, first %s" % (activity_path, len(missing), missing[0]))
    clock = density.get("clk")
    if clock is None:
        fail("%s has no activity of clk" % activity_path)
    clock_edges = (round(clock * window_ns * 1e-9) + 1) // 2
    print("gate_activity: %s: %s, window of %.0f ns, %d clk edges" % (name, total, window_ns, clock_edges))
    return edges, enables, tests


def ever_high(activity):
    transitions, duty = activity
    return transitions > 0 or duty > 0


def check_test_enables(name, tests):
    """The runs are in functional mode, so no gate's test enable may rise."""
    raised = sorted(gate for gate, activity in tests.items() if ever_high(activity))
    print("  %s test enables of %d gates, %d ever high" % (name, len(tests), len(raised)))
    for gate in raised:
        report_fail("%s: the test enable of %s is high for %.2f%% of the window in functional mode"
                    % (name, gate, 100 * tests[gate][1]))


def show_busiest(name, edges):
    busiest = sorted(((count, gate) for gate, count in edges.items() if count), reverse=True)
    print("gate_activity: %s: %d of %d gates toggled" % (name, len(busiest), len(edges)))
    for count, gate in busiest[:LISTED]:
        print("  %8d  %s" % (count, gate))


def check_idle(edges, enables):
    roots = {gate: count for gate, count in edges.items() if ROOT.match(gate)}
    if len(roots) != 5:
        report_fail("idle: expected the five root gates, found %d" % len(roots))
    for gate, count in sorted(roots.items()):
        print("  idle root %-22s %6d edges" % (gate, count))
    leaves = {gate: count for gate, count in edges.items() if gate not in roots}
    opened = {gate: count for gate, count in leaves.items() if count}
    print("  idle gates below the roots: %d, %d edges" % (len(leaves), sum(leaves.values())))
    for gate, count in sorted(opened.items()):
        report_fail("idle: %s opened %d times with no work" % (gate, count))

    # An enable held high below a closed root passes no edge in this run,
    # but opens its branch whenever the root opens for other work
    raised = sorted(gate for gate, activity in enables.items() if ever_high(activity))
    print("  idle enables of %d gates, %d ever high" % (len(enables), len(raised)))
    for gate in raised:
        report_fail("idle: the enable of %s is high for %.2f%% of the window with no work"
                    % (gate, 100 * enables[gate][1]))


def check_window(edges, enables):
    for group, patterns in CLOSED_IN_WINDOW.items():
        members = [gate for gate in edges if any(re.search(pattern, gate) for pattern in patterns)]
        for pattern in patterns:
            if not any(re.search(pattern, gate) for gate in edges):
                report_fail("window: %s: no gate matches %s" % (group, pattern))
        print("  window %-30s %4d gates, %6d edges" % (group, len(members), sum(edges[gate] for gate in members)))
        for gate in sorted(members):
            if edges[gate]:
                report_fail("window: %s gate %s opened %d times while only pixels flow" % (group, gate, edges[gate]))
            if ever_high(enables[gate]):
                report_fail("window: the enable of %s gate %s is high for %.2f%% of the window while only pixels flow"
                            % (group, gate, 100 * enables[gate][1]))
    for group, patterns in OPEN_IN_WINDOW.items():
        for pattern in patterns:
            members = [gate for gate in edges if re.search(pattern, gate)]
            if not members:
                report_fail("window: %s: no gate matches %s" % (group, pattern))
            for gate in sorted(members):
                print("  window %-30s %-40s %6d edges" % (group, gate, edges[gate]))
                if not edges[gate]:
                    report_fail("window: %s gate %s never opened while pixels flow" % (group, gate))


def main():
    parser = argparse.ArgumentParser(description="Clock edges on each gated branch in the idle and window power runs")
    parser.add_argument("--idle", required=True, help="sign-off folder of the idle power run")
    parser.add_argument("--window", required=True, help="sign-off folder of the window power run")
    parser.add_argument("--netlist", help="netlist whose %s instances are the gates; default: the netlist "
                        "that each power run exported (layout/final.v)" % GATE_CELL)
    parser.add_argument("--layout", help="DEF of the layout that both runs must have read")
    args = parser.parse_args()
    layout = (args.layout, digest(args.layout)) if args.layout else None

    # Take the gates of the netlist that each run simulated
    idle_gates = read_gates(args.netlist or args.idle + "/layout/final.v")
    window_gates = read_gates(args.netlist or args.window + "/layout/final.v")
    if idle_gates != window_gates:
        fail("the idle and window runs have different clock gates, so they come from different layouts")

    # Count each run's edges
    idle, idle_enables, idle_tests = read_run("idle", args.idle, idle_gates, layout)
    show_busiest("idle", idle)
    check_idle(idle, idle_enables)
    check_test_enables("idle", idle_tests)

    window, window_enables, window_tests = read_run("window", args.window, window_gates, layout)
    show_busiest("window", window)
    check_window(window, window_enables)
    check_test_enables("window", window_tests)

    print("gate_activity: %d failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
