#!/usr/bin/env python3
# Bad inputs of the pin map check

import os
import re
import subprocess
import sys

MAP = "flow/pgv_port/pins.map"
WORK = "build/tests/pin_map"
WIDTH, HEIGHT = 143.0, 98.82


def layout_from_map(path):
    """A DEF with only a die and the map's pins, at the height above."""
    pins = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) != 6:
                continue
            name, edge, layer = words[:3]
            offset, width, length = (int(round(float(word) * 1000)) for word in words[3:])
            across = (-(length // 2), length - length // 2)
            along = (-(width // 2), width - width // 2)
            if edge == "north":
                at, box = (offset, int(HEIGHT * 1000) - across[1]), (along, across)
            elif edge == "south":
                at, box = (offset, -across[0]), (along, across)
            elif edge == "west":
                at, box = (-across[0], offset), (across, along)
            else:
                at, box = (int(WIDTH * 1000) - across[1], offset), (across, along)
            pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                        f"        + LAYER {layer} ( {box[0][0]} {box[1][0]} ) ( {box[0][1]} {box[1][1]} )\n"
                        f"        + FIXED ( {at[0]} {at[1]} ) N ;")
    return ("VERSION 5.8 ;\nDESIGN pgv_port ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")


def move_pin(text):
    return re.sub(r"(- rx_valid \+ NET.*?\+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1, flags=re.S)


def other_layer(text):
    return re.sub(r"(- txd_valid \+ NET.*?\+ LAYER )M\d", r"\1M4", text, count=1, flags=re.S)


def drop_pin(text):
    text = re.sub(r"    - core_clk \+ NET.*?;\n", "", text, count=1, flags=re.S)
    count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    return re.sub(r"^PINS \d+ ;", f"PINS {count - 1} ;", text, flags=re.M)


def other_edge(text):
    return re.sub(r"(- rx_valid \+ NET.*?\+ FIXED \( \d+ )(\d+)", r"\g<1>42", text, count=1, flags=re.S)


CASES = [
    ("moved_pin", move_pin, "rx_valid: map"),
    ("other_layer", other_layer, "txd_valid: map"),
    ("missing_pin", drop_pin, "core_clk is in the map but not in the layout"),
    ("other_edge", other_edge, "rx_valid: map north"),
]


def run(path):
    return subprocess.run([sys.executable, "scripts/pin_map.py", "check", "--def", path, "--map", MAP],
                          capture_output=True, text=True)


def main():
    os.makedirs(WORK, exist_ok=True)
    good = layout_from_map(MAP)
    passed = failed = 0
    path = os.path.join(WORK, "good.def")
    with open(path, "w") as handle:
        handle.write(good)
    result = run(path)
    if result.returncode == 0:
        passed += 1
        print("good input: accepted")
    else:
        failed += 1
        print(f"good input: NOT accepted (exit {result.returncode})\n{result.stdout[-1500:]}{result.stderr[-500:]}")
    for name, change, expected in CASES:
        text = change(good)
        if text == good:
            failed += 1
            print(f"bad input {name}: the change did not apply")
            continue
        path = os.path.join(WORK, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(text)
        result = run(path)
        caught = [line.strip() for line in result.stdout.splitlines() if "FAIL" in line and expected in line]
        if result.returncode == 1 and caught:
            passed += 1
            print(f"bad input {name}: rejected, {caught[0]}")
        else:
            failed += 1
            print(f"bad input {name}: NOT rejected as expected (exit {result.returncode})\n{result.stdout[-1500:]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
