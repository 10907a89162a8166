#!/usr/bin/env python3
# Bad inputs of the frozen except-list check

import json
import os
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(REPO, "scripts", "check_frozen_except.py")
NETS = ["_09423_", "ahb_hprot[1]", "eco_denied", "spare_27_zero"]


def write_config(folder, name, names, reason="metal-only change"):
    path = os.path.join(folder, f"{name}.toml")
    listed = ", ".join(json.dumps(net) for net in names)
    with open(path, "w") as handle:
        handle.write(f'[frozen]\nstart = "start.def"\nlayers = ["M1"]\nexcept = [{listed}]\nreason = "{reason}"\n')
    return path


def write_list(folder, name, names):
    path = os.path.join(folder, f"{name}.json")
    with open(path, "w") as handle:
        json.dump({"nets": [{"name": net, "kind": "tapped", "start_layers": ["M2"]} for net in names]}, handle)
    return path


# A good input must pass; a bad one must fail with its own message
def judge(name, config, lists, expected):
    command = [sys.executable, CHECK, "--config", config] + [item for path in lists for item in ("--eco-list", path)]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.rstrip().splitlines():
        print(f"    {line}")
    if expected is None:
        good = result.returncode == 0 and "PASS" in output
    else:
        good = result.returncode == 1 and expected in output
    want = "passes" if expected is None else f"fails with '{expected}'"
    print(f"frozen_except: {'ok' if good else 'WRONG'}, {name} {want}", flush=True)
    return good


def main():
    with tempfile.TemporaryDirectory() as folder:
        good_list = write_list(folder, "eco_list", NETS)
        cases = [
            ("the equal sets", write_config(folder, "good", NETS), [good_list], None),
            ("a name added", write_config(folder, "added", NETS + ["net99"]), [good_list],
             "net99 is excepted but is no changed net"),
            ("a name dropped", write_config(folder, "dropped", NETS[1:]), [good_list],
             "_09423_ is a changed net of"),
            ("a name twice", write_config(folder, "twice", NETS + NETS[:1]), [good_list], "listed twice in the except list"),
            ("no reason", write_config(folder, "reason", NETS, reason=" "), [good_list], "gives no reason"),
            ("an empty list", write_config(folder, "empty", []), [good_list], "is not a list of names"),
            ("a built list that differs", write_config(folder, "built", NETS),
             [good_list, write_list(folder, "built", NETS[:-1] + ["net6"])], "net6 is a changed net of"),
            ("a missing ECO list", write_config(folder, "missing", NETS), [os.path.join(folder, "none.json")],
             "cannot read"),
        ]
        results = [judge(*case) for case in cases]
    if not all(results):
        print(f"frozen_except: FAIL, {results.count(False)} of {len(results)} inputs judged wrongly")
        sys.exit(1)
    print(f"frozen_except: PASS, {len(results)} inputs judged as expected")


if __name__ == "__main__":
    main()
