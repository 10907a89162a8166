#!/usr/bin/env python3
# ECO route splice

import argparse
import os
import re
import sys
from collections import Counter

WIRE_LAYERS = ("M2", "M3", "M4", "M5")
VIA_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SECTION = re.compile(r"^(SPECIALNETS|NETS) (\d+) ;[ \t]*$", re.M)
RECORD_START = re.compile(r"^\s*- \S")


class SpliceError(Exception):
    pass


class Net:
    def __init__(self, name, text, start, end, special):
        self.name = name
        self.text = text
        self.start = start
        self.end = end
        self.special = special
        self.connections = Counter()
        self.routing = None

    def parse(self, where):
        try:
            self.read_tokens(where)
        except (ValueError, IndexError):
            raise SpliceError(f"{where}: net {self.name}: unread record '{self.text[:80]}'")

    def read_tokens(self, where):
        tokens = self.text.split()
        if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
            raise SpliceError(f"{where}: net record '{self.text[:60]}' is not closed by ';'")
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections[tuple(tokens[index + 1:close])] += 1
            index = close + 1
        if tokens[index] not in ("+", ";"):
            raise SpliceError(f"{where}: net {self.name}: unread token '{tokens[index]}'")
        if self.special:
            return
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", self.text)
        if match:
            line_start = self.text.rfind("\n", 0, match.start()) + 1
            if not self.text[line_start:match.start()].strip():
                self.routing = self.text[line_start:]
            else:
                self.routing = "      " + self.text[match.start():]


# Nets of one section, by name, with their byte spans in the file's text
def read_section(text, keyword, where):
    found = [match for match in SECTION.finditer(text) if match.group(1) == keyword]
    if len(found) != 1:
        raise SpliceError(f"{where}: {len(found)} {keyword} sections")
    header = found[0]
    end = re.compile(rf"^END {keyword}[ \t]*$", re.M).search(text, header.end())
    if not end:
        raise SpliceError(f"{where}: {keyword} has no END {keyword}")
    nets = {}
    position = header.end() + 1
    record_start = None
    for line in text[header.end() + 1:end.start()].splitlines(keepends=True):
        if record_start is None:
            if not line.strip():
                position += len(line)
                continue
            if not RECORD_START.match(line):
                raise SpliceError(f"{where}: {keyword}: unread line '{line.strip()[:80]}'")
            record_start = position
        position += len(line)
        words = line.split()
        if words and words[-1] == ";":
            record = text[record_start:position]
            name = record.split()[1]
            if name in nets:
                raise SpliceError(f"{where}: net {name} is listed twice")
            net = Net(name, record, record_start, position, keyword == "SPECIALNETS")
            net.parse(where)
            nets[name] = net
            record_start = None
    if record_start is not None:
        raise SpliceError(f"{where}: {keyword} ends inside the record at '{text[record_start:record_start + 60]}'")
    if len(nets) != int(header.group(2)):
        raise SpliceError(f"{where}: {keyword} holds {len(nets)} nets, its header says {header.group(2)}")
    return nets, header.start(), end.end()


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    nets, nets_start, nets_end = read_section(text, "NETS", path)
    special = {}
    if re.search(r"^SPECIALNETS ", text, re.M):
        special, _, _ = read_section(text, "SPECIALNETS", path)
    return text, nets, special, (nets_start, nets_end)


# Layers of each via that the DEF defines, and of the technology LEF's vias
def read_vias(texts, lef_paths):
    vias = {}
    for text in texts:
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        if not section:
            continue
        for record in re.findall(r"^\s*- (.*?);", section.group(1), re.M | re.S):
            words = record.split()
            layers = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers.update(words[at + 1:at + 4])
            for at, word in enumerate(words):
                if word == "RECT":
                    layers.add(words[at + 1])
            if not layers:
                raise SpliceError(f"via {words[0]} in a VIAS section has no layers")
            vias[words[0]] = layers
    for path in lef_paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SpliceError(f"cannot read {path}: {error.strerror}")
        with handle:
            via = None
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    vias[via] = set()
                elif via and len(words) == 2 and words[0] == "END" and words[1] == via:
                    via = None
                elif via and words and words[0] == "LAYER":
                    vias[via].add(words[1])
    return vias


