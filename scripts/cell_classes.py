#!/usr/bin/env python3
"""Cell classes of a layout netlist"""

import argparse
import collections
import os
import re
import sys

PHYSICAL = ("TAP_", "PHY_EDGE_ROW", "FILLER", "DECAP")
CLOCK = ("clkbuf", "clknet", "port_clock", "core_clk_spine", "fabric_clk_spine", "clock_delay")
PORT = ("input", "output", "scan_in_buffer", "scan_out_buffer", "rx_port_buffer")
SPARE = ("spare_",)
REPAIR = ("rebuffer", "remap", "load_slew", "max_length", "max_cap", "split", "wire", "gate_clone")
HOLD = ("hold",)
CLASSES = ("synthesized", "clock tree", "port buffers", "setup and slew repair",
           "hold repair, functional paths", "hold repair, shift-only paths", "spare cells", "other added")

# Masters by kind
SRAM = ("fakeram",)
REGISTER = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
CLOCK_GATE = ("ICG",)

HOLD_GROUPS = ("output ports", "partition input pins", "SRAM input pins", "register data pins",
               "register scan inputs (shift-only)", "clock gate enables", "other", "several groups")
PROGRAM = os.path.splitext(os.path.basename(sys.argv[0]))[0] or "cell_classes"


def fail(message):
    print(f"{PROGRAM}: FAIL {message}")
    sys.exit(1)


def kit_cell(master):
    return "_ASAP7_" in master


def sram_master(master):
    return master.startswith(SRAM)


def register_master(master):
    return kit_cell(master) and master.startswith(REGISTER)


def clock_gate_master(master):
    return kit_cell(master) and master.startswith(CLOCK_GATE)


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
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


