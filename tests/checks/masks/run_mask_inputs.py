#!/usr/bin/env python3
"""Small layouts that the mask check must accept or reject"""

import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

M1, V1, M2, M6 = (19, 0), (21, 0), (20, 0), (60, 0)


def build(path, via_y=100, via_x=0, extra=None, cell_x=0, pin_width=18):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    gate = layout.create_cell("GATE")
    via = layout.create_cell("VIA12")
    layers = {key: layout.layer(*key) for key in (M1, V1, M2, M6)}
    gate.shapes(layers[M1]).insert(db.Box(-pin_width // 2, 0, pin_width // 2, 200))
    via.shapes(layers[M1]).insert(db.Box(-9, -11, 9, 11))
    via.shapes(layers[V1]).insert(db.Box(-9, -9, 9, 9))
    via.shapes(layers[M2]).insert(db.Box(-14, -9, 14, 9))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(via_x, via_y)))
    top.shapes(layers[M2]).insert(db.Box(-14, via_y - 9, 400, via_y + 9))
    if extra:
        top.shapes(layers[extra[0]]).insert(extra[1])
    layout.write(str(path))


def main():
    work = Path(tempfile.mkdtemp(prefix="mask_inputs_"))
    build(work / "start.gds")
    cases = {
        "via moved along its pin": (dict(via_y=150), True),
        "via pad beyond the pin's end": (dict(via_y=195), False),
        "via beside the pin": (dict(via_x=30), False),
        "M6 shape added": (dict(via_y=150, extra=(M6, db.Box(0, 0, 100, 100))), False),
        "cell moved": (dict(via_y=150, cell_x=54), False),
        "cell content changed": (dict(via_y=150, pin_width=36), False),
    }
    failed = 0
    for name, (options, good) in cases.items():
        final = work / (name.replace(" ", "_").replace("'", "") + ".gds")
        build(final, **options)
        result = subprocess.run([sys.executable, "scripts/check_masks.py", "--start", str(work / "start.gds"),
                                 "--final", str(final), "--top", "top", "--may-change", "V1,M2"],
                                capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if "PASS" in line or "FAIL" in line]
        accepted = result.returncode == 0
        if accepted == good:
            print(f"mask inputs: {name}: {'accepted' if accepted else 'rejected'}, as it must be: {verdict[-1] if verdict else ''}")
        else:
            print(f"mask inputs: {name}: {'accepted' if accepted else 'rejected'}, but it must not be")
            print(result.stdout + result.stderr)
            failed += 1
    result = subprocess.run([sys.executable, "scripts/check_masks.py", "--start", str(work / "start.gds"),
                             "--final", str(work / "missing.gds"), "--top", "top"], capture_output=True, text=True)
    if result.returncode == 0:
        print("mask inputs: a missing layout was accepted")
        failed += 1
    else:
        print("mask inputs: a missing layout was rejected, as it must be")
    if failed:
        sys.exit(f"mask inputs: {failed} cases wrong")
    print(f"mask inputs: all {len(cases) + 1} cases as expected")


if __name__ == "__main__":
    main()
