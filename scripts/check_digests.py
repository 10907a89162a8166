#!/usr/bin/env python3
# Rebuilt layouts against the digests recorded from a release run

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True, help="file of 'sha256  path' lines, paths under the build folder")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    entries = []
    with open(args.digests) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or len(words[0]) != 64:
                print(f"check_digests: unparsed line: {line}")
                print("check_digests: FAIL")
                return 1
            entries.append(words)
    if not entries:
        print(f"check_digests: no digests in {args.digests}")
        print("check_digests: FAIL")
        return 1

    faults = 0
    for expected, name in entries:
        path = os.path.join(args.build, name)
        if not os.path.isfile(path):
            print(f"check_digests: {path} is missing")
            faults += 1
            continue
        found = digest(path)
        if found == expected:
            print(f"check_digests: {name} equals the release's")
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
