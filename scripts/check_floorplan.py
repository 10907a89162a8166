#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# Targets of the specification, section Floorplan, and of its clocks and modes. The width is the partition's share
# of the block's fixed slot; the height follows the settings, within the outline goal of the limits.
DIE_WIDTH = 143.0
ROW_HEIGHT = 0.27
LIMITS = "signoff/pgv_port.limits.toml"
UTILIZATION_PCT = 53.0
TOP_LAYER = "M6"
CHAINS = 16
MACRO = "fakeram_256x64"
MACRO_RULES = {
    "u_window_hi": ("west", "MY"),
    "u_window_lo": ("west", "MY"),
    "u_seed_rx": ("east", "R0"),
    "u_seed_tx": ("east", "R0"),
}
SEED_HEIGHTS = {"u_seed_rx": "north", "u_seed_tx": "south"}
NORTH_PINS = ["rx_*"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
TAPS = ("TAPCELL_",)


class Findings:
    """Each finding has a key; a failing one whose key the pending list names is a listed miss."""

    def __init__(self, listed):
        self.listed = listed
        self.faults = []
        self.misses = []
        self.failed_keys = set()
        self.passed = 0

    def check(self, ok, text, key):
        key = "check_floorplan_" + key
        if ok:
            self.passed += 1
            print(f"  ok    {text}")
        elif key in self.listed:
            self.misses.append(text)
            self.failed_keys.add(key)
            print(f"  miss  {text} (listed as {key})")
        else:
            self.faults.append(text)
            self.failed_keys.add(key)
            print(f"  FAIL  {text}")

    def stale(self):
        for key in sorted(set(self.listed) - self.failed_keys):
            self.faults.append(f"{key} is listed but nothing under it fails")
            print(f"  FAIL  {key} is listed as pending but nothing under it fails; remove the row")


def read_pending(path):
    listed = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("check_floorplan_"):
                    listed.add(words[0])
    return listed


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive env auto_path tcl_patchLevel"
        " tcl_pkgPath tcl_library tcl_version tcl_platform errorInfo errorCode auto_index}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    design["rows"] = rows
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise SystemExit(f"check_floorplan: {path} has no {name} section")

    components = {}
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            unplaced = re.search(r"-\s+(\S+)", entry).group(1)
            components[unplaced.replace("\\", "")] = (None, "UNPLACED", 0.0, 0.0, "N")
    design["components"] = components

    pins = {}
    for entry in parts["PINS"].split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": special,
        }
    design["pins"] = pins

    nets = {}
    for entry in parts["NETS"].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        ]
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", parts.get("NETS", "") + parts.get("SPECIALNETS", "")))
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", parts.get("SPECIALNETS", "")))
    return design


