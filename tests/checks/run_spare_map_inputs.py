#!/usr/bin/env python3
# Spare map on good and bad layouts

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "spare_map.py")
PARTITION_LEF = os.path.join(ROOT, "tests", "checks", "pgv_port_outline.lef")

ROLES = (("inv0", "INVx1"), ("inv1", "INVx1"), ("buf", "BUFx2"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"),
         ("and2", "AND2x2"), ("or2", "OR2x2"), ("xor2", "XOR2x1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"),
         ("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("icg", "ICGx1"), ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"))
# Cluster origins in um: west of the partition, under it, east of it
CLUSTERS = ((2.0, 40.23), (40.014, 2.16), (166.02, 50.22))
STEP = 1.35
ROW = 0.27


def component(name, master, x, y, orient="N", status="FIXED"):
    return f"    - {name} {master}_ASAP7_75t_R + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;"


# A top of one partition, three clusters, a clock tree of a buffer and two inverters, and some fill
def good_layout():
    components = ["    - u_port0 pgv_port + FIXED ( 20000 15000 ) N ;",
                  component("ctb_0", "BUFx4", 10.0, 5.4), component("cti_0", "INVx2", 12.0, 5.4),
                  component("cti_1", "INVx2", 14.0, 5.4)]
    for number, (x, y) in enumerate(CLUSTERS):
        for index, (role, master) in enumerate(ROLES):
            row = index // 8
            components.append(component(f"spare_{number}_{role}", master, x + (index % 8) * STEP, y + row * ROW,
                                        "N" if row else "FS"))
    components += [component(f"decap_{index}", "DECAPx10", 100.0 + 1.188 * index, 10.26) for index in range(2)]
    components += [component(f"fill_{index}", "FILLER", 104.0 + 0.108 * index, 10.26) for index in range(3)]
    pins = ["    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK\n"
            "      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 0 12000 ) E ;",
            "    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK\n"
            "      + PORT + LAYER M4 ( -12 0 ) ( 12 48 ) + FIXED ( 0 13000 ) E ;"]
    nets = ["    - core_clk ( PIN core_clk ) ( ctb_0 A ) + USE CLOCK ;",
            "    - fabric_clk ( PIN fabric_clk ) ( spare_0_flop0 CLK ) + USE CLOCK ;",
            "    - clk_b ( ctb_0 Y ) ( cti_0 A ) ( spare_0_flop1 CLK ) + USE CLOCK\n"
            "      + ROUTED M2 ( 10300 5500 ) ( 12100 * )\n"
            "      NEW M3 ( 12100 5500 ) ( * 40300 ) ;",
            "    - clk_i0 ( cti_0 Y ) ( cti_1 A ) + USE CLOCK ;",
            "    - clk_i1 ( cti_1 Y ) ( spare_1_flop0 CLK ) ( spare_1_flop1 CLK ) ( spare_2_flop0 CLK )\n"
            "      ( spare_2_flop1 CLK ) + USE CLOCK ;",
            "    - unconnected + USE SIGNAL ;"]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_top ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 175000 115000 ) ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n"
            f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def drop_component(text, name):
    text, found = re.subn(rf"^    - {name} .*\n", "", text, count=1, flags=re.M)
    assert found, name
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, flags=re.M)


def partition_level(text):
    return drop_component(text, "u_port0").replace("DESIGN spare_top", "DESIGN pgv_port")


def one_inverter(text):
    return text.replace("( cti_0 Y ) ( cti_1 A )", "( cti_0 Y ) ( cti_1 A ) ( spare_2_flop0 CLK )") \
        .replace("( spare_2_flop0 CLK )\n      ( spare_2_flop1 CLK )", "( spare_2_flop1 CLK )")


def no_flop0(text):
    return drop_component(text, "spare_0_flop0").replace("( PIN fabric_clk ) ( spare_0_flop0 CLK )", "( PIN fabric_clk )")


def gated_clock(text):
    return text.replace("( cti_1 Y ) ( spare_1_flop0 CLK )", "( spare_0_icg GCLK ) ( spare_1_flop0 CLK )")


def undriven_clock(text):
    return text.replace("( cti_1 Y ) ( spare_1_flop0 CLK )", "( spare_1_flop0 CLK )")


def over_partition(text):
    return re.sub(r"(- spare_1_\w+ \S+ \+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 30000),
                  text)


def unplaced_cell(text):
    return re.sub(r"(- spare_1_buf \S+ \+ )FIXED \( \d+ \d+ \) \w+", r"\1UNPLACED", text)


def wrong_count(text):
    return re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, flags=re.M)


