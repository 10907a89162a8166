#!/usr/bin/env python3
"""Power by cell class from a sign-off run"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import tomllib

from cell_classes import (bus_directions, clock_gate_master, kit_cell, pin_directions, prefix_class, read_netlist,
                          register_master, sram_master)

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = ("SRAM clock pins", "SRAM other pins and leakage", "SRAM limits' macro_mw", "clock tree", "registers",
           "synthesized combinational", "port buffers", "setup and slew repair", "hold buffers", "spare cells",
           "anything else")
TOLERANCE = 0.001
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_classes: FAIL {message}")
    sys.exit(1)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"can't read {path} ({error})")
    figures = report.get("figures", {})
    for figure in ("power_mw", "period_core_clk_ns"):
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"no {figure} in {path}")
    return report


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read the limits {path} ({error})")
    allowance = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(allowance, dict) or not all(isinstance(value, (int, float)) for value in allowance.values()):
        fail(f"power.macro_mw in {path} is not a table of numbers by macro")
    return allowance


def read_instances(folder):
    """Power of every instance in watts, as name -> (cell, internal, switching, leakage, total)"""
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                fail(f"{path} starts with {header}, not {HEADER}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(HEADER):
                        raise ValueError(f"{len(fields)} fields")
                    values = tuple(float(field) for field in fields[2:])
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError("a figure is not finite")
                except ValueError as error:
                    fail(f"{path} line {number} can't be read ({error}): {line.strip()[:80]}")
                if fields[0] in rows:
                    fail(f"{path} line {number} repeats {fields[0]}")
                rows[fields[0]] = (fields[1],) + values
    except OSError as error:
        fail(f"can't read {path} ({error})")
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(folder):
    """Toggle rate in transitions per second by pin, up to the loop that applies them"""
    path = os.path.join(folder, "activity", "activity.tcl")
    rates = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue

                # The rates end where the file's loop that applies them begins
                if line.startswith("foreach "):
                    break
                match = ACTIVITY.match(line)
                try:
                    if not match:
                        raise ValueError("not a pin's activity")
                    rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
                except ValueError as error:
                    fail(f"{path} line {number} can't be read ({error}): {line[:80]}")
    except OSError as error:
        fail(f"can't read {path} ({error})")
    return rates


def liberty_tree(text):
    """Groups of a Liberty file as (name, arguments, attributes, subgroups)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = collections.defaultdict(list)
        children = []
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                attributes[key].append(tokens[position + 1].strip('"'))
                position += 2
            elif position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(key, values))
                    position += 1
                else:
                    attributes[key].append(values)
            elif key != ";":
                raise ValueError(f"unexpected '{key}'")
            while position < len(tokens) and tokens[position] == ";":
                position += 1
        return name, arguments, attributes, children

    return group("file", [])[3]


def clock_pin_energy(folder, master):
    """Name and energy in joules a transition of the macro's clock pin, from sign-off's view of it"""
    views = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not views:
        fail(f"no macro views in {os.path.join(folder, 'power')}")
    for path in views:
        text = open(path).read()

        # Skip views of other cells, such as a partition's, which are large
        if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), text):
            continue
        try:
            libraries = liberty_tree(text)
        except (ValueError, IndexError) as error:
            fail(f"{path} can't be read ({error})")
        _, _, library, cells = libraries[0]

        # Energy unit: capacitance times voltage squared
        scales = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
        voltage = re.fullmatch(r"([\d.]+)(m?)V", library.get("voltage_unit", [""])[0])
        capacitance = library.get("capacitive_load_unit", [[]])[0]
        if not voltage or len(capacitance) != 2 or capacitance[1].lower() not in scales:
            fail(f"{path} gives no capacitive_load_unit or voltage_unit")
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) else 1.0)
        unit = float(capacitance[0]) * scales[capacitance[1].lower()] * volts ** 2

        # Find the one clock pin and its one internal power group
        for name, arguments, _, children in cells:
            if name != "cell" or arguments != [master]:
                continue
            clocks = [child for child in children if child[0] == "pin" and child[2].get("clock") == ["true"]]
            if len(clocks) != 1:
                fail(f"{master} in {path} has {len(clocks)} clock pins, not one")
            pin = clocks[0]
            powers = [child for child in pin[3] if child[0] == "internal_power"]
            if len(powers) != 1 or "when" in powers[0][2]:
                fail(f"clock pin {pin[1][0]} of {master} in {path} has {len(powers)} internal_power groups, not one unconditional")

            # Both edges' tables, each one value whatever the slew
            energies = []
            for edge in ("rise_power", "fall_power"):
                tables = [child for child in powers[0][3] if child[0] == edge]
                values = [float(value) for table in tables for row in table[2].get("values", []) for item in row
                          for value in item.split(",") if value.strip()]
                if len(tables) != 1 or not values or max(values) != min(values):
                    fail(f"{edge} of clock pin {pin[1][0]} of {master} in {path} is not one value for every slew")
                energies.append(values[0] * unit)

            # A clock pin rises and falls equally often, so each transition costs the mean of the two energies
            return pin[1][0], sum(energies) / 2
        fail(f"{path} names {master} but holds no such cell")
    fail(f"no view of {master} in {os.path.join(folder, 'power')}")


