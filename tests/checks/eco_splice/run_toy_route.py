#!/usr/bin/env python3
# ECO route session and splice on a toy change of release 1.4's top

import argparse
import importlib.util
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
ROUTE = os.path.join(ROOT, "flow", "ecru_pgv_eco", "route.tcl")
SPLICE = os.path.join(ROOT, "scripts", "eco_splice.py")
TECH_LEF = "asap7_tech_1x_201209.lef"

spec = importlib.util.spec_from_file_location("eco_splice", SPLICE)
eco_splice = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_splice)


class Runner:
    def __init__(self, args):
        self.args = args
        self.passed = 0
        self.failed = 0

    def note(self, ok, text, output=""):
        if ok:
            self.passed += 1
            print(f"toy route: {text}")
        else:
            self.failed += 1
            print(f"toy route: NOT as expected: {text}")
            if output:
                print(output[-3000:])

    def session(self, script, folder, log, **extra):
        environment = dict(os.environ, PLATFORM_DIR=self.args.platform, MACRO_DIR=os.path.abspath(self.args.macro_dir),
                           PORT_VIEWS=os.path.abspath(self.args.port_views), ECO_BUILD=os.path.abspath(folder), **extra)
        started = time.monotonic()
        with open(os.path.join(folder, log), "w") as handle:
            result = subprocess.run(shlex.split(self.args.router) + [script], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, cwd=ROOT)
        with open(os.path.join(folder, log)) as handle:
            return result.returncode, handle.read(), time.monotonic() - started


def record(text, name):
    match = re.search(rf"^    - {re.escape(name)} .*?;\n", text, re.M | re.S)
    if not match:
        raise AssertionError(f"net {name} not found")
    return match


# Lines added to the end of a net's routing
def append_routing(text, net, lines):
    body = net.group(0).rstrip()
    if not body.endswith(";"):
        raise AssertionError("a net record does not end with ';'")
    return text[:net.start()] + body[:-1].rstrip() + "\n" + "\n".join(lines) + " ;\n" + text[net.end():]


def first_pin_via(net):
    point = re.search(r"\( (\d+) (\d+) \) VIA12", net.group(0))
    if not point:
        raise AssertionError("eco_toy_inverted has no VIA12")
    return int(point.group(1)), int(point.group(2))


# Routed DEFs with one fault each, from the spliced toy
def with_short(text, nets):
    net = record(text, "eco_toy_inverted")
    x, y = first_pin_via(net)
    return append_routing(text, net, [f"      NEW M2 ( {x - 2000} {y} ) ( {x + 2000} * )"])


def with_open(text, nets):
    net = record(text, "eco_toy_inverted")
    lines = net.group(0).rstrip(" ;\n").splitlines()
    pins = [line.split(None, 1)[1] for line in lines[1:] if re.search(r"VIA12\s*$", line)]
    if len(pins) < 2:
        raise AssertionError("eco_toy_inverted has fewer than two pin vias")
    kept = [lines[0], f"      + ROUTED {pins[0]}"] + [f"      NEW {pin}" for pin in pins[1:]]
    return text[:net.start()] + "\n".join(kept) + " ;\n" + text[net.end():]


def with_m1_wire(text, nets):
    net = record(text, "eco_toy_inverted")
    x, y = first_pin_via(net)
    return append_routing(text, net, [f"      NEW M1 ( {x} {y} ) ( {x + 54} * )"])


def with_v5(text, nets):
    for name in nets:
        net = record(text, name)
        point = re.search(r"NEW M3 \( (\d+) (\d+) \) VIA34", net.group(0))
        if point:
            x, y = point.group(1), point.group(2)
            return append_routing(text, net, [f"      NEW M4 ( {x} {y} ) VIA45", f"      NEW M5 ( {x} {y} ) VIA56"])
    raise AssertionError("no changed net has a VIA34")


BAD_ROUTES = [
    ("short on M2", with_short, r"^flow: FAIL ECO route: [1-9]\d* violations"),
    ("open net", with_open, r"^eco route: eco_toy_inverted is open at 1 of 2 terminals"),
    ("wire on M1", with_m1_wire, r"^eco route: eco_toy_inverted has wire on M1"),
    ("via through V5", with_v5, r"^eco route: \S+ has via VIA56 through V5"),
]


# Every net but the changed ones, and everything outside NETS, as in release 1.4's DEF
def compare_with_start(start_path, spliced_path, changed):
    with open(start_path) as handle:
        start = handle.read()
    with open(spliced_path) as handle:
        spliced = handle.read()
    start_nets, start_begin, start_end = eco_splice.read_section(start, "NETS", start_path)
    spliced_nets, spliced_begin, spliced_end = eco_splice.read_section(spliced, "NETS", spliced_path)
    faults = []
    if start[:start_begin] != spliced[:spliced_begin]:
        faults.append("the text ahead of NETS (components, pins, special nets) differs")
    if start[start_end:] != spliced[spliced_end:]:
        faults.append("the text after NETS differs")
    same = 0
    for name, net in start_nets.items():
        if name in changed:
            continue
        if name not in spliced_nets or spliced_nets[name].text != net.text:
            faults.append(f"net {name} differs")
        else:
            same += 1
    added = sorted(set(spliced_nets) - set(start_nets))
    if set(added) - set(changed):
        faults.append(f"nets {', '.join(sorted(set(added) - set(changed)))} are new and not listed")
    return faults, same, added


