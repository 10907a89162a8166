#!/usr/bin/env python3
# Bad inputs of the netlist, reset, scan and SRAM clock checks

import argparse
import os
import re
import shlex
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "scripts"))

from scan_shift import latest_netlist  # noqa: E402

WORK = "build/checks/bad"
MACRO_WORK = "build/checks/macro_clocks"
GOOD = {"macro_clocks_good"}
PORT_BUILD = "build/pgv_port"
CUT_CHAIN = 5


# Copy the front end without the reset of txp_first
def reset_removed():
    with open("rtl/pgv_front.sv") as handle:
        text = handle.read()
    changed = re.sub(r"(if \(!rst_n\) begin\n(?:[^\n]*\n)*?)\s*txp_first <= 1'b0;\n", r"\1", text, count=1)
    assert changed != text, "the reset of txp_first was not found"
    path = os.path.join(WORK, "pgv_front.sv")
    with open(path, "w") as handle:
        handle.write(changed)
    return path


# Copy the newest stitched partition netlist with chain 5 cut at its middle flop
def chain_cut():
    netlist = latest_netlist(PORT_BUILD, "2_gpl")
    assert netlist, f"no stitched netlist in {PORT_BUILD}"
    with open(netlist) as handle:
        statements = handle.read().split(";")

    # Loads of every net, by instance statement
    loads = {}
    masters = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", statement)
        if not match:
            continue
        masters[index] = match.group(1)
        for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", statement):
            loads.setdefault(net, []).append((index, pin))

    def next_flop(net, depth=0):
        for index, pin in loads.get(net, []):
            if pin == "SI" and masters[index].startswith("SDF"):
                return index
        for index, pin in loads.get(net, []):
            if pin == "A" and re.match(r"(BUF|INV|HB)", masters[index]) and depth < 4:
                output = re.search(r"\.Y\(\s*([^()]*?)\s*\)", statements[index])
                found = output and next_flop(output.group(1), depth + 1)
                if found is not None:
                    return found
        return None

    # Follow the chain halfway, then disconnect that flop's scan input
    flops = []
    net = f"scan_in[{CUT_CHAIN}]"
    while True:
        flop = next_flop(net)
        if flop is None or flop in flops:
            break
        flops.append(flop)
        net = re.search(r"\.QN\(\s*([^()]*?)\s*\)", statements[flop]).group(1)
    assert len(flops) > 10, f"chain {CUT_CHAIN} traced through {len(flops)} flops only"
    middle = flops[len(flops) // 2]
    statements[middle] = re.sub(r"\.SI\([^()]*\)", ".SI()", statements[middle])
    name = re.match(r"\s*\w+\s+(\S+)", statements[middle]).group(1)
    print(f"run_bad_inputs: chain {CUT_CHAIN} of {netlist} cut before {name}, flop {len(flops) // 2 + 1} of {len(flops)}")

    path = os.path.join(WORK, "pgv_port_cut_chain.v")
    with open(path, "w") as handle:
        handle.write(";".join(statements))
    return path


# Run the SRAM clock check on a small netlist with the kit's cell LEF and the macro's LEF
def macro_clocks(netlist, expect=2):
    kit = os.environ.get("PLATFORM_DIR") or (os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))
    assert kit, "neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEFs can't be found"
    lefs = [os.path.join(kit, "lef", name) for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
    for lef in lefs:
        assert os.path.isfile(lef), f"{lef} is missing"
    return ["python3", "scripts/check_macro_clocks.py", "--netlist", netlist, "--expect", str(expect)] + \
        [word for lef in lefs for word in ("--lef", lef)]


MACRO_CASES = [
    ("good", 2, r"PASS, 2 SRAMs in 1 netlist"),
    ("no_buffer", 2, r"clk net u_window_hi\.macro_clk is driven by GCLK of u_window_hi\.u_gate\.u_icg .*, not by a buffer"),
    ("bypass", 2, r"input of u_window_hi_u_macro_clock\d+ is driven by Y of clkbuf_\S+ .*, not by GCLK of u_window_hi\.u_gate\.u_icg"),
    ("other_gate", 2, r"input of u_window_hi_u_macro_clock\d+ is driven by GCLK of u_seed_rx\.u_gate\.u_icg .*, "
                      r"not by GCLK of u_window_hi\.u_gate\.u_icg"),
    ("clk_tied", 2, r"CLK of u_seed_rx\.u_gate\.u_icg net \S+ is tied by \S+ \(TIELO"),
    ("clk_undriven", 2, r"CLK of u_seed_rx\.u_gate\.u_icg net \S+ is undriven"),
    ("ena_tied", 2, r"ENA of u_window_hi\.u_gate\.u_icg is tied to constant 1"),
    ("se_other", 2, r"SE of u_seed_rx\.u_gate\.u_icg is on net \S+ .*, which the scan enable does not reach through buffers"),
    ("clock_load", 2, r"clk net \S+ also loads CLK of u_seed_rx\.last_q"),
    ("gate_load", 2, r"GCLK net \S+ of u_seed_rx\.u_gate\.u_icg loads CLK of u_seed_rx\.last_q\S* besides the buffer"),
    ("good", 3, r"2 fakeram_256x64 instances, not 3"),
]


def cases(make):
    listed = [
        ("withdrawn_shape", lambda: ["python3", "scripts/check_shapes.py", "tests/checks/withdrawn_shape.v"],
         r"u_window\.u_macro is a fakeram_256x128"),
        ("missing_netlist", lambda: ["python3", "scripts/check_shapes.py", os.path.join(WORK, "missing.v")],
         r"can't be read"),
        ("slvt_heavy", lambda: ["python3", "scripts/check_slvt.py", "tests/checks/slvt_heavy.def"],
         r"SLVT share 33\.3% is above 32%"),
        ("reset_removed", lambda: make + ["xcheck", f"XCHECK_RTL={reset_removed()}"],
         r"in_reset: txp_p0_first is x"),
        ("chain_cut", lambda: make + ["scan-shift-pgv_port", f"SCAN_NETLIST_pgv_port={chain_cut()}"],
         rf"chain +{CUT_CHAIN}: broken"),
    ]
    for netlist, expect, expected in MACRO_CASES:
        name = "macro_clocks_" + (netlist if expect == 2 else f"count_{expect}")
        path = f"tests/checks/macro_clocks_{netlist}.v"
        listed.append((name, lambda path=path, expect=expect: macro_clocks(path, expect), expected))
    listed.append(("macro_clocks_missing", lambda: macro_clocks(os.path.join(MACRO_WORK, "missing.v")),
                   r"missing\.v can't be read"))
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make", help="make command that has the simulation targets")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    args = parser.parse_args()

    os.chdir(REPO)
    os.makedirs(WORK, exist_ok=True)
    os.makedirs(MACRO_WORK, exist_ok=True)
    passed = failed = 0
    for name, command, expected in cases(shlex.split(args.make)):
        if args.only and name not in args.only:
            continue
        print(f"run_bad_inputs: {name} ...")
        try:
            argv = command()
        except (AssertionError, OSError) as error:
            print(f"run_bad_inputs: {name}: the bad input could not be made ({error})")
            failed += 1
            continue
        log = os.path.join(MACRO_WORK if name.startswith("macro_clocks_") else WORK, f"{name}.log")
        with open(log, "w") as handle:
            status = subprocess.run(argv, stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            text = handle.read()
        found = re.search(expected, text)

        # The good input must pass, every other one must fail with its own message
        if name in GOOD:
            ok = status == 0 and found and not re.search(r"\bFAIL\b", text)
            verdict = "passed as it should"
        else:
            ok = status != 0 and found and re.search(r"\bFAIL\b", text)
            verdict = "failed as it should"
        if ok:
            passed += 1
            print(f"run_bad_inputs: {name}: {verdict}, with '{found.group(0)}'")
        else:
            failed += 1
            print(f"run_bad_inputs: {name}: exit {status}, and '{expected}' was {'' if found else 'not '}"
                  f"printed; see {log}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
