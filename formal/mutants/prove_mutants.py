#!/usr/bin/env python3
# Proofs that surviving mutants of the crossing change none of its outputs after the reset sequence

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

# Sign-off's mutants of the top, each a text change in one synchronizer instance of the crossing. The last one
# changes the outputs, and its proof must fail.
MUTANTS = [
    {"name": "fabric_held_stage_stuck_1", "expect": "pass",
     "signoff": "17 (all): rtl/pgv_sync.sv:17: 'stage[index-1]' stuck at 1, in the logic of u_cdc.u_fabric_held_sync.stage",
     "instance": "u_fabric_held_sync",
     "old": "      stage[index] <= stage[index-1];\n", "new": "      stage[index] <= 1'b1;\n"},
    {"name": "fabric_held_one_stage", "expect": "pass",
     "signoff": "100 (control): rtl/pgv_sync.sv:21: bit 0 of a constant inverted in 'stage[STAGES-1]', "
                "in the logic of u_cdc.u_fabric_held_sync.q",
     "instance": "u_fabric_held_sync",
     "old": "  assign q = stage[STAGES-1];\n", "new": "  assign q = stage[0];\n"},
    {"name": "fabric_held_stuck_0", "expect": "fail",
     "signoff": "bad input: the output of u_cdc.u_fabric_held_sync stuck at 0, so the core half never confirms a reset",
     "instance": "u_fabric_held_sync",
     "old": "  assign q = stage[STAGES-1];\n", "new": "  assign q = '0;\n"},
]

SBY = """[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
read_verilog -formal -sv {files}
chparam -set FABRIC_EDGES {edges} cdc_miter
prep -top cdc_miter
setundef -zero -init

[files]
{paths}
"""


def say(text):
    print(f"mutants: {text}", flush=True)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise ValueError(f"{what} holds '{old.strip()}' {count} times")
    return text.replace(old, new)


def write_copies(mutant, folder):
    with open(os.path.join(REPO, "rtl/pgv_sync.sv")) as handle:
        sync = handle.read()
    sync = replace_once(sync, "module pgv_sync #(", "module pgv_sync_mutant #(", "rtl/pgv_sync.sv")
    sync = replace_once(sync, mutant["old"], mutant["new"], "rtl/pgv_sync.sv")

    # Only the named synchronizer instance of the crossing takes the mutated copy
    with open(os.path.join(REPO, "rtl/pgv_cdc.sv")) as handle:
        crossing = handle.read()
    crossing = replace_once(crossing, "module pgv_cdc (", "module pgv_cdc_mutant (", "rtl/pgv_cdc.sv")
    pattern = re.compile(r"pgv_sync (#\(\s*\.WIDTH\s*\(1\),\s*\.STAGES\s*\(2\)\s*\) " + mutant["instance"] + r" \()")
    crossing, count = pattern.subn(r"pgv_sync_mutant \1", crossing)
    if count != 1:
        raise ValueError(f"rtl/pgv_cdc.sv instantiates {mutant['instance']} {count} times")

    os.makedirs(folder, exist_ok=True)
    paths = []
    for name, text in (("pgv_sync_mutant.sv", sync), ("pgv_cdc_mutant.sv", crossing)):
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        paths.append(path)
    return paths


def prove(mutant, out, limit, edges):
    folder = os.path.join(out, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    copies = write_copies(mutant, os.path.join(folder, "src"))
    sources = [os.path.join(REPO, "sim/ICGx1_ASAP7_75t_R.v")] + \
              [os.path.join(REPO, "rtl", name) for name in ("pgv_clock_gate.sv", "pgv_sync.sv", "pgv_cdc.sv")] + \
              copies + [os.path.join(HERE, "cdc_miter.sv")]
    names = " ".join(os.path.basename(path) for path in sources)
    job = os.path.join(folder, "proof.sby")
    with open(job, "w") as handle:
        handle.write(SBY.format(files=names, paths="\n".join(sources), edges=edges))

    say(f"{mutant['name']}: proving, expected to {mutant['expect']} (sign-off's mutant {mutant['signoff']})")
    started = time.monotonic()
    log = os.path.join(folder, "proof.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sby", "-f", "-d", os.path.join(folder, "work"), job], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - started
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status is None:
        outcome = "timeout"
    elif "DONE (PASS" in text:
        outcome = "pass"
    elif "DONE (FAIL" in text:
        outcome = "fail"
    else:
        outcome = "error"
    good = outcome == mutant["expect"]
    say(f"{mutant['name']}: the proof ended {outcome} in {seconds:.0f} s, {'as expected' if good else 'NOT as expected'}, log {log}")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the mutated copies and the proofs")
    parser.add_argument("--only", action="append", default=[], help="a mutant's name")
    parser.add_argument("--time-limit", type=float, default=1800, help="seconds for each proof")
    parser.add_argument("--reset-edges", type=int, default=15, help="fabric_clk edges that every reset is held low")
    args = parser.parse_args()

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only]
    passed = 0
    failed = 0
    if not chosen:
        say("no mutant of that name")
        failed = 1

    # The environment counts a reset's edges to 15, so a longer minimum could never release a reset
    if not 1 <= args.reset_edges <= 15:
        say(f"--reset-edges {args.reset_edges} is outside 1 to 15")
        chosen = []
        failed = 1
    for mutant in chosen:
        try:
            good = prove(mutant, os.path.abspath(args.out), args.time_limit, args.reset_edges)
        except (OSError, ValueError) as error:
            say(f"{mutant['name']}: FAIL, {error}")
            good = False
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
