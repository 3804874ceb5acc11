# ==============================================================================
# stack_nets.py
# Signal nets that stand too near the short edges of the supply's via pads
# ==============================================================================
# Run:  openroad -python -exit flow/stack_nets.py DB LAYERS SPACING OUT
#
# The router's rules hold the short edges (36 nm or less) of a supply via
# pad to the layer's own spacing (18 nm on M3), where the kit's design rule
# manual asks a tip to stand SPACING um from a side (25 nm, Mx.S.2). The
# router keeps the wires of nets that an ECO leaves alone, so keep-outs
# over those gaps (flow/eco_keepout.tcl, stack_keepouts) move only nets
# that lose their wires. This lists every signal net whose wire or via
# shape on one of LAYERS (comma-separated) lies closer than the layer's own
# spacing to such a keep-out: the pad box, stood out of each short edge by
# SPACING less the layer's spacing. Distances are Euclidean between boxes.
# OUT gets one net name a line; the script prints the count of each layer.
# It fails on a layer that the technology lacks or a database without
# supply vias on the layers.
# ==============================================================================
import bisect
import math
import sys

import odb


def fail(message):
    print(f"stack_nets: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: stack_nets.py DB LAYERS SPACING OUT")
db_path, layer_list, spacing_um, out_path = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
tip = round(0.036 * dbu)
BIN = 200  # x bins of the keep-out index, in database units

layers = {}
for name in layer_list.split(","):
    layer = tech.findLayer(name)
    if layer is None:
        fail(f"no layer {name}")
    bloat = round(float(spacing_um) * dbu) - layer.getSpacing()
    if bloat <= 0:
        fail(f"a spacing of {spacing_um} um is no more than {name}'s own")
    layers[name] = (layer.getSpacing(), bloat)


def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    x, y = shape.getViaXY()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() in layers:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


# Keep-outs, by layer and x bin: (y1, y2, x1, x2) sorted by y1
keepouts = {name: {} for name in layers}
counts = {name: 0 for name in layers}
supply_vias = 0
for net in block.getNets():
    if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            x, y = sbox.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                name = layer.getName()
                bloat = layers[name][1]
                x1, y1 = x + box.xMin(), y + box.yMin()
                x2, y2 = x + box.xMax(), y + box.yMax()
                width, height = x2 - x1, y2 - y1
                short = False
                if height <= tip:
                    x1, x2, short = x1 - bloat, x2 + bloat, True
                if width <= tip:
                    y1, y2, short = y1 - bloat, y2 + bloat, True
                if not short:
                    continue
                supply_vias += 1
                for b in range(x1 // BIN, x2 // BIN + 1):
                    keepouts[name].setdefault(b, []).append((y1, y2, x1, x2))
                counts[name] += 1
if supply_vias == 0:
    fail("no supply via with a short edge on " + layer_list)
for name in keepouts:
    for b in keepouts[name]:
        keepouts[name][b].sort()
longest = {name: max((k[1] - k[0] for bins in keepouts[name].values() for k in bins), default=0)
           for name in keepouts}


def near(name, box):
    """True if box lies closer than the layer's spacing to a keep-out."""
    space = layers[name][0]
    x1, y1, x2, y2 = box
    index = keepouts[name]
    for b in range((x1 - space) // BIN, (x2 + space) // BIN + 1):
        entries = index.get(b)
        if not entries:
            continue
        start = bisect.bisect_left(entries, (y1 - space - longest[name],))
        for ky1, ky2, kx1, kx2 in entries[start:]:
            if ky1 >= y2 + space:
                break
            dx = max(kx1 - x2, x1 - kx2, 0)
            dy = max(ky1 - y2, y1 - ky2, 0)
            if math.hypot(dx, dy) < space:
                return True
    return False


found = {}
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    hit = None
    while hit is None and itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            shapes += 1
            if shape.isVia():
                boxes = list(via_boxes(shape))
            else:
                layer = shape.getTechLayer()
                if layer is None or layer.getName() not in layers:
                    continue
                boxes = [(layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            for name, box in boxes:
                if near(name, box):
                    hit = name
                    break
            if hit is not None:
                break
    if hit is not None:
        found[net.getName()] = hit

with open(out_path, "w") as stream:
    for name in sorted(found):
        stream.write(name + "\n")
for name in layers:
    nets = sum(1 for layer in found.values() if layer == name)
    print(f"stack_nets: {name}: {counts[name]} keep-outs, {nets} signal nets within "
          f"{layers[name][0]} dbu of one")
print(f"stack_nets: {len(found)} nets of {shapes} wire shapes read, written to {out_path}")
