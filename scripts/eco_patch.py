#!/usr/bin/env python3
# Functional ECO patch of a routed top, written as a router script

import argparse
import json
import re
import sys

from eco_netlist import KeyTable, Netlist, Structure, database_name, function_of, is_gate, is_sequential, lef_directions

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"
ZERO_GATE = "NOR2x1_ASAP7_75t_R"
MASK_GATE = "AND2x2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def fail(text):
    print(f"eco_patch: {text}")
    print("eco_patch: FAIL")
    sys.exit(1)


def braced(name):
    if "{" in name or "}" in name:
        fail(f"a name with braces can't be written: {name}")
    return "{" + name + "}"


class Patch:
    def __init__(self, database, patched, twins):
        self.database = database
        self.patched = patched
        self.twins = twins
        table = KeyTable()
        self.database_keys = Structure(database, table)
        self.patched_keys = Structure(patched, table)
        self.net_of_key = self.key_map()
        self.realized = {}
        self.lines = []
        self.new_cells = []
        self.new_nets = []
        self.new_registers = []
        self.count = 0

    # A database net for each structural key: the driver's own net, and a port's buffered net
    def key_map(self):
        chosen = {}
        for net, driver in self.database.driver.items():
            key = self.database_keys.key(net)
            inst, pin = driver
            buffered = inst != "port" and function_of(self.database.insts[inst][0]) == "BUF"
            port_key = key == self.database_keys.intern(("port", net)) if inst == "port" else False
            rank = 0
            if inst == "port":
                rank = 2
            elif buffered:
                source = self.database.driver.get(self.database.insts[inst][1].get("A"))
                rank = 1 if source and source[0] == "port" else 3
            if key not in chosen or rank < chosen[key][0]:
                chosen[key] = (rank, net)
        return {key: net for key, (rank, net) in chosen.items()}

    def new_net(self):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.new_nets.append(name)
        self.lines.append(f"eco_net {name}")
        return name

    def new_cell(self, master, connections, name=None):
        self.count += 1
        name = name or f"eco_cell_{self.count}"
        self.new_cells.append(name)
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(connections.items()))
        self.lines.append(f"eco_cell {braced(database_name(name))} {master} {{{pins}}}")
        return name

    # The database net that carries a net of the patched netlist, copying gates where none does
    def realize(self, net):
        net = self.patched.resolve(net)
        if net in self.realized:
            return self.realized[net]
        key = self.patched_keys.key(net)
        if key in self.net_of_key:
            self.realized[net] = database_name(self.net_of_key[key])
            return self.realized[net]
        driver = self.patched.driver.get(net)
        if driver is None:
            fail(f"net {net} of the patched netlist has no driver")
        inst, pin = driver
        if inst == "port":
            fail(f"port {pin} has no net in the database")
        if inst in self.pending:
            self.realized[net] = self.pending[inst][pin]
            return self.realized[net]
        if not is_gate(self.patched, inst):
            fail(f"{inst} ({self.patched.insts[inst][0]}) is not in the database and is not a gate")
        master, connections = self.patched.insts[inst]
        output = self.new_net()
        self.realized[net] = output
        pins = {pin: output}
        for input_pin, input_net in connections.items():
            if self.patched.direction(master, input_pin) != "output":
                pins[input_pin] = self.realize(input_net)
        self.new_cell(master, pins)
        return output

    def twin_of(self, name):
        for old, new in self.twins:
            candidate = name.replace(old, new)
            if candidate != name and candidate in self.database.insts:
                return candidate
        return None

    def run(self, points, zero_rules):
        report = {"points": [], "zero": [], "registers": [], "gates": []}

        # Registers and clock gates that only the patched design has
        self.pending = {}
        new_sequential = [name for name, (master, _) in self.patched.insts.items()
                          if is_sequential(master) and name not in self.database.insts]
        for name in sorted(new_sequential):
            master, connections = self.patched.insts[name]
            outputs = {pin: self.new_net() for pin in connections if self.patched.direction(master, pin) == "output"}
            self.pending[name] = outputs
        for name in sorted(new_sequential):
            master, connections = self.patched.insts[name]
            twin = self.twin_of(name)
            if twin is None:
                fail(f"no register or gate in the database stands beside {name}: give a --twin rule")
            twin_pins = self.database.insts[twin][1]
            pins = dict(self.pending[name])
            if master.startswith("ICG"):
                pins["ENA"] = self.realize(connections["ENA"])
                pins["CLK"] = database_name(twin_pins["CLK"])
                pins["SE"] = database_name(twin_pins["SE"])
                cell = master
            else:
                qn = pins.pop("QN")
                pins = {"QN": qn, "D": self.realize(connections["D"]), "SE": database_name(twin_pins["SE"])}
                clock_driver = self.patched.driver.get(self.patched.resolve(connections["CLK"]))
                if clock_driver and clock_driver[0] in self.pending:
                    pins["CLK"] = self.pending[clock_driver[0]][clock_driver[1]]
                else:
                    pins["CLK"] = database_name(twin_pins["CLK"])
                cell = SCAN_FLOP
            self.new_cell(cell, pins, name)
            self.new_registers.append((name, twin))
            report["registers"].append({"name": name, "cell": cell, "twin": twin})

        # Registers whose next state is zeroed by a clear: one gate at the D pin, the adders untouched
        zeroed = set()
        for pattern, replacement in zero_rules:
            for name in sorted(self.database.insts):
                if not re.fullmatch(pattern, name):
                    continue
                clear = re.sub(pattern, replacement, name)
                if clear not in self.pending:
                    fail(f"the clear register {clear} of {name} is not a new register of the patched design")
                zeroed.add(name)
                report["zero"].append(self.zero(name, clear))

        # Every other point takes the patched netlist's function, cut at nets that the database already has
        for inst, pin in points:
            if inst in zeroed and pin == "D":
                continue
            if inst not in self.database.insts:
                fail(f"patch point {inst}/{pin} is not in the database")
            if inst not in self.patched.insts or pin not in self.patched.insts[inst][1]:
                fail(f"patch point {inst}/{pin} is not in the patched netlist")
            before = len(self.new_cells)
            net = self.realize(self.patched.insts[inst][1][pin])
            old = self.database.insts[inst][1].get(pin)
            if old is not None and database_name(old) == net:
                report["points"].append({"point": f"{inst}/{pin}", "cells": 0, "note": "unchanged"})
                continue
            self.lines.append(f"eco_reconnect {braced(database_name(inst))} {pin} {braced(net)}")
            report["points"].append({"point": f"{inst}/{pin}", "cells": len(self.new_cells) - before})

        report["gates"] = len(self.new_cells) - len(self.new_registers)
        return report

    # The clear register's inverted output masks the old next state: a NOR in place of an inverter at D, else an AND
    def zero(self, name, clear):
        d_net = self.database.insts[name][1]["D"]
        driver = self.database.driver.get(d_net)
        clear_bar = self.pending[clear]["QN"]
        if driver and driver[0] != "port":
            inst, pin = driver
            master, connections = self.database.insts[inst]
            single = len(self.database.loads.get(d_net, [])) == 1
            if function_of(master) == "INV" and single:
                if clear not in self.clear_true:
                    true_net = self.new_net()
                    self.new_cell(INVERTER, {"A": clear_bar, "Y": true_net})
                    self.clear_true[clear] = true_net
                output = self.new_net()
                self.new_cell(ZERO_GATE, {"A": database_name(connections["A"]), "B": self.clear_true[clear], "Y": output})
                self.lines.append(f"eco_reconnect {braced(database_name(name))} D {braced(output)}")
                return {"register": name, "gate": "NOR2 in place of the inverter", "removed": inst}
        output = self.new_net()
        self.new_cell(MASK_GATE, {"A": database_name(d_net), "B": clear_bar, "Y": output})
        self.lines.append(f"eco_reconnect {braced(database_name(name))} D {braced(output)}")
        return {"register": name, "gate": "AND2 behind the old next state"}


