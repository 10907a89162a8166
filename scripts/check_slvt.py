#!/usr/bin/env python3
# SLVT share check

import argparse
import collections
import re
import sys

from check_shapes import def_instances, verilog_instances

# Budgets of the Ecru-PGV specification, section Budgets
SLVT_LIMIT_PCT = 32.0

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def share(path, limit):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"check_slvt: {path} can't be read ({error})")
        return False
    instances = list(def_instances(text) if path.endswith(".def") else verilog_instances(text))

    # Count standard cells by flavour; fill, taps and decaps are not logic
    counts = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master, _ in instances:
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif match.group(1).startswith(PHYSICAL):
            physical += 1
        else:
            counts[match.group(2)] += 1
    cells = sum(counts.values())

    print(f"check_slvt: {path}: {cells} standard cells, {physical} fill, tap and decap cells left out")
    for master, count in sorted(others.items()):
        print(f"check_slvt: {count} x {master} left out, not a kit cell")
    if cells == 0:
        print(f"check_slvt: {path}: no standard cells found")
        return False

    for flavour, name in FLAVOURS:
        print(f"check_slvt: {name} {counts[flavour]:7d} cells {100.0 * counts[flavour] / cells:5.1f}%")
    slvt = 100.0 * counts["SL"] / cells
    if slvt > limit:
        print(f"check_slvt: {path}: SLVT share {slvt:.1f}% is above {limit:g}%")
        return False
    print(f"check_slvt: {path}: SLVT share {slvt:.1f}% is within {limit:g}%")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="placed or routed DEF files, or netlists")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = [path for path in args.files if not share(path, args.limit)]
    if failed:
        print(f"check_slvt: FAIL in {len(failed)} of {len(args.files)} files")
        return 1
    print(f"check_slvt: PASS, SLVT within {args.limit:g}% in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
