#!/usr/bin/env python3
# Testbench runs of a design file

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

RANDOM_START = "+verilator+rand+reset+2"
START_SEED = re.compile(r"^\+verilator\+seed\+(\d+)$")
RUN_SEED = re.compile(r"^\+seed=(\d+)$")
BENCH_ERROR = re.compile(r"^\[\d+\] ERROR ")


def say(text):
    print(f"bench: {text}", flush=True)


def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    for key in ("top", "files", "clocks", "bench"):
        if key not in design:
            raise ValueError(f"{path} has no {key}")
    return design


def write_file_list(design, models, replacements, path):
    sources = list(design["files"]) + list(design["bench"]["files"])

    # Swap in each replacement for the source of the same name
    for replacement in replacements:
        name = os.path.basename(replacement)
        matches = [index for index, source in enumerate(sources) if os.path.basename(source) == name]
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} sources of the design are named {name}")
        say(f"{sources[matches[0]]} replaced by {replacement}")
        sources[matches[0]] = replacement

    missing = [source for source in models + sources if not os.path.isfile(source)]
    if missing:
        raise ValueError("missing sources: " + " ".join(missing))
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(source + "\n" for source in models + sources))


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def command_for(args, design, plusargs, files):
    words = plusargs.split()
    seed = 1
    for word in words:
        match = RUN_SEED.match(word)
        if match:
            seed = int(match.group(1))

    # Turn Verilator's random start state into the simulator's own option
    extra = []
    if RANDOM_START in words:
        start_seeds = [int(match.group(1)) for match in map(START_SEED.match, words) if match]
        if len(start_seeds) != 1:
            raise ValueError(f"{plusargs}: a random start state needs one +verilator+seed+N")
        if not args.random_start:
            raise ValueError(f"{plusargs}: the run asks for a random start state, and no option gives one")
        words = [word for word in words if word != RANDOM_START and not START_SEED.match(word)]
        extra = shlex.split(args.random_start.format(seed=start_seeds[0], top=design["top"]))

    fields = {"files": files, "bench": design["bench"]["top"], "seed": seed,
              "timescale": design["bench"].get("timescale", "1ns/1ps")}
    period = design["clocks"][0]["period_ns"]
    return shlex.split(args.simulator.format(**fields)) + extra + words + [f"+period_ns={period}"]


def judge(log, status):
    passed = False
    failures = []
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            elif line == "BENCH FAIL":
                failures.append(line)
            elif BENCH_ERROR.match(line) and len(failures) < 3:
                failures.append(line)
    if status is None:
        return False, "the run did not end within its time limit"
    if status != 0:
        return False, f"the simulator exited {status}"
    if failures:
        return False, failures[0]
    if not passed:
        return False, "the run printed no BENCH PASS"
    return True, "BENCH PASS"


def run_one(command, log, limit):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - started


def run_bench(args, runs, replacements, out, expect=None):
    """Run each entry of runs, return the number of runs that passed and failed. With expect set, a run passes
    when the bench fails and its log holds that text."""
    design = load_design(args.design)
    files = os.path.join(out, "files.f")
    write_file_list(design, args.model, replacements, files)
    passed = 0
    failed = 0
    for plusargs in runs:
        name = run_name(plusargs)
        log = os.path.join(out, name + ".log")
        try:
            command = command_for(args, design, plusargs, files)
        except ValueError as error:
            say(f"{name}: FAIL, {error}")
            failed += 1
            continue
        with open(log + ".cmd", "w") as handle:
            handle.write(shlex.join(command) + "\n")
        say(f"{name} ...")
        status, seconds = run_one(command, log, args.time_limit)
        good, reason = judge(log, status)
        if expect is None:
            verdict = good
        else:
            with open(log, errors="replace") as handle:
                found = expect in handle.read()
            verdict = not good and found
            reason = f"{reason}, and the log {'holds' if found else 'lacks'} '{expect}'"
        say(f"{name}: {'pass' if verdict else 'FAIL'} in {seconds:.1f} s ({reason}), log {log}")
        if verdict:
            passed += 1
        else:
            failed += 1
    return passed, failed


def add_options(parser):
    parser.add_argument("--design", required=True, help="design file, whose bench entry gives the runs")
    parser.add_argument("--model", action="append", default=[], help="model read ahead of the sources")
    parser.add_argument("--simulator", required=True,
                        help="command line with {files}, {bench}, {seed} and {timescale}; the plusargs follow it")
    parser.add_argument("--random-start", default="", help="options for a random start state, with {seed} and {top}")
    parser.add_argument("--time-limit", type=float, default=300, help="seconds for each run")
    parser.add_argument("--out", required=True)


def main():
    parser = argparse.ArgumentParser()
    add_options(parser)
    parser.add_argument("--replace", action="append", default=[], help="a copy that stands for the source of its name")
    parser.add_argument("--run", action="append", default=[], help="plusargs of a run, in place of the design's list")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        runs = args.run or list(load_design(args.design)["bench"]["plusargs"])
        say(f"{len(runs)} runs of {args.design}")
        passed, failed = run_bench(args, runs, args.replace, args.out)
    except (OSError, ValueError, KeyError) as error:
        say(f"FAIL, {error}")
        passed, failed = 0, 1
    say(f"{time.monotonic() - started:.0f} s in all")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
