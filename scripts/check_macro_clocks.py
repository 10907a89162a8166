#!/usr/bin/env python3
# SRAM clocks through their wrappers' gates

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_classes import pin_directions  # noqa: E402

MACRO = "fakeram_256x64"
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


class Unreadable(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def is_buffer(master):
    return master.startswith("BUF")


def is_tie(master):
    return master.startswith("TIE")


def constant_bits(text):
    width, _, digits = text.partition("'")
    digits = digits.lstrip("sS")
    base, digits = digits[0].lower(), digits[1:].strip().replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in "ho":
        step = 4 if base == "h" else 3
        bits = "".join(character * step if character in "xz?" else format(int(character, 16), f"0{step}b")
                       for character in digits)
    else:
        bits = format(int(digits), "b") if digits.isdigit() else digits
    size = int(width) if width.strip() else len(bits)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return [("const", bit.replace("?", "z")) for bit in bits]


# One flat module: its ports, instances and the drivers and loads of every net
class Netlist:

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.module = None
        self.ended = False
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Unreadable(f"{path} can't be read ({error.strerror})")
        self.text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), self.text, flags=re.S)
        self.text = re.sub(r"//[^\n]*", "", self.text)
        self.tokens = self.scan()
        self.lookahead = next(self.tokens, None)
        self.parse()
        self.connect()

    # Tokens as (kind, text, offset), without white space
    def scan(self):
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.error(position, f"unexpected character {self.text[position]!r}")
            position = match.end()
            if match.lastgroup != "space":
                yield match.lastgroup, match.group(0), match.start()

    def error(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise Unreadable(f"{self.path} line {line}: {message}")

    def take(self, expected=None):
        token = self.lookahead
        if token is None:
            self.error(len(self.text), f"ends where {expected or 'more'} was due")
        if expected is not None and token[1] != expected:
            self.error(token[2], f"{token[1]!r} where {expected!r} was due")
        self.lookahead = next(self.tokens, None)
        return token

    def peek(self, text):
        return self.lookahead is not None and self.lookahead[1] == text

    def identifier(self):
        kind, text, offset = self.take()
        if kind == "escaped":
            return text[1:]
        if kind == "name":
            return text
        self.error(offset, f"{text!r} where a name was due")

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def parse(self):
        while self.lookahead is not None:
            kind, text, offset = self.lookahead
            if text == "module":
                if self.module:
                    self.error(offset, f"a second module after {self.module}; only flat netlists are read")
                self.take()
                self.module = self.identifier()
                self.skip_to(";")
            elif text == "endmodule":
                self.take()
                self.ended = True
            elif text in DECLARATIONS:
                self.declaration()
            elif text == "assign":
                self.assignment()
            elif kind in ("name", "escaped") and self.module:
                self.instance()
            else:
                self.error(offset, f"unparsed {text!r}")
        if not self.module:
            raise Unreadable(f"{self.path} holds no module")
        if not self.ended:
            raise Unreadable(f"{self.path} ends before endmodule")

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def declaration(self):
        kind = self.take()[1]
        width = self.range() if self.peek("[") else None
        while True:
            name = self.identifier()
            self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.peek(","):
                self.take()
                continue
            self.take(";")
            return

    def assignment(self):
        self.take("assign")
        offset = self.lookahead[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.error(offset, f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is None or target[0] != "net":
                self.error(offset, "assign to a constant")
            self.aliases.setdefault(target[1], []).append(source)

    def instance(self):
        offset = self.lookahead[2]
        master = self.identifier()
        if self.peek("#"):
            self.error(offset, f"parameters on {master}")
        name = self.identifier()
        if name in self.instances:
            self.error(offset, f"instance {name} twice")
        self.take("(")
        pins = {}
        while not self.peek(")"):
            if not self.peek("."):
                self.error(self.lookahead[2], f"connection by position on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek(")") else self.expression()
            self.take(")")
            if self.peek(","):
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    # Bits of an expression, most significant first: ("net", name), ("const", value)
    def expression(self):
        if self.lookahead is None:
            self.error(len(self.text), "ends inside a connection")
        kind, text, offset = self.lookahead
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek(","):
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            if "'" not in text:
                self.error(offset, f"unsized number {text}")
            return constant_bits(text)
        name = self.identifier()
        if self.peek("["):
            self.take("[")
            high = int(self.take()[1])
            if self.peek(":"):
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return [("net", f"{name}[{bit}]") for bit in self.span(high, low)]
            self.take("]")
            return [("net", f"{name}[{high}]")]
        width = self.widths.get(name)
        if width:
            return [("net", f"{name}[{bit}]") for bit in self.span(*width)]
        return [("net", name)]

    @staticmethod
    def span(high, low):
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    # Fold assigned nets together, then list every net's drivers and loads
    def connect(self):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        constants = {}
        for target, sources in self.aliases.items():
            for source in sources:
                if source[0] == "const":
                    constants.setdefault(root(target), []).append(source[1])
                elif root(source[1]) != root(target):
                    parent[root(target)] = root(source[1])
        self.root = root

        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for net, values in constants.items():
            for value in values:
                self.drivers[root(net)].append(("const", value))
        for port, kind in self.ports.items():
            width = self.widths.get(port)
            nets = [f"{port}[{bit}]" for bit in self.span(*width)] if width else [port]
            for net in nets:
                if kind == "input":
                    self.drivers[root(net)].append(("port", net))
                else:
                    self.loads[root(net)].append(("port", net))

        unknown = collections.Counter()
        for name, (master, pins) in self.instances.items():
            if master not in self.directions:
                unknown[master] += 1
                continue
            known = self.directions[master]
            for pin, bits in pins.items():
                labels = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for label, bit in zip(labels, bits):
                    direction = known.get(label) or known.get(pin)
                    if direction is None:
                        raise Unreadable(f"{self.path}: {master} has no pin {label} in the LEFs")
                    self.pins[(name, label)] = bit
                    if bit is None or bit[0] != "net":
                        continue
                    net = root(bit[1])
                    if direction == "OUTPUT":
                        self.drivers[net].append(("cell", name, label))
                    else:
                        self.loads[net].append(("cell", name, label))
        if unknown:
            listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5))
            raise Unreadable(f"{self.path}: masters with no LEF: {listed}")

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.pins.get((name, pin))

    def net_of(self, name, pin):
        bit = self.pin(name, pin)
        return self.root(bit[1]) if bit and bit[0] == "net" else None

    def describe(self, driver):
        if driver[0] == "cell":
            return f"{driver[2]} of {driver[1]} ({self.master(driver[1])})"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"constant {driver[1]}"

    # The one driver of a pin's net, or the reason there is none
    def source(self, name, pin):
        bit = self.pin(name, pin)
        if bit is None:
            return None, "is unconnected"
        if bit[0] == "const":
            return None, f"is tied to constant {bit[1]}"
        net = self.root(bit[1])
        drivers = self.drivers.get(net, [])
        if not drivers:
            return None, f"net {net} is undriven"
        if len(drivers) > 1:
            return None, f"net {net} has {len(drivers)} drivers: " + ", ".join(self.describe(d) for d in drivers)
        driver = drivers[0]
        if driver[0] == "const":
            return None, f"net {net} is assigned constant {driver[1]}"
        if driver[0] == "cell" and is_tie(self.master(driver[1])):
            return None, f"net {net} is tied by {driver[1]} ({self.master(driver[1])})"
        return driver, None

    # Walk back from a pin through buffers to the first other driver
    def through_buffers(self, name, pin):
        steps = 0
        while True:
            driver, problem = self.source(name, pin)
            if problem or driver[0] != "cell" or not is_buffer(self.master(driver[1])):
                return driver, problem, steps
            name, pin = driver[1], "A"
            steps += 1
            if steps > 1000:
                return None, f"buffer loop through {name}", steps

    # Name the inverters on a path back to a port, for a net that buffers alone don't reach
    def inverted_path(self, name, pin):
        inverters = []
        for _ in range(1000):
            driver, problem = self.source(name, pin)
            if problem or driver[0] != "cell":
                break
            master = self.master(driver[1])
            if master.startswith("INV"):
                inverters.append(driver[1])
            elif not is_buffer(master):
                break
            name, pin = driver[1], "A"
        else:
            return ""
        if inverters and driver and driver[0] == "port":
            return f"; it comes from port {driver[1]} through {counted(len(inverters), 'inverter')} ({', '.join(inverters[:4])})"
        return ""

    # Nets that carry a port's value through buffers and pairs of inverters
    def buffered_from(self, port):
        start = (self.root(port), 0)
        reached = {start}
        pending = [start]
        while pending:
            net, inverted = pending.pop()
            for load in self.loads.get(net, []):
                if load[0] != "cell" or load[2] != "A":
                    continue
                master = self.master(load[1])
                if is_buffer(master):
                    step = (self.net_of(load[1], "Y"), inverted)
                elif master.startswith("INV"):
                    step = (self.net_of(load[1], "Y"), 1 - inverted)
                else:
                    continue
                if step[0] and step not in reached:
                    reached.add(step)
                    pending.append(step)
        return {net for net, inverted in reached if not inverted}


def check_macro(netlist, macro, clocks, scan_nets):
    faults = []
    buffer = gate = clock_net = "-"

    # Find the macro's buffer
    driver, problem = netlist.source(macro, "clk")
    clk_net = netlist.net_of(macro, "clk")
    if problem:
        faults.append(f"clk {problem}")
    elif driver[0] != "cell" or not is_buffer(netlist.master(driver[1])):
        faults.append(f"clk net {clk_net} is driven by {netlist.describe(driver)}, not by a buffer")
    else:
        buffer = driver[1]
    if clk_net:
        others = [load for load in netlist.loads.get(clk_net, []) if load != ("cell", macro, "clk")]
        if others:
            faults.append(f"clk net {clk_net} also loads " + ", ".join(
                f"{load[2]} of {load[1]}" if load[0] == "cell" else f"port {load[1]}" for load in others[:4]))

    # Find the wrapper's gate behind the buffer
    if not macro.endswith("u_macro"):
        faults.append("the name does not end in u_macro, so its wrapper's gate can't be named")
        return buffer, gate, clock_net, faults
    expected_gate = macro[:-len("u_macro")] + "u_gate.u_icg"
    if buffer != "-":
        driver, problem = netlist.source(buffer, "A")
        if problem:
            faults.append(f"input of {buffer} {problem}")
        elif driver != ("cell", expected_gate, "GCLK"):
            faults.append(f"input of {buffer} is driven by {netlist.describe(driver)}, not by GCLK of {expected_gate}")
    if expected_gate not in netlist.instances:
        faults.append(f"no gate {expected_gate} in the netlist")
        return buffer, gate, clock_net, faults
    gate = expected_gate
    if not netlist.master(gate).startswith("ICG"):
        faults.append(f"{gate} is a {netlist.master(gate)}, not a clock gate")
    gated_net = netlist.net_of(gate, "GCLK")
    if gated_net is None:
        faults.append(f"GCLK of {gate} is unconnected")
    else:
        others = [load for load in netlist.loads.get(gated_net, []) if buffer == "-" or load != ("cell", buffer, "A")]
        if others:
            faults.append(f"GCLK net {gated_net} of {gate} loads " + ", ".join(
                f"{load[2]} of {load[1]}" if load[0] == "cell" else f"port {load[1]}" for load in others[:4])
                + (" besides the buffer" if buffer != "-" else ""))

    # Trace the gate's clock to a clock port through the tree's buffers
    clock_net = netlist.net_of(gate, "CLK") or "-"
    driver, problem = netlist.source(gate, "CLK")
    if problem:
        faults.append(f"CLK of {gate} {problem}")
    elif driver[0] != "cell" or not is_buffer(netlist.master(driver[1])):
        faults.append(f"CLK of {gate} is driven by {netlist.describe(driver)}, not by a clock tree buffer")
    else:
        root, problem, steps = netlist.through_buffers(gate, "CLK")
        if problem:
            faults.append(f"clock tree of {gate}: {problem}")
        elif root[0] != "port" or root[1] not in clocks:
            faults.append(f"clock tree of {gate} starts at {netlist.describe(root)}, not at " + " or ".join(clocks))

    # Check the enable's logic and the scan enable
    driver, problem, _ = netlist.through_buffers(gate, "ENA")
    if problem:
        faults.append(f"ENA of {gate} {problem}")
    elif driver[0] != "cell":
        faults.append(f"ENA of {gate} comes from {netlist.describe(driver)}, not from a logic cell")
    se_net = netlist.net_of(gate, "SE")
    if se_net is None:
        bit = netlist.pin(gate, "SE")
        faults.append(f"SE of {gate} " + (f"is tied to constant {bit[1]}" if bit else "is unconnected"))
    elif se_net not in scan_nets:
        driver, problem = netlist.source(gate, "SE")
        faults.append(f"SE of {gate} is on net {se_net} ("
                      + (problem if problem else f"driven by {netlist.describe(driver)}")
                      + "), which the scan enable does not reach through buffers and inverter pairs"
                      + netlist.inverted_path(gate, "SE"))
    return buffer, gate, clock_net, faults


def check_netlist(path, expect, directions, clocks, scan_port):
    try:
        netlist = Netlist(path, directions)
    except Unreadable as error:
        print(f"check_macro_clocks: FAIL {error}")
        return 1
    except (ValueError, IndexError, RecursionError) as error:
        print(f"check_macro_clocks: FAIL {path} can't be parsed ({type(error).__name__}: {error})")
        return 1
    macros = sorted(name for name, (master, _) in netlist.instances.items() if master == MACRO)
    print(f"check_macro_clocks: {path}: module {netlist.module}, {len(netlist.instances)} instances, "
          f"{len(macros)} {MACRO}, {expect} expected")
    faults = 0
    if len(macros) != expect:
        print(f"check_macro_clocks: FAIL {path}: {len(macros)} {MACRO} instances, not {expect}")
        faults += 1
    if netlist.ports.get(scan_port) != "input":
        print(f"check_macro_clocks: FAIL {path}: no input port {scan_port}")
        faults += 1
        scan_nets = set()
    else:
        scan_nets = netlist.buffered_from(scan_port)
    missing = [clock for clock in clocks if netlist.ports.get(clock) != "input"]
    if missing:
        print(f"check_macro_clocks: FAIL {path}: no input port " + " or ".join(missing))
        faults += 1

    for macro in macros:
        buffer, gate, clock_net, problems = check_macro(netlist, macro, clocks, scan_nets)
        print(f"  {macro:28s} gate {gate:32s} buffer {buffer:36s} clock {clock_net}")
        for problem in problems:
            print(f"check_macro_clocks: FAIL {macro}: {problem}")
        faults += len(problems)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="a layout netlist, followed by its --expect")
    parser.add_argument("--expect", action="append", type=int, default=[], help="SRAMs in the netlist before it")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs, for pin directions")
    parser.add_argument("--clock", action="append", help="clock port that the gates' tree may start at (core_clk)")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk"]

    if not args.netlist or len(args.netlist) != len(args.expect):
        print("check_macro_clocks: FAIL every --netlist needs its own --expect")
        return 1
    if not args.lef:
        print("check_macro_clocks: FAIL no LEF given")
        return 1
    for path in args.lef:
        if not os.path.isfile(path):
            print(f"check_macro_clocks: FAIL LEF {path} can't be read")
            return 1
    directions = pin_directions(args.lef)
    if MACRO not in directions:
        print(f"check_macro_clocks: FAIL no LEF gives {MACRO}")
        return 1
    print(f"check_macro_clocks: {len(directions)} masters from {len(args.lef)} LEF files")

    faults = 0
    for path, expect in zip(args.netlist, args.expect):
        faults += check_netlist(path, expect, directions, clocks, args.scan_enable)
    if faults:
        print(f"check_macro_clocks: FAIL, {counted(faults, 'fault')} in {counted(len(args.netlist), 'netlist')}")
        return 1
    print(f"check_macro_clocks: PASS, {counted(sum(args.expect), 'SRAM')} in {counted(len(args.netlist), 'netlist')}, each clocked by its "
          "wrapper's gate through one buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