def sram_clock_cells(instances, directions, macros):
    """The SRAMs' own gates and pin buffers: each cell that drives an SRAM clock pin alone, back to the first
    clock gate"""
    pins_of = bus_directions(directions)

    # Index drivers and load counts by net
    drivers = {}
    loads = collections.Counter()
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pins_of[master].get(pin) == "OUTPUT":
                    drivers[net] = name
                elif pins_of[master].get(pin) == "INPUT":
                    loads[net] += 1
    # Walk back from each clock pin while the net has that one load
    own = set()
    for macro, clock in macros.items():
        nets = instances[macro][1].get(clock, [])
        if len(nets) != 1:
            fail(f"SRAM {macro} has no net on its clock pin {clock}")
        net = nets[0]
        while loads[net] == 1 and net in drivers:
            name = drivers[net]
            master, pins = instances[name]
            inputs = [pin for pin in pins if pins_of[master].get(pin) == "INPUT"]
            if clock_gate_master(master):
                own.add(name)
                break
            if not kit_cell(master) or len(inputs) != 1:
                break
            own.add(name)
            net = pins[inputs[0]][0]
    return own


def classify(name, cell):
    label = prefix_class(name)
    if label is None:
        return "anything else"
    if not kit_cell(cell):
        fail(f"instance {name} of {cell} is neither a kit cell, an SRAM nor the partition")

    # Keep the spare clusters' own clock gates with the spare cells, not the clock tree
    if label == "spare cells":
        return label
    if label == "clock tree" or clock_gate_master(cell):
        return "clock tree"
    if label == "design":
        return "registers" if register_master(cell) else "synthesized combinational"
    if label == "hold":
        return "hold buffers"
    return label


def level_classes(level, folder, netlist, lefs, limits, partition=None):
    """Power in mW and cells by class for one level, with its SRAMs one by one"""
    report = read_report(folder)
    rows = read_instances(folder)
    allowance = read_limits(limits)
    core_rate = 2.0 / (report["figures"]["period_core_clk_ns"] * 1e-9)
    print(f"power_classes: {level}, {len(rows)} instances in {os.path.join(folder, 'power', 'instances.tsv')}")
    blocks = sorted({cell for cell, *_ in rows.values() if not kit_cell(cell) and not sram_master(cell)})
    if blocks and partition is None:
        fail(f"{level} holds {', '.join(blocks)}, but no --partition-signoff names a partition's run")

    # Match the table against the netlist
    directions = None
    instances = {}
    if netlist:
        directions = pin_directions(lefs)
        skipped = []
        instances = read_netlist(netlist, directions, skipped=skipped)
        if skipped:
            fail(f"{len(skipped)} instances in {netlist} of masters that no LEF gives, such as {skipped[0][0]} ({skipped[0][1]})")
        missing = sorted(set(instances) - set(rows))
        extra = sorted(set(rows) - set(instances))
        if missing or extra:
            fail(f"{len(missing)} netlist instances have no power row (such as {missing[:1]}), "
                 f"{len(extra)} rows name no netlist instance (such as {extra[:1]})")
        for name, (master, _) in instances.items():
            if rows[name][0] != master:
                fail(f"{name} is {master} in {netlist} but {rows[name][0]} in the power table")
        print(f"power_classes: every instance of {netlist} has its row, with the same cell")
    else:
        print(f"power_classes: no netlist given for {level}, so its rows were not matched against one and the SRAMs' own "
              f"clock cells were not traced")

    # Sort every row into its class, the SRAMs split at their clock pins
    power = collections.Counter()
    cells = collections.Counter()
    macros = []
    clock_pins = {}
    partitions = []
    energies = {}
    rates = None
    for name, (cell, internal, switching, leakage, total) in sorted(rows.items()):
        if sram_master(cell):
            if cell not in energies:
                energies[cell] = clock_pin_energy(folder, cell)
            if rates is None:
                rates = read_activity(folder)
            pin, energy = energies[cell]
            key = f"{name}.{pin}"
            if key not in rates:
                fail(f"no activity for the SRAM clock pin {key} in {os.path.join(folder, 'activity', 'activity.tcl')}")
            clock_w = energy * rates[key]
            if clock_w > internal * (1 + 1e-6):
                fail(f"the clock pin of {name} takes {clock_w * 1e3:.4f} mW, more than the instance's internal {internal * 1e3:.4f} mW")
            if cell not in allowance:
                fail(f"no power.macro_mw for {cell} in {limits}")
            macros.append((name, cell, pin, energy, rates[key], clock_w * 1e3, (total - clock_w) * 1e3))
            clock_pins[name] = pin
            power["SRAM clock pins"] += clock_w * 1e3
            power["SRAM other pins and leakage"] += (total - clock_w) * 1e3
            power["SRAM limits' macro_mw"] += allowance[cell]
            for label in ("SRAM clock pins", "SRAM other pins and leakage", "SRAM limits' macro_mw"):
                cells[label] += 1
        elif partition and cell == partition["top"]:
            partitions.append((name, total * 1e3))
        else:
            label = classify(name, cell)
            power[label] += total * 1e3
            cells[label] += 1

    # Refuse a class that has no line in the tables. Its rows would still count in power_mw but drop out of the
    # printed lines and the block's sum.
    for label in sorted(set(power) - set(CLASSES)):
        fail(f"{level} puts {cells[label]} instances ({power[label]:.4f} mW) in the class '{label}', "
             f"which has no line in the tables")

    # Trace each SRAM's own clock cells
    own = set()
    if netlist and clock_pins:
        own = sram_clock_cells(instances, directions, clock_pins)
    return {"level": level, "report": report, "power": power, "cells": cells, "macros": macros, "core_rate": core_rate,
            "partitions": partitions, "own": own, "own_mw": sum(rows[name][4] for name in own) * 1e3, "netlist": netlist}


