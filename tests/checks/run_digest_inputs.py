#!/usr/bin/env python3
# The release-layout digest check on the real build and on a build with one layout changed

import argparse
import os
import shutil
import subprocess
import sys
import tempfile


def run(digests, build):
    result = subprocess.run([sys.executable, "scripts/check_digests.py", "--digests", digests, "--build", build],
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--digests", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    print("check_digests inputs: the build as it is")
    if run(args.digests, args.build) != 0:
        print("check_digests inputs: FAIL the real build was rejected")
        return 1

    # Link every listed layout into a scratch build, and change one line of the first DEF there
    with tempfile.TemporaryDirectory() as scratch:
        changed = None
        with open(args.digests) as handle:
            names = [line.split()[1] for line in handle if line.strip() and not line.startswith("#")]
        for name in names:
            target = os.path.join(scratch, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            source = os.path.abspath(os.path.join(args.build, name))
            if changed is None and name.endswith(".def"):
                shutil.copyfile(source, target)
                with open(target, "a") as handle:
                    handle.write("# one line more\n")
                changed = name
            else:
                os.symlink(source, target)
        if changed is None:
            print("check_digests inputs: FAIL no DEF among the digests to change")
            return 1
        print(f"check_digests inputs: the build with {changed} changed")
        if run(args.digests, scratch) == 0:
            print("check_digests inputs: FAIL the changed build was not rejected")
            return 1
    print("check_digests inputs: bad input rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
