#!/usr/bin/env python3
# Proofs that surviving mutants change no output of their block after the reset sequence

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

CLOCK_GATE = ["sim/ICGx1_ASAP7_75t_R.v", "rtl/pgv_clock_gate.sv"]

# Blocks with their miters. The crossing is read whole by the Verilog reader; the statistics side has packed
# arrays that only the SystemVerilog front end reads, so its RTL goes through that and its miter through the
# Verilog reader, which has the formal clock.
BLOCKS = {
    "crossing": {
        "sources": CLOCK_GATE + ["rtl/pgv_sync.sv", "rtl/pgv_cdc.sv"],
        "miter": "formal/mutants/cdc_miter.sv",
        "top": "cdc_miter",
        "parameter": "FABRIC_EDGES",
        "read": "read_verilog -formal -sv {sources} {copies} {miter}",
    },
    "statistics": {
        "sources": CLOCK_GATE + ["rtl/pgv_slice.sv", "rtl/pgv_queue.sv", "rtl/pgv_verdict_arb.sv", "rtl/pgv_stats.sv",
                                 "rtl/pgv_sync.sv", "rtl/pgv_reset.sv", "formal/mutants/stats_block.sv"],
        "miter": "formal/mutants/stats_miter.sv",
        "top": "stats_miter",
        "parameter": "RESET_EDGES",
        "read": "read_slang --top stats_block --top stats_block_mutant --top pgv_reset {sources} {copies}\n"
                "read_verilog -formal -sv {miter}",
    },
}

# Each mutant is a set of edited copies under new module names, so that only the mutated instance takes them
CROSSING_SYNC = "  pgv_sync #(\n    .WIDTH  (1),\n    .STAGES (2)\n  ) u_fabric_held_sync (\n"
CROSSING_COPY = ("rtl/pgv_cdc.sv", "pgv_cdc", [(CROSSING_SYNC, CROSSING_SYNC.replace("pgv_sync", "pgv_sync_mutant"))])
STATS_COPIES = [
    ("rtl/pgv_verdict_arb.sv", "pgv_verdict_arb",
     [("      pgv_slice #(\n        .WIDTH (WIDTH)\n      ) u_slice (\n",
       "      pgv_slice_mutant #(\n        .WIDTH   (WIDTH),\n        .MUTATED (port == 1 && span == 0)\n      ) u_slice (\n")]),
    ("formal/mutants/stats_block.sv", "stats_block",
     [("  pgv_verdict_arb u_verdict_arb (\n", "  pgv_verdict_arb_mutant u_verdict_arb (\n")]),
]
SLICE_PARAMETER = ("  parameter int WIDTH = 32\n", "  parameter int WIDTH = 32,\n  parameter bit MUTATED = 1'b0\n")

MUTANTS = [
    {"name": "fabric_held_stage_stuck_1", "expect": "pass", "block": "crossing", "edges": 15,
     "what": "sign-off's mutant 17 (all): rtl/pgv_sync.sv:17: 'stage[index-1]' stuck at 1, in the logic of u_cdc.u_fabric_held_sync.stage",
     "copies": [("rtl/pgv_sync.sv", "pgv_sync", [("      stage[index] <= stage[index-1];\n", "      stage[index] <= 1'b1;\n")]),
                CROSSING_COPY]},
    {"name": "fabric_held_one_stage", "expect": "pass", "block": "crossing", "edges": 15,
     "what": "sign-off's mutant 100 (control): rtl/pgv_sync.sv:21: bit 0 of a constant inverted in 'stage[STAGES-1]', "
                "in the logic of u_cdc.u_fabric_held_sync.q",
     "copies": [("rtl/pgv_sync.sv", "pgv_sync", [("  assign q = stage[STAGES-1];\n", "  assign q = stage[0];\n")]),
                CROSSING_COPY]},
    {"name": "slice_gate_shut_in_reset", "expect": "pass", "block": "statistics", "edges": 1,
     "what": "sign-off's mutant 8 (all): rtl/pgv_slice.sv:63: u_verdict_arb.g_port[0].g_span[0].u_slice.rst_n stuck at 1 in '~rst_n', "
                "in the logic of u_verdict_arb.g_port[1].g_span[0].u_slice.u_main_gate.force_open",
     "copies": [("rtl/pgv_slice.sv", "pgv_slice",
                 [SLICE_PARAMETER,
                  ("    .enable     (main_load),\n    .force_open (~rst_n),\n",
                   "    .enable     (main_load),\n    .force_open (MUTATED ? 1'b0 : ~rst_n),\n")])] + STATS_COPIES},

    # Bad inputs, whose proofs must fail
    {"name": "fabric_held_stuck_0", "expect": "fail", "block": "crossing", "edges": 15,
     "what": "bad input: the output of u_cdc.u_fabric_held_sync stuck at 0, so the core half never confirms a reset",
     "copies": [("rtl/pgv_sync.sv", "pgv_sync", [("  assign q = stage[STAGES-1];\n", "  assign q = '0;\n")]), CROSSING_COPY]},
    {"name": "slice_record_flipped", "expect": "fail", "block": "statistics", "edges": 1,
     "what": "bad input: bit 0 of every record that passes u_verdict_arb.g_port[1].g_span[0].u_slice inverted, "
                "so port 1's counters take the wrong mismatch flag",
     "copies": [("rtl/pgv_slice.sv", "pgv_slice",
                 [SLICE_PARAMETER, ("      main_data <= in_data;\n", "      main_data <= in_data ^ 44'(MUTATED);\n")])] + STATS_COPIES},
]

