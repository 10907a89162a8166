#!/usr/bin/env python3
# Good and bad inputs of the hand-off read-back checks

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = "tests/checks"
STOPS = "tests/checks/handoff"


# Draw the small GDS that holds the instances of handoff_cells.v, with two vias beside them
def draw_cells(python, path):
    script = f"""
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("handoff_cells")
layer = layout.layer(19, 0)
for name, count in (("INVx1_ASAP7_75t_R", 2), ("BUFx2_ASAP7_75t_R", 1), ("TAPCELL_ASAP7_75t_R", 1), ("VIA_VIA12", 2)):
    cell = layout.create_cell(name)
    cell.shapes(layer).insert(db.Box(0, 0, 400, 400))
    for index in range(count):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(2000 * index, 0)))
layout.write({path!r})
"""
    subprocess.run([python, "-c", script], check=True)


def cases(args):
    cells_gds = os.path.join(args.out, "handoff_cells.gds")
    timing = {"READ_BACK_LEF": f"{HERE}/handoff_block.lef", "READ_BACK_LIB": f"{HERE}/handoff_block.lib",
              "READ_BACK_BOUNDARY": f"{HERE}/handoff_block_boundary.sdc", "READ_BACK_CORNER": "SS",
              "READ_BACK_FLAT": f"{HERE}/handoff_block_flat.txt", "READ_BACK_BLOCK": "handoff_block",
              "READ_BACK_MODE": "func", "READ_BACK_UNCONSTRAINED": f"{STOPS}/unconstrained_none.txt"}
    session = {"VIEW_SESSION_CORNER": "SS", "VIEW_SESSION_NETLIST": f"{STOPS}/stop_block.v",
               "VIEW_SESSION_BLOCK": "stop_block", "VIEW_SESSION_SDC": f"{STOPS}/stop_block.sdc",
               "VIEW_SESSION_HOLD_LIB": f"{STOPS}/stop_block_SS.lib"}

    def read_back(name, **changes):
        settings = dict(timing, READ_BACK_OUT=os.path.join(args.out, name), **changes)
        return shlex.split(args.make) + ["handoff-read-back"] + [f"{key}={value}" for key, value in settings.items()]

    def scan_enables(name, netlist):
        settings = {"SCAN_EN_OUT": os.path.join(args.out, name), "SCAN_EN_CORNER": "SS",
                    "SCAN_EN_NETLIST": f"{STOPS}/{netlist}", "SCAN_EN_BLOCK": "scan_block", "SCAN_EN_SDC": f"{STOPS}/scan_block.sdc"}
        return shlex.split(args.make) + ["handoff-scan-en-session"] + [f"{key}={value}" for key, value in settings.items()]

    def view_session(name, **changes):
        settings = dict(session, VIEW_SESSION_OUT=os.path.join(args.out, name), **changes)
        return shlex.split(args.make) + ["handoff-view-session"] + [f"{key}={value}" for key, value in settings.items()]

    def instances(netlist):
        return [args.klayout_python, "scripts/check_handoff.py", "instances", "--top", "handoff_cells",
                "--gds", cells_gds, "--netlist", f"{HERE}/{netlist}"]

    def spef(netlist, parasitics):
        return [sys.executable, "scripts/check_handoff.py", "spef", "--top", "handoff_cells",
                "--netlist", f"{HERE}/{netlist}", "--spef", f"{HERE}/{parasitics}"]

    yield "timing, good view", read_back("good"), 0, "timing: pass"
    yield "timing, setup check 100 ps long", read_back("late", READ_BACK_LIB=f"{HERE}/handoff_block_late.lib"), 1, \
        "din setup slack 530.0 ps in the view, 630.0 ps flat"
    yield "timing, LEF pin without a timing port", read_back("extra_pin", READ_BACK_LEF=f"{HERE}/handoff_block_extra_pin.lef"), 1, \
        "LEF pins have no port"
    yield "timing, no timing view", read_back("missing", READ_BACK_LIB=f"{HERE}/handoff_block_none.lib"), 1, \
        "read_back_SS failed"
    held = {"READ_BACK_BOUNDARY": f"{STOPS}/block_din_held_boundary.sdc", "READ_BACK_FLAT": f"{STOPS}/block_din_held_flat.txt"}
    yield "timing, din held and listed", read_back("din_listed", READ_BACK_UNCONSTRAINED=f"{STOPS}/unconstrained_din.txt", **held), 0, \
        "1 unconstrained as listed: din"
    yield "timing, din held and not listed", read_back("din_held", **held), 1, \
        "din has a budget in func and is unconstrained in the view and in flat timing, but is not listed"
    yield "timing, din listed but timed", read_back("din_timed", READ_BACK_UNCONSTRAINED=f"{STOPS}/unconstrained_din.txt"), 1, \
        "din is listed as unconstrained in func"
    yield "timing, listed port that the block lacks", read_back("other", READ_BACK_UNCONSTRAINED=f"{STOPS}/unconstrained_other.txt"), 1, \
        "test_en is listed as unconstrained in func but is no port of the block"
    yield "view session, good hold tables", view_session("stop_good"), 0, \
        "SS hold tables of 1 inputs compared with the timer, 0 moved"
    yield "view session, hold tables 3 ps long", view_session("stop_near", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_near.lib"), 0, \
        "2 moved, most -3.00 ps at din"
    yield "view session, hold check on the falling edge", \
        view_session("stop_falling", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_falling.lib"), 1, \
        "din has a hold_falling check on clk in template_2 that the hold comparison does not handle"
    yield "view session, hold check on an output", view_session("stop_output", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_output.lib"), 1, \
        "2 pins have hold checks in the view, 1 of them inputs"
    yield "view session, hold check without a hold path", view_session("stop_idle", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_idle.lib"), 1, \
        "the timer finds no hold path from idle (rise) where the view has a hold check"
    yield "view session, hold table without its values first", \
        view_session("stop_no_values", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_no_values.lib"), 1, \
        "the hold table of din (rise) does not begin with its values"
    yield "view session, hold tables 10 ps long", view_session("stop_far", VIEW_SESSION_HOLD_LIB=f"{STOPS}/stop_hold_far.lib"), 1, \
        "2 hold tables would move by more than 6.0 ps, most -10.00 ps at din"
    yield "view session, constraint on an inner net", view_session("stop_inner", VIEW_SESSION_SDC=f"{STOPS}/stop_block_inner.sdc"), 1, \
        "the boundary constraints would lose 1 lines on inner objects, such as set_load 1.0000 [get_nets {q}]"
    yield "scan_en report, both enables on scan_en", scan_enables("scan_good", "scan_block.v"), 0, \
        "scan_en at 2 scan enables"
    yield "scan_en report, one enable tied low", scan_enables("scan_tied", "scan_block_tied.v"), 1, \
        "1 scan enables are not reached from scan_en, such as u_second/SE"
    yield "instances, good netlist", instances("handoff_cells.v"), 0, "instances: pass"
    yield "instances, spare cell not in the GDS", instances("handoff_cells_extra.v"), 1, \
        "2 BUFx2_ASAP7_75t_R in the netlist, 1 in the GDS"
    yield "instances, netlist cut short", instances("handoff_cells_cut.v"), 1, "has no endmodule"
    yield "spef, good parasitics", spef("handoff_cells.v", "handoff_cells.spef"), 0, "spef: pass"
    yield "spef, net n2 missing", spef("handoff_cells.v", "handoff_cells_missing.spef"), 1, "n2 (2 pins) has no parasitics"
    yield "spef, net n1 with its driver alone", spef("handoff_cells.v", "handoff_cells_partial.spef"), 1, \
        "n1 has 2 pins in the netlist and 1 in its parasitics"
    yield "spef, no parasitics", spef("handoff_cells.v", "handoff_cells_none.spef"), 1, "cannot read"


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off read-back checks on good and bad inputs")
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE") or "python3")
    parser.add_argument("--out", default="build/handoff_tests")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    draw_cells(args.klayout_python, os.path.join(args.out, "handoff_cells.gds"))
    passed = failed = 0
    started = time.monotonic()
    for name, command, status, expected in cases(args):
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if (result.returncode == 0) == (status == 0) and expected in output:
            passed += 1
            print(f"handoff input '{name}': exit {result.returncode} as expected, '{expected}'", flush=True)
        else:
            failed += 1
            print(f"handoff input '{name}': exit {result.returncode}, wanted {'0' if status == 0 else 'non-zero'} with '{expected}'")
            print(output[-2000:])
    print(f"{passed} passed, {failed} failed, in {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
