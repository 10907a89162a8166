#!/usr/bin/env python3
# Bad input of the final netlist's equivalence check

import argparse
import os
import re
import shlex
import subprocess
import sys


def swap_next_states(text, first, second):
    """Swap the D nets of two registers."""
    pattern = r"(\\%s\$\S*\s+\(.*?\.D\()([^)]+)(\))"
    found = [re.search(pattern % re.escape(name), text, re.S) for name in (first, second)]
    if not all(found):
        raise SystemExit(f"run_equivalence_bad: {first} or {second} not found with a D pin")
    nets = [match.group(2) for match in found]
    for match, net in sorted(zip(found, reversed(nets)), key=lambda pair: -pair[0].start(2)):
        text = text[:match.start(2)] + net + text[match.end(2):]
    return text, nets


def main():
    parser = argparse.ArgumentParser(description="See the equivalence check reject a netlist with a known fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", default="make")
    args = parser.parse_args()
    if not os.path.exists(args.netlist):
        print(f"run_equivalence_bad: {args.netlist} is missing")
        return 1
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    changed, nets = swap_next_states(text, "u_front.txp_csum[0]", "u_front.txp_csum[10]")
    bad = os.path.join(args.work, "swapped_csum.v")
    with open(bad, "w") as handle:
        handle.write(changed)
    print(f"bad input: u_front.txp_csum[0] and [10] take each other's next state ({nets[0]}, {nets[1]})")
    command = shlex.split(args.make) + ["equivalence-netlist-pgv_port", f"EQUIV_NETLIST={bad}",
                                        f"EQUIV_OUT={os.path.join(args.work, 'swapped_csum')}"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout[-1500:])
    if result.returncode != 0 and "failed" in result.stdout:
        print("bad input rejected: 1 passed, 0 failed")
        return 0
    print(f"bad input NOT rejected (exit {result.returncode}): 0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
