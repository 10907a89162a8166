# Flat gate-level netlist reader for the ECO scripts

import gzip
import re


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


# Pin directions of every macro and cell in the LEF files
def lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


# Names keep the backslash of an escaped identifier, so that a bus bit and an escaped name stay apart
def strip_name(token):
    return token.strip()


# The database's form of a netlist name: an escaped identifier's brackets are escaped in turn
def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.insts = {}
        self.ports = {}
        self.aliases = {}
        self.driver = {}
        self.loads = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]

        # Statements end at semicolons; escaped names hold none
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[strip_name(left)] = strip_name(right)
            else:
                self.instance(statement)

    def declare(self, direction, statement):
        rest = statement[len(direction):].strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                name = strip_name(name)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        else:
            for name in rest.split(","):
                self.ports[strip_name(name)] = direction

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^{}]*\}|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin's bits, most significant first
                bits = [strip_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = strip_name(net)
        self.insts[name] = (master, connections)

    def direction(self, master, pin):
        known = self.directions.get(master, {}).get(pin)
        if known:
            return known
        return "output" if pin in OUTPUT_PINS else "input"

    def index(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, connections) in self.insts.items():
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Function of a cell without its drive strength and threshold voltage
def function_of(master):
    base = master.split("_ASAP7")[0]
    match = re.match(r"([A-Z]+[0-9]*?)(?:x\d+|xp\d+)\w*$", base)
    return match.group(1) if match else base


SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC")
TIES = ("TIEHI", "TIELO")


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_gate(netlist, name):
    master = netlist.insts[name][0]
    return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not is_sequential(master) \
        and not master.startswith(TIES) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))


# Structural keys of nets, interned as numbers: leaves are ports, register and macro outputs and constants, and
# buffers are transparent
class KeyTable:
    def __init__(self):
        self.numbers = {}
        self.entries = []

    def intern(self, key):
        number = self.numbers.get(key)
        if number is None:
            number = len(self.entries)
            self.numbers[key] = number
            self.entries.append(key)
        return number


class Structure:
    def __init__(self, netlist, table=None):
        self.netlist = netlist
        self.keys = {}
        self.table = table if table is not None else KeyTable()

    def intern(self, key):
        return self.table.intern(key)

    # The key that an inverter's input has, where a key is an inverter's output
    def inverted(self, key):
        entry = self.table.entries[key]
        if entry[0] == "INV" and len(entry[2]) == 1:
            return entry[2][0][1]
        return None

    def key(self, net):
        net = self.netlist.resolve(net)
        if net in ("1'b0", "1'b1"):
            return self.intern(("const", net))
        if net in self.keys:
            return self.keys[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.keys[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.keys[current] = self.intern(("port", pin))
                stack.pop()
                continue
            master, connections = self.netlist.insts[inst]
            if not is_gate(self.netlist, inst):
                if master.startswith(TIES):
                    self.keys[current] = self.intern(("const", "1'b1" if master.startswith("TIEHI") else "1'b0"))
                else:
                    self.keys[current] = self.intern(("leaf", inst, pin))
                stack.pop()
                continue
            inputs = [(p, self.netlist.resolve(n)) for p, n in sorted(connections.items())
                      if self.netlist.direction(master, p) != "output"]
            pending = [n for _, n in inputs if n not in self.keys and n not in ("1'b0", "1'b1")]
            if pending:
                stack.extend(pending)
                continue
            function = function_of(master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.keys[current] = self.key(inputs[0][1])
            elif function in ("INV", "CKINVDC") and self.inverted(self.key(inputs[0][1])) is not None:
                # An inverter pair is a buffer
                self.keys[current] = self.inverted(self.key(inputs[0][1]))
            elif function == "CKINVDC":
                self.keys[current] = self.intern(("INV", pin, tuple((p, self.key(n)) for p, n in inputs)))
            else:
                self.keys[current] = self.intern((function, pin, tuple((p, self.key(n)) for p, n in inputs)))
            stack.pop()
        return self.keys[net]
