#!/usr/bin/env python3
# Read-back checks of the hand-off views

import argparse
import collections
import math
import re
import sys

# Largest difference between the view's port slacks and flat timing, as the hand-off notes derive it
TOLERANCE_PS = 6.0

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


class CheckError(Exception):
    pass


def say(check, text):
    print(f"{check}: {text}", flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# Port slacks of the view against flat timing

def read_slacks(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split() != columns:
        raise CheckError(f"{path} does not start with the header '{' '.join(columns)}'")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(columns) or fields[1] not in ("input", "output"):
            raise CheckError(f"{path} line {number} cannot be read: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise CheckError(f"{path} line {number} has a value that is no number: {line!r}")
        if fields[0] in slacks:
            raise CheckError(f"{path} lists {fields[0]} twice")
        slacks[fields[0]] = (fields[1], values)
    if not slacks:
        raise CheckError(f"{path} lists no port")
    return slacks


def read_budgets(path):
    # Ports with an input or output delay in the mode's constraints
    budgets = set()
    for number, line in enumerate(read_lines(path), 1):
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        found = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]\s*$", line)
        if not found:
            raise CheckError(f"{path} line {number} has a port delay whose ports cannot be read: {line!r}")
        budgets.update((found.group(1) or found.group(2)).split())
    if not budgets:
        raise CheckError(f"{path} gives no port a budget")
    return budgets


def read_unconstrained(path, modes):
    # Ports that have a budget and that no timing reaches, as port, mode and reason
    listed = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split(None, 2)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3:
            raise CheckError(f"{path} line {number} needs a port, a mode and a reason: {line!r}")
        port, mode, reason = fields
        if mode not in modes:
            raise CheckError(f"{path} line {number} names the mode {mode}, which is none of {', '.join(modes)}")
        if (port, mode) in listed:
            raise CheckError(f"{path} lists {port} in {mode} twice")
        listed[(port, mode)] = reason
    return listed


def check_timing(args):
    flat = read_slacks(args.flat, ["port", "direction", "setup_ps", "hold_ps", "setup_credit_ps", "hold_credit_ps"])
    view = read_slacks(args.view, ["port", "direction", "setup_ps", "hold_ps"])
    budgets = read_budgets(args.constraints)
    modes = args.modes.split(",")
    if args.mode not in modes:
        raise CheckError(f"the mode {args.mode} is none of {', '.join(modes)}")
    listed = {port: reason for (port, mode), reason in read_unconstrained(args.unconstrained, modes).items()
              if mode == args.mode}
    say("timing", f"{args.corner} {args.mode}: {len(view)} ports of the view against {len(flat)} of flat timing, "
                  f"{len(budgets)} with a budget, {len(listed)} listed as unconstrained, tolerance {args.tolerance} ps")
    faults = []
    for port in sorted(set(listed) - set(flat) - set(view)):
        faults.append(f"{port} is listed as unconstrained in {args.mode} but is no port of the block")
    for port in sorted(set(budgets) - set(flat) - set(view)):
        faults.append(f"{port} has a budget in {args.mode} but is no port of the block")
    unconstrained = []
    for port in sorted(set(flat) ^ set(view)):
        faults.append(f"{port} is only in {'flat timing' if port in flat else 'the view'}")
    rows = []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    credit_seen = 0.0
    for port in sorted(set(flat) & set(view)):
        direction, (setup, hold, setup_credit, hold_credit) = flat[port]
        if view[port][0] != direction:
            faults.append(f"{port} is an {direction} in flat timing and an {view[port][0]} in the view")
            continue
        row = [port, direction]
        slacks = [setup, hold] + view[port][1]
        if all(math.isinf(slack) for slack in slacks):
            if port in listed:
                unconstrained.append(port)
            elif port in budgets:
                faults.append(f"{port} has a budget in {args.mode} and is unconstrained in the view and in flat timing, "
                              f"but is not listed as unconstrained")
        elif port in listed:
            faults.append(f"{port} is listed as unconstrained in {args.mode} ({listed[port]}) but is timed")
        for side, flat_slack, credit, view_slack in (("setup", setup, setup_credit, view[port][1][0]),
                                                     ("hold", hold, hold_credit, view[port][1][1])):
            if math.isinf(flat_slack) or math.isinf(view_slack):
                if math.isinf(flat_slack) != math.isinf(view_slack):
                    faults.append(f"{port} {side} is {'unconstrained' if math.isinf(view_slack) else 'timed'} in the view "
                                  f"and {'unconstrained' if math.isinf(flat_slack) else 'timed'} in flat timing")
                elif port in budgets and port not in listed and not all(math.isinf(slack) for slack in slacks):
                    faults.append(f"{port} has a budget in {args.mode} and its {side} is unconstrained in the view "
                                  f"and in flat timing")
                row += ["inf", "inf", "0.0", "-"]
                continue
            reference = flat_slack - credit
            difference = view_slack - reference
            credit_seen = max(credit_seen, credit)
            if abs(difference) > abs(worst[side][0]):
                worst[side] = (difference, port)
            if abs(difference) > args.tolerance:
                faults.append(f"{port} {side} slack {view_slack:.1f} ps in the view, {reference:.1f} ps flat "
                              f"({difference:+.1f} ps)")
            row += [f"{flat_slack:.2f}", f"{reference:.2f}", f"{view_slack:.2f}", f"{difference:+.2f}"]
        rows.append(row)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("port direction setup_flat_ps setup_reference_ps setup_view_ps setup_difference_ps "
                         "hold_flat_ps hold_reference_ps hold_view_ps hold_difference_ps\n")
            for row in rows:
                handle.write(" ".join(row) + "\n")
    say("timing", f"{args.corner} {args.mode}: {len(rows) - len(unconstrained)} ports compared, {len(unconstrained)} "
                  f"unconstrained as listed{': ' + ', '.join(unconstrained) if unconstrained else ''}")
    for side in ("setup", "hold"):
        say("timing", f"{args.corner} {args.mode}: worst {side} difference {worst[side][0]:+.1f} ps at {worst[side][1]}")
    for side, column in (("setup", 0), ("hold", 1)):
        lowest = {}
        for name, table in (("view", view), ("flat", flat)):
            port = min(table, key=lambda port: table[port][1][column])
            lowest[name] = f"{table[port][1][column]:.1f} ps at {port}"
        say("timing", f"{args.corner} {args.mode}: worst port {side} slack {lowest['view']} in the view, {lowest['flat']} flat")
    say("timing", f"{args.corner} {args.mode}: largest clock credit taken out of flat timing {credit_seen:.1f} ps")
    return faults


# Modules of a netlist, with their instances and the connections of each net bit

def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = []
        for line in read_lines(path):
            tokens += TOKEN.findall(line.split("//")[0])
        at = 0
        while at < len(tokens):
            if tokens[at] != "module":
                raise CheckError(f"{path}: '{tokens[at]}' outside a module")
            if "endmodule" not in tokens[at:]:
                raise CheckError(f"{path}: module {plain(tokens[at + 1])} has no endmodule")
            end = tokens.index("endmodule", at)
            name, body = plain(tokens[at + 1]), tokens[tokens.index(";", at) + 1:end]
            modules[name] = parse_module(path, name, body)
            at = end + 1
    if not modules:
        raise CheckError(f"no module in {', '.join(paths)}")
    return modules


def bits(name, tokens):
    if tokens and tokens[0] == "[":
        high, low = int(tokens[1]), int(tokens[3])
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(high, low - step, -step)]
    return [name]


def expression_bits(tokens, path, module):
    # One net bit for each element: a name, a bit of a name, or nothing for a constant
    found = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in "{},":
            at += 1
        elif "'" in token:
            found.append(None)
            at += 1
        elif at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
            found.append(f"{plain(token)}[{tokens[at + 2]}]")
            at += 4
        elif re.match(r"\\|[A-Za-z_]", token):
            found.append(plain(token))
            at += 1
        else:
            raise CheckError(f"{path}: module {module} has a connection that cannot be read near '{token}'")
    return found


def parse_module(path, module, tokens):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    ports, instances, connections, joined = set(), [], collections.Counter(), []
    for statement in statements:
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = statement[1:6] if statement[1] == "[" else []
            for name in (token for token in statement[1 + len(width):] if token != ","):
                ports.update(bits(plain(name), width))
        elif head == "wire":
            continue
        elif head == "assign":
            equal = statement.index("=")
            joined.append((expression_bits(statement[1:equal], path, module), expression_bits(statement[equal + 1:], path, module)))
        elif len(statement) >= 3 and statement[2] == "(":
            instances.append((plain(statement[1]), plain(head)))
            at = 3
            while at < len(statement) - 1:
                if statement[at] == "." and statement[at + 2] == "(":
                    depth, end = 1, at + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(statement[end], 0)
                        end += 1
                    for net in expression_bits(statement[at + 3:end - 1], path, module):
                        if net is not None:
                            connections[net] += 1
                    at = end
                elif statement[at] == ",":
                    at += 1
                else:
                    raise CheckError(f"{path}: instance {plain(statement[1])} has a pin that cannot be read near '{statement[at]}'")
        else:
            raise CheckError(f"{path}: module {module} has a statement that cannot be read: {' '.join(statement[:6])}")
    for port in ports:
        connections[port] += 1
    return {"ports": ports, "instances": instances, "connections": connections, "joined": joined}


# Instances of each netlist against its GDS cell, master by master

def check_instances(args):
    import klayout.db as db

    modules = parse_netlist(args.netlist)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise CheckError(f"{args.gds} has the top cells {tops}, not {args.top} alone")
    faults = []
    for name, module in modules.items():
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"the GDS has no cell {name}")
            continue
        wanted = collections.Counter(master for _, master in module["instances"])
        drawn = collections.Counter()
        vias = 0
        for instance in cell.each_inst():
            if instance.cell.name.startswith("VIA_"):
                vias += instance.size()
            else:
                drawn[instance.cell.name] += instance.size()
        say("instances", f"{name}: {sum(wanted.values())} instances of {len(wanted)} masters in the netlist, "
                         f"{sum(drawn.values())} of {len(drawn)} in the GDS, {vias} vias left aside")
        for master in sorted(set(wanted) | set(drawn)):
            if wanted[master] != drawn[master]:
                faults.append(f"{name}: {wanted[master]} {master} in the netlist, {drawn[master]} in the GDS")
        empty = sorted(master for master in drawn if layout.cell(master).is_empty())
        if empty:
            say("instances", f"{name}: empty cells in the GDS: {', '.join(empty)}")
    return faults