def read_netlist(path, directions, ports=None, skipped=None):
    """Instances as name -> (master, {pin: [nets]}) from a flat structural netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read the netlist ({error})")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if ports is not None:
        ports.update(module_ports(text))
    instances = {}
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
    for match in statement.finditer(text):
        master, name, body = match.group(1), match.group(2), match.group(3)
        if master not in directions:
            if skipped is not None and master != "module":
                skipped.append((name.lstrip("\\").strip(), master))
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


def module_ports(text):
    """Port directions by net name, each bit of a bus as NAME[i] too"""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(text):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = direction.upper()
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    return ports


def bus_directions(directions):
    """Pin directions of every master, with a bus named as a whole when its bits share a direction"""
    masters = {}
    for master, pins in directions.items():
        bits = collections.defaultdict(set)
        for pin, direction in pins.items():
            if "[" in pin:
                bits[pin.split("[")[0]].add(direction)
        masters[master] = dict(pins)
        for bus, found in bits.items():
            if bus not in pins and len(found) == 1:
                masters[master][bus] = found.pop()
    return masters


def prefix_class(name):
    for prefixes, label in ((PHYSICAL, None), (SPARE, "spare cells"), (CLOCK, "clock tree"), (PORT, "port buffers"),
                            (REPAIR, "setup and slew repair"), (HOLD, "hold")):
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    if "_macro_clock" in name:
        return "clock tree"
    return "design"


def load_group(master, pin):
    if sram_master(master):
        return "SRAM input pins"
    if not kit_cell(master):
        return "partition input pins"
    if register_master(master) and pin == "D":
        return "register data pins"
    if register_master(master) and pin == "SI":
        return "register scan inputs (shift-only)"
    if clock_gate_master(master) and pin in ("ENA", "SE"):
        return "clock gate enables"
    return "other"


def hold_paths(instances, directions, ports, skipped):
    """Path group of every hold buffer, from the first loads past its chain that are not hold buffers, and the
    number of hold buffers in each chain"""
    if skipped:
        name, master = skipped[0]
        fail(f"{len(skipped)} instances of masters that no LEF gives, such as {name} ({master}), so their loads are unknown")
    pins_of = bus_directions(directions)
    holds = {name for name, (master, _) in instances.items() if prefix_class(name) == "hold" and kit_cell(master)}
    port_buffers = {name for name, (master, _) in instances.items() if prefix_class(name) == "port buffers" and kit_cell(master)}

    # Drivers, loads and pins of unknown direction, by net
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    unknown = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            direction = pins_of[master].get(pin)
            for net in nets:
                net = net.lstrip("\\")
                if direction == "INPUT":
                    loads[net].append((name, pin))
                elif direction == "OUTPUT":
                    drivers[net].append(name)
                else:
                    unknown[net].append(f"{name}/{pin}")

    # One input and one output net on every hold and port buffer
    input_net = {}
    output_net = {}
    for name in holds | port_buffers:
        master, pins = instances[name]
        inputs = [net.lstrip("\\") for pin, nets in pins.items() if pins_of[master].get(pin) == "INPUT" for net in nets]
        outputs = [net.lstrip("\\") for pin, nets in pins.items() if pins_of[master].get(pin) == "OUTPUT" for net in nets]
        if len(inputs) != 1 or len(outputs) != 1:
            fail(f"buffer {name} ({master}) has {len(inputs)} input and {len(outputs)} output nets, not one of each")
        input_net[name] = inputs[0]
        output_net[name] = outputs[0]

    # Groups at the end of each buffer's chain, walked forward through further hold buffers. A port's own buffer
    # only carries the port's signal, so the walk goes on through it to what the port reaches.
    ends = {}

    def follow(name, trail):
        if name in ends:
            return ends[name]
        net = output_net[name]
        if unknown.get(net):
            fail(f"{name} drives {net}, which reaches {unknown[net][0]} of unknown direction")
        found = set()
        if ports.get(net) == "OUTPUT":
            found.add("output ports")
        elif net in ports:
            fail(f"{name} drives the {ports[net].lower()} port {net}")
        if not loads.get(net) and not found:
            fail(f"{name} drives {net}, which has no load and is no output port")
        for load, pin in loads.get(net, []):
            if load in trail:
                fail(f"hold buffers loop through {load}")
            if load in holds or load in port_buffers:
                found |= follow(load, trail | {load})
            else:
                found.add(load_group(instances[load][0], pin))
        ends[name] = found
        return found

    groups = collections.Counter()
    for name in sorted(holds):
        found = follow(name, {name})
        groups[next(iter(found)) if len(found) == 1 else "several groups"] += 1

    # Chains, each from a hold buffer that no hold buffer drives
    lengths = collections.Counter()
    buffers = collections.Counter()
    branched = 0
    members = 0
    for head in sorted(holds):
        feeders = drivers.get(input_net[head], [])
        if any(feeder in holds for feeder in feeders):
            continue
        chain = set()
        waiting = [head]
        while waiting:
            name = waiting.pop()
            chain.add(name)
            waiting.extend(load for load, _ in loads.get(output_net[name], []) if load in holds and load not in chain)
        size = len(chain)
        lengths["4+" if size >= 4 else str(size)] += 1
        buffers["4+" if size >= 4 else str(size)] += size
        branched += any(len([load for load, _ in loads.get(output_net[name], []) if load in holds]) > 1 for name in chain)
        members += size
    if members != len(holds):
        fail(f"the chains hold {members} of {len(holds)} hold buffers, so a hold buffer is driven by several nets or by a loop")
    return groups, lengths, buffers, branched, len(holds)


def print_hold_paths(groups, lengths, buffers, branched, total):
    print(f"{'hold buffers by path group':34s} {'buffers':>8s}")
    for label in HOLD_GROUPS:
        print(f"{label:34s} {groups[label]:8d}")
    print(f"{'all hold buffers':34s} {total:8d}")
    print(f"{'hold chains by length':34s} {'chains':>8s} {'buffers':>8s}")
    for label in ("1", "2", "3", "4+"):
        print(f"{label:34s} {lengths[label]:8d} {buffers[label]:8d}")
    print(f"{'all chains':34s} {sum(lengths.values()):8d} {sum(buffers.values()):8d}")
    print(f"chains that branch to several hold buffers: {branched}")


SHIFT_ROWS = ("same clock net, RVT launch", "same clock net, LVT launch", "same clock net, SLVT launch",
              "other clock net, RVT launch", "other clock net, LVT launch", "other clock net, SLVT launch",
              "scan input ports", "other launching cells")


def shift_links(instances, directions, ports, shift_buffers):
    """Links that shift-only hold buffers serve, by the launch's clock net and threshold voltage"""
    pins_of = bus_directions(directions)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pins_of[master].get(pin) == "OUTPUT":
                    drivers[net] = (name, pin)
                elif pins_of[master].get(pin) == "INPUT":
                    loads[net].append((name, pin))

    def single(name, direction):
        master, pins = instances[name]
        nets = [net for pin, found in pins.items() if pins_of[master].get(pin) == direction for net in found]
        if len(nets) != 1:
            fail(f"hold buffer {name} ({master}) has {len(nets)} {direction.lower()} nets, not one")
        return nets[0]

    def clock_net(name):
        nets = instances[name][1].get("CLK", [])
        if len(nets) != 1:
            fail(f"scan flop {name} has no clock net")
        return nets[0]

    links = collections.Counter()
    buffers = collections.Counter()
    for head in sorted(shift_buffers):
        net = single(head, "INPUT")
        if drivers.get(net, (None,))[0] in shift_buffers:
            continue

        # The chain and the scan inputs at its end
        chain = set()
        captures = []
        waiting = [head]
        while waiting:
            name = waiting.pop()
            chain.add(name)
            for load, pin in loads.get(single(name, "OUTPUT"), []):
                if load in shift_buffers:
                    waiting.append(load)
                elif pin == "SI":
                    captures.append(load)

        # The launch: a scan flop, a scan input port through its own buffer, or another cell
        if net in drivers:
            launch, pin = drivers[net]
            master = instances[launch][0]
            if master.startswith("SDF") and pin == "QN":
                vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
                same = all(clock_net(capture) == clock_net(launch) for capture in captures)
                row = f"{'same' if same else 'other'} clock net, {vt} launch"
            elif prefix_class(launch) == "port buffers" and ports.get(single(launch, "INPUT")) == "INPUT":
                row = "scan input ports"
            else:
                row = "other launching cells"
        elif ports.get(net) == "INPUT":
            row = "scan input ports"
        else:
            fail(f"shift-only hold buffer {head} is fed by {net}, which has no driver")
        links[row] += len(captures)
        buffers[row] += len(chain)
    return links, buffers


