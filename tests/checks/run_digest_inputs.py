#!/usr/bin/env python3
# Bad inputs of the release-layout digest check

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "check_digests.py")
LAYOUTS = ["pgv_port/final.def", "pgv_port/final.gds", "ecru_pgv/5_final.def", "ecru_pgv/5_final.gds"]


def run(digests, build):
    result = subprocess.run([sys.executable, CHECK, "--digests", digests, "--build", build],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# A good input must pass; a bad one must fail with its own message
def judge(name, digests, build, expected):
    status, output = run(digests, build)
    for line in output.rstrip().splitlines():
        print(f"    {line}")
    if expected is None:
        good = status == 0 and "check_digests: PASS" in output
    else:
        good = status == 1 and expected in output and "check_digests: FAIL" in output
    want = "passes" if expected is None else f"fails with '{expected}'"
    print(f"run_digest_inputs: {'ok' if good else 'WRONG'}, {name} {want}" + ("" if good else f" (exit {status})"))
    return good


def write_list(path, lines):
    with open(path, "w") as handle:
        handle.write("# digests of a small build\n" + "".join(line + "\n" for line in lines))


# Four small layouts, their digest list and each way of spoiling one or the other
def small_cases(scratch):
    build = os.path.join(scratch, "build")
    lines = []
    for index, name in enumerate(LAYOUTS):
        path = os.path.join(build, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        content = f"layout {index} of a small build\n".encode() * (index + 3)
        with open(path, "wb") as handle:
            handle.write(content)
        lines.append(f"{hashlib.sha256(content).hexdigest()}  {name}")
    digests = os.path.join(scratch, "good.sha256")
    write_list(digests, lines)
    results = [judge("the small build", digests, build, None)]

    # Change one byte of a DEF
    changed = os.path.join(scratch, "changed")
    shutil.copytree(build, changed)
    with open(os.path.join(changed, LAYOUTS[0]), "r+b") as handle:
        handle.seek(3)
        handle.write(b"X")
    results.append(judge("a DEF with one byte changed", digests, changed, "differs from the release's"))

    # Leave out a GDS
    missing = os.path.join(scratch, "missing")
    shutil.copytree(build, missing)
    os.remove(os.path.join(missing, LAYOUTS[3]))
    results.append(judge("a build without the top's GDS", digests, missing, "is missing"))

    # Spoil the list itself
    spoiled = {
        "a digest one digit short": ([lines[0][1:]] + lines[1:], "unparsed line"),
        "a list of comments only": ([], "no digests"),
        "a path out of the build folder": (lines[:3] + [lines[3].replace("ecru_pgv/", "../ecru_pgv/")],
                                           "lies outside the build folder"),
        "a file listed twice": (lines + [lines[0]], "is listed twice"),
    }
    for name, (content, expected) in spoiled.items():
        path = os.path.join(scratch, "spoiled.sha256")
        write_list(path, content)
        results.append(judge(name, path, build, expected))
    results.append(judge("no digest list", os.path.join(scratch, "absent.sha256"), build, "is missing"))
    return results


# The real build, then a scratch build that links the listed layouts but has one line more in the first of them
def real_cases(digests, build, scratch):
    results = [judge(f"the layouts in {build}", digests, build, None)]
    with open(digests) as handle:
        names = [line.split()[1] for line in handle if line.strip() and not line.startswith("#")]
    changed = os.path.join(scratch, "real_" + os.path.basename(digests))
    for name in names:
        target = os.path.join(changed, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        source = os.path.abspath(os.path.join(build, name))
        if name == names[0]:
            shutil.copyfile(source, target)
            with open(target, "a") as handle:
                handle.write("# one line more\n")
        else:
            os.symlink(source, target)
    results.append(judge(f"{build} with one line more in {names[0]}", digests, changed,
                         "differs from the release's"))
    return results


def main():
    parser = argparse.ArgumentParser(description="See the digest check pass good builds and reject bad ones.")
    parser.add_argument("--digests", help="the release's list, for the real build")
    parser.add_argument("--build", help="the real build folder; without it only the small build is tried")
    args = parser.parse_args()
    if bool(args.digests) != bool(args.build):
        print("run_digest_inputs: --digests and --build go together")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        print("run_digest_inputs: a small build and its bad copies")
        results = small_cases(scratch)
        if args.build:
            print(f"run_digest_inputs: the layouts in {args.build} against {args.digests}")
            results += real_cases(args.digests, args.build, scratch)

    passed = sum(results)
    print(f"run_digest_inputs: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
