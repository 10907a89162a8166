#!/usr/bin/env python3
# Channel width check

import argparse
import re
import sys

CHANNEL_MAX_UM = 10.0
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


# Read the partitions' places from a DEF and their width from the partition's LEF
def read_places(def_path, lef_path):
    with open(lef_path) as handle:
        size = re.search(r"MACRO\s+pgv_port\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if not size:
        raise ValueError(f"{lef_path} has no SIZE for pgv_port")
    width = float(size.group(1))
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    places = {}
    for name, x, y, orient in re.findall(r"-\s+(u_port\d)\s+pgv_port\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text):
        places[name] = (float(x) / scale, float(y) / scale, orient)
    return width, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    print(f"check_channels: {args.def_path}")
    try:
        width, places = read_places(args.def_path, args.lef)
    except (OSError, ValueError) as error:
        print(f"check_channels: FAIL, {error}")
        return 1

    failed = 0
    missing = [name for name in PARTITIONS if name not in places]
    if missing:
        print(f"check_channels: FAIL, partitions not placed: {' '.join(missing)}")
        return 1

    # Measure each channel between neighbours, west to east
    for west, east in zip(PARTITIONS, PARTITIONS[1:]):
        gap = places[east][0] - (places[west][0] + width)
        ok = 0.0 <= gap <= CHANNEL_MAX_UM
        failed += 0 if ok else 1
        print(f"  {'ok  ' if ok else 'FAIL'}  channel {west} to {east}: {gap:.3f} um, at most {CHANNEL_MAX_UM} um")

    # Keep the row in one line
    rows = {round(place[1], 3) for place in places.values()}
    if len(rows) != 1:
        failed += 1
        print(f"  FAIL  partitions in {len(rows)} rows, wanted one")

    print(f"check_channels: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
