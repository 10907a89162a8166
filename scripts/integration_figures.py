#!/usr/bin/env python3
# Integration figures from the final layouts

import argparse
import re
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "fabric_clk")
EDGES = ("north", "south", "west", "east")
MACROS = ("fakeram_256x64", "fakeram_256x128")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PARTITION = "pgv_port"


class FigureError(Exception):
    pass


def statements(handle):
    """Yield the statements of one DEF section, each as its list of tokens, up to END."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if tokens:
                raise FigureError(f"unended statement before {line.strip()}")
            return
        tokens += words
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise FigureError("the file ends inside a section")


def net_connections(tokens):
    """The ( instance pin ) pairs of a NETS statement, up to its first option."""
    pairs = []
    at = 2
    while at < len(tokens) and tokens[at] != "+" and tokens[at] != ";":
        if tokens[at] != "(" or at + 3 >= len(tokens) or tokens[at + 3] != ")":
            raise FigureError(f"unparsed connection in net {tokens[1]}: {' '.join(tokens[at:at + 4])}")
        pairs.append((tokens[at + 1], tokens[at + 2]))
        at += 4
    return pairs


def pin_shapes(tokens):
    """Layers, shapes and locations of a PINS statement, one entry per port."""
    ports = []
    layers = []
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "PORT":
            layers = []
        elif word == "LAYER":
            box = tokens[at + 2:at + 10]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise FigureError(f"unparsed shape of pin {tokens[1]}")
            layers.append((tokens[at + 1], int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            at += 10
            continue
        elif word in ("PLACED", "FIXED"):
            if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                raise FigureError(f"unparsed location of pin {tokens[1]}")
            ports.append((layers, int(tokens[at + 2]), int(tokens[at + 3])))
        at += 1
    return ports


def read_def(path):
    design = {"path": path, "die": None, "units": None, "pins": {}, "masters": {}, "nets": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(words[at]) for at in (2, 3, 6, 7))
            elif words[0] == "COMPONENTS":
                for tokens in statements(handle):
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise FigureError(f"unparsed component: {' '.join(tokens[:6])}")
                    design["masters"][tokens[1]] = tokens[2]
            elif words[0] == "PINS":
                for tokens in statements(handle):
                    if tokens[0] != "-":
                        raise FigureError(f"unparsed pin: {' '.join(tokens[:6])}")
                    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                    ports = pin_shapes(tokens)
                    if not ports:
                        raise FigureError(f"pin {tokens[1]} has no placed port")
                    design["pins"][tokens[1]] = {"use": use, "ports": ports}
            elif words[0] == "NETS":
                for tokens in statements(handle):
                    if tokens[0] != "-":
                        raise FigureError(f"unparsed net: {' '.join(tokens[:6])}")
                    design["nets"][tokens[1]] = net_connections(tokens)
    for key in ("die", "units"):
        if design[key] is None:
            raise FigureError(f"{path} has no {key.upper()} line")
    for key in ("pins", "masters", "nets"):
        if not design[key]:
            raise FigureError(f"{path} has no {key} section")
    print(f"integration_figures: {path}: {len(design['masters'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets", file=sys.stderr)
    return design


def microns(design, value):
    return value / design["units"]


def edge_of(design, x, y):
    x0, y0, x1, y1 = design["die"]
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > design["units"]:
        raise FigureError(f"a pin at ({microns(design, x)}, {microns(design, y)}) um lies on no edge")
    return edge


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"^(rx|txd|txp|vrd|scan)_p(\d)_", base)
    if match:
        return f"{match.group(1)}_p{match.group(2)}_*"
    if base.startswith("ahb_"):
        return "ahb_*"
    if base in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n"):
        return "clocks and resets"
    if base in ("scan_en", "scan_in", "scan_out"):
        return "scan_en scan_in scan_out"
    return base


def pin_map(design):
    """Signal pins by edge and group: layers, count and span along the edge."""
    groups = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(pin["ports"][0][0]) != 1:
            raise FigureError(f"signal pin {name} has more than one shape")
        [(layer, *_)], x, y = pin["ports"][0]
        edge = edge_of(design, x, y)
        along = x if edge in ("north", "south") else y
        key = (edge, pin_group(name))
        entry = groups.setdefault(key, {"layers": defaultdict(int), "count": 0, "low": along, "high": along})
        entry["layers"][layer] += 1
        entry["count"] += 1
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
    return groups


def supply_straps(design):
    """Supply pins as straps: a shape on the north or south edge belongs to an upright strap, one on the west or
    east edge to a level strap."""
    x0, y0, x1, y1 = design["die"]
    straps = {}
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layers, x, y in pin["ports"]:
            for layer, left, bottom, right, top in layers:
                left, right, bottom, top = left + x, right + x, bottom + y, top + y
                if bottom <= y0 or top >= y1:
                    key, width, edges = (left + right) // 2, right - left, {"south" if bottom <= y0 else "north"}
                    if bottom <= y0 and top >= y1:
                        edges = {"north", "south"}
                    upright = True
                elif left <= x0 or right >= x1:
                    key, width, edges = (bottom + top) // 2, top - bottom, {"west" if left <= x0 else "east"}
                    upright = False
                else:
                    raise FigureError(f"a {layer} shape of {name} touches no edge")
                entry = straps.setdefault((name, layer), {"upright": upright, "centres": {}, "edges": set()})
                if entry["upright"] != upright:
                    raise FigureError(f"{name} has upright and level straps on {layer}")
                entry["centres"][key] = max(entry["centres"].get(key, 0), width)
                entry["edges"] |= edges
    if not straps:
        raise FigureError(f"{design['path']} has no supply pins")
    return straps


def sort_key(key):
    edge, group = key
    return EDGES.index(edge), group


def build_index(design):
    """Net of every instance pin."""
    index = {}
    for net, pairs in design["nets"].items():
        for pair in pairs:
            index[pair] = net
    return index


def trace_chains(design, scan_in, scan_out, partition_chains=None):
    """Follow each chain from its scan_in pin through scan flops, buffers, inverters and partitions to a scan_out pin."""
    index = build_index(design)
    masters = design["masters"]
    chains = {}
    inputs = sorted((name for name in design["pins"] if re.fullmatch(scan_in, name)),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not inputs:
        raise FigureError(f"{design['path']} has no pin matching {scan_in}")
    for start in inputs:
        net = index.get(("PIN", start))
        if net is None:
            raise FigureError(f"{start} is on no net")
        flops = 0
        inner_flops = 0
        inversions = 0
        seen = set()
        end = None
        while end is None:
            found = []
            queue = [(net, 0)]
            visited = set()
            while queue:
                current, inverted = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in design["nets"][current]:
                    if inst == "PIN":
                        if re.fullmatch(scan_out, pin):
                            found.append(("out", pin, inverted))
                        continue
                    master = masters.get(inst)
                    if master is None:
                        raise FigureError(f"net {current} names an unknown instance {inst}")
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", inst, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        following = index.get((inst, "Y"))
                        if following:
                            queue.append((following, inverted + (1 if INVERTER.match(master) else 0)))
                    elif master == PARTITION and pin.startswith("scan_in["):
                        found.append(("partition", (inst, pin), inverted))
            if len(found) != 1:
                where = ", ".join(str(item[1]) for item in found) or "nothing"
                raise FigureError(f"chain from {start}: after {flops} flops the next step is {where}")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "out":
                end = target
            elif kind == "flop":
                if target in seen:
                    raise FigureError(f"chain from {start} passes {target} twice")
                seen.add(target)
                flops += 1
                inversions += 1
                net = index.get((target, "QN"))
                if net is None:
                    raise FigureError(f"scan flop {target} drives nothing")
            else:
                inst, pin = target
                if partition_chains is None:
                    raise FigureError(f"chain from {start} enters {inst} with no partition chains given")
                bit = pin[len("scan_in"):]
                inner = partition_chains.get(f"scan_in{bit}")
                if inner is None or inner["end"] != f"scan_out{bit}":
                    raise FigureError(f"the partition has no chain from scan_in{bit} to scan_out{bit}")
                flops += inner["flops"]
                inner_flops += inner["flops"]
                inversions += inner["inversions"]
                net = index.get((inst, f"scan_out{bit}"))
                if net is None:
                    raise FigureError(f"{inst}/scan_out{bit} is on no net")
        chains[start] = {"end": end, "flops": flops, "inner": inner_flops, "inversions": inversions}
    return chains


def read_arrivals(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["clock", "corner", "registers", "count", "mean_ps", "earliest_ps", "latest_ps"]:
            raise FigureError(f"{path}: unexpected header {' '.join(header)}")
        for line in handle:
            words = line.split()
            if len(words) != 7 or words[0] not in CLOCKS or words[1] not in CORNERS:
                raise FigureError(f"{path}: unparsed line: {line.strip()}")
            try:
                mean, earliest, latest = (float(value) for value in words[4:])
            except ValueError:
                raise FigureError(f"{path}: unparsed line: {line.strip()}")
            rows.append({"clock": words[0], "corner": words[1], "registers": words[2], "count": words[3],
                         "mean": mean, "earliest": earliest, "latest": latest})
    for clock in CLOCKS:
        for corner in CORNERS:
            if not any(row["clock"] == clock and row["corner"] == corner and row["registers"] == "top" for row in rows):
                raise FigureError(f"{path} has no {clock} row of the top at {corner}")
    partitions = sorted({row["registers"] for row in rows if row["registers"] != "top"})
    if len(partitions) != 4:
        raise FigureError(f"{path} has {len(partitions)} partitions, not 4")
    return rows, partitions


def literal(text):
    return f"``{text}``"


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pin_table(design, groups):
    layers = sorted({layer for entry in groups.values() for layer in entry["layers"]})
    rows = []
    for key in sorted(groups, key=sort_key):
        edge, group = key
        entry = groups[key]
        span = f"{microns(design, entry['low']):.1f} to {microns(design, entry['high']):.1f}"
        name = group if " and " in group else ", ".join(literal(word) for word in group.split())
        rows.append([edge, name, span] + [str(entry["layers"].get(layer, "")) for layer in layers]
                    + [str(entry["count"])])
    total = sum(entry["count"] for entry in groups.values())
    rows.append(["all", "", ""] + [str(sum(entry["layers"].get(layer, 0) for entry in groups.values()))
                                   for layer in layers] + [str(total)])
    return table(["edge", "pins", "along the edge (um)"] + layers + ["count"], rows)


def power_table(design, straps):
    rows = []
    for (net, layer), entry in sorted(straps.items()):
        centres = sorted(entry["centres"])
        steps = sorted(right - left for left, right in zip(centres, centres[1:]))
        pitch = f"{microns(design, steps[len(steps) // 2]):.2f}" if steps else "-"
        widths = sorted(set(entry["centres"].values()))
        rows.append([net, layer, "upright" if entry["upright"] else "level", str(len(centres)),
                     ", ".join(f"{microns(design, width):.2f}" for width in widths),
                     f"{microns(design, centres[0]):.2f}", pitch,
                     ", ".join(edge for edge in EDGES if edge in entry["edges"])])
    return table(["net", "layer", "straps", "count", "width (um)", "first centre (um)", "pitch (um)",
                  "pins on the edges"], rows)


def arrival_table(rows):
    out = []
    for clock in CLOCKS:
        for corner in CORNERS:
            top = next(row for row in rows if row["clock"] == clock and row["corner"] == corner
                       and row["registers"] == "top")
            out.append([literal(clock), corner, f"top, {top['count']}", f"{top['mean']:.1f}", f"{top['earliest']:.1f}",
                        f"{top['latest']:.1f}"])
            inner = [row for row in rows if row["clock"] == clock and row["corner"] == corner
                     and row["registers"] != "top"]
            if inner:
                means = [row["mean"] for row in inner]
                out.append(["", "", f"partitions, {len(inner)}", f"{min(means):.1f} to {max(means):.1f}",
                            f"{min(row['earliest'] for row in inner):.1f}",
                            f"{max(row['latest'] for row in inner):.1f}"])
    return table(["clock", "corner", "registers", "mean (ps)", "earliest (ps)", "latest (ps)"], out)


def chain_table(top_chains):
    rows = []
    for start, chain in top_chains.items():
        rows.append([literal(start), literal(chain["end"]), str(chain["flops"]),
                     "inverted" if chain["inversions"] % 2 else "same"])
    return table(["scan in", "scan out", "flops", "scan out against scan in"], rows)


def partition_chain_table(port_chains, top_port):
    rows = []
    for start, chain in port_chains.items():
        bit = start[len("scan_in"):]
        through = [item for name, item in top_port.items() if name.endswith("_in" + bit)]
        added = sorted({item["flops"] - item["inner"] for item in through})
        flipped = sorted({"inverted" if item["inversions"] % 2 else "same" for item in through})
        rows.append([literal(f"scan_p<p>_in{bit}"), literal(f"scan_p<p>_out{bit}"), str(chain["flops"]),
                     ", ".join(str(count) for count in added), ", ".join(flipped)])
    return table(["scan in", "scan out", "partition flops", "top flops on the way", "scan out against scan in"],
                 rows)


def chain_summary(chains, label):
    lengths = [chain["flops"] for chain in chains.values()]
    inverted = sum(1 for chain in chains.values() if chain["inversions"] % 2)
    return [label, str(len(chains)), f"{min(lengths)} to {max(lengths)}", str(sum(lengths)),
            f"{inverted} of {len(chains)}"]


def macro_table(top, port, partitions):
    rows = []
    totals = defaultdict(int)
    for master in MACROS:
        in_top = sum(1 for name in top["masters"].values() if name == master)
        in_port = sum(1 for name in port["masters"].values() if name == master)
        total = in_top + partitions * in_port
        rows.append([literal(master), str(in_top), str(in_port), str(total)])
        totals[master] = total
    return table(["macro", "top", "each partition", f"block ({partitions} partitions)"], rows), totals


def update_document(path, sections):
    """Replace each generated table of a document, found by its title up to the run names, and the title."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    for title, body in sections:
        key = title.split(", from ")[0]
        starts = [at for at, line in enumerate(lines) if line.startswith(key + ", from ") and line.endswith(":")]
        if len(starts) != 1:
            raise FigureError(f"{path} has {len(starts)} tables titled '{key}'")
        at = starts[0] + 1
        while at < len(lines) and not lines[at].strip():
            at += 1
        rules = 0
        end = at
        while end < len(lines) and rules < 3:
            if not lines[end].strip():
                raise FigureError(f"{path}: the table '{key}' ends before its third rule")
            if set(lines[end].strip()) <= {"=", " "}:
                rules += 1
            end += 1
        if rules < 3:
            raise FigureError(f"{path}: the table '{key}' has no end")
        lines[starts[0]:end] = [f"{title}:", ""] + body.split("\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"integration_figures: {len(sections)} tables replaced in {path}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--arrivals", required=True, help="clock arrivals written by integration_figures.tcl")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--port-run", required=True)
    parser.add_argument("--out", help="also write the tables here")
    parser.add_argument("--update", help="replace the generated tables of this document")
    args = parser.parse_args()

    try:
        top = read_def(args.top_def)
        port = read_def(args.port_def)
        arrivals, _ = read_arrivals(args.arrivals)

        # Pins of the block
        groups = pin_map(top)
        straps = supply_straps(top)

        # Scan chains, the partition's first so the top can pass through them
        port_chains = trace_chains(port, r"scan_in\[\d+\]", r"scan_out\[\d+\]")
        top_own = trace_chains(top, r"scan_in\[\d+\]", r"scan_out\[\d+\]")
        top_port = trace_chains(top, r"scan_p\d_in\[\d+\]", r"scan_p\d_out\[\d+\]", port_chains)
        for start, chain in top_port.items():
            if chain["end"] != start.replace("_in[", "_out["):
                raise FigureError(f"chain from {start} ends at {chain['end']}")
        print(f"integration_figures: {len(top_own)} chains of the top, {len(port_chains)} of the partition, "
              f"{len(top_port)} through the partitions", file=sys.stderr)

        # Macros in both layouts
        placed = sum(1 for name in top["masters"].values() if name == PARTITION)
        macros, totals = macro_table(top, port, placed)
    except (OSError, FigureError) as error:
        print(f"integration_figures: FAIL {error}", file=sys.stderr)
        return 1

    both = f"{args.top_run} and {args.port_run}"
    sections = [
        (f"Signal pins by edge and layer, from the final DEF of {args.top_run}", pin_table(top, groups)),
        (f"Supply pins, from the final DEF of {args.top_run}", power_table(top, straps)),
        (f"Clock arrival at the registers, from the final database of {args.top_run} with the partition's views "
         f"of {args.port_run}", arrival_table(arrivals)),
        (f"Scan chains of the top's own registers, from the final DEF of {args.top_run}",
         chain_table(top_own)),
        (f"Scan chains through each partition p, from the final DEFs of {both}",
         partition_chain_table(port_chains, top_port)),
        (f"Scan chains by level, from the final DEFs of {both}",
         table(["chains", "count", "flops each", "flops in all", "inverted"],
               [chain_summary(top_own, "top's own"), chain_summary(port_chains, "each partition"),
                chain_summary(top_port, "through the partitions")])),
        (f"Memory macros, from the final DEFs of {both}", macros),
    ]
    text = "\n\n".join(f"{title}:\n\n{body}" for title, body in sections) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f".. Written by scripts/integration_figures.py (make integration-figures)\n\n{text}")
    if args.update:
        try:
            update_document(args.update, sections)
        except (OSError, FigureError) as error:
            print(f"integration_figures: FAIL {error}", file=sys.stderr)
            return 1
    if totals["fakeram_256x128"]:
        print(f"integration_figures: note: {totals['fakeram_256x128']} instances of the withdrawn fakeram_256x128",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
