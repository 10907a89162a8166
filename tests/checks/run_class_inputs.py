#!/usr/bin/env python3
"""Power class, hold path and shift link reports on good and bad inputs"""

import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "..", "scripts")
LEF = os.path.join(HERE, "power_classes_cells.lef")
LIMITS = os.path.join(HERE, "power_classes_limits.toml")
PORT_RUN = os.path.join(HERE, "power_classes_port_signoff")
TOP_RUN = os.path.join(HERE, "power_classes_top_signoff")
PORT_NETLIST = os.path.join(HERE, "power_classes_port.v")
TOP_NETLIST = os.path.join(HERE, "power_classes_top.v")
SHORT_TABLE = os.path.join(HERE, "power_classes_short_table.py")


def power(run, netlist=PORT_NETLIST):
    return ["power_classes.py", "--level", "pgv_port", "--signoff", run, "--netlist", netlist, "--lef", LEF,
            "--limits", LIMITS]


def top_power(partition_run, script="power_classes.py"):
    return [script, "--level", "ecru_pgv", "--signoff", TOP_RUN, "--netlist", TOP_NETLIST, "--lef", LEF,
            "--limits", LIMITS, "--partition-signoff", partition_run, "--partition-netlist", PORT_NETLIST,
            "--partition-limits", LIMITS]


def hold_paths(netlist):
    return ["cell_classes.py", "--hold-paths", "--netlist", netlist, "--lef", LEF]


def shift_links(netlist):
    return ["cell_classes.py", "--shift-links", "--netlist", netlist, "--lef", LEF]


# Copy the good partition netlist with the scan input's hold buffer fed by a net that nothing drives
def unfed_shift_buffer(folder):
    with open(PORT_NETLIST) as handle:
        text = handle.read()
    good = "hold12 (.A(net12),"
    if good not in text:
        raise SystemExit(f"class reports: {PORT_NETLIST} has no line with {good!r} to cut")
    path = os.path.join(folder, "shift_links_unfed.v")
    with open(path, "w") as handle:
        handle.write(text.replace(good, "hold12 (.A(net99),"))
    return path


# Copy the good partition run with one file replaced, or removed when the replacement is None
def partition_run(folder, name, target, replacement):
    run = os.path.join(folder, name)
    shutil.copytree(PORT_RUN, run)
    if replacement is None:
        os.remove(os.path.join(run, target))
    else:
        shutil.copyfile(os.path.join(HERE, replacement), os.path.join(run, target))
    return run


def cases(folder):
    activity = os.path.join("activity", "activity.tcl")
    table = os.path.join("power", "instances.tsv")
    return [
        ("power, the partition", power(PORT_RUN), 0,
         [r"u_ram\.u_macro +clk +1\.100 +1e\+09 +50\.0% +1\.1000 +0\.1030",
          r"of which SRAM gates, pin buffers +2 +0\.0050", r"hold buffers +11 +0\.0055", r"clock tree +3 +0\.0150",
          r"spare cells +5 +0\.0080", r"pgv_port: .*: PASS"]),
        ("power, the top with two partitions", top_power(PORT_RUN), 0,
         [r"partitions, by their own run +2 +8\.4931", r"SRAM clock pins +2\.2000 +2\.2000 +4\.4000",
          r"spare cells +0\.0040 +0\.0160 +0\.0200", r"block ecru_pgv: .*: PASS"]),
        ("power, a table that does not add up",
         power(partition_run(folder, "sum", "report.json", "power_classes_bad_sum.json")), 1,
         [r"pgv_port: .*-1\.2435% .*: FAIL", r"FAIL the classes do not add up"]),
        ("power, a table without the spare cells' line", top_power(PORT_RUN, SHORT_TABLE), 1,
         [r"FAIL pgv_port puts 5 instances \(0\.0080 mW\) in the class 'spare cells', which has no line in the tables"]),
        ("power, no activity for the SRAM clock pin",
         power(partition_run(folder, "activity", activity, "power_classes_bad_activity.tcl")), 1,
         [r"FAIL no activity for the SRAM clock pin u_ram\.u_macro\.clk"]),
        ("power, a short row in the power table",
         power(partition_run(folder, "row", table, "power_classes_bad_row.tsv")), 1,
         [r"FAIL .*instances\.tsv line 8 can't be read"]),
        ("power, no activity file", power(partition_run(folder, "no_activity", activity, None)), 1,
         [r"FAIL can't read .*activity\.tcl"]),
        ("power, the top with a partition run that does not add up",
         top_power(partition_run(folder, "top_sum", "report.json", "power_classes_bad_sum.json")), 1,
         [r"FAIL the classes do not add up"]),
        ("hold paths, the partition", hold_paths(PORT_NETLIST), 0,
         [r"output ports +2\n", r"register data pins +2\n", r"register scan inputs \(shift-only\) +1\n",
          r"clock gate enables +1\n", r"other +4\n", r"all hold buffers +11\n", r"\n1 +5 +5\n", r"\n4\+ +1 +4\n"]),
        ("hold paths, the top", hold_paths(TOP_NETLIST), 0,
         [r"output ports +1\n", r"partition input pins +2\n", r"all chains +3 +3\n"]),
        ("hold paths, a chain cut after its first buffer", hold_paths(os.path.join(HERE, "power_classes_bad_hold.v")), 1,
         [r"FAIL hold10 drives net9, which has no load"]),
        ("shift links, the partition", shift_links(PORT_NETLIST), 0,
         [r"scan input ports +1 +1\n", r"same clock net, LVT launch +0 +0\n", r"all shift-only links +1 +1\n"]),
        ("shift links, a shift-only buffer that nothing feeds", shift_links(unfed_shift_buffer(folder)), 1,
         [r"FAIL shift-only hold buffer hold12 is fed by net99, which has no driver"]),
    ]


def main():
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, command, wanted, patterns in cases(folder):
            result = subprocess.run([sys.executable, os.path.join(SCRIPTS, command[0])] + command[1:],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            exit_ok = (result.returncode == 0) == (wanted == 0)
            verdict = "passed" if result.returncode == 0 else "failed"
            if exit_ok and not absent:
                print(f"class reports, {name}: {verdict}, as wanted")
                continue
            missed += 1
            print(f"class reports, {name}: {verdict} (exit {result.returncode}), NOT as wanted")
            for pattern in absent:
                print(f"    no line matches {pattern!r}")
            print("    " + output.strip().replace("\n", "\n    "))
    if missed:
        print(f"class reports: {missed} cases not as wanted")
        return 1
    print("class reports: every bad input failed, every good one passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
