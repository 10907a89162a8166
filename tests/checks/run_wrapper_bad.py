#!/usr/bin/env python3
# Bad copies of the SRAM wrapper against its own simulation checks

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# The workload test is the shortest entry of the bench's list in simulated time (7.1 us, the others 11.5 to
# 46.1 us), and it reads and writes every SRAM of both levels.
PLUSARGS = "+test=workload"
ENABLE = re.compile(r"(\.enable\s*\(\s*)ce(\s*\))")
GATE = re.compile(r"^(\s*)pgv_clock_gate\s+u_gate\b", re.M)


def say(text):
    print(f"run_wrapper_bad: {text}", flush=True)


def enable_tied(text):
    changed, count = ENABLE.subn(r"\g<1>1'b1\2", text)
    assert count == 1, f"the gate's enable on ce was found {count} times"
    return changed


def enable_delayed(text):
    changed, count = ENABLE.subn(r"\1ce_delayed\2", text)
    assert count == 1, f"the gate's enable on ce was found {count} times"
    register = "  logic ce_delayed;\n\n  always_ff @(posedge clk) ce_delayed <= ce;\n\n"
    changed, count = GATE.subn(lambda match: register + match.group(0), changed, count=1)
    assert count == 1, "the gate u_gate was not found"
    return changed


CASES = [
    ("real", None, "the wrapper as it is"),
    ("enable_tied", enable_tied, "the gate's enable tied to 1, so the macro is clocked on every edge"),
    ("enable_delayed", enable_delayed, "the gate's enable taken from ce one register late"),
]


def file_list(design, wrapper, replacement, models):
    sources = list(design["files"])
    if sources.count(wrapper) != 1:
        raise AssertionError(f"{wrapper} is listed {sources.count(wrapper)} times in the design's files")
    if replacement:
        sources[sources.index(wrapper)] = replacement
    return models + sources + list(design["bench"]["files"])


def run(case, command, log, limit):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - started
    say(f"{case}: the simulator ended {'after the time limit' if status is None else f'with exit {status}'} "
        f"in {seconds:.1f} s, log {log}")
    return status, seconds


def messages_in(log, messages):
    seen = {message: set() for message in messages}
    lines = 0
    with open(log, errors="replace") as handle:
        for line in handle:
            for message in messages:
                match = re.search(r"([\w.\[\]$]+): " + re.escape(message), line)
                if match:
                    seen[message].add(match.group(1))
                    lines += 1
    return seen, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--wrapper", default="rtl/pgv_sram_256x64.sv")
    parser.add_argument("--model", action="append", default=[], help="simulation models of the macro and cells")
    parser.add_argument("--simulator", required=True,
                        help="the simulator's command, with {files}, {top} and {plusargs} in place of its inputs")
    parser.add_argument("--out", default="build/checks/wrapper")
    parser.add_argument("--time-limit", type=float, default=120.0, help="seconds for each run")
    args = parser.parse_args()
    os.chdir(REPO)

    # Read the design's lists and the wrapper's own messages
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        with open(args.wrapper) as handle:
            wrapper_text = handle.read()
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL the design or the wrapper can't be read ({error})")
        return 1
    messages = re.findall(r'\$error\("%m: ([^"]+)"\)', wrapper_text)
    if not messages:
        say(f"FAIL {args.wrapper} holds no $error check")
        return 1
    say(f"{len(messages)} checks in {args.wrapper}: " + "; ".join(messages))
    if PLUSARGS not in bench.get("plusargs", []):
        say(f"FAIL {PLUSARGS} is not in the bench's list of plusargs")
        return 1

    # The bench reads its data files from the working folder, which is the repository's
    missing = [path for path in args.model + design["files"] + bench["files"] + bench.get("data", [])
               if not os.path.isfile(path)]
    if missing:
        say("FAIL missing files: " + " ".join(missing))
        return 1
    say(f"bench {bench['top']} with {PLUSARGS}, {len(bench.get('data', []))} data files read from the working folder")

    passed = failed = 0
    total = 0.0
    for case, change, description in CASES:
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        say(f"{case}: {description}")

        # Write the bad copy and the file list
        replacement = None
        try:
            if change:
                replacement = os.path.join(folder, os.path.basename(args.wrapper))
                with open(replacement, "w") as handle:
                    handle.write(change(wrapper_text))
            files = file_list(design, args.wrapper, replacement, args.model)
        except AssertionError as error:
            say(f"{case}: FAIL the copy could not be made ({error})")
            failed += 1
            continue
        list_path = os.path.join(folder, "files.f")
        with open(list_path, "w") as handle:
            handle.write("\n".join(files) + "\n")

        # Run the bench
        command = []
        for word in shlex.split(args.simulator):
            if word == "{plusargs}":
                command += PLUSARGS.split()
            else:
                command.append(word.replace("{files}", list_path).replace("{top}", bench["top"]))
        log = os.path.join(folder, "sim.log")
        status, seconds = run(case, command, log, args.time_limit)
        total += seconds
        seen, lines = messages_in(log, messages)
        for message in messages:
            if seen[message]:
                say(f"{case}: '{message}' from {len(seen[message])} SRAMs")

        # Judge: the real wrapper passes the bench silently, each bad copy fails on the wrapper's own message
        if change is None:
            with open(log, errors="replace") as handle:
                bench_passed = "BENCH PASS" in handle.read()
            ok = status == 0 and bench_passed and lines == 0
            reason = "passed, with no message of the wrapper" if ok else \
                f"exit {status}, bench {'passed' if bench_passed else 'did not pass'}, {lines} messages of the wrapper"
        else:
            named = set().union(*seen.values())
            ok = status not in (0, None) and lines > 0
            reason = f"failed on the wrapper's checks in {len(named)} SRAMs" if ok else \
                f"exit {status} with {lines} messages of the wrapper"
        if ok:
            passed += 1
            say(f"{case}: {reason}, as it should")
        else:
            failed += 1
            say(f"{case}: FAIL {reason}; see {log}")

    say(f"the simulator ran {total:.1f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
