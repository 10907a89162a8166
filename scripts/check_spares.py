#!/usr/bin/env python3
# Spare-cell clusters

import argparse
import json
import math
import os
import re
import sys

ROLES = {
    "inv0": "INVx1_ASAP7_75t_R",
    "inv1": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
    "icg": "ICGx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
LOGIC = ("inv0", "inv1", "buf", "nand2", "nor2", "and2", "or2", "xor2", "aoi22", "oai22")
FLOPS = ("flop0", "flop1")
FREE_OUTPUTS = [(role, "Y") for role in LOGIC] + [("icg", "GCLK"), ("tiehi", "H")]
SPARE = re.compile(r"spare_(\d+)_(\w+)$")

REACH_UM = 25.0
STRIP_PITCH_UM = 35.0
CORE_SHARE_MAX = 0.01

KIT_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
NOT_OWN = ("TAPCELL", "DECAP", "FILLER")
PARTITION = "pgv_port"
STRIP_REGION = "north_strip"
TRACE_DEPTH = 64
ROTATED = ("E", "W", "FE", "FW")
NET_KINDS = ("new", "tapped", "loads moved", "loads removed")
METAL = re.compile(r"[MV]\d+$")


class Unreadable(Exception):
    pass


def field(path, where, entry, key, kind):
    if not isinstance(entry, dict) or key not in entry:
        raise Unreadable(f"{path}: {where} has no \"{key}\"")
    value = entry[key]
    if not isinstance(value, kind) or (kind is int and isinstance(value, bool)):
        raise Unreadable(f"{path}: \"{key}\" of {where} is not a {kind.__name__}")
    return value


# The ECO's list of used spares and changed nets, as written; the layout is held to it in Level
class EcoList:

    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        try:
            data = json.loads(text)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path} is no JSON ({error.msg} at line {error.lineno})")
        self.start = field(path, "the list", data, "start", str)
        self.spares = []
        for index, entry in enumerate(field(path, "the list", data, "spares", list)):
            where = f"spare entry {index + 1}"
            pins = field(path, where, entry, "pins", dict)
            for pin, net in pins.items():
                if net is not None and not isinstance(net, str):
                    raise Unreadable(f"{path}: pin {pin} of {where} names no net")
            self.spares.append({"instance": field(path, where, entry, "instance", str),
                                "cluster": field(path, where, entry, "cluster", int),
                                "master": field(path, where, entry, "master", str),
                                "function": field(path, where, entry, "function", str),
                                "pins": pins})
        self.nets = []
        for index, entry in enumerate(field(path, "the list", data, "nets", list)):
            where = f"net entry {index + 1}"
            layers = field(path, where, entry, "start_layers", list)
            if not all(isinstance(layer, str) for layer in layers):
                raise Unreadable(f"{path}: \"start_layers\" of {where} holds a value that is no layer name")
            self.nets.append({"name": field(path, where, entry, "name", str),
                              "kind": field(path, where, entry, "kind", str), "start_layers": layers})
        self.changed = {entry["name"] for entry in self.nets}