def print_shift_links(links, buffers):
    print(f"{'shift-only hold buffers by link':34s} {'links':>8s} {'buffers':>8s}")
    for label in SHIFT_ROWS:
        print(f"{label:34s} {links[label]:8d} {buffers[label]:8d}")
    print(f"{'all shift-only links':34s} {sum(links.values()):8d} {sum(buffers.values()):8d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", help="the same layout's DEF, for the rows' utilization")
    parser.add_argument("--hold-paths", action="store_true", help="also count hold buffers by what their chains lead to")
    parser.add_argument("--shift-links", action="store_true",
                        help="also count shift-only hold buffers by the launch of the scan link they serve")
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
    ports = {}
    skipped = []
    instances = read_netlist(args.netlist, directions, ports, skipped)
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
    shift_buffers = set()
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
            if label == "hold repair, shift-only paths":
                shift_buffers.add(name)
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

    if args.hold_paths:
        print_hold_paths(*hold_paths(instances, directions, ports, skipped))

    if args.shift_links:
        links, buffers = shift_links(instances, directions, ports, shift_buffers)
        if sum(buffers.values()) != len(shift_buffers):
            fail(f"the shift-only links hold {sum(buffers.values())} of {len(shift_buffers)} shift-only hold buffers")
        print_shift_links(links, buffers)


if __name__ == "__main__":
    main()
