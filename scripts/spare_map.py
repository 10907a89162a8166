#!/usr/bin/env python3
# Spare cluster map

import argparse
import os
import re
import sys

ROLES = ("inv0", "inv1", "buf", "nand2", "nor2", "and2", "or2", "xor2", "aoi22", "oai22",
         "flop0", "flop1", "icg", "tielo", "tiehi")
FLOPS = ("flop0", "flop1")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
FILL = (("decap", "DECAP"), ("filler", "FILLER"))
KIT_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
ROTATED = ("E", "W", "FE", "FW")
TRACE_DEPTH = 64
EPSILON = 1e-6


class MapError(Exception):
    pass


# Sizes and signal pin directions of the LEF macros
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise MapError(f"cannot read {path}: {error.strerror}")
        with handle:
            macro = pin = None
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    masters[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    if len(words) != 4 or words[2] != "BY":
                        raise MapError(f"{path}: unparsed SIZE of {macro}: {line.strip()}")
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if masters[macro]["size"] is None:
                            raise MapError(f"{path}: macro {macro} has no SIZE")
                        macro = pin = None
    return masters


# Statements of one DEF section as token lists; the tokens of a net stop at its first option
def section_statements(handle, name, head_only=False):
    tokens, head = [], True
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            if tokens:
                raise MapError(f"section {name} ends inside a statement")
            return
        if head:
            for word in words:
                if head_only and word == "+":
                    head = False
                    break
                tokens.append(word)
        if words[-1] == ";":
            yield tokens
            tokens, head = [], True
    raise MapError(f"the file ends inside section {name}")


def read_def(path):
    layout = {"path": path, "design": None, "scale": None, "components": {}, "ports": {}, "nets": {}, "net_of": {}}
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise MapError(f"{path}: unparsed UNITS line: {line.strip()}")
                layout["scale"] = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                if layout["scale"] is None:
                    raise MapError(f"{path}: section {words[0]} comes before the UNITS line")
                counts[words[0]] = int(words[1])
                read_section(layout, handle, words[0])
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in counts:
            raise MapError(f"{path} has no {name} section")
    read = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["ports"]), "NETS": len(layout["nets"])}
    for name, count in counts.items():
        if read[name] != count:
            raise MapError(f"{path}: {name} says {count}, {read[name]} read")
    if layout["design"] is None:
        raise MapError(f"{path} has no DESIGN line")
    return layout


def read_section(layout, handle, name):
    scale = layout["scale"]
    for tokens in section_statements(handle, name, head_only=(name == "NETS")):
        if tokens[0] != "-" or len(tokens) < (3 if name == "COMPONENTS" else 2):
            raise MapError(f"{layout['path']}: unparsed statement in {name}: {' '.join(tokens[:8])}")
        if name == "COMPONENTS":
            inst, master = tokens[1], tokens[2]
            place = None
            for at, word in enumerate(tokens):
                if word in ("PLACED", "FIXED", "COVER"):
                    try:
                        x, y = int(tokens[at + 2]), int(tokens[at + 3])
                        orient = tokens[at + 5]
                    except (IndexError, ValueError):
                        raise MapError(f"{layout['path']}: unparsed placement of {inst}: {' '.join(tokens)}")
                    place = (x / scale, y / scale, orient)
            layout["components"][inst] = (master, place)
        elif name == "PINS":
            if "DIRECTION" not in tokens:
                raise MapError(f"{layout['path']}: pin {tokens[1]} has no direction")
            layout["ports"][tokens[1]] = tokens[tokens.index("DIRECTION") + 1]
        else:
            net, terminals, at = tokens[1], [], 2
            while at < len(tokens) and tokens[at] != ";":
                if tokens[at] != "(" or at + 3 >= len(tokens) or tokens[at + 3] != ")":
                    raise MapError(f"{layout['path']}: unparsed connection of net {net}: {' '.join(tokens[at:at + 4])}")
                terminal = (tokens[at + 1], tokens[at + 2])
                terminals.append(terminal)
                layout["net_of"][terminal] = net
                at += 4
            layout["nets"][net] = terminals


