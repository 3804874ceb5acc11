#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# top_picture.py
# Draws runs/cfm_top_layout.png, the README's top picture
# ------------------------------------------------------------------------------
import argparse
import math
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="routed top with the banks merged (6_final.gds)")
parser.add_argument("def_file", metavar="def", help="routed top (6_final.def)")
parser.add_argument("lef", nargs="+", help="abstracts of the bank and the SRAM macros")
parser.add_argument("--out", default="runs/cfm_top_layout.png")
parser.add_argument("--width", type=int, default=320, help="picture width in pixels")
args = parser.parse_args()

BANK     = "cfm_bank"
MA_MACRO = "fakeram_256x128"
LANES    = 4

# ==============================================================================
# Macro sizes
# ==============================================================================
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
for name in (BANK, MA_MACRO):
    if name not in sizes:
        sys.exit(f"top_picture: no LEF gives the size of {name}")

# ==============================================================================
# Placement and pins from the DEF
# ==============================================================================
# DEF orientations as KLayout transformations
ORIENT = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
          "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}


def placed_box(width, height, x, y, orient):
    box = db.DBox(0, 0, width, height).transformed(ORIENT[orient])
    return box.moved(x - box.left, y - box.bottom)


units = 1000.0
die = None
banks = {}
ma_macros = {}
pins = []
section = None
pin = None
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(*numbers[:4])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[:2] == ["END", "PINS"]:
            break
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in (BANK, MA_MACRO):
            found = component.match(line)
            name, master = found.group(1), found.group(2)
            box = placed_box(*sizes[master], int(found.group(3)) / units, int(found.group(4)) / units, found.group(5))
            (banks if master == BANK else ma_macros)[name] = box
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "power": "SPECIAL" in words}
                pins.append(pin)
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                pin["power"] = True
            if "LAYER" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                pin["shape"] = db.DBox(*[number / units for number in numbers[-4:]])
            if "FIXED" in words or "PLACED" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                orient = words[words.index(")") + 1]
                shape = pin["shape"].transformed(ORIENT[orient])
                pin["center"] = shape.center() + db.DVector(numbers[0] / units, numbers[1] / units)

if die is None or len(banks) != 8 or len(ma_macros) != LANES:
    sys.exit(f"top_picture: {args.def_file} gives {len(banks)} banks and {len(ma_macros)} MA macros")

bank_row = {}
for name, box in banks.items():
    bank_row[name] = sum(1 for other in banks.values() if other.center().y > box.center().y + 1) // 2

ma_lane = {}
for name in ma_macros:
    found = re.search(r"u_ma_table_(\d+)", name)
    if not found:
        sys.exit(f"top_picture: no lane in the name of the MA macro {name}")
    ma_lane[name] = int(found.group(1))


def edge(point):
    distances = {"west": point.x - die.left, "east": die.right - point.x,
                 "south": point.y - die.bottom, "north": die.top - point.y}
    return min(distances, key=distances.get)


signal_pins = []
for pin in pins:
    if pin["power"] or "center" not in pin:
        continue
    found = re.match(r"lane(\d+)_", pin["name"])
    group = int(found.group(1)) if found else "control"
    signal_pins.append((group, edge(pin["center"]), pin["center"]))

# ==============================================================================
# Picture frame
# ==============================================================================
# Picture units are pixels, y up from the bottom left corner. The die is
# placed between margins for the pin marks and their labels.
SIDE   = 26
NORTH  = 30
LEGEND = 96

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
step = max(1, round(die.width() / (args.width - 2 * SIDE) / layout.dbu))
scale = 1.0 / (step * layout.dbu)
columns = math.ceil(die.width() * scale)
rows = math.ceil(die.height() * scale)
width = columns + 2 * SIDE
height = rows + NORTH + LEGEND


def to_picture(point):
    return db.DPoint(SIDE + (point.x - die.left) * scale, LEGEND + (point.y - die.bottom) * scale)


def box_to_picture(box):
    return db.DBox(to_picture(box.p1), to_picture(box.p2))

# ==============================================================================
# Metal density from the GDS
# ==============================================================================
# Shapes at least 0.1 um wide are the power grid and its vias. They are
# left out because the straps alias into stripes at this scale.
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
narrow = round(0.1 / layout.dbu)
origin = db.Point(round(die.left / layout.dbu), round(die.bottom / layout.dbu))
bank_cell = layout.cell(BANK)
bank_instances = [instance for instance in top.each_inst() if instance.cell.name == BANK]


def density(region):
    region.merged_semantics = False
    region = region.with_bbox_min(0, narrow, False)
    area = region.rasterize(origin, db.Vector(step, step), columns, rows)
    return np.array(area) / float(step * step)


