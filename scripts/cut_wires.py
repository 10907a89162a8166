#!/usr/bin/env python3
# Routed wires across a vertical cut

import argparse
import re
import sys


def parse(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"cut_wires: {path} has no units")
    scale = int(units.group(1))
    tracks = {}
    for layer_tracks in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        start, count, step, layer = layer_tracks.groups()
        tracks.setdefault(layer, set()).update(int(start) + index * int(step) for index in range(int(count)))
    sections = {}
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit(f"cut_wires: {path} has no {name} section")
        sections[name] = match.group(1)
    return scale, tracks, sections


def segments(section, special):
    """Horizontal segments: layer, y, x1, x2, half width (supply wires only)."""
    found = []
    if special:
        pattern = r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
    else:
        pattern = r"(?:ROUTED|NEW) (\S+)(?: TAPER| STYLE \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for match in re.finditer(pattern, section):
        if special:
            layer, width, x1, y1, x2, y2 = match.groups()
            half = int(width) // 2
        else:
            layer, x1, y1, x2, y2 = match.groups()
            half = 0
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if y1 == y2 and x1 != x2:
            found.append((layer, int(y1), min(int(x1), int(x2)), max(int(x1), int(x2)), half))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count routed horizontal wires and free tracks across a vertical cut.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--x", type=float, required=True, help="the cut, um")
    parser.add_argument("--y", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"), help="the span, um")
    parser.add_argument("--layers", nargs="+", default=["M2", "M4", "M6"])
    args = parser.parse_args()
    scale, tracks, sections = parse(args.def_file)
    cut = int(round(args.x * scale))
    low, high = (int(round(value * scale)) for value in args.y)
    signal = [s for s in segments(sections["NETS"], False) if s[2] < cut < s[3] and low <= s[1] <= high]
    supply = [s for s in segments(sections["SPECIALNETS"], True) if s[2] <= cut <= s[3]]
    if not any(tracks.get(layer) for layer in args.layers):
        raise SystemExit(f"cut_wires: {args.def_file} has no horizontal tracks on {' '.join(args.layers)}")
    print(f"cut_wires: {args.def_file} at x = {args.x} um, y = {args.y[0]} to {args.y[1]} um")
    print("layer  wires  tracks  under_supply  free  used_of_free_pct")
    total_wires = total_free = 0
    for layer in args.layers:
        span = [y for y in tracks.get(layer, ()) if low <= y <= high]
        blocked = {y for y in span for s in supply if s[0] == layer and s[1] - s[4] <= y <= s[1] + s[4]}
        wires = sum(1 for s in signal if s[0] == layer)
        free = len(span) - len(blocked)
        total_wires += wires
        total_free += free
        share = 100.0 * wires / free if free else float("nan")
        print(f"{layer:5}  {wires:5}  {len(span):6}  {len(blocked):12}  {free:4}  {share:6.1f}")
    print(f"all    {total_wires:5}  {'':6}  {'':12}  {total_free:4}  {100.0 * total_wires / total_free:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
