#!/usr/bin/env python3
"""Share of gated flip-flops"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY = [
    os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]
GATE_CELL = "sg13g2_slgcp_1"
GATE_OUTPUT = "GCLK"
TARGET_PCT = 92.0
LISTED = 40


def fail(message):
    print("gated_share: FAIL: " + message)
    sys.exit(1)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = []
        self.is_flop = False
        self.is_macro = False


LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;|(\})')


def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for match in LIBERTY_ITEM.finditer(text):
        kind, name, key, value, closing = match.groups()
        if kind:
            name = name.strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = Cell(name)
            elif cell and kind in ("pin", "bus") and pin is None:
                pin = re.sub(r"\[.*", "", name)
            elif cell and kind == "ff":
                cell.is_flop = True
            elif cell and kind == "memory":
                cell.is_macro = True
        elif key and cell:
            value = value.strip().strip('"').strip()
            if key == "direction" and pin:
                cell.pins[pin] = value
            elif key == "function" and pin:
                cell.functions[pin] = value.replace(" ", "")
            elif key == "clocked_on" and stack[-1] == "ff":
                cell.clock_pins = [value.lstrip("!").strip("()")]
            elif key == "clock" and value == "true" and pin and cell.is_macro:
                cell.clock_pins.append(pin)
        elif closing and stack:
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and kind not in stack:
                pin = None
    return cells


def follows(cell):
    """Input pin of a buffer or inverter, or None for any other cell"""
    inputs = [name for name, way in cell.pins.items() if way == "input"]
    outputs = [name for name, way in cell.pins.items() if way == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "")
    if function.strip("()!") == inputs[0]:
        return inputs[0]
    return None


class Netlist:
    def __init__(self):
        self.instances = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if not found:
                    fail("unparsed component in %s: %s" % (path, text.strip()[:80]))
                netlist.instances[plain(found.group(1))] = found.group(2)
            elif section == "PINS":
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
                way = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
                if not found:
                    fail("unparsed pin in %s: %s" % (path, text.strip()[:80]))
                netlist.ports[plain(found.group(2))] = way.group(1).lower() if way else "input"
            elif section == "NETS":
                found = re.match(r"\s*-\s+(\S+)", text)
                if not found:
                    fail("unparsed net in %s: %s" % (path, text.strip()[:80]))
                net = plain(found.group(1))
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if owner != "PIN":
                        netlist.pins[plain(owner)][plain(pin)] = net
    if section is not None:
        fail("%s ends inside its %s section" % (path, section))
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")


def bits(tokens):
    """Net names of a port expression, most significant first"""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        name = plain(token)
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            name = "%s[%s]" % (name, tokens[index + 2])
            index += 3
        names.append(name)
        index += 1
    return names


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    if "module" not in tokens:
        fail("no module in %s" % path)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    modules = 0
    for words in statements:
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            names = [word for word in words[1:] if word not in ",[]:" and not word.isdigit()]
            width = None
            if len(words) > 5 and words[1] == "[" and words[3] == ":":
                width = (int(words[2]), int(words[4]))
            if words[0] in ("input", "output", "inout"):
                for name in names:
                    name = plain(name)
                    if width:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            netlist.ports["%s[%d]" % (name, bit)] = words[0]
                    else:
                        netlist.ports[name] = words[0]
            continue
        if words[0] == "assign":
            equal = words.index("=")
            left, right = bits(words[1:equal]), bits(words[equal + 1:])
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
            continue
        if len(words) < 3 or words[2] != "(":
            fail("unparsed statement in %s: %s" % (path, " ".join(words)[:80]))
        master, instance = words[0], plain(words[1])
        netlist.instances[instance] = master
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                depth, end = 1, index + 3
                while depth and end < len(words):
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    end += 1
                nets = bits(words[index + 3:end - 1])
                if len(nets) == 1 and "{" not in words[index + 3:end - 1]:
                    netlist.pins[instance][pin] = nets[0]
                else:
                    for position, net in enumerate(nets):
                        netlist.pins[instance]["%s[%d]" % (pin, len(nets) - 1 - position)] = net
                index = end
            else:
                index += 1
    if modules != 1:
        fail("%s holds %d modules, and only a flat netlist can be traced" % (path, modules))
    return netlist


def drivers_of(netlist, cells):
    drivers = {}
    for instance, master in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in netlist.pins[instance].items():
            if cell.pins.get(re.sub(r"\[.*", "", pin)) == "output":
                net = netlist.net(net)
                if net in drivers:
                    fail("net %s has two drivers, %s and %s" % (net, drivers[net][0], instance))
                drivers[net] = (instance, pin)
    return drivers


def trace(netlist, cells, drivers, net):
    """First clock gate above a net, or the reason why there is none"""
    seen = set()
    while True:
        net = netlist.net(net)
        if net in seen:
            return None, "a loop at net %s" % net
        seen.add(net)
        if net not in drivers:
            if netlist.ports.get(net) == "input":
                return None, "port %s" % net
            return None, "undriven net %s" % net
        instance, pin = drivers[net]
        master = netlist.instances[instance]
        if master == GATE_CELL and pin == GATE_OUTPUT:
            return instance, None
        through = follows(cells[master])
        if through is None:
            kind = "clock mux" if "mux" in master else "cell"
            return None, "%s %s (%s)" % (kind, instance, master)
        net = netlist.pins[instance].get(through)
        if net is None:
            return None, "unconnected input of %s" % instance


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops clocked through a clock gate")
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--liberty", action="append", help="Liberty file, repeated (default: the kit's slow corner)")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="least share in percent")
    arguments = parser.parse_args()

    # Read the cell views
    cells = {}
    for path in arguments.liberty or LIBERTY:
        if not os.path.isfile(path):
            fail("no Liberty file %s" % path)
        cells.update(read_liberty(path))
    flop_cells = sorted(name for name, cell in cells.items() if cell.is_flop)
    print("gated_share: %d cells in Liberty, %d of them flip-flops" % (len(cells), len(flop_cells)))
    if not flop_cells or GATE_CELL not in cells:
        fail("the Liberty files lack flip-flops or %s" % GATE_CELL)
    if cells[GATE_CELL].pins.get(GATE_OUTPUT) != "output":
        fail("%s has no output %s" % (GATE_CELL, GATE_OUTPUT))

    # Read the netlist
    path = arguments.netlist
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail("no netlist at %s" % path)
    print("gated_share: reading %s" % path)
    netlist = read_def(path) if path.endswith(".def") else read_verilog(path)
    unknown = sorted({master for master in netlist.instances.values() if master not in cells})
    if unknown:
        fail("no Liberty view for %s" % ", ".join(unknown[:5]))
    drivers = drivers_of(netlist, cells)
    print("gated_share: %d instances, %d ports, %d driven nets" % (len(netlist.instances), len(netlist.ports), len(drivers)))

    # Trace each clock pin back to its first gate
    gates = Counter()
    ungated = {}
    flops = 0
    tied = 0
    macros = gated_macros = 0
    for instance, master in sorted(netlist.instances.items()):
        cell = cells[master]
        for pin in cell.clock_pins:
            net = netlist.pins[instance].get(pin)
            if net is None:
                fail("clock pin %s of %s is not connected" % (pin, instance))
            gate, reason = trace(netlist, cells, drivers, net)
            if cell.is_macro:
                macros += 1
                gated_macros += gate is not None
                continue
            # Leave out spare flip-flops, whose clock pins are tied low
            driver = drivers.get(netlist.net(net))
            if driver and netlist.instances[driver[0]].startswith("sg13g2_tie"):
                tied += 1
                continue
            flops += 1
            if gate:
                gates[gate] += 1
            else:
                ungated[instance] = reason
    if flops == 0:
        fail("no flip-flops in %s" % path)
    if not gates:
        fail("no flip-flop is reached through %s" % GATE_CELL)

    # Report
    gated = flops - len(ungated)
    share = 100.0 * gated / flops
    counts = sorted(gates.values())
    all_gates = sum(1 for master in netlist.instances.values() if master == GATE_CELL)
    print("gated_share: flip-flops %d, and %d with a tied clock pin left out" % (flops, tied))
    print("gated_share: gated %d, below %d of the %d gates (%d to %d flip-flops each)"
          % (gated, len(gates), all_gates, counts[0], counts[-1]))
    print("gated_share: ungated %d" % len(ungated))
    reasons = Counter(ungated.values()).most_common()
    for reason, count in reasons[:10]:
        print("  %5d end at %s" % (count, reason))
    if len(reasons) > 10:
        print("  %5d end at %d other places" % (sum(count for _, count in reasons[10:]), len(reasons) - 10))
    if ungated and len(ungated) <= LISTED:
        for instance in sorted(ungated):
            print("  ungated: %s" % instance)
    print("gated_share: macro clock pins %d, gated %d" % (macros, gated_macros))
    verdict = "PASS" if share >= arguments.target else "FAIL"
    print("gated_share: share %.2f%% (at least %.1f%%) %s" % (share, arguments.target, verdict))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