def print_macros(result):
    macros = result["macros"]
    print(f"{result['level']}: {len(macros)} SRAMs, core clock {result['core_rate']:.5g} transitions/s")
    print(f"{'SRAM':28s} {'clock pin':>10s} {'pJ':>7s} {'toggles/s':>11s} {'of core':>8s} {'clock mW':>9s} {'rest mW':>8s}")
    for name, cell, pin, energy, rate, clock_mw, rest_mw in macros:
        print(f"{name:28s} {pin:>10s} {energy * 1e12:7.3f} {rate:11.5g} {100 * rate / result['core_rate']:7.1f}% "
              f"{clock_mw:9.4f} {rest_mw:8.4f}")


def print_level(result, partition_mw=None):
    power = result["power"]
    cells = result["cells"]
    total = sum(power[label] for label in CLASSES)
    print(f"{result['level'] + ' by class':34s} {'cells':>8s} {'mW':>10s}")
    for label in CLASSES:
        print(f"{label:34s} {cells[label]:8d} {power[label]:10.4f}")
        if label == "clock tree" and result["netlist"]:
            print(f"{'  of which SRAM gates, pin buffers':34s} {len(result['own']):8d} {result['own_mw']:10.4f}")
    if partition_mw is not None:
        count = len(result["partitions"])
        inside = sum(mw for _, mw in result["partitions"])
        print(f"{'partitions, by their own run':34s} {count:8d} {count * partition_mw + inside:10.4f}")
        total += count * partition_mw + inside
    return total


def check_sum(level, total, report):
    figure = report["figures"]["power_mw"]
    difference = (total - figure) / figure
    verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
    print(f"{level}: classes add up to {total:.4f} mW, report.json power_mw {figure:.4f} mW, "
          f"{100 * difference:+.4f}% (within {100 * TOLERANCE:.1f}%): {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", help="the level's sign-off limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("--partition-signoff", help="the partition's sign-off run folder, for a level that holds it")
    parser.add_argument("--partition-netlist", help="the partition's netlist, to match its power rows against")
    parser.add_argument("--partition-limits", help="the partition's sign-off limits; default signoff/NAME.limits.toml")
    args = parser.parse_args()

    limits = args.limits or os.path.join(REPO, "signoff", f"{args.level}.limits.toml")
    passed = True

    # Classify the partition first, because the level counts its run once for each instance
    partition = None
    if args.partition_signoff:
        report = read_report(args.partition_signoff)
        name = report.get("top") or fail(f"no top in {args.partition_signoff}/report.json")
        partition = level_classes(name, args.partition_signoff, args.partition_netlist, args.lef,
                                  args.partition_limits or os.path.join(REPO, "signoff", f"{name}.limits.toml"))
        partition["top"] = name
        print_macros(partition)
        passed &= check_sum(name, print_level(partition), partition["report"])

    # Classify the level itself
    result = level_classes(args.level, args.signoff, args.netlist, args.lef, limits, partition)
    print_macros(result)
    partition_mw = partition["report"]["figures"]["power_mw"] if partition else None
    passed &= check_sum(args.level, print_level(result, partition_mw), result["report"])

    # Add the level's own classes to every partition's for the whole block
    if partition:
        count = len(result["partitions"])
        if count == 0:
            fail(f"{args.level} holds no instance of {partition['top']}")
        print(f"{'block by class':34s} {args.level:>10s} {f'{count} x ' + partition['top']:>14s} {'block mW':>10s}")
        block = 0.0
        for label in CLASSES:
            own = result["power"][label]
            inside = count * partition["power"][label]
            block += own + inside
            print(f"{label:34s} {own:10.4f} {inside:14.4f} {own + inside:10.4f}")
        block += sum(mw for _, mw in result["partitions"])
        own = sum(result["power"][label] for label in CLASSES)
        inside = count * sum(partition["power"][label] for label in CLASSES)
        print(f"{'all':34s} {own:10.4f} {inside:14.4f} {block:10.4f}")
        passed &= check_sum(f"block {args.level}", block, result["report"])

    if not passed:
        fail("the classes do not add up to sign-off's power")


if __name__ == "__main__":
    main()