def main():
    parser = argparse.ArgumentParser(description="Route a toy ECO of release 1.4's top, splice it and judge the result.")
    parser.add_argument("--router", required=True, help="the router's command line, ahead of the script")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--macro-dir", default="build/platform")
    parser.add_argument("--port-views", default="build/pgv_port/abstract")
    parser.add_argument("--start-odb", default="build/ecru_pgv/5_final.odb")
    parser.add_argument("--start-def", default="build/ecru_pgv/5_final.def")
    parser.add_argument("--work", default="build/tests/eco_route")
    args = parser.parse_args()
    runner = Runner(args)
    for path in (args.start_odb, args.start_def, os.path.join(args.platform, "lef", TECH_LEF)):
        if not os.path.exists(path):
            print(f"toy route: FAIL {path} is missing")
            print("0 passed, 1 failed")
            return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("1_rewire.def", "changed_nets.txt", "2_route.def", "2_route_failed.def", "3_splice.def"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # Rewire two spares of cluster 27 on release 1.4's top
    print("toy route: rewire of spare_27_inv0 and spare_27_nand2")
    status, output, _ = runner.session(os.path.join(HERE, "toy_rewire.tcl"), work, "rewire.out",
                                       ECO_START=os.path.abspath(args.start_odb))
    if status != 0:
        runner.note(False, f"toy rewire ended with exit {status}", output)
        print(f"{runner.passed} passed, {runner.failed} failed")
        return 1
    with open(os.path.join(work, "changed_nets.txt")) as handle:
        changed = handle.read().split()
    print(f"toy route: changed nets {' '.join(changed)}")

    # Route session
    print("toy route: route session")
    status, output, seconds = runner.session(ROUTE, work, "route.out")
    notes = [line for line in output.splitlines() if line.startswith("flow:")]
    for line in notes:
        print(f"toy route:   {line}")
    runner.note(status == 0 and os.path.exists(os.path.join(work, "2_route.def")),
                f"route session exit {status} in {seconds:.1f} s", output)
    if status != 0:
        print(f"{runner.passed} passed, {runner.failed} failed")
        return 1

    # Splice
    print("toy route: splice")
    result = subprocess.run([sys.executable, SPLICE, "--base", os.path.join(work, "1_rewire.def"),
                             "--routed", os.path.join(work, "2_route.def"), "--nets", os.path.join(work, "changed_nets.txt"),
                             "--lef", os.path.join(args.platform, "lef", TECH_LEF), "--out", os.path.join(work, "3_splice.def")],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"toy route:   {line}")
    runner.note(result.returncode == 0, f"splice exit {result.returncode}", result.stderr)
    if result.returncode != 0:
        print(f"{runner.passed} passed, {runner.failed} failed")
        return 1

    # Nothing else changed against release 1.4
    faults, same, added = compare_with_start(args.start_def, os.path.join(work, "3_splice.def"), changed)
    runner.note(not faults, f"against {args.start_def}: {same} other nets byte for byte the same, special nets and "
                f"components the same, new nets {', '.join(added) or 'none'}" + (f"; {'; '.join(faults[:5])}" if faults else ""))

    # Read the spliced DEF back: the router's check on the whole layout, the changed nets whole and on M2 to M5
    print("toy route: readback of 3_splice.def")
    status, output, seconds = runner.session(ROUTE, work, "judge_3_splice.out", ECO_JUDGE=os.path.join(work, "3_splice.def"))
    for line in output.splitlines():
        if line.startswith("flow:") or line.startswith("eco route:"):
            print(f"toy route:   {line}")
    runner.note(status == 0, f"readback exit {status} in {seconds:.1f} s", output)

    # Bad routed DEFs: each must fail the route script's judgement
    with open(os.path.join(work, "3_splice.def")) as handle:
        spliced = handle.read()
    for name, derive, expected in BAD_ROUTES:
        path = os.path.join(work, "bad_" + re.sub(r"\W+", "_", name) + ".def")
        with open(path, "w") as handle:
            handle.write(derive(spliced, changed))
        status, output, _ = runner.session(ROUTE, work, os.path.basename(path)[:-4] + ".out", ECO_JUDGE=path)
        found = re.search(expected, output, re.M)
        runner.note(status == 1 and found, f"bad input '{name}': exit {status}, "
                    + (f"'{found.group(0)}'" if found else f"'{expected}' not printed"), "" if found else output)

    # A changed net that still has wiring stops the route session before it routes
    folder = os.path.join(work, "wired")
    os.makedirs(folder, exist_ok=True)
    link = os.path.join(folder, "1_rewire.def")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.abspath(args.start_def), link)
    with open(os.path.join(folder, "changed_nets.txt"), "w") as handle:
        handle.write("_00964_\n")
    status, output, _ = runner.session(ROUTE, folder, "route.out")
    found = re.search(r"^flow: FAIL changed net _00964_ still has wiring in 1_rewire.def", output, re.M)
    runner.note(status == 1 and found and not os.path.exists(os.path.join(folder, "2_route.def")),
                f"bad input 'changed net still wired': exit {status}, "
                + (f"'{found.group(0)}'" if found else "no such failure printed"), "" if found else output)

    print(f"{runner.passed} passed, {runner.failed} failed")
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
