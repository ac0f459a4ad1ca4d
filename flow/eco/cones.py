#!/usr/bin/env python3
# ------------------------------------------------------------------
# cones.py  Changed registers and their new fan-in cones
# ------------------------------------------------------------------
"""Write the ECO plan: the new fan-in cones of the changed registers.

The registers are named by pattern, each with the input pins whose cones
the patch changes. The plan lists the patched netlist's gates that drive
those pins, down to the cone's leaves (register and SRAM outputs, input
ports, tie cells), which the ECO stage finds again in the routed database
by name. Every named register must exist in the released netlist too.

usage: cones.py OLD.v NEW.v LIBERTY... --registers LIST --plan PLAN.tsv --report REPORT.txt
"""

import argparse
import fnmatch
import hashlib
import re
import sys

# ==================================================================
# Netlist reader
# ==================================================================
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
    return directions


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for statement in self.statements(body):
            head = statement.split(None, 1)[0] if statement.strip() else ""
            if head in ("input", "output"):
                self.ports(statement, head)
            elif head in ("wire", "endmodule", ""):
                continue
            elif head == "assign":
                raise SystemExit(f"cones.py: {path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement, directions, path)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                current.append(char)
            elif char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def ports(self, statement, kind):
        match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(name) for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, statement, directions, path):
        match = re.match(r"\s*([\w$]+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"cones.py: {path}: unread statement: {statement[:100]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        if master not in directions:
            raise SystemExit(f"cones.py: {path}: no Liberty view of {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENT + r"|)\s*\)", connections + " "):
            if net:
                pins[pin] = clean(net)
        # SRAM buses are joined as concatenations, most significant first.
        for pin, joined in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", connections, re.S):
            nets = [clean(net) for net in re.findall(IDENT, joined + " ")]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin, directions[master].get(pin.split("[")[0]))
            if direction is None:
                raise SystemExit(f"cones.py: {path}: {master} has no pin {pin}")
            if direction == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


# ==================================================================
# Cones
# ==================================================================
def is_boundary(master):
    return (master.startswith("RM_") or re.match(r"sg13g2_(s?df|dl|s?lgcp|tie)", master) is not None)


class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        """Name of a cone leaf, or None where a gate drives the net."""
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            raise SystemExit(f"cones.py: net {net} has no driver")
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if is_boundary(master):
            if master.startswith("sg13g2_tie"):
                return ("tie", master)
            return ("inst", cell, pin)
        return None

    def gates(self, nets):
        """Gates of the fan-in cones of nets, in order from the leaves."""
        order = []
        seen = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if self.leaf(net) is not None:
                    continue
                cell = self.netlist.driver[net][0]
                if done:
                    if cell not in seen:
                        seen.add(cell)
                        order.append(cell)
                    continue
                if cell in seen:
                    continue
                stack.append((net, True))
                master, pins = self.netlist.cells[cell]
                for pin, input_net in pins.items():
                    if self.netlist.driver.get(input_net) != (cell, pin):
                        stack.append((input_net, False))
        return order


# ==================================================================
# Plan
# ==================================================================
def read_registers(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                patterns.append((words[0], words[1:] or ["D"]))
    if not patterns:
        raise SystemExit(f"cones.py: {path} names no register")
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("cones.py: the ports differ")

    # Endpoints by pattern, in both netlists
    endpoints = []
    for pattern, pins in read_registers(args.registers):
        matched = sorted(name for name, (master, _) in new.cells.items()
                         if fnmatch.fnmatchcase(name, pattern) and re.match(r"sg13g2_s?df", master))
        if not matched:
            raise SystemExit(f"cones.py: no register of the patched netlist matches {pattern}")
        for name in matched:
            if name not in old.cells:
                raise SystemExit(f"cones.py: register {name} is not in the released netlist")
            for pin in pins:
                if pin not in new.cells[name][1]:
                    raise SystemExit(f"cones.py: register {name} has no pin {pin}")
                endpoints.append((name, pin, new.cells[name][1][pin]))

    cones = Cones(new)
    gates = cones.gates([net for _, _, net in endpoints])
    net_ids = {}

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = f"n{len(net_ids)}"
        return net_ids[net]

    lines = []
    for name, pin, net in endpoints:
        lines.append(f"endpoint\t{name}\t{pin}\t{net_id(net)}")
    for cell in gates:
        master, pins = new.cells[cell]
        lines.append(f"gate\t{cell}\t{master}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin\t{cell}\t{pin}\t{net_id(net)}")
    leaves = 0
    for net, ident in net_ids.items():
        leaf = cones.leaf(net)
        if leaf is not None:
            lines.append("leaf\t" + ident + "\t" + "\t".join(leaf))
            leaves += 1
    with open(args.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The released netlist's cones of the same pins, which bound what the
    # ECO can remove
    old_cones = Cones(old)
    old_gates = old_cones.gates([old.cells[name][1][pin] for name, pin, _ in endpoints])
    old_nets = set(net for cell in old_gates for net in old.cells[cell][1].values())

    masters = {}
    for cell in gates:
        masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"registers            {len(set(name for name, _, _ in endpoints))}\n")
        handle.write(f"endpoint pins        {len(endpoints)}\n")
        handle.write(f"cone gates           {len(gates)}\n")
        handle.write(f"cone nets            {len(net_ids)}\n")
        handle.write(f"cone leaves          {leaves}\n")
        handle.write(f"released cone gates  {len(old_gates)}\n")
        handle.write(f"released cone nets   {len(old_nets)}\n")
        for name, pin, _ in endpoints:
            handle.write(f"endpoint {name}/{pin}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"master   {master:<24} {count:>5}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
