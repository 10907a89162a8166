#!/usr/bin/env python3
# Splice of ECO routes on good and bad inputs

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_splice.py")
TECH_LEF = "asap7_tech_1x_201209.lef"
LISTED = ("n_drive", "spare_0_zero")

# Case, base, routed, whether the technology LEF is given, and the failure expected
BAD = [
    ("listed net on M6", "base.def", "routed_m6.def", True, r"n_drive has wire on M6"),
    ("listed net through V5", "base.def", "routed_m6.def", True, r"n_drive has vias VIA56 through M6, V5"),
    ("listed net with M1 wire", "base.def", "routed_m1.def", True, r"n_drive has wire on M1"),
    ("unlisted net changed", "base.def", "routed_unlisted_changed.def", True,
     r"net in is not listed and its connections differ"),
    ("listed net missing", "base.def", "routed_missing_net.def", True, r"listed net spare_0_zero is not among the nets"),
    ("listed net unrouted", "base.def", "routed_unrouted.def", True, r"listed net spare_0_zero has no routing"),
    ("routed DEF cut off", "base.def", "routed_cut.def", True, r"NETS has no END NETS"),
    ("listed net wired in the base", "base_wired.def", "routed.def", True, r"listed net spare_0_zero has wiring in"),
    ("vias without the technology LEF", "base.def", "routed.def", False, r"unread routing token 'VIA\d\d'"),
]


def record(text, name):
    match = re.search(rf"^    - {re.escape(name)} .*?;\n", text, re.M | re.S)
    assert match, name
    return match.group(0)


# The base with each listed net's record taken whole from the routed DEF
def expected_splice(base, routed):
    for name in LISTED:
        base = base.replace(record(base, name), record(routed, name))
    return base


def run(base, routed, out, lef):
    command = [sys.executable, SCRIPT, "--base", os.path.join(HERE, base), "--routed", os.path.join(HERE, routed),
               "--nets", os.path.join(HERE, "nets.txt"), "--out", out]
    if lef:
        command += ["--lef", lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Run the ECO route splice on its good and bad inputs.")
    parser.add_argument("--lef", help=f"technology LEF; default {TECH_LEF} of PLATFORM_DIR or of asap7 under FLOW_HOME")
    args = parser.parse_args()
    lef = args.lef
    if not lef:
        platform = os.environ.get("PLATFORM_DIR") or (os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
                                                       if os.environ.get("FLOW_HOME") else None)
        if not platform:
            print("splice inputs: FAIL neither --lef, PLATFORM_DIR nor FLOW_HOME is given, so the vias cannot be read")
            print("0 passed, 1 failed")
            return 1
        lef = os.path.join(platform, "lef", TECH_LEF)
    if not os.path.exists(lef):
        print(f"splice inputs: FAIL {lef} is missing")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    with tempfile.TemporaryDirectory() as work:
        out = os.path.join(work, "spliced.def")

        # Good case: the listed nets' routing put in, every other byte kept
        result = run("base.def", "routed.def", out, lef)
        with open(os.path.join(HERE, "base.def")) as handle:
            base = handle.read()
        with open(os.path.join(HERE, "routed.def")) as handle:
            routed = handle.read()
        written = open(out).read() if os.path.exists(out) else None
        report = re.search(r"^eco_splice: 2 nets spliced", result.stdout, re.M) and \
            re.search(r"^eco_splice: total 2\.133 0\.162 2\.052 0\.864 VIA12:4,VIA23:3,VIA34:3,VIA45:1$", result.stdout, re.M)
        if result.returncode == 0 and written == expected_splice(base, routed) and report:
            passed += 1
            print("splice inputs: good case: spliced as expected, 2 nets, M2 to M5 lengths reported")
        else:
            failed += 1
            print(f"splice inputs: good case: NOT as expected, exit {result.returncode}, "
                  f"output {'missing' if written is None else 'written'}, report {'found' if report else 'not found'}")
            print(result.stdout + result.stderr)

        # Bad cases: exit 1, the fault named, no output
        for name, base_name, routed_name, with_lef, expected in BAD:
            result = run(base_name, routed_name, out, lef if with_lef else None)
            found = [line for line in result.stderr.splitlines()
                     if line.startswith("eco_splice: FAIL") and re.search(expected, line)]
            if result.returncode == 1 and found and not os.path.exists(out):
                passed += 1
                print(f"splice inputs: {name}: rejected, {found[0]}")
            else:
                failed += 1
                print(f"splice inputs: {name}: NOT rejected as expected, exit {result.returncode}, "
                      f"'{expected}' was {'' if found else 'not '}printed")
                print(result.stdout + result.stderr)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
