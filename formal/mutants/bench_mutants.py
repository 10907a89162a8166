#!/usr/bin/env python3
# Bench runs with the configuration port check, on the RTL and on mutant 32

import argparse
import copy
import os
import re
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(REPO, "tests", "bench"))
import run_bench  # noqa: E402

CHECK = [os.path.join(HERE, "cfg_port_check.sv"), os.path.join(HERE, "cfg_port_bind.sv")]
SUMMARY = re.compile(r"u_port(\d)\.u_cfg_port_check: (\d+) offered cycles, (\d+) with every slot free, (\d+) wrong cfg_ready cycles")
PORTS = 4

# Sign-off's mutant 32 of the top, made in u_port3 alone: the partition and its front end are copied under new
# names, and a copy of the top instantiates the copied partition as u_port3
MUTANT = {
    "name": "seed_tx_grant_stuck_0",
    "signoff": "32 (all): rtl/pgv_front.sv:801: u_port3.u_front.seed_tx_grant stuck at 0 in '~seed_tx_grant', "
               "in the logic of u_port3.u_front.write_waiting",
    "runs": ["+test=config"],
    "message": "cfg_ready 0 in the cycle after a write of op 0 was offered with its macro slots free",
    "copies": [
        ("rtl/pgv_front.sv", "pgv_front_mutant.sv",
         [("module pgv_front (", "module pgv_front_mutant ("),
          ("(seed_tx_pending & ~seed_tx_grant)", "(seed_tx_pending & ~1'b0)")]),
        ("rtl/pgv_port.sv", "pgv_port_mutant.sv",
         [("module pgv_port #(", "module pgv_port_mutant #("),
          ("  pgv_front u_front (", "  pgv_front_mutant u_front (")]),
        ("formal/mutants/cfg_port_bind.sv", "cfg_port_bind_mutant.sv",
         [("bind pgv_port ", "bind pgv_port_mutant ")]),
    ],
    "top": ("rtl/ecru_pgv.sv", [("  pgv_port u_port3 (", "  pgv_port_mutant u_port3 (")]),
}


def edited(source, edits):
    with open(os.path.join(REPO, source)) as handle:
        text = handle.read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{source} holds '{old.strip()}' {count} times")
        text = text.replace(old, new)
    return text


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def summaries(log):
    """The check's closing line of each partition, or None where a partition printed none."""
    found = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            match = SUMMARY.search(line)
            if match:
                found[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
    return [found.get(port) for port in range(PORTS)]


def check_summary(out, plusargs):
    """Whether the run's log shows the check bound in every partition, with none of its errors."""
    name = run_bench.run_name(plusargs)
    lines = summaries(os.path.join(out, name + ".log"))
    missing = [f"u_port{port}" for port, line in enumerate(lines) if line is None]
    if missing:
        run_bench.say(f"{name}: no closing line of the check in {', '.join(missing)}")
        return False
    judged = sum(line[1] for line in lines)
    errors = sum(line[2] for line in lines)
    run_bench.say(f"{name}: the check judged {judged} offered cycles and found {errors} wrong")
    return errors == 0


def main():
    parser = argparse.ArgumentParser()
    run_bench.add_options(parser)
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run on the RTL, in place of the design's list")
    args = parser.parse_args()

    started = time.monotonic()
    passed = 0
    failed = 0
    checked = copy.copy(args)
    checked.model = args.model + CHECK
    try:
        # Every run on the RTL must pass, with the check bound in each partition
        runs = args.run or list(run_bench.load_design(args.design)["bench"]["plusargs"])
        run_bench.say(f"{len(runs)} runs on the RTL with the configuration port check, which must pass")
        rtl_out = os.path.join(args.out, "rtl")
        for plusargs in runs:
            good, _ = run_bench.run_bench(checked, [plusargs], [], rtl_out)
            if good == 1 and check_summary(rtl_out, plusargs):
                passed += 1
            else:
                run_bench.say(f"{run_bench.run_name(plusargs)}: FAIL")
                failed += 1

        # Without its bind the check has no instance, and the run must be judged a failure for the missing lines
        unbound_out = os.path.join(args.out, "unbound")
        unbound = copy.copy(args)
        unbound.model = args.model + CHECK[:1]
        run_bench.say(f"{MUTANT['runs'][0]} with the check left unbound, which must be judged a failure")
        good, _ = run_bench.run_bench(unbound, MUTANT["runs"][:1], [], unbound_out)
        if good == 1 and not check_summary(unbound_out, MUTANT["runs"][0]):
            run_bench.say("the unbound check was judged a failure, as it must be")
            passed += 1
        else:
            run_bench.say("FAIL, the unbound check was not judged a failure")
            failed += 1

        # The mutant's run must fail with the check's own message
        folder = os.path.join(args.out, MUTANT["name"])
        models = [write(os.path.join(folder, "src", name), edited(source, edits)) for source, name, edits in MUTANT["copies"]]
        top = write(os.path.join(folder, "src", os.path.basename(MUTANT["top"][0])), edited(*MUTANT["top"]))
        mutated = copy.copy(checked)
        mutated.model = checked.model + models
        run_bench.say(f"{MUTANT['name']}: sign-off's mutant {MUTANT['signoff']}")
        run_bench.say(f"{' '.join(MUTANT['runs'])} on the mutant, which must fail with '{MUTANT['message']}'")
        good, bad = run_bench.run_bench(mutated, MUTANT["runs"], [top], folder, expect=MUTANT["message"])
        passed += good
        failed += bad
    except (OSError, ValueError, KeyError) as error:
        run_bench.say(f"FAIL, {error}")
        failed += 1
    run_bench.say(f"{time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
