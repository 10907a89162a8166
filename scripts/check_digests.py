#!/usr/bin/env python3
# Rebuilt layouts against a release's digests

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64}) [ *](\S+)$")


def fail(text):
    print(f"check_digests: {text}")
    print("check_digests: FAIL")
    return 1


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Read 'sha256  path' lines as sha256sum writes them; a path stays inside the build folder
def read_digests(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            expected, name = match.groups()
            if os.path.isabs(name) or ".." in name.split("/"):
                raise ValueError(f"{path}:{number}: {name} lies outside the build folder")
            if name in (entry[1] for entry in entries):
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            entries.append((expected, name))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt files with the digests of a release run.")
    parser.add_argument("--digests", required=True, help="sha256sum lines, paths relative to the build folder")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.digests):
        return fail(f"{args.digests} is missing")
    try:
        entries = read_digests(args.digests)
    except ValueError as error:
        return fail(str(error))
    if not entries:
        return fail(f"no digests in {args.digests}")
    print(f"check_digests: {len(entries)} files of {args.build} against {args.digests}")

    faults = 0
    for expected, name in entries:
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            print(f"check_digests: {path} is missing")
            faults += 1
            continue
        found = digest(path)
        if found == expected:
            print(f"check_digests: {name} equals the release's ({found[:16]})")
        else:
            print(f"check_digests: {name} differs from the release's ({found[:16]} against {expected[:16]})")
            faults += 1
    if faults:
        print(f"check_digests: FAIL {faults} of {len(entries)} files")
        return 1
    print(f"check_digests: PASS {len(entries)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
