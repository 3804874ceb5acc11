#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_gds.py
# Reads the hand-off layouts in KLayout
# ------------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db

BANKS = 8

parser = argparse.ArgumentParser()
parser.add_argument("top_gds", help="merged layout of the top")
parser.add_argument("bank_gds", help="layout of the bank")
parser.add_argument("top_lef", help="abstract of the top, for its size")
parser.add_argument("bank_lef", help="abstract of the bank, for its size")
args = parser.parse_args()

problems = []


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not found:
        sys.exit(f"GDS FAIL: {path} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def read(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"GDS FAIL: {path} cannot be read: {error}")
    cell = layout.cell(name)
    if cell is None or cell.is_empty():
        sys.exit(f"GDS FAIL: {path} has no layout of {name}")
    return layout, cell


def size(layout, cell):
    box = cell.dbbox()
    return box.width(), box.height()


def check_size(what, measured, expected):
    if any(abs(a - b) > 0.001 for a, b in zip(measured, expected)):
        problems.append(f"{what} is {measured[0]:.3f} x {measured[1]:.3f} um, its abstract {expected[0]:.3f} x {expected[1]:.3f} um")


# ==============================================================================
# Bank layout
# ==============================================================================
bank_layout, bank_cell = read(args.bank_gds, "cfm_bank")
bank_size = size(bank_layout, bank_cell)
check_size("the bank's own GDS", bank_size, lef_size(args.bank_lef, "cfm_bank"))
print(f"GDS {args.bank_gds.split('/')[-1]}: top cell {bank_layout.top_cell().name}, {bank_layout.cells()} cells, "
      f"{bank_size[0]:.3f} x {bank_size[1]:.3f} um")

# ==============================================================================
# Merged top layout
# ==============================================================================
top_layout, top_cell = read(args.top_gds, "cfm_top")
top_size = size(top_layout, top_cell)
check_size("the top", top_size, lef_size(args.top_lef, "cfm_top"))
tops = [cell.name for cell in top_layout.top_cells()]
if tops != ["cfm_top"]:
    problems.append(f"top cells {tops}, not cfm_top alone")
print(f"GDS {args.top_gds.split('/')[-1]}: top cell {', '.join(tops)}, {top_layout.cells()} cells, "
      f"{top_size[0]:.3f} x {top_size[1]:.3f} um")

merged_bank = top_layout.cell("cfm_bank")
if merged_bank is None or merged_bank.is_empty():
    sys.exit("GDS FAIL: the top's layout holds no layout of cfm_bank")
check_size("the bank in the top's GDS", size(top_layout, merged_bank), bank_size)
if merged_bank.child_cells() != bank_cell.child_cells():
    problems.append(f"the merged bank has {merged_bank.child_cells()} child cells, the bank's GDS {bank_cell.child_cells()}")

# Macros that the kit gives no layout stand as empty cells.
empty = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty())
if empty:
    print(f"GDS {args.top_gds.split('/')[-1]}: cells without layout (the kit's abstract only): {', '.join(empty)}")

# ==============================================================================
# Bank instances
# ==============================================================================
# The layout keeps no instance names, so each bank is named by its place,
# bank 2r east of the spine in row r and bank 2r + 1 west of it.
places = []
for instance in top_cell.each_inst():
    if instance.cell.name != "cfm_bank":
        continue
    trans = instance.dcplx_trans
    box = instance.dbbox()
    places.append((-box.top, box.left, trans, box))
if len(places) != BANKS:
    problems.append(f"{len(places)} instances of cfm_bank in cfm_top, not {BANKS}")

rows = sorted({round(top, 3) for top, _, _, _ in places})
middle = top_size[0] / 2
named = []
for top, left, trans, box in places:
    row = rows.index(round(top, 3))
    east = box.center().x > middle
    named.append((2 * row + (0 if east else 1), row, east, trans, box))
for bank, row, east, trans, box in sorted(named, key=lambda place: place[0]):
    orientation = "R0" if str(trans).startswith("r0") else "MY" if str(trans).startswith("m90") else str(trans)
    print(f"GDS bank {bank} (row {row}, {'east' if east else 'west'}): lower left {box.left:.3f}, {box.bottom:.3f} um, "
          f"orientation {orientation}")
    expected = "R0" if east else "MY"
    if orientation != expected:
        problems.append(f"bank {bank} is placed {orientation}, not {expected}")
if len(rows) * 2 != len(places):
    problems.append(f"{len(places)} banks in {len(rows)} rows")

for problem in problems:
    print(f"problem: {problem}")
print(f"GDS {'PASS' if not problems else 'FAIL'}: {len(places)} banks in {len(rows)} rows")
sys.exit(1 if problems else 0)
