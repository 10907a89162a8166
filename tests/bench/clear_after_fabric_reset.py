#!/usr/bin/env python3
# Bad input of the bench's check on a clear in the first cycle after a fabric reset

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_bench  # noqa: E402

CROSSING = "rtl/pgv_cdc.sv"
RUNS = ["+test=clear +short"]
MESSAGE = "STATS_CLEAR word 0 in the first cycle after the fabric reset answered OKAY"

# The bad crossing reports core_ready from the core's own level alone and lets a request wait in FABRIC_RESET
# instead of ending it with ERROR. A clear taken by the slave right after a fabric reset then waits until the
# crossing has left its reset and is answered OKAY with the counter's value, the answer that release 1.3's bench
# also accepted.
EDITS = [
    ("  assign request_error = request_valid & ((fabric_state == FABRIC_RESET) | fabric_hold);\n",
     "  assign request_error = request_valid & fabric_hold;\n"),
    ("  assign core_ready = core_ready_seen & (fabric_state != FABRIC_RESET);\n",
     "  assign core_ready = core_ready_seen;\n"),
]


def write_bad_copy(path):
    with open(CROSSING) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{CROSSING} holds '{old.strip()}' {count} times, so the bad copy cannot be made")
        text = text.replace(old, new)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    run_bench.say(f"bad copy of {CROSSING} in {path}")


def main():
    parser = argparse.ArgumentParser()
    run_bench.add_options(parser)
    args = parser.parse_args()

    started = time.monotonic()
    passed = 0
    failed = 0
    try:
        # Check that the run passes on the released crossing
        run_bench.say(f"{RUNS[0]} on the RTL, which must pass")
        good = run_bench.run_bench(args, RUNS, [], os.path.join(args.out, "rtl"))

        # Check that it fails on the bad copy, with the check's own message
        bad_copy = os.path.join(args.out, "bad", "src", os.path.basename(CROSSING))
        write_bad_copy(bad_copy)
        run_bench.say(f"{RUNS[0]} on the bad copy, which must fail with '{MESSAGE}'")
        bad = run_bench.run_bench(args, RUNS, [bad_copy], os.path.join(args.out, "bad"), expect=MESSAGE)
        passed = good[0] + bad[0]
        failed = good[1] + bad[1]
    except (OSError, ValueError, KeyError) as error:
        run_bench.say(f"FAIL, {error}")
        failed += 1
    run_bench.say(f"{time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