def outline_goal(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"check_floorplan: cannot read {path}: {error}")
    goals = [goal.get("max") for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or not isinstance(goals[0], (int, float)):
        raise SystemExit(f"check_floorplan: {path} has no single outline goal (die_area_um2 max)")
    return float(goals[0])


def check_settings(settings, findings, goal):
    print("settings")
    width = float(settings.get("die_width", "nan"))
    height = float(settings.get("die_height", "nan"))
    margin = float(settings.get("core_margin", "nan"))
    findings.check(width == DIE_WIDTH, f"outline width {width} um, the slot's share of {DIE_WIDTH} um", "outline")
    findings.check(width * height <= goal, f"outline {width} x {height} um, {width * height:,.1f} um2 within the goal of {goal:,.0f} um2", "outline")
    rows = (height - 2 * margin) / ROW_HEIGHT
    findings.check(margin >= 0 and abs(rows - round(rows)) < 1e-6,
                   f"core of {rows:.2f} rows inside a {margin} um margin, whole rows", "outline")
    target = float(settings.get("utilization_target", "nan"))
    findings.check(target == UTILIZATION_PCT, f"utilization target {target}%, the specification's {UTILIZATION_PCT}%", "utilization_target")
    top = settings.get("max_routing_layer", "")
    findings.check(top in LAYERS and LAYERS.index(top) <= LAYERS.index(TOP_LAYER), f"signal routing up to {top}, at most {TOP_LAYER}", "routing_layers")
    chains = settings.get("scan_chains", "")
    findings.check(chains == str(CHAINS), f"{chains} scan chains, the specification's {CHAINS}", "chain_count")
    places = settings.get("macro_places", "").split()
    rules = {}
    for index in range(0, len(places) - 3, 4):
        rules[places[index]] = (places[index + 1], places[index + 2], places[index + 3])
    for wrapper, (edge, orient) in MACRO_RULES.items():
        given = rules.get(wrapper)
        findings.check(given is not None and (given[0], given[2]) == (edge, orient),
                       f"{wrapper} set to {given[0] + ' ' + given[2] if given else 'nothing'}, wanted {edge} {orient}", "macro_settings")
    for wrapper, side in SEED_HEIGHTS.items():
        given = rules.get(wrapper)
        findings.check(given is not None and given[1] == side, f"{wrapper} on the {side} side of its column", "seed_settings")
    north = settings.get("north_pins", "").split()
    findings.check(north == NORTH_PINS, f"north pins {' '.join(north)}, wanted {' '.join(NORTH_PINS)}", "north_pin_settings")
    halo = float(settings.get("macro_halo", "0"))
    findings.check(halo > 0, f"macro keep-out {halo} um", "macro_halo")


def check_design(settings, design, sizes, findings):
    print("placed design")
    components = design["components"]
    llx, lly, urx, ury = design["die"]
    wanted = (float(settings.get("die_width", "nan")), float(settings.get("die_height", "nan")))
    findings.check((urx - llx, ury - lly) == wanted, f"die {urx - llx} x {ury - lly} um, the settings' {wanted[0]} x {wanted[1]} um", "die")

    # Core from the rows
    site_width, row_height = 0.054, 0.27
    row_x = [x for x, _ in design["rows"]]
    row_y = [y for _, y in design["rows"]]
    if not design["rows"]:
        findings.check(False, "rows present", "rows")
        return
    scale = 1000.0 if max(row_x + row_y) < 200000 else 4000.0
    core = (min(row_x) / scale, min(row_y) / scale, None, max(row_y) / scale + row_height)

    unplaced = [name for name, entry in components.items() if entry[1] == "UNPLACED"]
    findings.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)", "placed")

    # Macros: edges, orientation, keep-outs
    macros = {name: entry for name, entry in components.items() if entry[0] == MACRO}
    findings.check(len(macros) == len(MACRO_RULES), f"{len(macros)} {MACRO} macros, wanted {len(MACRO_RULES)}", "macro_count")
    macro_width, macro_height = sizes.get(MACRO, (0.0, 0.0))
    core_right = max(x + sizes.get(entry[0], (0, 0))[0] for x, entry in
                     ((entry[2], entry) for entry in components.values() if entry[0] and entry[0].startswith(TAPS)))
    halo = float(settings.get("macro_halo", "0"))
    boxes = []
    for wrapper, (edge, orient) in MACRO_RULES.items():
        names = [name for name in macros if re.fullmatch(re.escape(wrapper) + r"[./]u_macro", name)]
        if len(names) != 1:
            findings.check(False, f"one macro inside {wrapper}", "macro_count")
            continue
        master, status, x, y, def_orient = macros[names[0]]
        findings.check(status in ("FIXED", "COVER"), f"{names[0]} fixed", "macro_fixed")
        findings.check(ORIENTATIONS.get(def_orient) == orient, f"{names[0]} {ORIENTATIONS.get(def_orient)}, wanted {orient}", "macro_orientation")
        if edge == "west":
            at_edge = abs(x - core[0]) < site_width
        else:
            at_edge = abs(x + macro_width - core_right) < 2 * site_width + 1e-6
        findings.check(at_edge, f"{names[0]} on the core's {edge} edge", "macro_edge")
        if wrapper in SEED_HEIGHTS:
            middle = y + macro_height / 2
            north = middle > (lly + ury) / 2
            findings.check(north == (SEED_HEIGHTS[wrapper] == "north"), f"{names[0]} in the {SEED_HEIGHTS[wrapper]} half", "seed_half")
        boxes.append((x - halo, y - halo, x + macro_width + halo, y + macro_height + halo))

    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if master is None or master == MACRO:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for box in boxes:
            if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                intruders.append(name)
    findings.check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} inside{', such as ' + intruders[0] if intruders else ''})", "keepout")

    # Utilization of the core
    cell_area = 0.0
    missing = set()
    for name, (master, status, x, y, orient) in components.items():
        if master is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
    findings.check(not missing, f"sizes of every master known ({len(missing)} missing)", "sizes")
    core_area = (core_right - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / core_area
    findings.check(utilization <= UTILIZATION_PCT,
                   f"utilization {utilization:.1f}%, at most {UTILIZATION_PCT:.1f}%", "utilization")

    # Pin sides and layers
    margin = float(settings.get("pin_span_margin", "0"))
    wrong_side = []
    unplaced_pins = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            unplaced_pins.append(name)
            continue
        x, y = pin["at"]
        north = any(fnmatch.fnmatchcase(name, pattern) for pattern in NORTH_PINS)
        on_edge = abs(y - (ury if north else lly)) < 0.5
        in_span = llx + margin - 0.5 <= x <= urx - margin + 0.5
        if not (on_edge and in_span):
            wrong_side.append(name)
    findings.check(not unplaced_pins, f"every pin placed ({len(unplaced_pins)} not)", "pins_placed")
    findings.check(not wrong_side, f"RX pins north, all others south, between the macro columns ({len(wrong_side)} astray{', such as ' + wrong_side[0] if wrong_side else ''})", "pin_sides")
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["wire_layers"]
    high = sorted(layer for layer in used if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_LAYER))
    findings.check(not high, f"pins, wires and straps up to {TOP_LAYER} ({', '.join(high) if high else 'none above'})", "layers")
    supply_pins = [name for name, pin in design["pins"].items() if pin["special"] and pin["layer"]]
    findings.check(bool(supply_pins) and all(design["pins"][name]["layer"] == TOP_LAYER for name in supply_pins),
                   f"supply pins on {TOP_LAYER}", "supply_pins")
    findings.check({"M5", "M6"} <= design["special_layers"], "supply straps on M5 and M6", "supply_straps")

    # Scan chains, traced from each scan_in port
    check_chains(settings, design, findings)


