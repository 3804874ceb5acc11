#!/usr/bin/env python3
# ==============================================================================
# metal_space.py
# Runs metal_space.drc on a whole layout and counts its markers by rule
# ==============================================================================
# metal_space.py GDS TOP OUT [--threads N] [--layers M1,M2,M3] [--show N]
#
# Writes OUT/metal_space.lyrdb and OUT/metal_space.txt (each rule's count and
# the first markers' places in um). Ends with one RESULT line: PASS when the
# deck ran to its end, wrote every rule it was asked for and found no marker;
# FAIL otherwise, a missing file, a crash or an unread report included.
# ==============================================================================
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(HERE, "metal_space.drc")
RULES = ["S.min", "S.1", "S.2", "S.3", "S.4-5"]


def fail(message):
    print(f"RESULT FAIL {message}")
    sys.exit(1)


def box_of(values):
    """The bounding box in um of an edge pair or edge marker's value."""
    numbers = []
    for token in values.replace("(", " ").replace(")", " ").replace(";", " ").replace("/", " ").replace(",", " ").split():
        try:
            numbers.append(float(token))
        except ValueError:
            pass
    if len(numbers) < 4 or len(numbers) % 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no layout at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    # KLayout takes a relative report path from the layout's folder.
    report = os.path.abspath(os.path.join(args.out, "metal_space.lyrdb"))
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"top_cell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"layers={args.layers}"]
    print("running:", " ".join(command), flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = os.path.join(args.out, "metal_space.klayout.log")
    with open(log, "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-3000:])
        fail(f"klayout ended with {run.returncode} (log {log})")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report at {report}")

    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} cannot be read: {error}")

    categories = {c.findtext("name") for c in root.iter("category")}
    expected = [f"{layer}.{rule}" for layer in args.layers.split(",") for rule in RULES]
    missing = [name for name in expected if name not in categories]
    if missing:
        fail(f"report lacks the rules {', '.join(missing)}")

    counts = {name: 0 for name in expected}
    places = {name: [] for name in expected}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in counts:
            fail(f"report has a marker of an unknown rule '{category}'")
        counts[category] += 1
        value = item.find("values/value")
        text = value.text if value is not None and value.text else ""
        box = box_of(text)
        if box is None:
            fail(f"marker of {category} has no readable place: '{text}'")
        if len(places[category]) < args.show:
            places[category].append(box)

    lines = [f"layout {args.gds} ({args.top}), layers {args.layers}, whole layout"]
    for name in expected:
        lines.append(f"{name:10s} {counts[name]:8d}")
        for x0, y0, x1, y1 in places[name]:
            lines.append(f"           at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) um, gap box "
                         f"{x1 - x0:.3f} x {y1 - y0:.3f} um")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "metal_space.txt"), "w") as handle:
        handle.write(text + "\n")

    total = sum(counts.values())
    found = ", ".join(f"{name} {counts[name]}" for name in expected if counts[name])
    if total:
        print(f"RESULT FAIL {total} spacing markers ({found})")
        sys.exit(1)
    print(f"RESULT PASS no spacing marker on {args.layers} over the whole layout")


if __name__ == "__main__":
    main()
