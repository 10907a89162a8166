#!/usr/bin/env python3
# Four-state reset check

import argparse
import fnmatch
import json
import os
import re
import sys

CONTROL_PATTERNS = ["*_valid", "*_ready", "ahb_hreadyout", "ahb_hresp", "txp_*_first", "txp_*_last"]
POINTS = ["in_reset", "after_clearing"]


def fail(text):
    print(f"xcheck: {text}")
    print("xcheck: FAIL")
    return 1


def write_files(args):
    with open(args.design) as handle:
        design = json.load(handle)
    sources = list(design["files"])

    # Swap in each replacement for the source of the same name
    for replacement in args.replace:
        if not os.path.isfile(replacement):
            return fail(f"replacement {replacement} is missing")
        name = os.path.basename(replacement)
        matches = [index for index, source in enumerate(sources) if os.path.basename(source) == name]
        if not matches:
            return fail(f"no source of the design is named {name}")
        sources[matches[0]] = replacement
        print(f"xcheck: {design['files'][matches[0]]} replaced by {replacement}")

    missing = [path for path in args.model + sources + [args.bench] if not os.path.isfile(path)]
    if missing:
        return fail("missing sources: " + " ".join(missing))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        for path in args.model + sources + [args.bench]:
            handle.write(path + "\n")
    print(f"xcheck: {len(sources)} design sources, {len(args.model)} models and the bench in {args.out}")
    return 0


def control_outputs(top_rtl):
    with open(top_rtl) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+\w+\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        return None
    outputs = []
    for match in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", header.group(1)):
        width, name = match.groups()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL_PATTERNS):
            if width:
                print(f"xcheck: control output {name} is a vector, which the bench does not sample")
                return None
            outputs.append(name)
    return outputs


def judge(args):
    expected = control_outputs(args.top_rtl)
    if not expected:
        return fail(f"no control outputs read from {args.top_rtl}")
    print(f"xcheck: {len(expected)} control outputs of the top")

    if args.status != 0:
        if os.path.isfile(args.log):
            with open(args.log) as handle:
                tail = handle.readlines()[-15:]
            sys.stdout.write("".join("    " + line for line in tail))
        return fail(f"the simulation ended with exit {args.status}, see {args.log}")
    if not os.path.isfile(args.log):
        return fail(f"{args.log} is missing")

    samples = {point: {} for point in POINTS}
    done = False
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("xcheck: sample "):
                fields = line.split()
                if len(fields) != 5 or fields[2] not in samples:
                    return fail(f"unparsed line: {line}")
                samples[fields[2]][fields[3]] = fields[4]
            elif line.startswith("xcheck: done"):
                done = True
            elif line.startswith("xcheck: "):
                print(line)
    if not done:
        return fail(f"the bench did not finish, see {args.log}")

    unknown = 0
    for point in POINTS:
        seen = samples[point]
        absent = [name for name in expected if name not in seen]
        if absent:
            return fail(f"{point}: the bench does not sample " + " ".join(absent))
        bad = [(name, seen[name]) for name in expected if seen[name] not in ("0", "1")]
        for name, value in bad:
            print(f"xcheck: {point}: {name} is {value}")
        print(f"xcheck: {point}: {len(expected) - len(bad)} of {len(expected)} control outputs known")
        unknown += len(bad)

    if unknown:
        return fail(f"{unknown} unknown control outputs")
    print("xcheck: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    files = steps.add_parser("files")
    files.add_argument("--design", required=True)
    files.add_argument("--model", action="append", default=[])
    files.add_argument("--bench", required=True)
    files.add_argument("--replace", action="append", default=[])
    files.add_argument("--out", required=True)

    verdict = steps.add_parser("judge")
    verdict.add_argument("--top-rtl", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)

    args = parser.parse_args()
    if args.step == "files":
        return write_files(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