top_cells = top_wires = bank_cells = bank_wires = np.zeros((rows, columns))
for metal, (number, datatype) in METALS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue

    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.unselect_cells(BANK)
    area = density(db.Region(shapes))
    if metal == "M1":
        top_cells = area
    else:
        top_wires = top_wires + area

    area = np.zeros((rows, columns))
    bank_region = db.Region(db.RecursiveShapeIterator(layout, bank_cell, index))
    for instance in bank_instances:
        area = area + density(bank_region.transformed(instance.cplx_trans))
    if metal == "M1":
        bank_cells = area
    else:
        bank_wires = bank_wires + area

bank_srams = []
for instance in bank_cell.each_inst():
    if instance.cell.name in sizes:
        box = db.DBox(0, 0, *sizes[instance.cell.name]).transformed(instance.dcplx_trans)
        bank_srams += [box.transformed(bank.dcplx_trans) for bank in bank_instances]

# ==============================================================================
# Colours
# ==============================================================================
BANK_CELLS   = 0x6080be
BANK_WIRES   = 0x142d78
TOP_CELLS    = 0xd6a460
TOP_WIRES    = 0xbe4614
LANE_COLOURS = [0x1b9e4b, 0x7b3fb0, 0x0a8fa3, 0xc2185b]
CONTROL      = 0x202020
SRAM_FILL    = 0xc4c7cf
SRAM_FRAME   = 0x6c7080
OUTLINE      = 0x303040
TEXT         = 0x202020
WHITE        = np.array([255.0, 255.0, 255.0])


def tint(picture, amount, colour):
    amount = np.clip(amount, 0.0, 1.0)[..., None]
    rgb = np.array([colour >> 16, (colour >> 8) & 255, colour & 255]) / 255.0
    return picture * (1.0 - amount * (1.0 - rgb))


inside_banks = np.zeros((rows, columns))
for box in banks.values():
    frame = box_to_picture(box).moved(-SIDE, -LEGEND)
    inside_banks[round(frame.bottom):round(frame.top), round(frame.left):round(frame.right)] = 1.0

# Wire density saturates, so that the channels and strips show beside the
# much denser spine.
picture = np.ones((rows, columns, 3)) * WHITE
picture = tint(picture, 0.14 * (1.0 - inside_banks), TOP_CELLS)
picture = tint(picture, 0.10 * inside_banks, BANK_CELLS)
picture = tint(picture, 0.35 * top_cells / 0.6, TOP_CELLS)
picture = tint(picture, 0.75 * (1.0 - np.exp(-top_wires / 1.0)), TOP_WIRES)
picture = tint(picture, 0.40 * bank_cells / 0.6, BANK_CELLS)
picture = tint(picture, 0.85 * (1.0 - np.exp(-bank_wires / 0.8)), BANK_WIRES)

# ==============================================================================
# Labels and marks
# ==============================================================================
notes = db.Layout()
notes.dbu = 0.001
sheet = notes.create_cell("cfm_top_layout")
styles = []


def layer(fill, frame=None, hollow=False, text=False):
    index = notes.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, hollow, text))
    return index


def label(index, text, x, y, size=10, vertical=False):
    item = db.DText(text, db.DTrans(1 if vertical else 0, False, x, y))
    item.size = size
    item.halign = db.HAlign.HAlignCenter
    item.valign = db.VAlign.VAlignCenter
    sheet.shapes(index).insert(item)


def lighten(box):
    left, bottom = int(box.left) - SIDE, int(box.bottom) - LEGEND
    right, top = int(math.ceil(box.right)) - SIDE, int(math.ceil(box.top)) - LEGEND
    window = picture[max(bottom, 0):max(top, 0), max(left, 0):max(right, 0)]
    window[...] = 0.3 * window + 0.7 * WHITE


dark_text = layer(TEXT, text=True)
light_text = layer(0xffffff, text=True)
frames = layer(OUTLINE, hollow=True)
sram = layer(SRAM_FILL, SRAM_FRAME)
lane_marks = [layer(colour) for colour in LANE_COLOURS]
control_marks = layer(CONTROL)
die_frame = layer(0x000000, hollow=True)

# Banks and their SRAMs
# Each bank's label goes on the widest part of its middle that no SRAM covers.
for box in bank_srams:
    sheet.shapes(sram).insert(box_to_picture(box))
for name, box in banks.items():
    frame = box_to_picture(box)
    sheet.shapes(frames).insert(frame)
    centre = frame.center()
    band = db.DBox(frame.left, centre.y - 14, frame.right, centre.y + 14)
    covered = sorted((sram_box.left, sram_box.right) for sram_box in map(box_to_picture, bank_srams)
                     if sram_box.overlaps(band))
    spans, left = [], frame.left
    for start, end in covered:
        spans.append((left, start))
        left = max(left, end)
    spans.append((left, frame.right))
    start, end = max(spans, key=lambda span: span[1] - span[0])
    x = (start + end) / 2
    lighten(db.DBox(x - 31, centre.y - 14, x + 31, centre.y + 14))
    label(dark_text, name, x, centre.y + 6, size=8)
    label(dark_text, f"row {bank_row[name]}", x, centre.y - 7, size=8)

