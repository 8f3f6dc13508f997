#!/usr/bin/env python3
# ECO plan from the routed netlist

import argparse
import re
import sys

ADDRESS = r"u_front\.u_ingress\.cfg_addr\[(\d+)\]"
REGISTERS = {
    "write_data": r"u_front\.u_ingress\.cfg_wdata\[8\]",
    "threshold": r"u_back\.u_tiles\.drop_threshold\[0\]",
    "threshold_active": r"u_back\.u_tiles\.threshold_active\[0\]",
    "response": r"u_front\.u_ingress\.resp_data\[40\]",
}
RECORD_DROP = r"u_back\.u_tiles\.u_records\.g_entry\[\d\]\.data\[0\]"
REVISION_BIT = 0
THRESHOLD_ADDRESS = 0x0007


def read_functions(liberty):
    text = open(liberty).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1) if function else None)
        # Sequential outputs are states, not functions of the pins
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            pins = {pin: (direction, None) for pin, (direction, _) in pins.items()}
        cells[name] = pins
    return cells


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    return instances, aliases


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[!&*|+^()']|[01]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.either()
        if self.peek() is not None:
            raise ValueError("unparsed function: %s" % " ".join(self.tokens))
        return tree

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.unary()
        while self.peek() in ("&", "*") or (self.peek() not in (None, ")", "|", "+", "^")):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("and", tree, self.unary())
        return tree

    def unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.unary())
        elif token == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced function")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances, aliases = read_netlist(args.netlist)
    print("eco_plan: %d instances in %s" % (len(instances), args.netlist))

    # Drivers and loads of each net
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = functions.get(master, {})
        for pin, net in pins.items():
            if not net:
                continue
            net = aliases.get(net, net)
            if cell.get(pin, ("",))[0] == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Registers that the change reads or extends
    plan = {}
    failures = []
    for key, pattern in REGISTERS.items():
        found = [name for name in instances if re.match(pattern + r"\$", name)]
        if len(found) != 1:
            failures.append("%s: %d registers match %s" % (key, len(found), pattern))
            continue
        plan[key] = found[0]
        print("eco_plan: %s is %s" % (key, found[0]))
    records = sorted(name for name in instances if re.match(RECORD_DROP + r"\$", name))
    record_nets = sorted({instances[name][1]["D"] for name in records})
    print("eco_plan: %d record flip-flops hold the drop bit, on %d nets" % (len(records), len(record_nets)))
    if len(records) != 4 or len(record_nets) != 1:
        failures.append("the drop bit of the four record entries is not one net")
    else:
        plan["drop_net"] = record_nets[0]

    # Address bits as variables, one bit of a 65536-bit vector for each address
    size = 1 << 16
    mask = (1 << size) - 1
    values = {}
    for name, (master, pins) in instances.items():
        match = re.match(ADDRESS + r"\$", name)
        if match:
            bit = int(match.group(1))
            vector = 0
            block = ((1 << (1 << bit)) - 1) << (1 << bit)
            period = 1 << (bit + 1)
            repeat = 0
            while repeat < size:
                vector |= block << repeat
                repeat += period
            values[pins["Q"]] = vector
    if len(values) != 16:
        failures.append("%d address registers found, 16 expected" % len(values))

    # Evaluate every net whose cone holds only address bits and ties
    trees = {}
    pending = list(values)
    done = set(values)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = functions.get(master)
            if not cell:
                continue
            for out_pin, (direction, function) in cell.items():
                if direction != "output" or function is None or out_pin not in pins:
                    continue
                out_net = aliases.get(pins[out_pin], pins[out_pin])
                if out_net in done:
                    continue
                inputs = {}
                for in_pin, (in_direction, _) in cell.items():
                    if in_direction == "input" and in_pin in pins:
                        inputs[in_pin] = aliases.get(pins[in_pin], pins[in_pin])
                if not all(net_in in values for net_in in inputs.values()):
                    continue
                key = (master, function)
                if key not in trees:
                    trees[key] = Expression(function).parse()
                values[out_net] = evaluate(trees[key], {p: values[n] for p, n in inputs.items()}, mask)
                done.add(out_net)
                pending.append(out_net)
    print("eco_plan: %d nets are functions of the address alone" % len(values))

    # The hit of the threshold register, either way round
    target = 1 << THRESHOLD_ADDRESS
    hits = [(net, 1) for net, vector in values.items() if vector == target]
    hits += [(net, 0) for net, vector in values.items() if vector == mask ^ target]
    hits.sort(key=lambda item: (-item[1], len(loads.get(item[0], [])), item[0]))
    for net, polarity in hits:
        print("eco_plan: net %s is the address hit%s (%d loads)" % (net, "" if polarity else ", inverted", len(loads.get(net, []))))
    if hits:
        plan["address_hit"], plan["address_hit_polarity"] = hits[0]
    else:
        failures.append("no net is the address hit of 0x%04X, either way round" % THRESHOLD_ADDRESS)

    # Pins of the registers
    for key in ("threshold", "threshold_active"):
        if key in plan:
            pins = instances[plan[key]][1]
            plan[key + "_clock"] = pins.get("CLK")
            plan[key + "_reset"] = pins.get("RESET_B")
    if "write_data" in plan:
        plan["write_data_net"] = instances[plan["write_data"]][1]["Q"]
    if "response" in plan:
        plan["response_net"] = instances[plan["response"]][1]["D"]
        if len(loads.get(plan["response_net"], [])) != 1:
            failures.append("the response bit's data net has %d loads" % len(loads.get(plan["response_net"], [])))

    # Revision bit cells
    low = "u_revision.g_bit[%d].u_low" % REVISION_BIT
    high = "u_revision.g_bit[%d].u_high" % REVISION_BIT
    if low in instances and high in instances:
        plan["revision_low"] = low
        plan["revision_high"] = high
    else:
        failures.append("no revision cells for bit %d" % REVISION_BIT)

    # Write the plan for the layout stage
    with open(args.out, "w") as out:
        out.write("# Generated by eco/eco_plan.py from %s\n" % args.netlist)
        for key in sorted(plan):
            out.write("set ::eco_plan(%s) {%s}\n" % (key, plan[key]))
    for failure in failures:
        print("eco_plan: FAIL %s" % failure)
    print("eco_plan: %d entries written to %s" % (len(plan), args.out))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