class Level:

    def __init__(self, layout, masters, partition):
        self.layout = layout
        self.masters = masters
        self.path = layout["path"]
        self.partitions = [inst for inst, (master, place) in layout["components"].items() if master == partition]

    def master(self, inst):
        if inst not in self.layout["components"]:
            raise MapError(f"{self.path}: a net names {inst}, which is not among the components")
        master = self.layout["components"][inst][0]
        if master not in self.masters:
            raise MapError(f"{self.path}: no LEF for {master} ({inst})")
        return master

    def box(self, inst):
        master = self.master(inst)
        place = self.layout["components"][inst][1]
        if place is None:
            raise MapError(f"{self.path}: {inst} is not placed")
        x, y, orient = place
        width, height = self.masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        return x, y, x + width, y + height

    def is_output(self, terminal):
        inst, pin = terminal
        if inst == "PIN":
            if pin not in self.layout["ports"]:
                raise MapError(f"{self.path}: a net names pin {pin}, which is not among the pins")
            return self.layout["ports"][pin] == "INPUT"
        pins = self.masters[self.master(inst)]["pins"]
        if pin not in pins:
            raise MapError(f"{self.path}: {inst} ({self.master(inst)}) has no pin {pin} in its LEF")
        return pins[pin]["direction"] == "OUTPUT"

    # Follow a clock pin back through buffers and inverters to its port
    def clock_of(self, inst):
        net = self.layout["net_of"].get((inst, "CLK"))
        where = f"{inst} CLK"
        inverted = False
        for _ in range(TRACE_DEPTH):
            if net is None:
                raise MapError(f"{self.path}: {where} is on no net")
            drivers = [terminal for terminal in self.layout["nets"][net] if self.is_output(terminal)]
            if len(drivers) != 1:
                raise MapError(f"{self.path}: net {net} behind {inst} CLK has {len(drivers)} drivers")
            cell, pin = drivers[0]
            if cell == "PIN":
                return f"{pin}, inverted" if inverted else pin
            master = self.master(cell)
            inputs = [name for name, info in self.masters[master]["pins"].items()
                      if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            if not master.startswith(("BUF", "HB", "INV", "CKINV")) or len(inputs) != 1:
                raise MapError(f"{self.path}: {inst} CLK is driven through {cell} ({master}), "
                               "which is no clock-tree buffer or inverter")
            inverted ^= master.startswith(("INV", "CKINV"))
            where = f"{cell} {inputs[0]}"
            net = self.layout["net_of"].get((cell, inputs[0]))
        raise MapError(f"{self.path}: {inst} CLK reaches no port within {TRACE_DEPTH} stages")

    def region(self, number, box):
        if not self.partitions:
            return "core"
        boxes = [self.box(inst) for inst in self.partitions]
        west, south, east = min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes)
        middle = (box[0] + box[2]) / 2
        if middle < west:
            return "west region"
        if middle > east:
            return "east margin"
        if box[3] <= south + EPSILON:
            return "south strip"
        raise MapError(f"{self.path}: cluster {number} at ({box[0]:.3f}, {box[1]:.3f}) stands in none of the "
                       "west region, the south strip and the east margin")

    def clusters(self):
        found = {}
        for inst in self.layout["components"]:
            if not inst.startswith("spare_"):
                continue
            match = SPARE.match(inst)
            if not match or match.group(2) not in ROLES:
                raise MapError(f"{self.path}: {inst} is no role of a spare cluster")
            found.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        if not found:
            raise MapError(f"{self.path} has no spare cells")
        rows = []
        for number in sorted(found):
            cells = found[number]
            missing = [f"spare_{number}_{role}" for role in ROLES if role not in cells]
            if missing:
                raise MapError(f"{self.path}: cluster {number} lacks {', '.join(missing)}")
            boxes = [self.box(inst) for inst in cells.values()]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            clocks = [self.clock_of(cells[role]) for role in FLOPS]
            rows.append((number, box, clocks, self.region(number, box)))
        return rows

    def fill(self):
        totals = {kind: [0, 0.0] for kind, prefix in FILL}
        for inst, (master, place) in self.layout["components"].items():
            for kind, prefix in FILL:
                if master.startswith(prefix):
                    width, height = self.masters[self.master(inst)]["size"]
                    totals[kind][0] += 1
                    totals[kind][1] += width * height
        return totals


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def cluster_map(level, source):
    design = level.layout["design"]
    clusters = level.clusters()
    lines = [f".. Generated by scripts/spare_map.py: spare clusters of {design}", "",
             f"Spare clusters of ``{design}`` in {source}, with the lower-left corner of each cluster's box:", ""]
    lines += table(["cluster", "x (um)", "y (um)", "flop0 clock", "flop1 clock", "region"],
                   [[number, f"{box[0]:.3f}", f"{box[1]:.3f}", f"``{clocks[0]}``", f"``{clocks[1]}``", region]
                    for number, box, clocks, region in clusters])
    return lines, len(clusters)


