# usage: openroad -python -exit -no_init scripts/clock_route_census.py ODB [COUNT]
# routed length of every clock net against its pins' bounding box, by layer
import os
import sys

import odb


def layer_lengths(wire, dbu):
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return lengths
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = (point[0], point[1])


if len(sys.argv) < 2:
    sys.exit("clock_route_census: FAIL no database given")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"clock_route_census: FAIL {sys.argv[1]} not found")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"clock_route_census: FAIL {sys.argv[1]} could not be read")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
count = int(sys.argv[2]) if len(sys.argv) > 2 else 20

rows = []
unrouted = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.isSpecial():
        continue
    points = [iterm.getAvgXY()[1:] for iterm in net.getITerms()]
    points += [bterm.getFirstPinLocation()[1:] for bterm in net.getBTerms()]
    if len(points) < 2:
        continue
    wire = net.getWire()
    if not wire:
        unrouted += 1
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    lengths = layer_lengths(wire, dbu)
    rows.append((net.getName(), len(points), box, sum(lengths.values()), lengths))

if not rows:
    sys.exit("clock_route_census: FAIL no routed clock net")
layers = sorted({layer for row in rows for layer in row[4]})
print(f"clock nets routed: {len(rows)}, unrouted: {unrouted}")
print(f"pin boxes {sum(row[2] for row in rows):.0f} um, routed {sum(row[3] for row in rows):.0f} um")
print("by layer: " + ", ".join(f"{layer} {sum(row[4].get(layer, 0.0) for row in rows):.0f} um" for layer in layers))
print(f"{'net':50} {'pins':>5} {'box':>7} {'routed':>7}  by layer (um)")
for name, pins, box, routed, lengths in sorted(rows, key=lambda row: row[2] - row[3])[:count]:
    detail = " ".join(f"{layer} {lengths[layer]:.0f}" for layer in layers if lengths.get(layer, 0.0) >= 1.0)
    print(f"{name:50} {pins:5d} {box:7.1f} {routed:7.1f}  {detail}")
