#!/usr/bin/env python3
# Patch points of a functional ECO: the register inputs, clock gate enables, macro and partition pins and output
# ports whose function differs between the routed database and the patched netlist. Registers pair by name and
# are cut points; both netlists are simulated from the same random register states, inputs and macro outputs.

import argparse
import gzip
import random
import re
import sys

from eco_netlist import Netlist, is_sequential, lef_directions

CONSTANT_INPUTS = {"scan_en": 0}


def fail(text):
    print(f"eco_points: {text}")
    print("eco_points: FAIL")
    sys.exit(1)


# Output functions of every cell in the Liberty files, as Python expressions on integers used as bit vectors
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():pin_match.end() + 400]
                function = re.match(r"\s*(?:[^{}]*?)function\s*:\s*\"([^\"]*)\"", pin_body, flags=re.S)
                if function:
                    expression = function.group(1)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin_match.group(1)] = expression
    return functions


class Simulator:
    def __init__(self, netlist, functions, width, leaves):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.leaves = leaves
        self.values = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(self.mask.bit_length())
        return self.leaves[key]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                name = pin
                self.values[current] = self.mask if CONSTANT_INPUTS.get(name) else 0 if name in CONSTANT_INPUTS \
                    else self.leaf(("port", name))
                stack.pop()
                continue
            master, connections = self.netlist.insts[inst]
            if master.startswith("TIEHI"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            if is_sequential(master):
                state = self.leaf(("register", inst.lstrip("\\")))
                self.values[current] = (~state & self.mask) if pin == "QN" else state
                stack.pop()
                continue
            if master not in self.functions or pin not in self.functions[master]:
                self.values[current] = self.leaf(("macro", inst.lstrip("\\"), pin))
                stack.pop()
                continue
            inputs = {p: self.netlist.resolve(n) for p, n in connections.items()
                      if self.netlist.direction(master, p) != "output"}
            pending = [n for n in inputs.values() if n not in self.values and n not in ("1'b0", "1'b1")]
            if pending:
                stack.extend(pending)
                continue
            scope = {p: self.value(n) for p, n in inputs.items()}
            self.values[current] = eval(self.functions[master][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# Compare points that both netlists have: register data, clock gate enables, macro and partition inputs, outputs
def compare_points(database, patched):
    points = []
    for name, (master, connections) in sorted(database.insts.items()):
        if name not in patched.insts:
            continue
        other = patched.insts[name][1]
        if master.startswith("ICG"):
            pins = ["ENA"]
        elif is_sequential(master):
            pins = ["D"]
        elif not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            pins = [pin for pin in connections if database.direction(master, pin) != "output"]
        else:
            continue
        for pin in pins:
            if pin in connections and pin in other:
                points.append((name, pin, connections[pin], other[pin]))
    for port, direction in sorted(database.ports.items()):
        if direction == "output" and port in patched.ports and not port.startswith("scan_out"):
            points.append(("port", port, port, port))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--width", type=int, default=4096, help="random patterns a round")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    if len(functions) < 100:
        fail(f"only {len(functions)} cells with functions in the Liberty files")
    print(f"eco_points: {len(functions)} cells with functions; reading {args.database} and {args.patched}")
    database = Netlist(args.database, directions)
    patched = Netlist(args.patched, directions)
    for name, (master, _) in database.insts.items():
        if is_sequential(master) and name not in patched.insts:
            fail(f"register or gate {name} of the database is not in the patched netlist")

    points = compare_points(database, patched)
    differing = {}
    random.seed(13)
    for round_index in range(args.rounds):
        leaves = {}
        left = Simulator(database, functions, args.width, leaves)
        right = Simulator(patched, functions, args.width, leaves)
        for name, pin, left_net, right_net in points:
            difference = left.value(left_net) ^ right.value(right_net)
            if difference:
                differing[(name, pin)] = differing.get((name, pin), 0) + bin(difference).count("1")
        print(f"eco_points: round {round_index + 1}: {len(differing)} of {len(points)} points differ so far")

    outputs = [key for key in differing if key[0] == "port"]
    if outputs:
        fail(f"output ports differ, which the patch points do not cover: {outputs[:4]}")
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_points.py: points whose function differs in {args.rounds} rounds of "
                     f"{args.width} random patterns, with the patterns that showed it\n")
        for (name, pin), count in sorted(differing.items()):
            handle.write(f"{name} {pin}  # {count}\n")
    print(f"eco_points: {len(differing)} of {len(points)} points differ; wrote {args.out}")


if __name__ == "__main__":
    main()