# One row for each level, and one for the block where a top holds the other level as its partitions
def fill_map(levels, fills, source, partition):
    by_design = {level.layout["design"]: totals for level, totals in zip(levels, fills)}
    rows = []
    for level, totals in zip(levels, fills):
        rows.append([f"``{level.layout['design']}``"] + [value for kind, _ in FILL for value in totals[kind]])
    for level, totals in zip(levels, fills):
        count = len(level.partitions)
        if count and partition in by_design:
            inner = by_design[partition]
            rows.append([f"block, with {count} partition{'s' if count > 1 else ''}"] + [
                totals[kind][field] + count * inner[kind][field] for kind, _ in FILL for field in (0, 1)])
    lines = [".. Generated by scripts/spare_map.py: decap and filler cells", "",
             f"Decap and filler cells in {source}:", ""]
    lines += table(["level", "decap cells", "decap area (um2)", "filler cells", "filler area (um2)"],
                   [[row[0], f"{row[1]:,}", f"{row[2]:,.1f}", f"{row[3]:,}", f"{row[4]:,.1f}"] for row in rows])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Print each level's spare clusters and fill as RST tables.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a level's final DEF, once a level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and of the partition")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")))
    parser.add_argument("--partition", default="pgv_port", help="master of the partitions at the top")
    parser.add_argument("--source", default="the final layouts", help="the run that the tables are read from")
    parser.add_argument("--tables", nargs="+", choices=("clusters", "fill"), default=["clusters", "fill"])
    parser.add_argument("--out", help="file for the tables, which otherwise go to standard output")
    args = parser.parse_args()

    if not args.platform:
        print("spare_map: FAIL neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEFs cannot be found",
              file=sys.stderr)
        return 1
    lines, levels, fills = [], [], []
    try:
        masters = read_lefs([os.path.join(args.platform, "lef", name) for name in KIT_LEFS] + args.lef)
        for path in args.defs:
            print(f"spare_map: reading {path}", file=sys.stderr)
            level = Level(read_def(path), masters, args.partition)
            cluster_lines, count = cluster_map(level, args.source)
            totals = level.fill()
            print(f"spare_map: {level.layout['design']}: {count} clusters, "
                  + ", ".join(f"{number:,} {kind} cells of {area:,.1f} um2" for kind, (number, area) in totals.items()),
                  file=sys.stderr)
            if "clusters" in args.tables:
                lines += ([""] if lines else []) + cluster_lines
            levels.append(level)
            fills.append(totals)
        if "fill" in args.tables:
            lines += ([""] if lines else []) + fill_map(levels, fills, args.source, args.partition)
    except MapError as error:
        print(f"spare_map: FAIL {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"spare_map: tables written to {args.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