SBY = """[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
{read}
chparam -set {parameter} {edges} {top}
prep -top {top}
setundef -zero -init

[files]
{paths}
"""


def say(text):
    print(f"mutants: {text}", flush=True)


def write_copy(source, module, edits, folder):
    with open(os.path.join(REPO, source)) as handle:
        text = handle.read()
    text, count = re.subn(r"^module " + module + r"\b", f"module {module}_mutant", text, flags=re.MULTILINE)
    if count != 1:
        raise ValueError(f"{source} declares module {module} {count} times")
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{source} holds '{old.strip()}' {count} times")
        text = text.replace(old, new)
    path = os.path.join(folder, f"{module}_mutant" + os.path.splitext(source)[1])
    with open(path, "w") as handle:
        handle.write(text)
    return path


def prove(mutant, out, limit, edges):
    block = BLOCKS[mutant["block"]]
    folder = os.path.join(out, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "src"))
    copies = [write_copy(source, module, edits, os.path.join(folder, "src")) for source, module, edits in mutant["copies"]]
    sources = [os.path.join(REPO, path) for path in block["sources"]]
    miter = os.path.join(REPO, block["miter"])
    read = block["read"].format(sources=" ".join(os.path.basename(path) for path in sources),
                                copies=" ".join(os.path.basename(path) for path in copies),
                                miter=os.path.basename(miter))
    job = os.path.join(folder, "proof.sby")
    with open(job, "w") as handle:
        handle.write(SBY.format(read=read, parameter=block["parameter"], edges=edges, top=block["top"],
                                paths="\n".join(sources + copies + [miter])))

    say(f"{mutant['name']}: proving at the {mutant['block']} block's outputs, expected to {mutant['expect']} "
        f"({mutant['what']})")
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
    parser.add_argument("--set", choices=["all", "proofs", "bad-inputs"], default="all",
                        help="the proofs that must pass, the bad inputs whose proofs must fail, or both")
    parser.add_argument("--time-limit", type=float, default=1800, help="seconds for each proof")
    parser.add_argument("--reset-edges", type=int, default=None,
                        help="edges that every reset is held low, in place of each block's own figure "
                             "(fabric_clk edges for the crossing, core_clk edges for the statistics side)")
    args = parser.parse_args()

    wanted = {"all": ("pass", "fail"), "proofs": ("pass",), "bad-inputs": ("fail",)}[args.set]
    chosen = [mutant for mutant in MUTANTS
              if mutant["expect"] in wanted and (not args.only or mutant["name"] in args.only)]
    started = time.monotonic()
    passed = 0
    failed = 0
    if not chosen:
        say("no mutant of that name in the set")
        failed = 1

    # The environments count a reset's edges to 15, so a longer minimum could never release a reset
    if args.reset_edges is not None and not 1 <= args.reset_edges <= 15:
        say(f"--reset-edges {args.reset_edges} is outside 1 to 15")
        chosen = []
        failed = 1
    for mutant in chosen:
        try:
            good = prove(mutant, os.path.abspath(args.out), args.time_limit, mutant["edges"] if args.reset_edges is None else args.reset_edges)
        except (OSError, ValueError) as error:
            say(f"{mutant['name']}: FAIL, {error}")
            good = False
        passed += good
        failed += not good
    say(f"{time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
