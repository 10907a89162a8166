#!/usr/bin/env python3
"""North strip check on good and bad layouts"""

import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "check_north_strip.py")
GOOD = os.path.join(HERE, "north_strip_good.def")
STRANGER = "    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 30000 18000 ) N ;\n"


def stranger(text):
    return text.replace("COMPONENTS 5 ;", "COMPONENTS 6 ;").replace("END COMPONENTS", STRANGER + "END COMPONENTS")


# Bad cases, each made from the good layout
CASES = {
    "good": (lambda text: text, 0),
    "a west-region buffer legalized into the strip": (stranger, 1),
    "a buffer of another net joined to the fence": (lambda text: stranger(text).replace("hold1 output1\n", "hold1 output1 rebuffer7\n"), 1),
    "no fence": (lambda text: re.sub(r"REGIONS.*?END REGIONS\n", "", text, flags=re.S), 1),
    "an RX port without its buffer": (lambda text: text.replace(" input2 hold1", " hold1"), 1),
}


def main():
    good = open(GOOD).read()
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (make, wanted) in CASES.items():
            path = os.path.join(folder, "case.def")
            with open(path, "w") as handle:
                handle.write(make(good))
            result = subprocess.run([sys.executable, CHECK, "--def", path], capture_output=True, text=True)
            verdict = "passed" if result.returncode == 0 else "failed"
            ok = (result.returncode == 0) == (wanted == 0)
            print(f"north strip check, {name}: {verdict}, {'as wanted' if ok else 'NOT as wanted'}")
            if not ok:
                print(result.stdout)
                missed += 1
    if missed:
        print(f"north strip check: {missed} cases not as wanted")
        return 1
    print("north strip check: every bad layout rejected, the good one passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
