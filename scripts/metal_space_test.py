#!/usr/bin/env python3
# ==============================================================================
# metal_space_test.py
# Self-test of metal_space.drc on drawn layouts with known gaps
# ==============================================================================
# metal_space_test.py OUT
#
# Draws two layouts on M3 and runs scripts/metal_space.py on each: one whose
# gaps meet every rule, which must pass, and one with one pair of shapes for
# each rule, which must fail with exactly the expected markers. Needs the
# klayout Python module ($PYTHON_EXE) and the klayout program.
# ==============================================================================
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
M3 = (30, 0)


def draw(path, boxes):
    """Writes a layout of boxes in nm, each case 10 um from the last."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPACE_TEST")
    layer = layout.layer(*M3)
    for case, shapes in enumerate(boxes):
        dx = case * 10000
        for x0, y0, x1, y1 in shapes:
            top.shapes(layer).insert(db.Box(x0 + dx, y0, x1 + dx, y1))
    layout.write(path)


def run(gds, out):
    command = [sys.executable, os.path.join(HERE, "metal_space.py"), gds, "SPACE_TEST", out,
               "--threads", "2", "--layers", "M3", "--show", "20"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    # The run's own RESULT line is indented, so that only this test's
    # verdict stands at the start of a line.
    print("\n".join("  | " + line for line in result.stdout.splitlines()))
    return result.returncode, result.stdout


def counts(text):
    found = {}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[0].startswith("M3.") and parts[1].isdigit():
            found[parts[0]] = int(parts[1])
    return found


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/metal_space_test"
    os.makedirs(out, exist_ok=True)
    misses = []

    # Shapes that meet every rule: parallel wires 18 nm apart, line ends
    # 31 nm apart, a line end 25 nm from a wire's side, 24-to-36 nm ends
    # 27 nm apart, a 30 nm end 31 nm from an 18 nm end, and a 30 nm step
    # where a line widens (one concave corner, so no tip) 20 nm from a
    # wire's side, whose own end is 25 nm from the line.
    good = [
        [(0, 0, 18, 500), (36, 0, 54, 500)],
        [(0, 0, 18, 200), (0, 231, 18, 431)],
        [(0, 0, 18, 500), (43, 100, 243, 118)],
        [(0, 0, 30, 200), (0, 227, 30, 427)],
        [(0, 0, 30, 200), (0, 231, 18, 431)],
        [(0, 0, 20, 100), (0, 100, 50, 200), (45, 62, 300, 80)],
    ]
    # One pair for each rule, and the north-end case: a line end 15 nm from
    # a long edge, which the flow's deck judges by none of its rules.
    bad = [
        [(0, 0, 18, 500), (33, 0, 51, 500)],     # long to long, 15 nm: S.min, S.1
        [(0, 0, 18, 500), (33, 100, 233, 118)],  # long to an end, 15 nm: S.min, S.2
        [(0, 0, 18, 500), (40, 100, 240, 118)],  # long to an end, 22 nm: S.2
        [(0, 0, 30, 200), (0, 226, 30, 426)],    # 30 nm ends, 26 nm: S.3
        [(0, 0, 18, 200), (0, 228, 18, 428)],    # 18 nm ends, 28 nm: S.4-5
        [(0, 0, 30, 200), (0, 229, 18, 429)],    # a 30 nm end and an 18 nm end, 29 nm: S.4-5
    ]
    expected = {"M3.S.min": 2, "M3.S.1": 1, "M3.S.2": 2, "M3.S.3": 1, "M3.S.4-5": 2}

    good_gds = os.path.join(out, "good.gds")
    bad_gds = os.path.join(out, "bad.gds")
    draw(good_gds, good)
    draw(bad_gds, bad)

    status, text = run(good_gds, os.path.join(out, "good"))
    if status != 0 or "RESULT PASS" not in text:
        misses.append(f"the layout that meets every rule did not pass (exit {status})")
    if any(counts(text).values()):
        misses.append(f"markers on the layout that meets every rule: {counts(text)}")

    status, text = run(bad_gds, os.path.join(out, "bad"))
    if status == 0 or "RESULT FAIL" not in text:
        misses.append(f"the layout with a gap for each rule did not fail (exit {status})")
    found = counts(text)
    for rule, want in expected.items():
        if found.get(rule) != want:
            misses.append(f"{rule}: {found.get(rule)} markers, expected {want}")

    # A layout that is not there must fail too.
    status, text = run(os.path.join(out, "absent.gds"), os.path.join(out, "absent"))
    if status == 0 or "RESULT FAIL" not in text:
        misses.append("a missing layout did not fail")

    for miss in misses:
        print("MISS", miss)
    if misses:
        print(f"RESULT FAIL {len(misses)} of the self-test's expectations missed")
        sys.exit(1)
    print("RESULT PASS the deck passes the clean layout, finds each drawn gap and fails a missing layout")


if __name__ == "__main__":
    main()