# Read sizes, classes and pin directions of the LEF macros, and the sizes of the sites
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        macro = pin = site = None
        properties = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
            elif properties:
                continue
            elif words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"size": None, "class": None, "pins": {}}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and pin is None and (macro or site):
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                if not match:
                    raise Unreadable(f"{path}: unparsed SIZE of {macro or site}: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
            elif macro is None:
                if words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif words[0] == "CLASS" and pin is None and len(words) > 1:
                masters[macro]["class"] = words[1].rstrip(";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                masters[macro]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    return (int(match.group(1)), match.group(2)) if match else (None, None)


def statements(body):
    return re.findall(r"^\s*-\s+(\S+)(.*?);[ \t]*$", body, re.S | re.M)


# The parts of a DEF that the check reads, in microns
class Layout:

    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not design or not units:
            raise Unreadable(f"{path} has no DESIGN or UNITS line")
        self.design = design.group(1)
        self.scale = float(units.group(1))
        self.read_rows(text)
        self.read_components(text)
        self.read_pins(text)
        self.read_nets(text)
        self.read_regions(text)

    def um(self, value):
        return int(value) / self.scale

    def read_rows(self, text):
        self.rows = []
        row = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+"
                         r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
        for line in re.findall(r"^ROW\s.*$", text, re.M):
            match = row.match(line)
            if not match:
                raise Unreadable(f"{self.path}: unparsed row: {line}")
            site, x, y, columns, lines, step_x, step_y = match.groups()
            self.rows.append((site, self.um(x), self.um(y), int(columns), int(lines), self.um(step_x), self.um(step_y)))
        if not self.rows:
            raise Unreadable(f"{self.path} has no rows")

    def read_components(self, text):
        count, body = section(text, "COMPONENTS")
        if body is None:
            raise Unreadable(f"{self.path} has no COMPONENTS section")
        self.components = {}
        placed = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        for name, rest in statements(body):
            words = rest.split()
            if not words:
                raise Unreadable(f"{self.path}: component {name} has no master")
            place = placed.search(rest)
            if place:
                status, x, y, orient = place.group(1), self.um(place.group(2)), self.um(place.group(3)), place.group(4)
            elif re.search(r"\+\s+UNPLACED\b", rest) or not re.search(r"\+\s+(PLACED|FIXED|COVER)\b", rest):
                status, x, y, orient = "UNPLACED", None, None, None
            else:
                raise Unreadable(f"{self.path}: unparsed placement of {name}: {rest.strip()}")
            self.components[name] = (words[0], status, x, y, orient)
        if len(self.components) != count:
            raise Unreadable(f"{self.path}: COMPONENTS says {count}, {len(self.components)} read")

    def read_pins(self, text):
        count, body = section(text, "PINS")
        self.ports = {}
        for name, rest in statements(body or ""):
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
            if not direction:
                raise Unreadable(f"{self.path}: pin {name} has no direction")
            self.ports[name] = direction.group(1)
        if body is not None and len(self.ports) != count:
            raise Unreadable(f"{self.path}: PINS says {count}, {len(self.ports)} read")

    # Keep only each net's connections, which come ahead of its first option
    def read_nets(self, text):
        count, body = section(text, "NETS")
        if body is None:
            raise Unreadable(f"{self.path} has no NETS section")
        self.nets = {}
        self.net_of = {}
        read = 0
        for name, rest in statements(body):
            read += 1
            head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).strip()
            if leftover:
                raise Unreadable(f"{self.path}: unparsed connections of net {name}: {leftover[:80]}")
            self.nets[name] = terminals
            for terminal in terminals:
                self.net_of[terminal] = name
        if read != count:
            raise Unreadable(f"{self.path}: NETS says {count}, {read} read")

    def read_regions(self, text):
        self.regions = {}
        self.groups = {}
        count, body = section(text, "REGIONS")
        for name, rest in statements(body or ""):
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            self.regions[name] = [tuple(self.um(value) for value in box) for box in boxes]
        count, body = section(text, "GROUPS")
        for name, rest in statements(body or ""):
            words = rest.split()
            region = None
            if "REGION" in words:
                at = words.index("REGION")
                region = words[at + 1] if at + 1 < len(words) else None
                words = words[:at]
            self.groups[name] = (region, set(word for word in words if word != "+"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# One level's layout with the sizes and pin directions of its cells
class Level:

    def __init__(self, layout, masters, args, eco=None):
        self.layout = layout
        self.masters = masters
        self.args = args
        self.eco = eco
        self.used = {}
        self.components = layout.components
        missing = sorted({master for master, *_ in self.components.values() if master not in masters})
        if missing:
            more = " and more" if missing[5:] else ""
            raise Unreadable(f"{layout.path}: no LEF for {', '.join(missing[:5])}{more}")
        partitions = [x for master, status, x, y, orient in self.components.values() if master == PARTITION]
        self.top = bool(partitions)
        if self.top and None in partitions:
            raise Unreadable(f"{layout.path}: a partition is not placed")
        self.west_edge = min(partitions) if self.top else None
        self.findings = []

    def fail(self, text):
        self.findings.append(text)

    def master(self, inst):
        if inst not in self.components:
            raise Unreadable(f"{self.layout.path}: a net names {inst}, which is not among the components")
        return self.components[inst][0]

    def direction(self, terminal):
        inst, pin = terminal
        if inst == "PIN":
            if pin not in self.layout.ports:
                raise Unreadable(f"{self.layout.path}: a net names pin {pin}, which is not among the pins")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports[pin], "INOUT")
        pins = self.masters[self.master(inst)]["pins"]
        if pin not in pins:
            raise Unreadable(f"{self.layout.path}: {inst} ({self.master(inst)}) has no pin {pin} in its LEF")
        return pins[pin]

    def drivers(self, net):
        return [terminal for terminal in self.layout.nets.get(net, []) if self.direction(terminal) == "OUTPUT"]

    def loads(self, net):
        return [terminal for terminal in self.layout.nets.get(net, []) if self.direction(terminal) == "INPUT"]

    def net(self, inst, pin):
        return self.layout.net_of.get((inst, pin))

    def name(self, terminal):
        inst, pin = terminal
        return f"port {pin}" if inst == "PIN" else f"{inst} {pin} ({self.master(inst)})"

    def size(self, inst):
        master, status, x, y, orient = self.components[inst]
        width, height = self.masters[master]["size"]
        return (height, width) if orient in ROTATED else (width, height)

    def box(self, inst):
        master, status, x, y, orient = self.components[inst]
        width, height = self.size(inst)
        return x, y, x + width, y + height

    def core_area(self, sites):
        boxes = []
        for site, x, y, columns, lines, step_x, step_y in self.layout.rows:
            if site not in sites:
                raise Unreadable(f"{self.layout.path}: no LEF site {site}")
            width, height = sites[site]
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
        llx, lly = min(box[0] for box in boxes), min(box[1] for box in boxes)
        urx, ury = max(box[2] for box in boxes), max(box[3] for box in boxes)
        return (urx - llx) * (ury - lly)

    def source(self, net):
        if net is None:
            return None, "no net"
        drivers = self.drivers(net)
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        return drivers[0], None

    # Follow a pin back through buffers, inverter pairs and, for a clock, clock gates to a port
    def root(self, inst, pin, gates=False):
        net = self.net(inst, pin)
        inverted = False
        for _ in range(TRACE_DEPTH):
            driver, why = self.source(net)
            if driver is None:
                return None, why
            cell, output = driver
            if cell == "PIN":
                return (None, f"port {output} arrives inverted") if inverted else (output, None)
            master = self.master(cell)
            if is_buffer(master) or is_inverter(master):
                inverted ^= is_inverter(master)
                net = self.net(cell, "A")
            elif gates and master.startswith("ICG"):
                net = self.net(cell, "CLK")
            else:
                return None, f"net {net} is driven by {self.name(driver)}"
        return None, f"no port within {TRACE_DEPTH} stages"

    def clock(self, inst):
        return self.root(inst, "CLK", gates=True)[0]

    def scan_port(self, name, kind):
        return re.fullmatch(rf"{re.escape(kind)}\[\d+\]", name) is not None

    # Follow a scan input back through buffers and inverters to a scan flop or a scan input port
    def scan_source(self, inst):
        net = self.net(inst, "SI")
        for _ in range(TRACE_DEPTH):
            driver, why = self.source(net)
            if driver is None:
                return None, why
            cell, output = driver
            if cell == "PIN":
                if self.scan_port(output, self.args.scan_in):
                    return driver, None
                return None, f"net {net} comes from port {output}, not from a scan input"
            master = self.master(cell)
            if master.startswith("SDF") and output == "QN":
                return driver, None
            if is_buffer(master) or is_inverter(master):
                net = self.net(cell, "A")
            else:
                return None, f"net {net} is driven by {self.name(driver)}"
        return None, f"no scan link within {TRACE_DEPTH} stages"

    # Follow a scan output forward through buffers and inverters; return the scan inputs and the other loads,
    # and add to taps the nets that those other loads hang on
    def scan_sinks(self, net, depth=0, taps=None):
        sinks, strangers = [], []
        taps = set() if taps is None else taps
        loads = self.loads(net) if net else []
        if depth and not loads:
            strangers.append(f"net {net}, which drives nothing")
            taps.add(net)
        for terminal in loads:
            cell, pin = terminal
            if cell == "PIN":
                if self.scan_port(pin, self.args.scan_out):
                    sinks.append(terminal)
                else:
                    strangers.append(self.name(terminal))
                    taps.add(net)
                continue
            master = self.master(cell)
            if master.startswith("SDF") and pin == "SI":
                sinks.append(terminal)
            elif (is_buffer(master) or is_inverter(master)) and pin == "A" and depth < TRACE_DEPTH:
                more, others = self.scan_sinks(self.net(cell, "Y"), depth + 1, taps)
                sinks += more
                strangers += others
            else:
                strangers.append(self.name(terminal))
                taps.add(net)
        return sinks, strangers

    def clusters(self):
        found = {}
        for inst in self.components:
            if not inst.startswith("spare_"):
                continue
            match = SPARE.match(inst)
            if not match or match.group(2) not in ROLES:
                self.fail(f"{inst} is no role of a cluster")
                continue
            found.setdefault(int(match.group(1)), {})[match.group(2)] = inst
        return found

    # Check roles, masters and status, then the two abutting rows; return the box and whether it is complete
    def shape(self, number, cells):
        complete = True
        for role, wanted in ROLES.items():
            inst = cells.get(role)
            if inst is None:
                self.fail(f"cluster {number}: spare_{number}_{role} is missing")
                complete = False
                continue
            master, status = self.components[inst][:2]
            if master != wanted:
                self.fail(f"cluster {number}: {inst} is a {master}, not a {wanted}")
                complete = False
            if status != "FIXED":
                self.fail(f"cluster {number}: {inst} is {status}, not FIXED")
                complete = False
        placed = [inst for inst in cells.values() if self.components[inst][2] is not None]
        if not placed:
            return None, False

        # Two rows, one cell high apart
        rows = {}
        for inst in placed:
            rows.setdefault(round(self.components[inst][3], 4), []).append(inst)
        heights = {round(self.size(inst)[1], 4) for inst in placed}
        levels = sorted(rows)
        if len(levels) != 2 or len(heights) != 1 or abs(levels[1] - levels[0] - heights.pop()) > 1e-3:
            self.fail(f"cluster {number}: cells on rows at y = {', '.join(f'{level:.3f}' for level in levels)} um, "
                      "not on two adjacent rows")
            complete = False

        # Each row one run of abutting cells, the runs side by side
        spans = []
        for level in levels:
            run = sorted(rows[level], key=lambda inst: self.components[inst][2])
            for left, right in zip(run, run[1:]):
                gap = self.box(right)[0] - self.box(left)[2]
                if abs(gap) > 1e-3:
                    self.fail(f"cluster {number}: {left} and {right} do not abut ({gap:+.3f} um)")
                    complete = False
            spans.append((self.box(run[0])[0], self.box(run[-1])[2]))
        if len(spans) == 2 and min(span[1] for span in spans) <= max(span[0] for span in spans):
            self.fail(f"cluster {number}: its two rows do not overlap in x")
            complete = False

        boxes = [self.box(inst) for inst in placed]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        return box, complete

    def present(self, cells, role):
        inst = cells.get(role)
        return inst if inst is not None and self.components[inst][0] == ROLES[role] else None

    def tied_pins(self):
        tied = [(role, pin) for role in LOGIC
                for pin, way in self.masters[ROLES[role]]["pins"].items() if way == "INPUT"]
        return tied + [(role, "D") for role in FLOPS] + [("icg", pin) for pin in ("CLK", "ENA", "SE")]

    # Check the zero net's driver, and the tied inputs and free outputs of the spares that no fix uses
    def ties(self, number, cells):
        zero = f"spare_{number}_zero"
        if zero not in self.layout.nets:
            self.fail(f"cluster {number}: no net {zero}")
        else:
            drivers = self.drivers(zero)
            if drivers != [(f"spare_{number}_tielo", "L")]:
                self.fail(f"cluster {number}: {zero} is driven by {', '.join(map(self.name, drivers)) or 'nothing'}, "
                          f"not by spare_{number}_tielo L")

        for role, pin in self.tied_pins():
            inst = self.present(cells, role)
            net = inst and self.net(inst, pin)
            if inst and inst not in self.used and net != zero:
                self.fail(f"cluster {number}: {inst} {pin} is on {f'net {net}' if net else 'no net'}, not on {zero}")

        # Leave the TIEHI net to eco_ties when there is a list
        for role, pin in FREE_OUTPUTS:
            inst = self.present(cells, role)
            if inst in self.used or (self.eco and role == "tiehi"):
                continue
            loads = self.loads(self.net(inst, pin)) if inst and self.net(inst, pin) else []
            if loads:
                self.fail(f"cluster {number}: {inst} {pin} drives {self.name(loads[0])}"
                          + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))

    # Check each flop's clock, scan enable and the two ends of its scan link
    def flops(self, number, cells, box):
        west = self.top and box is not None and centre(box)[0] < self.west_edge
        for role in FLOPS:
            inst = self.present(cells, role)
            if not inst:
                continue
            clock = self.args.fabric_clock if west and role == "flop0" else self.args.core_clock
            root, why = self.root(inst, "CLK", gates=True)
            if root != clock:
                self.fail(f"cluster {number}: {inst} CLK reaches {f'port {root}' if root else f'no port ({why})'}, "
                          f"not {clock}")
            root, why = self.root(inst, "SE")
            if root != self.args.scan_enable:
                self.fail(f"cluster {number}: {inst} SE reaches {f'port {root}' if root else f'no port ({why})'}, "
                          f"not {self.args.scan_enable}")

            source, why = self.scan_source(inst)
            if source is None:
                self.fail(f"cluster {number}: {inst} SI is on no scan link ({why})")
            elif source[0] != "PIN" and self.clock(source[0]) != clock:
                self.fail(f"cluster {number}: {inst} follows {source[0]}, of another clock, in its chain")
            taps = set()
            sinks, strangers = self.scan_sinks(self.net(inst, "QN"), taps=taps)
            if strangers and inst not in self.used:
                self.fail(f"cluster {number}: {inst} QN drives {strangers[0]}, which is no scan link"
                          + (f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
            elif len(sinks) != 1:
                self.fail(f"cluster {number}: {inst} QN reaches {len(sinks)} scan inputs, not one")
            for cell, pin in sinks:
                if cell != "PIN" and self.clock(cell) != clock:
                    self.fail(f"cluster {number}: {inst} is followed by {cell}, of another clock, in its chain")
            if inst in self.used:
                for net in sorted(taps - self.eco.changed):
                    self.fail(f"cluster {number}: {inst} QN drives loads on net {net} beside its scan link, "
                              "and the ECO list does not name that net as changed")

    # Take the listed spares that the clusters hold; a listed cell that is no spare, or is listed twice, fails
    def take_list(self, found):
        spares = {inst for cells in found.values() for inst in cells.values()}
        for entry in self.eco.spares:
            inst = entry["instance"]
            if inst in self.used:
                self.fail(f"the ECO list names {inst} more than once")
            elif inst not in spares:
                what = "not in the layout"
                if inst in self.components:
                    what = f"a {self.components[inst][0]} outside the clusters"
                self.fail(f"the ECO list names {inst}, which is no spare cell ({what})")
            else:
                self.used[inst] = entry

        names = [entry["name"] for entry in self.eco.nets]
        for name in sorted({name for name in names if names.count(name) > 1}):
            self.fail(f"the ECO list names net {name} more than once")
        for entry in self.eco.nets:
            name, kind, layers = entry["name"], entry["kind"], entry["start_layers"]
            if name not in self.layout.nets:
                self.fail(f"the ECO list names net {name}, which the layout does not have")
            if not kind or any(part not in NET_KINDS for part in kind.split(" and ")):
                self.fail(f"the ECO list gives net {name} the kind '{kind}', not one or more of {', '.join(NET_KINDS)}")
            unknown = [layer for layer in layers if not METAL.match(layer)]
            if unknown:
                self.fail(f"the ECO list gives net {name} start layers {', '.join(unknown)}, which are no metal or via layers")
            if kind == "new" and layers:
                self.fail(f"the ECO list gives the new net {name} start layers {', '.join(layers)}")

    # Hold each used spare to the list, pin by pin, and each net that a pin moved onto or off to the changed nets
    def held_to_list(self):
        tied = set(self.tied_pins())
        for inst, entry in self.used.items():
            match = SPARE.match(inst)
            number, role = int(match.group(1)), match.group(2)
            master = self.components[inst][0]
            zero = f"spare_{number}_zero"
            if entry["cluster"] != number:
                self.fail(f"the ECO list puts {inst} in cluster {entry['cluster']}, not {number}")
            if entry["master"] != master:
                self.fail(f"the ECO list gives {inst} as {entry['master']}, and the layout has {master}")

            signal = {pin: way for pin, way in self.masters[master]["pins"].items() if way in ("INPUT", "OUTPUT")}
            listed = entry["pins"]
            for pin in sorted(set(listed) - set(signal)):
                self.fail(f"the ECO list gives {inst} a pin {pin}, which {master} has no signal pin of")
            for pin in sorted(set(signal) - set(listed)):
                self.fail(f"{inst} {pin} is missing from the ECO list")

            for pin in sorted(set(signal) & set(listed)):
                net = self.net(inst, pin)
                if net != listed[pin]:
                    self.fail(f"{inst} {pin} is on {f'net {net}' if net else 'no net'}, "
                              f"and the ECO list gives {f'net {listed[pin]}' if listed[pin] else 'no net'}")
                elif net is None and signal[pin] == "INPUT":
                    self.fail(f"{inst} {pin} is on no net, so the input floats")
                elif (role, pin) in tied and net != zero:
                    for name, how in ((zero, "left"), (net, "moved onto")):
                        if name not in self.eco.changed:
                            self.fail(f"{inst} {pin} {how} {name}, which the ECO list does not name as changed")
                elif net and (role, pin) in FREE_OUTPUTS and role != "tiehi" and net not in self.eco.changed:
                    self.fail(f"{inst} {pin} drives {net}, which the ECO list does not name as changed")

            # A metal-only ECO leaves a flop's clock tree and scan enable tree alone
            if role in FLOPS:
                for pin, what in (("CLK", "clock"), ("SE", "scan enable")):
                    net = self.net(inst, pin)
                    if net in self.eco.changed:
                        self.fail(f"{inst} {pin} is on {net}, which the ECO list names as changed, "
                                  f"so the ECO changed the flop's {what}")

    # Let the zero net lose loads but drive only its own cluster's spares, and the TIEHI net drive the ECO's inputs
    def eco_ties(self, number, cells):
        zero, one = f"spare_{number}_zero", f"spare_{number}_one"
        strangers = [terminal for terminal in self.loads(zero) if terminal[0] == "PIN"
                     or not SPARE.match(terminal[0]) or int(SPARE.match(terminal[0]).group(1)) != number]
        if strangers:
            self.fail(f"cluster {number}: {zero} drives {self.name(strangers[0])}"
                      + (f" and {len(strangers) - 1} more" if len(strangers) > 1 else "")
                      + ", which is no input of the cluster's spares")

        tiehi = self.present(cells, "tiehi")
        net = tiehi and self.net(tiehi, "H")
        loads = self.loads(net) if net else []
        if not loads:
            return
        if net != one:
            self.fail(f"cluster {number}: {tiehi} H drives {self.name(loads[0])} on net {net}, not on {one}")
        elif one not in self.eco.changed:
            self.fail(f"cluster {number}: {one} drives {self.name(loads[0])}"
                      + (f" and {len(loads) - 1} more" if len(loads) > 1 else "")
                      + ", and the ECO list does not name it as changed")
        drivers = self.drivers(net)
        if drivers != [(tiehi, "H")]:
            self.fail(f"cluster {number}: {net} is driven by {', '.join(map(self.name, drivers))}, "
                      f"not by {tiehi} H alone")

    # Collect the centres of the own logic's placed cells
    def own_cells(self):
        skipped = set()
        if self.top:
            members = [cells for region, cells in self.layout.groups.values() if region == STRIP_REGION]
            if not self.layout.regions.get(STRIP_REGION) or not members:
                self.fail(f"no {STRIP_REGION} region with its group, so the strip's cells cannot be left out")
            for cells in members:
                skipped |= cells

        centres, unplaced = [], []
        for inst, (master, status, x, y, orient) in self.components.items():
            if inst.startswith("spare_") or inst in skipped or master.startswith(NOT_OWN):
                continue
            if self.masters[master]["class"] == "BLOCK" or master == PARTITION:
                continue
            if x is None:
                unplaced.append(inst)
                continue
            width, height = self.size(inst)
            centres.append((inst, x + width / 2, y + height / 2))

        if unplaced:
            self.fail(f"{len(unplaced)} cells of the own logic are not placed (such as {unplaced[0]}), "
                      "so their distance to a cluster cannot be measured")
        if not centres and not unplaced:
            self.fail("no cells of the own logic")
        return centres

    # Find the cell farthest from its nearest box, and count the cells beyond reach
    def farthest(self, centres, boxes):
        worst, worst_cell, beyond = 0.0, None, 0
        for inst, centre_x, centre_y in centres:
            nearest = min(max(llx - centre_x, 0.0, centre_x - urx) + max(lly - centre_y, 0.0, centre_y - ury)
                          for llx, lly, urx, ury in boxes)
            beyond += nearest > REACH_UM
            if nearest > worst:
                worst, worst_cell = nearest, inst
        return worst, worst_cell, beyond

    # Measure every own-logic cell's centre to the nearest complete cluster; return the count and the farthest
    def reach(self, boxes):
        centres = self.own_cells()
        worst, worst_cell, beyond = self.farthest(centres, boxes)
        if beyond:
            self.fail(f"cell {worst_cell} is {worst:.2f} um from the nearest cluster, over {REACH_UM:g} um "
                      f"({beyond} cells beyond)")
        return len(centres), worst, worst_cell

    # Space the clusters below the partitions' south edge, west to east, centre to centre
    def strip(self, boxes):
        south = min(y for master, status, x, y, orient in self.components.values() if master == PARTITION)
        centres = sorted(centre(box) for box in boxes if box[3] <= south + 1e-3)
        if len(centres) < 2:
            self.fail(f"{len(centres)} clusters in the south strip, below y = {south:.2f} um, so no spacing to measure")
            return len(centres), None
        widest = 0.0
        for west, east in zip(centres, centres[1:]):
            spacing = math.dist(west, east)
            widest = max(widest, spacing)
            if spacing > STRIP_PITCH_UM:
                self.fail(f"south strip clusters at ({west[0]:.2f}, {west[1]:.2f}) and ({east[0]:.2f}, {east[1]:.2f}) "
                          f"are {spacing:.2f} um apart, over {STRIP_PITCH_UM:g} um")
        return len(centres), widest


def check_level(path, masters, sites, args, eco=None):
    print(f"check_spares: reading {path}")
    level = Level(Layout(path), masters, args, eco)
    design = level.layout.design

    # Clusters
    found = level.clusters()
    if not found:
        level.fail("no spare cells")
    if eco:
        level.take_list(found)
    placed, boxes = {}, {}
    for number in sorted(found):
        box, complete = level.shape(number, found[number])
        level.ties(number, found[number])
        level.flops(number, found[number], box)
        if eco:
            level.eco_ties(number, found[number])
        if box is not None:
            placed[number] = box
        if complete:
            boxes[number] = box
    if not eco:
        print(f"check_spares: {design}: {len(found)} clusters, {len(boxes)} complete")

    # Used spares against the list
    in_use = sorted({int(SPARE.match(inst).group(1)) for inst in level.used})
    complete = {number: box for number, box in boxes.items() if number not in in_use}
    if eco:
        level.held_to_list()
        print(f"check_spares: {design}: ECO list {eco.path}, from {eco.start}: {len(level.used)} spares in use, "
              f"{len(eco.nets)} changed nets")
        for inst, entry in sorted(level.used.items()):
            pins = ", ".join(f"{pin} {net or '(none)'}" for pin, net in sorted(entry["pins"].items()))
            print(f"check_spares: {design}: {inst} ({entry['function']}): {pins}")
        print(f"check_spares: {design}: {len(found)} clusters, {len(complete)} complete, "
              f"{len(in_use)} no longer complete ({', '.join(map(str, in_use)) or 'none'})")

    # Area against the core
    spares = [inst for inst in level.components if inst.startswith("spare_")]
    area = sum(level.size(inst)[0] * level.size(inst)[1] for inst in spares)
    core = level.core_area(sites)
    if area / core > CORE_SHARE_MAX:
        level.fail(f"the spare cells take {area:.2f} um2, {100 * area / core:.2f}% of the core, "
                   f"over {100 * CORE_SHARE_MAX:g}%")
    print(f"check_spares: {design}: {len(spares)} spare cells, {area:.2f} um2, "
          f"{100 * area / core:.3f}% of the {core:,.1f} um2 core")

    # Reach, which an ECO's used clusters may break, so it is only reported then
    if eco:
        centres = level.own_cells()
        for label, chosen in (("a complete cluster", complete), ("any cluster", placed)):
            if not chosen or not centres:
                print(f"check_spares: {design}: no distance to {label} measured, since there is none")
                continue
            worst, worst_cell, beyond = level.farthest(centres, list(chosen.values()))
            print(f"check_spares: {design}: {len(centres)} cells of the own logic, the farthest {worst:.2f} um "
                  f"from {label} ({worst_cell}), {beyond} beyond {REACH_UM:g} um")
        print(f"check_spares: {design}: reach is reported and not required with an ECO list, "
              "because a cluster that the ECO used is no longer complete")
    elif boxes:
        count, worst, worst_cell = level.reach(list(boxes.values()))
        if worst_cell:
            print(f"check_spares: {design}: {count} cells of the own logic, "
                  f"the farthest {worst:.2f} um from a cluster ({worst_cell})")
    else:
        level.fail("no complete cluster, so no cell is within reach of one")

    # Strip spacing, over the clusters that stand as placed
    if level.top and boxes:
        clusters, widest = level.strip(list(boxes.values()))
        if widest is not None:
            print(f"check_spares: {design}: {clusters} clusters in the south strip, at most {widest:.2f} um apart")

    for text in level.findings[:args.show]:
        print(f"check_spares: FAIL {design}: {text}")
    if len(level.findings) > args.show:
        print(f"check_spares: FAIL {design}: {len(level.findings) - args.show} more findings")
    return len(level.findings)


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of each level's layout.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a level's layout, once a level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and of the partition")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")))
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--fabric-clock", default="fabric_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--show", type=int, default=40, help="findings printed for each level")
    parser.add_argument("--eco-list", help="the ECO's list of used spares and changed nets, for its layout alone")
    args = parser.parse_args()

    if not args.platform:
        print("check_spares: FAIL neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEFs cannot be found")
        return 1
    if args.eco_list and len(args.defs) != 1:
        print(f"check_spares: FAIL an ECO list goes with one layout, the ECO's, and {len(args.defs)} were given")
        return 1
    findings = 0
    try:
        eco = EcoList(args.eco_list) if args.eco_list else None
        masters, sites = read_lefs([os.path.join(args.platform, "lef", name) for name in KIT_LEFS] + args.lef)
        for path in args.defs:
            findings += check_level(path, masters, sites, args, eco)
    except Unreadable as error:
        print(f"check_spares: FAIL {error}")
        return 1
    if findings:
        print(f"check_spares: FAIL, {findings} findings")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
