#!/usr/bin/env python3
"""Frozen table's except list against the ECO list's changed nets"""

import argparse
import json
import sys
import tomllib


def log(message):
    print(f"check_frozen_except: {message}", flush=True)


def fail(message):
    log(f"FAIL: {message}")
    sys.exit(1)


def read_except(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    frozen = config.get("frozen")
    if not isinstance(frozen, dict):
        fail(f"{path} has no [frozen] table")
    names = frozen.get("except")
    if not isinstance(names, list) or not names or not all(isinstance(name, str) and name for name in names):
        fail(f"{path}: frozen.except is not a list of names")
    if not str(frozen.get("reason", "")).strip():
        fail(f"{path}: the [frozen] table gives no reason")
    return names


def read_changed(path):
    try:
        with open(path) as handle:
            listing = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    nets = listing.get("nets") if isinstance(listing, dict) else None
    if not isinstance(nets, list) or not nets:
        fail(f"{path} lists no changed nets")
    names = []
    for net in nets:
        if not isinstance(net, dict) or not isinstance(net.get("name"), str) or not net["name"]:
            fail(f"{path}: a changed net has no name: {net!r}")
        names.append(net["name"])
    return names


def duplicates(names):
    seen, twice = set(), set()
    for name in names:
        (twice if name in seen else seen).add(name)
    return sorted(twice)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--eco-list", required=True, action="append", help="ECO list whose nets are the changed ones")
    args = parser.parse_args()

    excepted = read_except(args.config)
    log(f"{len(excepted)} names in the except list of {args.config}")
    faults = [f"{name} is listed twice in the except list" for name in duplicates(excepted)]

    # Compare with each ECO list given, committed and built alike
    for path in args.eco_list:
        changed = read_changed(path)
        log(f"{len(changed)} changed nets in {path}")
        faults += [f"{name} is listed twice in {path}" for name in duplicates(changed)]
        for name in sorted(set(excepted) - set(changed)):
            faults.append(f"{name} is excepted but is no changed net of {path}")
        for name in sorted(set(changed) - set(excepted)):
            faults.append(f"{name} is a changed net of {path} but is not excepted")

    if faults:
        for fault in faults:
            log(f"FAIL: {fault}")
        sys.exit(1)
    log(f"PASS: the except list equals the changed nets of {len(args.eco_list)} ECO list(s)")


if __name__ == "__main__":
    main()
