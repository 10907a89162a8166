#!/usr/bin/env python3
# Good and bad inputs of the GDS merge

import os
import subprocess
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
MACRO_LEF = "build/platform/lef/fakeram_256x64.lef"
WORK = "build/tests/merge"
PYTHON = os.environ.get("KLAYOUT_PYTHON") or os.environ.get("PYTHON_EXE") or "python3"

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
"""


def design(components, wires=""):
    lines = [HEAD, f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines.append("END COMPONENTS")
    if wires:
        lines += ["NETS 1 ;", f"    - extra + ROUTED {wires} ;", "END NETS"]
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


INVERTER = ("u_inv", "INVx1_ASAP7_75t_R", 1080, 1080)
CASES = [
    ("one_inverter", design([INVERTER]), [], 0, "wrote"),
    ("wire_on_m7", design([INVERTER], "M7 ( 2000 2000 ) ( 2000 9000 )"), [], 1, "shapes above M6: M7"),
    ("macro_not_boxed", design([INVERTER, ("u_ram", "fakeram_256x64", 10000, 2160)]), [], 1, "no layout for 1 cells"),
    ("macro_boxed", design([INVERTER, ("u_ram", "fakeram_256x64", 10000, 2160)]), ["--black-box", "fakeram_256x64"], 0, "wrote"),
]


def main():
    os.makedirs(WORK, exist_ok=True)
    lefs = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef", f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef", MACRO_LEF]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        print(f"run_merge_inputs: {missing[0]} is missing; run make macros first")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for name, text, extra, status, expected in CASES:
        path = os.path.join(WORK, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(text)
        command = [PYTHON, "scripts/merge_gds.py", "--lyt", f"{PLATFORM}/KLayout/asap7.lyt", "--def", path, "--top", "tiny",
                   "--gds", f"{PLATFORM}/gds/asap7sc7p5t_28_R_220121a.gds", "--top-layer", "6",
                   "--out", os.path.join(WORK, f"{name}.gds"), *extra]
        for lef in lefs:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode == status and expected in result.stdout:
            passed += 1
            print(f"merge input {name}: exit {status} as expected, '{expected}'")
        else:
            failed += 1
            print(f"merge input {name}: exit {result.returncode}, wanted {status} with '{expected}'")
            print(result.stdout[-1500:] + result.stderr[-1500:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
