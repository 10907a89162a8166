#!/usr/bin/env python3
"""North strip check of the top"""

import argparse
import fnmatch
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold the top's north strip to the RX ports' buffers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--region", default="north_strip")
    parser.add_argument("--group", default="north_strip_cells")
    parser.add_argument("--ports", default="rx_p?_*", help="pattern of the ports whose buffers the strip holds")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(f"check_north_strip: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"check_north_strip: FAIL cannot read {args.def_file}: {error}")
        return 1
    print(f"check_north_strip: reading {args.def_file}")

    # The fence
    regions = section(text, "REGIONS")
    fence = None
    if regions:
        match = re.search(rf"-\s+{re.escape(args.region)}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)(.*?);",
                          regions, re.S)
        if match:
            fence = tuple(int(value) for value in match.groups()[:4])
            kind = re.search(r"\+\s*TYPE\s+(\S+)", match.group(5))
            check(kind is not None and kind.group(1) == "FENCE", f"region {args.region} is a fence")
    check(fence is not None, f"region {args.region} in the layout")

    # The group's members
    groups = section(text, "GROUPS")
    members = None
    if groups:
        match = re.search(rf"-\s+{re.escape(args.group)}\s+(.*?);", groups, re.S)
        if match:
            words = match.group(1).split()
            region_at = words.index("REGION") if "REGION" in words else -1
            check(region_at > 0 and words[region_at + 1] == args.region, f"group {args.group} bound to {args.region}")
            members = set(word for word in words[:region_at if region_at > 0 else len(words)] if word != "+")
    check(members is not None, f"group {args.group} in the layout")

    # The partitions' north edge, under which the strip starts
    components = section(text, "COMPONENTS")
    if components is None or fence is None or members is None:
        check(False, "components, fence and group read")
        return 1
    placed = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    check(len(placed) > 0, f"{len(placed)} placed components")

    # Every cell inside the fence belongs to the group
    llx, lly, urx, ury = fence
    inside = [name for name, (master, x, y) in placed.items()
              if llx <= x < urx and lly <= y < ury and not any(tag in master for tag in PHYSICAL)]
    strangers = sorted(set(inside) - members)
    check(not strangers, f"{len(inside)} cells inside the fence, {len(strangers)} outside the group"
          + (f", such as {strangers[0]}" if strangers else ""))
    outside = sorted(name for name in members if name in placed and not (llx <= placed[name][1] < urx and lly <= placed[name][2] < ury))
    check(not outside, f"every member inside the fence ({len(outside)} not)")

    # Every member sits on an RX port's net, itself or through another member
    nets = section(text, "NETS") or ""
    port_nets = set()
    touching = {}
    for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", nets):
        net = match.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            if inst == "PIN" and fnmatch.fnmatchcase(pin, args.ports):
                port_nets.add(net)
            touching.setdefault(net, set()).add(inst)
    pins = section(text, "PINS") or ""
    port_count = len([name for name in re.findall(r"-\s+(\S+)\s+\+\s+NET", pins) if fnmatch.fnmatchcase(name, args.ports)])
    check(port_count > 0, f"{port_count} pins match {args.ports}")
    reached = set()
    for net in port_nets:
        reached |= touching.get(net, set()) & members
    port_buffers = len(reached)
    grown = True
    while grown:
        grown = False
        for net, insts in touching.items():
            if insts & reached:
                new = (insts & members) - reached
                if new:
                    reached |= new
                    grown = True
    unrelated = sorted(members - reached)
    check(port_buffers == port_count, f"{port_buffers} port buffers for {port_count} ports")
    check(not unrelated, f"every member on an RX port's path ({len(unrelated)} not"
          + (f", such as {unrelated[0]})" if unrelated else ")"))
    print(f"check_north_strip: {len(members)} cells in the strip, {port_buffers} of them port buffers")

    if failures:
        print(f"check_north_strip: FAIL, {len(failures)} findings")
        return 1
    print("check_north_strip: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
