#!/usr/bin/env python3
"""Port registers of the final layout and their distance from the edge of their ports.

Reads the sign-off's list of port registers (rows starting with
port_register in the audit of the functional mode at the slow corner) and
the final DEF. Each register is given the die edges of the ports whose
paths reach it, by following the DEF's nets through logic, and fails when
it stands further than the port reach of settings.tcl from such an edge.
"""

import argparse
import collections
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(PDK, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(PDK, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(PDK, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
AUDIT = os.path.join("timing", "func", "slow_1p08V_125C", "audit.tsv")

# Cells that hold state end a path; macros too
SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfrbp|sdfbbp|dlh|dll|s?lgcp)|RM_IHPSG13_)")

# Inputs that the functional mode holds by case analysis (scan_en,
# test_mode) or times only as an asynchronous reset (rst_n) start no port
# path there; clocks start none either.
QUIET = "scan_en,test_mode,rst_n"


def fail(message):
    print("port_registers: FAIL: %s" % message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+::(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs():
    """Width and pin directions of every cell and macro."""
    widths, directions = {}, {}
    for path in LEFS:
        if not os.path.exists(path):
            fail("no LEF %s" % path)
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                widths[macro] = float(words[1])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].upper()
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return widths, directions


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail("the DEF has no %s section" % name)
    return match.group(1)


class Layout:
    def __init__(self, path):
        if not os.path.exists(path):
            fail("no DEF %s" % path)
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            fail("the DEF %s has no units or die area" % path)
        self.units = float(units.group(1))
        self.die = [int(value) / self.units for value in die.groups()]
        self.cells = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                name, master, x, y = match.groups()
                self.cells[plain(name)] = (master, int(x) / self.units, int(y) / self.units)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                fail("unplaced component in %s" % entry.strip()[:80])
        self.ports = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if direction and place:
                x = int(place.group(1)) / self.units
                self.ports[plain(name.group(1))] = (direction.group(1), x)
        self.nets = {}
        self.clock_nets = set()
        for entry in section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            net = plain(name.group(1))
            head = entry.split("+")[0]
            self.nets[net] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            if re.search(r"\+\s+USE\s+CLOCK", entry):
                self.clock_nets.add(net)

    def side(self, port):
        """West or east edge of a port."""
        x = self.ports[port][1]
        return "west" if x - self.die[0] <= self.die[2] - x else "east"


def port_sides(layout, directions, quiet):
    """Die edges of the ports whose paths reach each register."""
    pins_of = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst].append((pin, net))
    net_of_port = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                net_of_port[plain(pin)] = net

    def direction(inst, pin):
        master = layout.cells.get(inst, ("",))[0]
        return directions.get(master, {}).get(pin)

    sides = collections.defaultdict(set)
    for port, (kind, _) in sorted(layout.ports.items()):
        net = net_of_port.get(port)
        if port in quiet or net is None or net in layout.clock_nets or port in ("VDD", "VSS"):
            continue
        side = layout.side(port)
        todo, seen = [net], {net}
        while todo:
            current = todo.pop()
            for inst, pin in layout.nets[current]:
                if inst == "PIN":
                    continue
                master = layout.cells.get(inst, ("",))[0]
                forward = direction(inst, pin) == "INPUT"
                if kind == "INPUT" and not forward or kind == "OUTPUT" and forward:
                    continue
                if SEQUENTIAL.match(master):
                    sides[inst].add((side, port))
                    continue
                for other, next_net in pins_of[inst]:
                    want = "OUTPUT" if kind == "INPUT" else "INPUT"
                    if direction(inst, other) == want and next_net not in seen and next_net not in layout.clock_nets:
                        seen.add(next_net)
                        todo.append(next_net)
    return sides


def unit_of(name):
    parts = name.split(".")[:-1]
    return ".".join(parts[:2]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", default="build/signoff", help="sign-off folder with timing/func/slow_1p08V_125C/audit.tsv")
    parser.add_argument("--audit", help="the audit file itself, in place of --signoff")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limit", type=float, help="largest distance from the edge in um; default port_reach_um")
    parser.add_argument("--quiet-ports", default=QUIET, help="inputs that start no port path, comma-separated")
    parser.add_argument("--table", help="write one row per register to this file")
    args = parser.parse_args()

    audit = args.audit or os.path.join(args.signoff, AUDIT)
    if not os.path.exists(audit):
        fail("no audit %s" % audit)
    # A row without a pin names the input port of a path that runs straight
    # to an output port, with no register to place
    registers = []
    through = []
    for line in open(audit):
        if line.startswith("port_register\t"):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                fail("unreadable row %r in %s" % (line.strip(), audit))
            if "/" not in fields[1]:
                through.append(fields[1])
                continue
            inst = fields[1].rsplit("/", 1)[0]
            if inst not in registers:
                registers.append(inst)
    if not registers:
        fail("no port_register rows in %s" % audit)

    limit = args.limit
    if limit is None:
        settings = read_settings(args.settings)
        if "port_reach_um" not in settings:
            fail("no port_reach_um in %s" % args.settings)
        limit = float(settings["port_reach_um"])

    widths, directions = read_lefs()
    layout = Layout(args.def_path)
    for port in through:
        if layout.ports.get(port, ("",))[0] != "INPUT":
            fail("row %r of %s is neither a register pin nor an input port of %s" % (port, audit, args.def_path))
    if through:
        print("port_registers: %d rows name an input port whose path runs straight to an output, with no register: %s"
              % (len(through), ", ".join(through)))
    sides = port_sides(layout, directions, set(args.quiet_ports.split(",")))
    x0, _, x1, _ = layout.die

    rows = []
    for inst in registers:
        if inst not in layout.cells:
            fail("port register %s is not in %s" % (inst, args.def_path))
        master, x, _ = layout.cells[inst]
        if master not in widths:
            fail("no size for %s (%s)" % (inst, master))
        west = x + widths[master] - x0
        east = x1 - x
        edges = sorted({side for side, _ in sides.get(inst, ())})
        ports = sorted({port for _, port in sides.get(inst, ())})
        if not edges:
            verdict, far = "FAIL", None
        else:
            far = max(west if side == "west" else east for side in edges)
            verdict = "ok" if far <= limit else "FAIL"
        rows.append((inst, unit_of(inst), master, west, east, edges, ports, far, verdict))

    flops = sum(1 for row in rows if not re.match(r"sg13g2_s?lgcp", row[2]))
    print("port_registers: %d port registers of the functional mode at the slow corner (%d flip-flops, %d clock gates) from %s"
          % (len(rows), flops, len(rows) - flops, audit))
    print("port_registers: each must stand within %.1f um of the die edge of its ports, far side counted, in %s"
          % (limit, args.def_path))
    print()
    print("%-28s %5s %5s %5s  %-17s  %-17s %5s" % ("unit", "regs", "west", "east", "from west (um)", "from east (um)", "over"))
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row[1]):
        groups.setdefault(row[1], []).append(row)
    for unit, members in groups.items():
        print("%-28s %5d %5d %5d  %7.1f to %7.1f  %7.1f to %7.1f %5d" % (
            unit, len(members),
            sum(1 for row in members if "west" in row[5]),
            sum(1 for row in members if "east" in row[5]),
            min(row[3] for row in members), max(row[3] for row in members),
            min(row[4] for row in members), max(row[4] for row in members),
            sum(1 for row in members if row[8] == "FAIL")))
    print()
    failed = [row for row in rows if row[8] == "FAIL"]
    for inst, unit, master, west, east, edges, ports, far, verdict in sorted(failed, key=lambda row: -(row[7] or 1e9)):
        if not edges:
            print("FAIL %s (%s) reached by no port path in the DEF" % (inst, unit))
        else:
            print("FAIL %s (%s) %.1f um from the %s edge, ports %s" % (
                inst, unit, far, " and ".join(edges), ", ".join(ports[:3]) + (" and %d more" % (len(ports) - 3) if len(ports) > 3 else "")))
    if args.table:
        with open(args.table, "w") as table:
            table.write("register\tunit\tmaster\tfrom_west_um\tfrom_east_um\tedges\tverdict\n")
            for inst, unit, master, west, east, edges, ports, far, verdict in rows:
                table.write("%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\n" % (inst, unit, master, west, east, ",".join(edges), verdict))
    print("port_registers: %d of %d port registers stand more than %.1f um from the edge of their ports"
          % (len(failed), len(rows), limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