def unparsed_net(text):
    return text.replace("( cti_0 Y ) ( cti_1 A )", "( cti_0 Y ) cti_1 A")


# name, layout, with the partition LEF, pattern in the output
GOOD = [
    ("top", lambda text: text, True,
     [r"^0 +2\.000 +40\.230 +``fabric_clk`` +``core_clk`` +west region$",
      r"^1 +40\.014 +2\.160 +``core_clk`` +``core_clk`` +south strip$",
      r"^2 +166\.020 +50\.220 +``core_clk`` +``core_clk`` +east margin$",
      r"^``spare_top`` +2 +0\.6 +3 +0\.1$"]),
    ("partition", partition_level, False,
     [r"^0 +2\.000 +40\.230 +``fabric_clk`` +``core_clk`` +core$", r"^2 +166\.020 +50\.220 .* core$"]),
    ("both_levels", None, True, [r"^0 +2\.000 +40\.230 .* core$", r"^0 +2\.000 +40\.230 .* west region$",
                                 r"^block, with 1 partition +4 +1\.3 +6 +0\.2$"]),
    ("one_inverter", one_inverter, True, [r"^2 +166\.020 +50\.220 +``core_clk, inverted`` +``core_clk`` +east margin$"]),
]
BAD = [
    ("no_flop0", no_flop0, True, r"cluster 0 lacks spare_0_flop0"),
    ("gated_clock", gated_clock, True, r"spare_1_flop0 CLK is driven through spare_0_icg \(ICGx1_ASAP7_75t_R\)"),
    ("undriven_clock", undriven_clock, True, r"net clk_i1 behind spare_1_flop0 CLK has 0 drivers"),
    ("over_partition", over_partition, True, r"cluster 1 at \(40\.014, 32\.160\) stands in none of"),
    ("unplaced_cell", unplaced_cell, True, r"spare_1_buf is not placed"),
    ("wrong_count", wrong_count, True, r"COMPONENTS says \d+, \d+ read"),
    ("unparsed_net", unparsed_net, True, r"unparsed connection of net clk_i0"),
    ("no_partition_lef", lambda text: text, False, r"no LEF for pgv_port \(u_port0\)"),
    ("missing_file", None, True, r"cannot read \S*missing_file\.def"),
]


def run(paths, platform, with_partition):
    command = [sys.executable, SCRIPT, "--platform", platform, "--source", "a test layout"]
    command += [word for path in paths for word in ("--def", path)]
    if with_partition:
        command += ["--lef", PARTITION_LEF]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Run the spare map on good and bad layouts.")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")))
    parser.add_argument("--work", default=os.path.join("build", "tests", "spare_map"))
    args = parser.parse_args()
    if not args.platform:
        print("spare_map inputs: FAIL neither PLATFORM_DIR nor FLOW_HOME is set")
        return 1
    os.makedirs(args.work, exist_ok=True)
    good = good_layout()
    passed = failed = 0

    # Good layouts: exit 0 and the expected rows; both_levels maps the top and partition layouts together
    for name, derive, with_partition, patterns in GOOD:
        if derive:
            paths = [os.path.join(args.work, f"{name}.def")]
            with open(paths[0], "w") as handle:
                handle.write(derive(good))
        else:
            paths = [os.path.join(args.work, f"{level}.def") for level in ("partition", "top")]
        result = run(paths, args.platform, with_partition)
        missing = [pattern for pattern in patterns if not re.search(pattern, result.stdout, re.M)]
        if result.returncode == 0 and not missing:
            passed += 1
            print(f"spare map inputs: {name}: mapped as expected")
        else:
            failed += 1
            print(f"spare map inputs: {name}: NOT as expected, exit {result.returncode}, "
                  f"{len(missing)} rows missing ({', '.join(missing[:2])})")
            print(result.stdout + result.stderr)

    # Bad layouts: exit 1 with their own message
    for name, derive, with_partition, expected in BAD:
        path = os.path.join(args.work, f"{name}.def")
        if derive:
            with open(path, "w") as handle:
                handle.write(derive(good))
        elif os.path.exists(path):
            os.remove(path)
        result = run([path], args.platform, with_partition)
        found = [line for line in result.stderr.splitlines() if line.startswith("spare_map: FAIL") and re.search(expected, line)]
        if result.returncode == 1 and found and not result.stdout:
            passed += 1
            print(f"spare map inputs: {name}: rejected, {found[0]}")
        else:
            failed += 1
            print(f"spare map inputs: {name}: NOT rejected as expected, exit {result.returncode}, "
                  f"'{expected}' was {'' if found else 'not '}printed")
            print(result.stderr.rstrip())

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
