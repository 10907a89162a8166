#!/usr/bin/env python3
# Macro set trim

import argparse
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x128"
MACRO_NAME = re.compile(r"^(fake(ram|regfile)\w*)\.(lef|lib|v|sv)$")


def macro_views(platform):
    views = {}
    for kind, folder in (("lef", "lef"), ("lib", "lib/NLDM"), ("verilog", "verilog")):
        path = os.path.join(platform, folder)
        for name in sorted(os.listdir(path)):
            match = MACRO_NAME.match(name)
            if match:
                views.setdefault(match.group(1), []).append((kind, os.path.join(path, name)))
    return views


def main():
    parser = argparse.ArgumentParser(description="Copy the platform's macro views, less the withdrawn shape.")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder that receives lef/, lib/ and verilog/")
    parser.add_argument("--use", action="append", default=[], help="a macro the design needs")
    args = parser.parse_args()

    # Refuse the withdrawn shape
    if WITHDRAWN in args.use:
        print(f"trim_macros: {WITHDRAWN} is withdrawn and cannot be used", file=sys.stderr)
        return 1

    views = macro_views(args.platform)
    if WITHDRAWN not in views:
        print(f"trim_macros: the platform has no {WITHDRAWN}, so the trim cannot be checked", file=sys.stderr)
        return 1
    missing = [name for name in args.use if name not in views]
    if missing:
        print(f"trim_macros: the platform has no views of {' '.join(missing)}", file=sys.stderr)
        return 1

    # Copy every other macro's views into a fresh folder, then swap it in whole
    staging = f"{args.out}.{os.getpid()}"
    if os.path.isdir(staging):
        shutil.rmtree(staging)
    copied = 0
    for name, files in sorted(views.items()):
        if name == WITHDRAWN:
            continue
        for kind, path in files:
            folder = os.path.join(staging, kind)
            os.makedirs(folder, exist_ok=True)
            shutil.copy(path, folder)
            copied += 1

    # Check that the withdrawn shape is gone and the used ones are there
    for kind in ("lef", "lib", "verilog"):
        names = os.listdir(os.path.join(staging, kind))
        if any(name.startswith(WITHDRAWN + ".") for name in names):
            print(f"trim_macros: {WITHDRAWN} is still in {kind}/", file=sys.stderr)
            return 1
    for name in args.use:
        for kind, ending in (("lef", ".lef"), ("lib", ".lib")):
            if not os.path.exists(os.path.join(staging, kind, name + ending)):
                print(f"trim_macros: {name}{ending} was not copied", file=sys.stderr)
                return 1

    if os.path.isdir(args.out):
        shutil.rmtree(args.out, ignore_errors=True)
    os.replace(staging, args.out)
    print(f"trim_macros: {copied} views of {len(views) - 1} macros in {args.out}, without {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
