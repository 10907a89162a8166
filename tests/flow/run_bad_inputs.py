#!/usr/bin/env python3
# Bad inputs of the floorplan check

import os
import re
import subprocess
import sys

SETTINGS = "flow/pgv_port/settings.tcl"
PLACED = "build/pgv_port/2_gpl.def"
WORK = "build/tests/flow"
PENDING = "signoff/pending"


def settings_with(name, change):
    with open(SETTINGS) as handle:
        text = handle.read()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    path = os.path.join(WORK, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(changed)
    return path, PLACED


def def_with(name, change):
    with open(PLACED) as handle:
        text = handle.read()
    changed = change(text)
    assert changed != text, f"{name}: the change did not apply"
    path = os.path.join(WORK, f"{name}.def")
    with open(path, "w") as handle:
        handle.write(changed)
    return SETTINGS, path


def turn_window(text):
    return re.sub(r"(- u_window_lo[./]u_macro fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", text)


def move_rx_pin(text):
    def south(match):
        return re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", r"+ \1 ( \2 18 )", match.group(0))
    return re.sub(r"- rx_data\[5\] \+ NET.*?;", south, text, count=1, flags=re.S)


def old_outline(text):
    return re.sub(r"DIEAREA \( 0 0 \) \( 143000 \d+ \) ;", "DIEAREA ( 0 0 ) ( 143000 98000 ) ;", text)


def cut_chain(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


def into_keepout(text):
    macro = re.search(r"- u_seed_rx[./]u_macro fakeram_256x64 \+ FIXED \( (-?\d+) (-?\d+) \)", text)
    x, y = int(macro.group(1)), int(macro.group(2))
    def moved(match):
        return f"{match.group(1)}+ PLACED ( {x - 1000} {y + 5400} ) N ;"
    return re.sub(r"(- \S+ (?:INV|BUF|NAND|NOR|AND|OR)\w+ )\+ PLACED \( -?\d+ -?\d+ \) \w+ ;", moved, text, count=1)


CASES = [
    ("fifteen_chains", lambda: settings_with("fifteen_chains", lambda t: t.replace("set scan_chains 16", "set scan_chains 15")),
     "scan chains, the specification's 16"),
    ("window_unmirrored", lambda: settings_with("window_unmirrored", lambda t: t.replace("u_window_hi west north MY", "u_window_hi west north R0")),
     "u_window_hi set to west R0"),
    ("seven_layers", lambda: settings_with("seven_layers", lambda t: t.replace("set max_routing_layer M6", "set max_routing_layer M7")),
     "signal routing up to M7"),
    ("outline_over_goal", lambda: settings_with("outline_over_goal", lambda t: re.sub(r"set die_height \S+", "set die_height 102.06", t)),
     "within the goal"),
    ("old_outline", lambda: def_with("old_outline", old_outline), "die 143.0 x 98.0 um, the settings'"),
    ("turned_macro", lambda: def_with("turned_macro", turn_window), "u_window_lo.u_macro R0, wanted MY"),
    ("rx_pin_south", lambda: def_with("rx_pin_south", move_rx_pin), "RX pins north"),
    ("cut_chain", lambda: def_with("cut_chain", cut_chain), "chains traced"),
    ("cell_in_keepout", lambda: def_with("cell_in_keepout", into_keepout), "no cell inside a macro keep-out"),
]


def main():
    if not os.path.exists(PLACED):
        print(f"run_bad_inputs: {PLACED} is missing; run make gpl-pgv_port first")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0
    for name, make, expected in CASES:
        settings, placed = make()
        result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--settings", settings, "--def", placed,
                                 "--pending", PENDING], capture_output=True, text=True)
        fails = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")]
        caught = [line for line in fails if expected in line]
        if result.returncode == 1 and caught:
            passed += 1
            print(f"bad input {name}: rejected, {caught[0]}")
        else:
            failed += 1
            print(f"bad input {name}: NOT rejected as expected (exit {result.returncode})")
            print(result.stdout[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
