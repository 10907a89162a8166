#!/usr/bin/env python3
# Spare-cell check on good and bad layouts

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(HERE))), "scripts", "check_spares.py")
sys.path.insert(0, HERE)

import make_spare_inputs  # noqa: E402
from make_spare_inputs import check_spares  # noqa: E402


def run(defs, lefs, platform):
    command = [sys.executable, CHECK, "--platform", platform] + [word for path in defs for word in ("--def", path)] \
        + [word for path in lefs for word in ("--lef", path)]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Run the spare-cell check on good layouts and on bad ones.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="a good layout, once a level")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or (
        os.environ.get("FLOW_HOME") and os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")))
    parser.add_argument("--work", required=True, help="folder for the bad layouts and the check's logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--keep", action="store_true", help="keep the bad layouts that were rejected")
    args = parser.parse_args()
    if not args.platform:
        print("run_spare_inputs: FAIL neither PLATFORM_DIR nor FLOW_HOME is set")
        return 1
    os.makedirs(args.work, exist_ok=True)
    missed = []

    # Run the good layouts, which must pass
    print(f"run_spare_inputs: good layouts {' '.join(args.defs)}")
    result = run(args.defs, args.lef, args.platform)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        print(result.stderr.rstrip())
        missed.append("the good layouts")

    # Derive the bad layouts of each level
    try:
        masters, sites = check_spares.read_lefs(
            [os.path.join(args.platform, "lef", name) for name in check_spares.KIT_LEFS] + args.lef)
    except check_spares.Unreadable as error:
        print(f"run_spare_inputs: FAIL {error}")
        return 1
    cases = [("missing_file", os.path.join(args.work, "missing.def"), r"cannot read \S*missing\.def")]
    for path in args.defs:
        try:
            good = make_spare_inputs.Good(path, masters, sites, make_spare_inputs.check_defaults())
        except (make_spare_inputs.CantMake, check_spares.Unreadable) as error:
            print(f"run_spare_inputs: FAIL no bad layouts from {path}: {error}")
            missed.append(f"the bad layouts of {path}")
            continue
        folder = os.path.join(args.work, good.layout.design)
        print(f"run_spare_inputs: bad layouts of {good.layout.design} into {folder}")
        for name, bad, expected in make_spare_inputs.write(good, folder, args.only):
            cases.append((f"{good.layout.design}/{name}", bad, expected))
        del good

    # Run each bad layout, which must fail with its own message
    def judge(case):
        name, path, expected = case
        if path is None:
            return name, False, "not made"
        result = run([path], args.lef, args.platform)
        with open(os.path.join(args.work, f"{name.replace('/', '_')}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = [line for line in result.stdout.splitlines() if "FAIL" in line and re.search(expected, line)]
        if result.returncode == 1 and found:
            if not args.keep and os.path.isfile(path):
                os.remove(path)
            return name, True, found[0]
        return name, False, f"exit {result.returncode}, and '{expected}' was {'' if found else 'not '}printed"

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, ok, text in pool.map(judge, cases):
            print(f"run_spare_inputs: {name}: {'rejected' if ok else 'NOT rejected as expected'}, {text}")
            if not ok:
                missed.append(name)

    if missed:
        print(f"run_spare_inputs: FAIL, {len(missed)} not as expected: {', '.join(missed)}")
        return 1
    print(f"run_spare_inputs: PASS, the good layouts passed and all {len(cases)} bad layouts were rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