def read_points(path):
    points = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rsplit(None, 1)
            if len(words) != 2:
                fail(f"{path}: unparsed line: {line}")
            points.append((words[0], words[1]))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--points", required=True, help="patch points, one instance and pin a line")
    parser.add_argument("--twin", action="append", default=[], help="OLD=NEW: a new register's neighbour by name")
    parser.add_argument("--zero", action="append", default=[],
                        help="REGEX=REPLACEMENT: registers zeroed by the clear register that the substitution names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", required=True, help="scan and clock commands for the new registers and gates")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    print(f"eco_patch: reading {args.database} and {args.patched}")
    database = Netlist(args.database, directions)
    patched = Netlist(args.patched, directions)
    twins = [tuple(rule.split("=", 1)) for rule in args.twin]
    zero_rules = [tuple(rule.split("=", 1)) for rule in args.zero]

    patch = Patch(database, patched, twins)
    patch.clear_true = {}
    points = read_points(args.points)
    report = patch.run(points, zero_rules)
    report["new_cells"] = patch.new_cells
    report["new_nets"] = patch.new_nets

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the patched netlist and the patch points\n")
        handle.write("\n".join(patch.lines) + "\n")
    with open(args.stitch, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py: each new register ahead of its twin in the chain, new gates' trees\n")
        for name, twin in patch.new_registers:
            command = "eco_gated_clock" if patched.insts[name][0].startswith("ICG") else "eco_scan_before"
            handle.write(f"{command} {braced(database_name(name))} {braced(database_name(twin))}\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    copied = sum(point.get("cells", 0) for point in report["points"])
    print(f"eco_patch: {len(points)} points, {len(patch.new_registers)} new registers and gates, "
          f"{len(report['zero'])} registers zeroed, {report['gates']} new combinational cells ({copied} copied at points)")
    for point in report["points"]:
        if point.get("cells", 0) > 40:
            print(f"eco_patch: {point['point']} copies {point['cells']} cells")
    print(f"eco_patch: wrote {args.out}")


if __name__ == "__main__":
    main()
