#!/usr/bin/env python3
"""Cell classes of a layout netlist"""

import argparse
import collections
import re
import sys

PHYSICAL = ("TAP_", "PHY_EDGE_ROW", "FILLER", "DECAP")
CLOCK = ("clkbuf", "clknet", "port_clock", "core_clk_spine", "fabric_clk_spine", "clock_delay")
PORT = ("input", "output", "scan_out_buffer", "rx_port_buffer")
REPAIR = ("rebuffer", "remap", "load_slew", "max_length", "max_cap", "split", "wire", "gate_clone")
HOLD = ("hold",)
CLASSES = ("synthesized", "clock tree", "port buffers", "setup and slew repair",
           "hold repair, functional paths", "hold repair, shift-only paths", "other added")


def fail(message):
    print(f"cell_classes: FAIL {message}")
    sys.exit(1)


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, directions):
    """Instances as name -> (master, {pin: [nets]}) from a flat structural netlist"""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in statement.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master not in directions:
            continue
        pins = {}
        for pin, expression in connection.findall(body.strip()):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
            else:
                nets = [expression] if expression else []
            pins[pin] = nets
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        fail(f"no instance of a known cell in {path}")
    return instances


def prefix_class(name):
    for prefixes, label in ((PHYSICAL, None), (CLOCK, "clock tree"), (PORT, "port buffers"),
                            (REPAIR, "setup and slew repair"), (HOLD, "hold")):
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    if "_macro_clock" in name:
        return "clock tree"
    return "design"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", help="the same layout's DEF, for the rows' utilization")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    print(f"cell_classes: {len(directions)} masters from {len(args.lef)} LEF files")
    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    instances = read_netlist(args.netlist, directions)
    print(f"cell_classes: {len(instances)} instances in {args.netlist}")

    # Loads of every net
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if directions[master].get(pin) == "INPUT":
                for net in nets:
                    loads[net].append((name, pin))

    # Hold buffers whose every final load, past other hold buffers, is a scan input
    def shift_only(name, seen):
        master, pins = instances[name]
        outputs = [net for pin, nets in pins.items() if directions[master].get(pin) == "OUTPUT" for net in nets]
        sinks = [load for net in outputs for load in loads.get(net, [])]
        if not sinks:
            return False
        for load_name, load_pin in sinks:
            if load_name in seen:
                return False
            if prefix_class(load_name) == "hold":
                if not shift_only(load_name, seen | {load_name}):
                    return False
            elif not (instances[load_name][0].startswith("SDF") and load_pin == "SI"):
                return False
        return True

    counts = collections.Counter()
    areas = collections.Counter()
    for name, (master, pins) in instances.items():
        label = prefix_class(name)
        if label is None or "_ASAP7_" not in master:
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        if label == "design":
            label = "synthesized"
        elif label == "hold":
            label = "hold repair, shift-only paths" if shift_only(name, {name}) else "hold repair, functional paths"
        counts[label] += 1
        areas[label] += sizes[master]

    total = sum(counts.values())
    print(f"{'class':34s} {'cells':>8s} {'area_um2':>10s}")
    for label in CLASSES:
        print(f"{label:34s} {counts[label]:8d} {areas[label]:10.1f}")
    print(f"{'all placed cells':34s} {total:8d} {sum(areas.values()):10.1f}")

    # Rows' utilization: cells, taps included, over the rows' area
    if args.def_file:
        text = open(args.def_file).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        rows = re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        if not units or not rows:
            fail(f"no units or rows in {args.def_file}")
        scale = int(units.group(1))
        height = {"asap7sc7p5t": 0.27}
        row_area = 0.0
        for site, columns, lines, step_x, _ in rows:
            if site not in height:
                fail(f"unknown site {site}")
            row_area += int(columns) * int(lines) * int(step_x) / scale * height[site]
        taps = sum(sizes[master] for name, (master, _) in instances.items()
                   if name.startswith(("TAP_", "PHY_EDGE_ROW")) and master in sizes)
        used = sum(areas.values()) + taps
        print(f"rows {row_area:.1f} um2, cells and taps {used:.1f} um2, rows {100.0 * used / row_area:.1f}% used")


if __name__ == "__main__":
    main()
