#!/usr/bin/env python3
"""Bad inputs of the spare mapping: a tapped or changed net that reaches V5"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path


def with_v5(def_text, net):
    # Give the net an M6 stub and a V5 via at its first routed point
    pattern = re.compile(r"^(\s*- " + re.escape(net) + r" .*?\n(?:.*\n)*?\s*\+ ROUTED (M\d) \( (\d+) (\d+) \))", re.M)
    match = pattern.search(def_text)
    if not match:
        sys.exit(f"bad inputs: net {net} has no routing in the start DEF")
    x, y = match.group(3), match.group(4)
    stub = f"\n      NEW M5 ( {x} {y} ) VIA56\n      NEW M6 ( {x} {y} ) ( * {int(y) + 144} )"
    return def_text[:match.end()] + stub + def_text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--good", required=True, help="folder of a passing mapping run, with taps.json and eco_list.json")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    taps = json.loads(Path(args.good, "taps.json").read_text())
    listing = json.loads(Path(args.good, "eco_list.json").read_text())
    removed = [net["name"] for net in listing["nets"] if net["kind"] == "loads removed"]
    cases = {
        "tap_read_on_m6": (taps["read"]["net"], "every net that computes read ("),
        "tie_net_on_m6": (removed[0], "changed nets reach V5 or above"),
    }
    text = Path(args.def_path).read_text()
    failed = 0
    for name, (net, expected) in cases.items():
        folder = Path(args.work, name)
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        Path(folder, "start.def").write_text(with_v5(text, net))
        command = [sys.executable, "scripts/eco_map.py", "--netlist", args.netlist, "--def", str(folder / "start.def"),
                   "--out", str(folder)] + [item for lib in args.liberty for item in ("--liberty", lib)]
        result = subprocess.run(command, capture_output=True, text=True)
        Path(folder, "eco_map.log").write_text(result.stdout + result.stderr)
        stopped = [line for line in result.stdout.splitlines() if "STOP" in line]
        if result.returncode == 1 and stopped and expected in stopped[0]:
            print(f"bad inputs: {name}: {net} given a V5 via, the mapping stopped: {stopped[0]}")
        else:
            print(f"bad inputs: {name}: {net} given a V5 via, but the mapping ended with exit {result.returncode}: "
                  f"{stopped[0] if stopped else 'no stop'}")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"bad inputs: all {len(cases)} rejected")


if __name__ == "__main__":
    main()