def check_chains(settings, design, findings):
    components = design["components"]
    flops = {name for name, entry in components.items() if entry[0] and entry[0].startswith("SDF")}
    plain = [name for name, entry in components.items() if entry[0] and re.match(r"DFF[HL]Q", entry[0])]
    findings.check(not plain, f"every flop a scan flop ({len(plain)} plain)", "scan_flops")
    by_pin = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
    loads = {net: connections for net, connections in design["nets"].items()}
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    sync = settings.get("sync_first_stage", "")

    chained = set()
    complete = 0
    lengths = []
    for chain in range(CHAINS):
        net = by_pin.get(("PIN", f"{scan_in}[{chain}]"))
        length = 0
        last = None
        ended = False
        for _ in range(len(flops) + 2):
            if net is None:
                break
            nexts = [inst for inst, pin in loads.get(net, []) if pin == "SI" and inst in flops]
            outs = [pin for inst, pin in loads.get(net, []) if inst == "PIN" and pin.startswith(scan_out)]
            if len(nexts) > 1:
                break
            if nexts:
                flop = nexts[0]
                if flop in chained:
                    break
                chained.add(flop)
                length += 1
                last = flop
                net = by_pin.get((flop, "QN"))
                continue
            if not outs:
                for inst, pin in loads.get(net, []):
                    if pin == "A" and inst not in flops and inst != "PIN":
                        through = by_pin.get((inst, "Y"))
                        outs += [name for kind, name in loads.get(through, []) if kind == "PIN" and name.startswith(scan_out)]
            ended = outs == [f"{scan_out}[{chain}]"]
            break
        if ended and length:
            complete += 1
            lengths.append(length)
            if sync and fnmatch.fnmatchcase(last, sync):
                findings.check(False, f"chain {chain} ends on a synchronizer's first stage, {last}", "chain_ends")
    findings.check(complete == CHAINS, f"{complete} chains traced from {scan_in} to {scan_out}, wanted {CHAINS}", "chains")
    findings.check(chained == flops, f"{len(chained)} of {len(flops)} scan flops on a chain", "chained_flops")
    if lengths:
        findings.check(max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flops", "chain_lengths")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition and its settings to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of cells and macros")
    parser.add_argument("--pending", help="the project's pending list, whose check_floorplan_ rows are listed misses")
    parser.add_argument("--limits", default=LIMITS, help="the partition's limits, with its outline goal")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = args.lef or [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + [
        os.path.join("build/platform/lef", MACRO + ".lef")]
    for path in [args.settings, args.def_file, args.limits] + lefs:
        if not os.path.exists(path):
            print(f"check_floorplan: {path} is missing")
            return 1

    print(f"check_floorplan: {args.settings} and {args.def_file}")
    findings = Findings(read_pending(args.pending))
    settings = read_settings(args.settings)
    check_settings(settings, findings, outline_goal(args.limits))
    design = read_def(args.def_file)
    check_design(settings, design, read_lef_sizes(lefs), findings)
    findings.stale()
    if findings.misses:
        print(f"{len(findings.misses)} listed misses")
    print(f"{findings.passed} passed, {len(findings.faults)} failed")
    return 1 if findings.faults else 0


if __name__ == "__main__":
    sys.exit(main())
