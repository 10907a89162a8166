#!/usr/bin/env python3
# Withdrawn macro shape check

import argparse
import re
import sys

WITHDRAWN = "fakeram_256x128"
RELEASED = "fakeram_256x64"

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(1), match.group(2)


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match.group(2), match.group(1)


def check(path):
    try:
        with open(path, errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"check_shapes: {path}: can't be read ({error})")
        return False

    if path.endswith(".def"):
        instances = list(def_instances(text))
    else:
        instances = list(verilog_instances(text))
    if not instances:
        print(f"check_shapes: {path}: no instances found")
        return False

    withdrawn = [name for master, name in instances if master == WITHDRAWN]
    released = sum(1 for master, _ in instances if master == RELEASED)
    for name in withdrawn[:10]:
        print(f"check_shapes: {path}: {name} is a {WITHDRAWN}")
    print(f"check_shapes: {path}: {len(instances)} instances, {released} {RELEASED}, {len(withdrawn)} {WITHDRAWN}")
    return not withdrawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files (.def)")
    args = parser.parse_args()

    failed = [path for path in args.files if not check(path)]
    if failed:
        print(f"check_shapes: FAIL in {len(failed)} of {len(args.files)} files")
        return 1
    print(f"check_shapes: PASS, no {WITHDRAWN} in {len(args.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
