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


def run(defs, lefs, platform, eco_list=None):
    command = [sys.executable, CHECK, "--platform", platform] + [word for path in defs for word in ("--def", path)] \
        + [word for path in lefs for word in ("--lef", path)] + (["--eco-list", eco_list] if eco_list else [])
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
    parser.add_argument("--keep", action="store_true", help="keep the layouts of the cases that went as expected too")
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
    cases = [("missing_file", os.path.join(args.work, "missing.def"), r"cannot read \S*missing\.def", None)]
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
            cases.append((f"{good.layout.design}/{name}", bad, expected, None))

        # Derive the toy ECO and its bad lists and layouts from the top
        if good.level.top:
            folder = os.path.join(args.work, f"{good.layout.design}_eco")
            print(f"run_spare_inputs: the toy ECO's layouts and lists into {folder}")
            made = make_spare_inputs.write_eco(good, folder, args.only)
            cases += [(f"{good.layout.design}_eco/{name}", bad, expected, listing)
                      for name, bad, expected, listing in made]
            layout, listing = os.path.join(folder, "eco_good.def"), os.path.join(folder, "eco_good.json")
            if os.path.isfile(layout) and os.path.isfile(listing) and not args.only:
                nand = make_spare_inputs.NAND
                cases += [(f"{good.layout.design}_eco/eco_without_list", layout,
                           rf"{nand} A is on net ahb_hprot\[1\], not on {make_spare_inputs.ZERO}", None),
                          (f"{good.layout.design}_eco/eco_missing_list", layout,
                           r"cannot read \S*missing_list\.json", os.path.join(folder, "missing_list.json")),
                          (f"{good.layout.design}_eco/eco_two_layouts", [layout, layout],
                           r"an ECO list goes with one layout, the ECO's, and 2 were given", listing)]
        del good

    # Run each bad layout or list, which must fail with its own messages, and the good ECO, which must pass
    def judge(case):
        name, path, expected, listing = case
        if path is None:
            return name, False, "not made"
        result = run(path if isinstance(path, list) else [path], args.lef, args.platform, listing)
        with open(os.path.join(args.work, f"{name.replace('/', '_')}.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if expected is None:
            if result.returncode == 0 and "check_spares: PASS" in result.stdout:
                return name, True, "accepted"
            failures = [line for line in result.stdout.splitlines() if "FAIL" in line]
            return name, False, f"exit {result.returncode}, {failures[0] if failures else 'no PASS printed'}"
        wanted = [expected] if isinstance(expected, str) else expected
        lines = [line for line in result.stdout.splitlines() if "FAIL" in line]
        found = [next((line for line in lines if re.search(pattern, line)), None) for pattern in wanted]
        if result.returncode == 1 and all(found):
            return name, True, "rejected, " + "; ".join(line.replace("check_spares: FAIL ", "") for line in found)
        missing = [pattern for pattern, line in zip(wanted, found) if line is None]
        return name, False, f"exit {result.returncode}, and '{missing[0] if missing else wanted[0]}' was " \
            + ("not printed" if missing else "printed")

    outcome = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (name, ok, text), case in zip(pool.map(judge, cases), cases):
            print(f"run_spare_inputs: {name}: {text if ok else 'NOT as expected, ' + text}")
            if not ok:
                missed.append(name)
            for path in case[1] if isinstance(case[1], list) else [case[1]]:
                outcome[path] = outcome.get(path, True) and ok

    # Keep the layouts of the cases that went wrong, and the good layouts given
    if not args.keep:
        for path, ok in outcome.items():
            if ok and path and path not in args.defs and os.path.isfile(path):
                os.remove(path)

    if missed:
        print(f"run_spare_inputs: FAIL, {len(missed)} not as expected: {', '.join(missed)}")
        return 1
    bad = sum(case[2] is not None for case in cases)
    toy = " and the toy ECO" if len(cases) > bad else ""
    print(f"run_spare_inputs: PASS, the good layouts{toy} passed and all {bad} bad inputs were rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
