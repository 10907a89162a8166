#!/usr/bin/env python3
"""Release 1.5's fix mapped onto the top's west spare cells"""

import argparse
import gzip
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

# Masks up to V4: what a metal-only change may rewrite
ALLOWED = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
VIAS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4",
        "VIA56": "V5", "VIA67": "V6", "VIA78": "V7", "VIA89": "V8", "VIA9Pad": "V9"}
SAMPLES = 8192


def log(message):
    print(f"eco_map: {message}", flush=True)


def stop(message):
    print(f"eco_map: STOP: {message}", flush=True)
    sys.exit(1)


# Liberty functions of the kit's cells
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 4000]
                next_pin = re.search(r"\bpin\s*\(", window)
                window = window[:next_pin.start()] if next_pin else window
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", window)
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[match.group(1)] = pins
    if not functions:
        stop("no cell function read from the Liberty files")
    return functions


# Flat netlist of the start database
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    if len(instances) < 1000:
        stop(f"only {len(instances)} instances read from {path}")
    return instances


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Placement and starting wiring layers of every net, from the start DEF
def read_def(path):
    places, layers = {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                head = re.match(r"\s*- (\S+) (\S+)", line)
                if head:
                    current = head.group(1)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and current:
                    places[current.replace("\\", "")] = (int(place.group(1)) / 1000, int(place.group(2)) / 1000)
            elif section == "nets":
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    current = head.group(1).replace("\\", "")
                    layers[current] = set()
                for layer in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\b", line):
                    layers[current].add(layer.group(1))
                via = re.search(r"\)\s*(VIA\w+)\s*$", line)
                if via:
                    if via.group(1) not in VIAS:
                        stop(f"unknown via {via.group(1)} on net {current}")
                    layers[current].add(VIAS[via.group(1)])
    if not places or not layers:
        stop(f"no components or nets read from {path}")
    return places, layers


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver, self.loads = {}, {}
        for name, (master, pins) in instances.items():
            outputs = set(functions.get(master, {})) | {"QN", "Q", "GCLK", "H", "L"}
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register_output(self, register):
        master, pins = self.instances[register]
        return pins["QN"]


# Random simulation of the start netlist from free registers and ports
class Simulation:
    def __init__(self, netlist, seed=15):
        self.netlist = netlist
        self.mask = (1 << SAMPLES) - 1
        self.random = random.Random(seed)
        self.values = {}

    def vector(self, probability=0.5):
        value = 0
        for index in range(SAMPLES):
            if self.random.random() < probability:
                value |= 1 << index
        return value

    def drive_bus(self, name, words):
        for bit in range(max(words).bit_length() or 1):
            value = 0
            for index, word in enumerate(words):
                if (word >> bit) & 1:
                    value |= 1 << index
            self.values[f"{name}[{bit}]"] = value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        driver = self.netlist.driver.get(net)
        result = None
        if driver:
            name, pin = driver
            master, pins = self.netlist.instances[name]
            function = self.netlist.functions.get(master, {}).get(pin)
            if function and not master.startswith(("SDF", "DFF", "ICG")):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                inputs = {}
                for token in set(re.findall(r"[A-Za-z_]\w*", expression)):
                    inputs[token] = self.value(pins[token]) if pins.get(token) else 0
                result = eval(expression, {}, inputs) & self.mask
        if result is None:
            result = self.vector()
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the commands, the list and the changed nets")
    parser.add_argument("--start", default="build/ecru_pgv/5_final.odb")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    instances = read_netlist(args.netlist)
    places, layers = read_def(args.def_path)
    netlist = Netlist(instances, functions)
    log(f"{len(instances)} instances, {len(layers)} nets, {len(functions)} cell functions read")

    # Stimulus: AHB address phases over the register map, with random register states
    sim = Simulation(netlist)
    mask = sim.mask
    addresses = [0x0000, 0x0004, 0x0010, 0x2000, 0x2004, 0x2808, 0x4000, 0x4404, 0x8000, 0x8004, 0x800C,
                 0x9010, 0xC000, 0xC004, 0xC008, 0xC00C, 0xD010, 0x0008, 0x0020, 0x6000]
    address_words, size_words = [], []
    for _ in range(SAMPLES):
        address = sim.random.choice(addresses) if sim.random.random() < 0.85 else sim.random.randrange(1 << 16)
        if sim.random.random() < 0.1:
            address ^= sim.random.randrange(1, 4)
        address_words.append(address)
        size_words.append(2 if sim.random.random() < 0.7 else sim.random.randrange(8))
    address_words[0] |= 0x8000
    size_words[0] |= 4
    sim.drive_bus("ahb_haddr", address_words)
    sim.drive_bus("ahb_hsize", size_words)
    for port in ("ahb_hsel", "ahb_hready", "ahb_htrans[1]", "ahb_hwrite"):
        sim.values[port] = sim.vector(0.85 if port != "ahb_hwrite" else 0.5)

    stimulus = set(sim.values)

    def port(name):
        return sim.value(name)

    def register(name):
        return mask ^ sim.value(netlist.register_output(name))

    def address_is(high, low, value):
        result = mask
        for bit in range(low, high + 1):
            result &= port(f"ahb_haddr[{bit}]") if (value >> (bit - low)) & 1 else mask ^ port(f"ahb_haddr[{bit}]")
        return result

    phase = [register(f"u_ahb.phase[{bit}]$_DFFE_PP_") for bit in range(3)]

    def phase_is(value):
        result = mask
        for bit in range(3):
            result &= phase[bit] if (value >> bit) & 1 else mask ^ phase[bit]
        return result

    transfer = port("ahb_hsel") & port("ahb_hready") & port("ahb_htrans[1]")
    size = [port(f"ahb_hsize[{bit}]") for bit in range(3)]
    word_access = (mask ^ size[0]) & size[1] & (mask ^ size[2]) & (mask ^ port("ahb_haddr[0]")) & (mask ^ port("ahb_haddr[1]"))

    # Nets that the fix taps, each defined from the ports and registers that it serves
    taps = {
        "address_15": (port("ahb_haddr[15]"), "ahb_haddr[15] after its port buffer"),
        "address_14": (port("ahb_haddr[14]"), "ahb_haddr[14] after its port buffer"),
        "read": (mask ^ port("ahb_hwrite"), "ahb_hwrite inverted, a read"),
        "take": (transfer & (mask ^ (phase_is(2) | phase_is(3))),
                 "a transfer taken by the slave: hsel, hready and htrans[1] with phase neither CORE nor ERROR"),
        "status_read": ((mask ^ port("ahb_hwrite")) & address_is(15, 2, 1), "a read of STATUS (0x0004), any size"),
        "bad_word": (mask ^ word_access, "the legality check's size and alignment term: hsize not 2 or haddr[1:0] not 0"),
        "fabric_reset": (mask ^ register("u_reset.top_fabric_rst_n$_DFF_P_"), "the slave's synchronized fabric reset, active high"),
    }

    # Spare cells used, by cluster, with their inputs; the nets named here are created
    gates = [
        ("buf", 29, "privileged", {"A": ("port", "ahb_hprot[1]")}, "eco_privileged"),
        ("inv0", 29, "privileged", {"A": ("new", "eco_privileged")}, "eco_user"),
        ("nand2", 29, "refusal", {"A": ("tap", "address_15"), "B": ("tap", "address_14")}, "eco_not_clear_alias"),
        ("aoi22", 29, "refusal", {"A1": ("new", "eco_privileged"), "A2": ("one", 29),
                                  "B1": ("tap", "read"), "B2": ("new", "eco_not_clear_alias")}, "eco_refused"),
        ("or2", 29, "refusal", {"A": ("tap", "bad_word"), "B": ("new", "eco_refused")}, "eco_bad_word"),
        ("nor2", 29, "clear", {"A": ("new", "eco_user"), "B": ("tap", "bad_word")}, "eco_privileged_word"),
        ("nand2", 22, "read data", {"A": ("tap", "take"), "B": ("tap", "status_read")}, "eco_not_status_taken"),
        ("nor2", 22, "read data", {"A": ("new", "eco_not_status_taken"), "B": ("tap", "fabric_reset")}, "eco_status_taken"),
        ("and2", 22, "denied", {"A": ("tap", "take"), "B": ("new", "eco_refused")}, "eco_refusal_taken"),
        ("or2", 22, "read data", {"A": ("d", "u_ahb.ahb_hrdata[2]$_DFFE_PP_"), "B": ("new", "eco_status_denied")},
         "eco_hrdata_2_next"),
        ("nand2", 27, "clear", {"A": ("new", "eco_status_taken"), "B": ("new", "eco_privileged_word")}, "eco_not_denied_clear"),
        ("inv0", 27, "denied", {"A": ("qn", "spare_27_flop0")}, "eco_denied"),
        ("aoi22", 27, "denied", {"A1": ("new", "eco_denied"), "A2": ("new", "eco_not_denied_clear"),
                                 "B1": ("new", "eco_refusal_taken"), "B2": ("one", 27)}, "eco_denied_held_n"),
        ("nor2", 27, "denied", {"A": ("new", "eco_denied_held_n"), "B": ("tap", "fabric_reset")}, "eco_denied_next"),
        ("and2", 27, "read data", {"A": ("new", "eco_status_taken"), "B": ("new", "eco_denied")}, "eco_status_denied"),
        ("or2", 27, "read data", {"A": ("d", "u_ahb.ahb_hrdata[8]$_DFFE_PP_"), "B": ("new", "eco_status_taken")},
         "eco_hrdata_8_next"),
    ]
    flop = ("flop0", 27, "denied", {"D": ("new", "eco_denied_next")})

    # Places the gates' inputs are read at, for choosing among equal nets
    def place_of(cluster, role):
        return places.get(f"spare_{cluster}_{role}")

    # Choose each tap: a net driven by a cell, of the defined function, wired below V5, nearest to its reader
    chosen = {}
    for key, (target, meaning) in taps.items():
        if bin(target).count("1") in (0, SAMPLES):
            stop(f"tap {key} never changes in the stimulus")
        readers = [place_of(cluster, role) for role, cluster, _, pins, _ in gates
                   for source in pins.values() if source == ("tap", key)]
        candidates = []
        for net in netlist.driver:
            if net in stimulus or netlist.driver[net][1] not in ("Y", "QN"):
                continue
            if sim.value(net) != target:
                continue
            start = layers.get(net, set())
            name, _ = netlist.driver[net]
            driver_place = places.get(name, (0.0, 0.0))
            distance = sum(abs(driver_place[0] - reader[0]) + abs(driver_place[1] - reader[1]) for reader in readers)
            candidates.append((start <= ALLOWED, -distance, net, start))
        if not candidates:
            stop(f"no net computes {key} ({meaning})")
        candidates.sort(reverse=True)
        for below, _, net, start in candidates:
            log(f"tap {key}: candidate {net} on {' '.join(sorted(start)) or 'no wiring'}{'' if below else ' (reaches V5)'}")
        below, _, net, start = candidates[0]
        if not below:
            stop(f"every net that computes {key} ({meaning}) reaches V5 or above: {' '.join(sorted(start))}")
        chosen[key] = net
        log(f"tap {key} = {net} ({meaning})")

    # Nets of the gates' inputs and outputs
    def source_net(source):
        kind, value = source
        if kind == "tap":
            return chosen[value]
        if kind in ("new", "port"):
            return value
        if kind == "one":
            return f"spare_{value}_one"
        if kind == "qn":
            return instances[value][1]["QN"]
        if kind == "d":
            return instances[value][1]["D"]
        raise ValueError(kind)

    used, changed, commands = [], {}, []

    def mark(net, kind):
        changed.setdefault(net, set()).add(kind)

    moved = {}
    for role, cluster, function, pins, output in gates:
        instance = f"spare_{cluster}_{role}"
        if instance not in instances:
            stop(f"spare {instance} is not in the start netlist")
        master, start_pins = instances[instance]
        for pin in pins:
            if start_pins.get(pin) != f"spare_{cluster}_zero":
                stop(f"{instance}/{pin} is not on its cluster's tie net")
    for role, cluster, function, pins, output in gates:
        instance = f"spare_{cluster}_{role}"
        master, start_pins = instances[instance]
        final = dict(start_pins)
        for pin, source in pins.items():
            net = source_net(source)
            final[pin] = net
            commands.append(("connect", instance, pin, net))
            mark(f"spare_{cluster}_zero", "loads removed")
            mark(net, "new" if source[0] == "new" else "tapped")
        out_pin = [pin for pin in functions[master] if pin not in pins][0]
        final[out_pin] = output
        commands.append(("connect", instance, out_pin, output))
        mark(output, "new")
        used.append({"instance": instance, "cluster": cluster, "master": master, "function": function, "pins": final})
        # A register's D moves onto the gate that extends its function
        for source in pins.values():
            if source[0] == "d":
                moved[source[1]] = output
        if pins.get("A") == ("tap", "bad_word") and output == "eco_bad_word":
            for load, load_pin in netlist.loads.get(chosen["bad_word"], []):
                if load.startswith("spare_"):
                    continue
                commands.append(("connect", load, load_pin, output))
                mark(chosen["bad_word"], "loads moved")
                log(f"loads moved: {load}/{load_pin} from {chosen['bad_word']} to {output}")
    for register, output in moved.items():
        net = instances[register][1]["D"]
        commands.append(("connect", register, "D", output))
        mark(net, "loads moved")
        log(f"loads moved: {register}/D from {net} to {output}")

    # The flop that holds denied keeps its clock, scan enable and scan link
    role, cluster, function, pins = flop
    instance = f"spare_{cluster}_{role}"
    master, start_pins = instances[instance]
    if not start_pins["CLK"].endswith("fabric_clk"):
        stop(f"{instance} is not clocked by fabric_clk")
    final = dict(start_pins)
    for pin, source in pins.items():
        net = source_net(source)
        final[pin] = net
        commands.append(("connect", instance, pin, net))
        mark(f"spare_{cluster}_zero", "loads removed")
        mark(net, "new")
    mark(start_pins["QN"], "tapped")
    used.append({"instance": instance, "cluster": cluster, "master": master, "function": function, "pins": final})

    # Stop on a changed net whose starting wiring reaches V5
    reaching = []
    for net in sorted(changed):
        start = layers.get(net, set())
        log(f"changed net {net} ({', '.join(sorted(changed[net]))}): starting layers {' '.join(sorted(start)) or 'none'}")
        if not start <= ALLOWED:
            reaching.append(net)
    if reaching:
        stop(f"changed nets reach V5 or above: {' '.join(reaching)}")

    # Write the commands, the list and the changed nets
    with open(f"{args.out}/rewire_commands.tcl", "w") as handle:
        handle.write("# Spare rewiring of release 1.5, written by scripts/eco_map.py\n")
        for net in sorted(net for net, kinds in changed.items() if "new" in kinds):
            handle.write(f"eco_net {{{net}}}\n")
        for _, instance, pin, net in commands:
            handle.write(f"eco_connect {{{def_name(instance)}}} {pin} {{{net}}}\n")
    with open(f"{args.out}/changed_nets.txt", "w") as handle:
        for net in sorted(changed):
            handle.write(net + "\n")
    listing = {
        "generated_by": "scripts/eco_map.py, from the start database's netlist and DEF",
        "start": args.start,
        "spares": used,
        "nets": [{"name": net, "kind": " and ".join(sorted(changed[net])), "start_layers": sorted(layers.get(net, set()))}
                 for net in sorted(changed)],
    }
    with open(f"{args.out}/eco_list.json", "w") as handle:
        json.dump(listing, handle, indent=2)
        handle.write("\n")
    with open(f"{args.out}/taps.json", "w") as handle:
        json.dump({key: {"net": net, "meaning": taps[key][1], "start_layers": sorted(layers.get(net, set()))}
                   for key, net in chosen.items()}, handle, indent=2)
        handle.write("\n")
    log(f"{len(used)} spares used, {len(changed)} nets changed, {len(commands)} pin connections")


if __name__ == "__main__":
    main()