# Wire length per layer in DEF units, via counts by name, the layers that carry wire or patches, and the vias used
def measure(net, vias, where):
    lengths = Counter()
    via_counts = Counter()
    wire_layers = set()
    tokens = net.routing.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = last = None
    virtual = False
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING_KEYWORDS or token == "NEW":
            if index + 1 >= len(tokens):
                raise SpliceError(f"{where}: net {net.name}: routing ends after {token}")
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token in ("+", ";", "TAPER"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "RECT":
            if tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"] or layer is None:
                raise SpliceError(f"{where}: net {net.name}: unread RECT")
            wire_layers.add(layer)
            index += 7
        elif token == "(":
            if ")" not in tokens[index:index + 5]:
                raise SpliceError(f"{where}: net {net.name}: unclosed point")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or layer is None:
                raise SpliceError(f"{where}: net {net.name}: unread point ( {' '.join(values)} )")
            try:
                point = [last[axis] if value == "*" and last else int(value) for axis, value in enumerate(values[:2])]
            except ValueError:
                raise SpliceError(f"{where}: net {net.name}: unread point ( {' '.join(values)} )")
            if last and not virtual:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                wire_layers.add(layer)
            last = point
            virtual = False
            index = close + 1
        elif token in vias:
            others = [name for name in vias[token] if name != layer and not name.startswith("V")]
            if layer not in vias[token] or len(others) != 1:
                raise SpliceError(f"{where}: net {net.name}: via {token} does not sit on {layer}")
            via_counts[token] += 1
            layer = others[0]
            index += 1
        else:
            raise SpliceError(f"{where}: net {net.name}: unread routing token '{token}'"
                              + ("" if vias else "; give the technology LEF with --lef for its vias"))
    return lengths, via_counts, wire_layers


def read_names(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    names = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if len(words) != 1:
            raise SpliceError(f"{path}: unread line '{line}'")
        names.append(words[0])
    if not names:
        raise SpliceError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise SpliceError(f"{path} lists a net twice")
    return names


def splice(args):
    listed = read_names(args.nets)
    print(f"eco_splice: {len(listed)} listed nets")
    base_text, base_nets, base_special, (nets_start, nets_end) = read_def(args.base)
    print(f"eco_splice: base {args.base}, {len(base_nets)} nets and {len(base_special)} special nets")
    routed_text, routed_nets, routed_special, _ = read_def(args.routed)
    print(f"eco_splice: routed {args.routed}, {len(routed_nets)} nets and {len(routed_special)} special nets")
    vias = read_vias([base_text, routed_text], args.lef)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base_text, re.M)
    if not units:
        raise SpliceError(f"{args.base} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    faults = []

    # Every net has the same connections in both files, special or not
    base_all = {**base_special, **base_nets}
    routed_all = {**routed_special, **routed_nets}
    if len(base_all) != len(base_nets) + len(base_special):
        faults.append(f"{args.base} has a net both in NETS and SPECIALNETS")
    listed_set = set(listed)
    for name in sorted(set(base_all) | set(routed_all)):
        if name in listed_set:
            continue
        if name not in routed_all:
            faults.append(f"net {name} is not in {args.routed}")
        elif name not in base_all:
            faults.append(f"net {name} of {args.routed} is not in {args.base}")
        elif base_all[name].connections != routed_all[name].connections:
            gone = base_all[name].connections - routed_all[name].connections
            new = routed_all[name].connections - base_all[name].connections
            faults.append(f"net {name} is not listed and its connections differ: "
                          f"{' '.join('(' + ' '.join(c) + ')' for c in gone) or 'none'} only in {args.base}, "
                          f"{' '.join('(' + ' '.join(c) + ')' for c in new) or 'none'} only in {args.routed}")

    # Listed nets: regular in both, unrouted in the base, routed on M2 to M5 and V1 to V4
    totals = Counter()
    via_totals = Counter()
    spliced = {}
    for name in listed:
        if name not in base_nets:
            faults.append(f"listed net {name} is not among the nets of {args.base}")
            continue
        base = base_nets[name]
        if base.routing is not None:
            faults.append(f"listed net {name} has wiring in {args.base}")
        if name not in routed_nets:
            faults.append(f"listed net {name} is not among the nets of {args.routed}")
            continue
        routed = routed_nets[name]
        if base.connections != routed.connections:
            faults.append(f"listed net {name} has other connections in {args.routed}")
        terminals = sum(base.connections.values())
        if routed.routing is None:
            if terminals >= 2:
                faults.append(f"listed net {name} has no routing in {args.routed}")
            else:
                print(f"eco_splice: {name}: {terminals} terminal, nothing to route")
            continue
        lengths, via_counts, wire_layers = measure(routed, vias, args.routed)
        wrong = sorted(layer for layer in wire_layers if layer not in WIRE_LAYERS)
        wrong_vias = sorted(via for via in via_counts if not vias[via] <= set(VIA_LAYERS))
        if wrong:
            faults.append(f"listed net {name} has wire on {', '.join(wrong)}")
        if wrong_vias:
            faults.append(f"listed net {name} has vias {', '.join(wrong_vias)} "
                          f"through {', '.join(sorted(set().union(*(vias[via] for via in wrong_vias)) - set(VIA_LAYERS)))}")
        totals.update(lengths)
        via_totals.update(via_counts)
        spliced[name] = (base, routed, lengths, via_counts)

    if faults:
        for fault in faults:
            print(f"eco_splice: FAIL {fault}", file=sys.stderr)
        raise SpliceError(f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}, so {args.out} is not written")

    # Base text with the listed nets' routing put in
    pieces = []
    at = 0
    for base, routed, _, _ in sorted(spliced.values(), key=lambda entry: entry[0].start):
        head = base.text.rstrip()
        if not head.endswith(";"):
            raise SpliceError(f"{args.base}: net {base.name} does not end with ';'")
        pieces.append(base_text[at:base.start])
        pieces.append(head[:-1].rstrip() + "\n" + routed.routing)
        at = base.end
    pieces.append(base_text[at:])
    out_text = "".join(pieces)

    # Read the result back: every net but the listed ones byte for byte as in the base
    out_nets, out_start, _ = read_section(out_text, "NETS", args.out)
    if base_text[:nets_start] != out_text[:out_start]:
        raise SpliceError(f"{args.out}: the text ahead of NETS differs from the base")
    for name, net in base_nets.items():
        if name not in spliced and out_nets[name].text != net.text:
            raise SpliceError(f"{args.out}: net {name} differs from the base")
        if name in spliced and out_nets[name].routing != spliced[name][1].routing:
            raise SpliceError(f"{args.out}: net {name} lost its routing")
    if base_text[nets_end:] != out_text[len(out_text) - (len(base_text) - nets_end):]:
        raise SpliceError(f"{args.out}: the text after NETS differs from the base")

    with open(args.out, "w") as handle:
        handle.write(out_text)

    print(f"eco_splice: {len(spliced)} nets spliced into {args.out}")
    print("eco_splice: net " + " ".join(f"{layer}_um" for layer in WIRE_LAYERS) + " vias")
    for name, (_, _, lengths, via_counts) in sorted(spliced.items()):
        print(f"eco_splice: {name} " + " ".join(f"{lengths[layer] / units:.3f}" for layer in WIRE_LAYERS)
              + " " + ",".join(f"{via}:{count}" for via, count in sorted(via_counts.items())))
    print("eco_splice: total " + " ".join(f"{totals[layer] / units:.3f}" for layer in WIRE_LAYERS)
          + " " + ",".join(f"{via}:{count}" for via, count in sorted(via_totals.items())))


def main():
    parser = argparse.ArgumentParser(description="Put the routing of the listed nets from the routed DEF into the base DEF.")
    parser.add_argument("--base", required=True, help="patched DEF whose listed nets have no wiring")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--nets", required=True, help="file of the listed nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias the routing uses, the technology LEF")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        splice(args)
    except SpliceError as error:
        print(f"eco_splice: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