# MA table macros
for name, box in ma_macros.items():
    frame = box_to_picture(box)
    lane = ma_lane[name]
    sheet.shapes(lane_marks[lane]).insert(frame)
    label(light_text, f"MA {lane}", frame.center().x, frame.center().y, size=9, vertical=True)

# Pins
TICK = 6
for group, side, centre in signal_pins:
    point = to_picture(centre)
    index = control_marks if group == "control" else lane_marks[group]
    if side == "east":
        box = db.DBox(SIDE + columns, point.y - 0.25, SIDE + columns + TICK, point.y + 0.25)
    elif side == "west":
        box = db.DBox(SIDE - TICK, point.y - 0.25, SIDE, point.y + 0.25)
    elif side == "north":
        box = db.DBox(point.x - 0.25, LEGEND + rows, point.x + 0.25, LEGEND + rows + TICK)
    else:
        box = db.DBox(point.x - 0.25, LEGEND - TICK, point.x + 0.25, LEGEND)
    sheet.shapes(index).insert(box)

groups = {}
for group, side, centre in signal_pins:
    groups.setdefault((group, side), []).append(to_picture(centre))
for (group, side), points in groups.items():
    if group == "control":
        label(dark_text, "clocks, resets, AXI4-Lite, irq, scan", width / 2, LEGEND + rows + TICK + 9)
        continue
    y = (min(point.y for point in points) + max(point.y for point in points)) / 2
    x = SIDE + columns + TICK + 7 if side == "east" else SIDE - TICK - 7
    label(layer(LANE_COLOURS[group], text=True), f"lane {group}", x, y, vertical=True)

# Channels, labelled in the west column
west = sorted((box for box in banks.values() if box.center().x < die.center().x), key=lambda box: -box.top)
for channel, (upper, lower) in enumerate(zip(west, west[1:])):
    gap = box_to_picture(db.DBox(upper.left, lower.top, upper.right, upper.bottom))
    label(dark_text, f"channel {channel}", gap.center().x, gap.center().y, size=7)

sheet.shapes(die_frame).insert(db.DBox(SIDE, LEGEND, SIDE + columns, LEGEND + rows))

# ==============================================================================
# Legend
# ==============================================================================
def legend(y, text, x=30):
    item = db.DText(text, db.DTrans(0, False, x, y))
    item.size = 9
    item.valign = db.VAlign.VAlignCenter
    sheet.shapes(dark_text).insert(item)


y = LEGEND - 18
for index, text in ((layer(BANK_CELLS), "bank cells and wiring, M1-M6"),
                    (sram, "bank SRAM, counters and sessions"),
                    (layer(TOP_WIRES), "top cells and wiring, M1-M7")):
    sheet.shapes(index).insert(db.DBox(8, y - 5, 24, y + 5))
    legend(y, text)
    y -= 16

for lane in range(LANES):
    sheet.shapes(lane_marks[lane]).insert(db.DBox(8 + 4 * lane, y - 5, 12 + 4 * lane, y + 5))
legend(y, f"MA SRAM and pins, lanes 0-{LANES - 1}")
y -= 16

bar = 50.0 * scale
sheet.shapes(control_marks).insert(db.DBox(8, y - 1, 8 + bar, y + 1))
legend(y, "50 um", x=14 + bar)

# ==============================================================================
# Render
# ==============================================================================
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-font", "3")
view.show_layout(notes, False)
view.max_hier()

channels = [np.ravel(picture[:, :, channel]).tolist() for channel in range(3)]
image = lay.Image(columns, rows, db.DCplxTrans(1, 0, False, SIDE, LEGEND), *channels)
image.min_value = 0
image.max_value = 255
view.insert_image(image)

view.clear_layers()
for index, fill, frame, hollow, text in sorted(styles, key=lambda style: style[4]):
    node = lay.LayerPropertiesNode()
    node.source = f"{notes.get_info(index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 0 if text else 1
    view.insert_layer(view.end_layers(), node)

view.save_image_with_options(args.out, width, height, 0, 1, 0, db.DBox(0, 0, width, height), False)

# Generator note as a PNG text chunk ahead of IEND
note = b"Comment\0Generated by flow/top_picture.py (make top-picture) from " + args.gds.encode()
chunk = b"tEXt" + note
chunk = struct.pack(">I", len(note)) + chunk + struct.pack(">I", zlib.crc32(chunk))
with open(args.out, "rb") as png:
    data = png.read()
end = data.rindex(b"IEND") - 4
with open(args.out, "wb") as png:
    png.write(data[:end] + chunk + data[end:])
print(f"top_picture: {args.out}, {width} x {height} px, {scale:.3f} px/um")