# Parasitics of every net of two or more pins, with all its pins

def read_spef(path):
    names, nets = {}, {}
    current = None
    connections = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if re.fullmatch(r"\*\d+", key) and current is None and len(fields) == 2:
            names[key] = plain(fields[1])
        elif key == "*D_NET":
            if len(fields) != 3:
                raise CheckError(f"{path} line {number} cannot be read: {line!r}")
            current = plain(names.get(fields[1], fields[1]))
            nets[current] = 0
        elif key == "*CONN":
            connections = True
        elif key in ("*CAP", "*RES", "*END"):
            connections = False
            if key == "*END":
                current = None
        elif connections and key in ("*I", "*P"):
            nets[current] += 1
    if not nets:
        raise CheckError(f"{path} has no *D_NET")
    return nets


def check_spef(args):
    modules = parse_netlist([args.netlist])
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    module = modules[args.top]
    connections = collections.Counter(module["connections"])
    for left, right in module["joined"]:
        for a, b in zip(left, right):
            if a is not None and b is not None:
                connections[a] += connections.pop(b, 0)
    annotated = read_spef(args.spef)
    faults = []
    needed = {net: count for net, count in connections.items() if count >= 2}
    for net, count in sorted(needed.items()):
        if net not in annotated:
            faults.append(f"{net} ({count} pins) has no parasitics")
        elif annotated[net] != count:
            faults.append(f"{net} has {count} pins in the netlist and {annotated[net]} in its parasitics")
    unknown = sorted(set(annotated) - set(connections))
    for net in unknown:
        faults.append(f"{net} has parasitics but is no net of {args.top}")
    say("spef", f"{args.top}: {len(needed)} nets of two or more pins, {len(annotated)} annotated, "
                f"{len(connections) - len(needed)} single-pin nets need none")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Read-back checks of the hand-off views")
    commands = parser.add_subparsers(dest="check", required=True)
    timing = commands.add_parser("timing", help="port slacks of the view against flat timing")
    timing.add_argument("--corner", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--view", required=True)
    timing.add_argument("--mode", required=True)
    timing.add_argument("--modes", default="func,shift", help="the block's modes, comma-separated")
    timing.add_argument("--constraints", required=True, help="the boundary constraints, which give each port's budget")
    timing.add_argument("--unconstrained", required=True, help="ports that have a budget and no timing, by mode")
    timing.add_argument("--report")
    timing.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    instances = commands.add_parser("instances", help="instances of the netlists against the GDS")
    instances.add_argument("--netlist", action="append", required=True)
    instances.add_argument("--gds", required=True)
    instances.add_argument("--top", required=True)
    spef = commands.add_parser("spef", help="every net of the netlist in the parasitics")
    spef.add_argument("--netlist", required=True)
    spef.add_argument("--spef", required=True)
    spef.add_argument("--top", required=True)
    args = parser.parse_args()

    check = {"timing": check_timing, "instances": check_instances, "spef": check_spef}[args.check]
    try:
        faults = check(args)
    except CheckError as error:
        say(args.check, f"FAIL {error}")
        return 1
    except Exception as error:
        say(args.check, f"FAIL the check stopped: {type(error).__name__}: {error}")
        return 1
    for fault in faults[:20]:
        say(args.check, f"  {fault}")
    if faults:
        say(args.check, f"FAIL {len(faults)} faults")
        return 1
    say(args.check, "pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
