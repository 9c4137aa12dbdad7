#!/usr/bin/env python3
"""Map of the clock trunks' global-routing guides over the tile's floorplan.

usage: trunk_map.py GUIDES PNG

GUIDES is what scripts/trunk_guides.tcl writes. Writes PNG (partitions blue,
SRAMs grey, core_clk guides on M6 dark red and on other layers orange, tx_clk
guides on M6 dark green and on other layers light green) and prints each
trunk net's guide length by layer (the sum of its guides' long sides; a via's
guide is one global-routing cell on each layer). Fails on a line it cannot parse.
"""
import sys

from congestion_map import SCALE, fail, write_png


def main():
    if len(sys.argv) != 3:
        fail("usage: trunk_map.py GUIDES PNG")
    guides, png = sys.argv[1:]
    die = None
    macros = []
    nets = {}
    with open(guides) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{guides}:{number}: unparsed line")
            kind, name, layer, *coords = fields
            box = tuple(float(c) for c in coords)
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append((layer, box))
            elif kind == "guide":
                nets.setdefault(name, []).append((layer, box))
            else:
                fail(f"{guides}:{number}: unknown kind {kind}")
    if die is None or not nets:
        fail(f"{guides}: no die or no trunk guides")

    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, colour, outline=None):
        x0, y0, x1, y1 = (int(v * SCALE) for v in box)
        for y in range(max(y0, 0), min(y1, height - 1) + 1):
            row = pixels[height - 1 - y]
            for x in range(max(x0, 0), min(x1, width - 1) + 1):
                edge = outline and (x in (x0, x1) or y in (y0, y1))
                row[3 * x:3 * x + 3] = outline if edge else colour

    for master, box in macros:
        if master == "port_partition":
            fill(box, (205, 222, 245), (60, 90, 160))
        else:
            fill(box, (200, 200, 200), (90, 90, 90))
    colours = {
        ("core", True): (160, 0, 0), ("core", False): (255, 140, 0),
        ("tx", True): (0, 110, 0), ("tx", False): (120, 220, 120),
    }
    summary = []
    for name in sorted(nets):
        clock = "tx" if "tx_clk" in name else "core"
        lengths = {}
        for layer, box in nets[name]:
            # a guide is a global-routing cell wide; draw it a little narrower
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            half = 0.15
            drawn = (min(box[0], cx - half), min(box[1], cy - half), max(box[2], cx + half), max(box[3], cy + half))
            if box[2] - box[0] >= box[3] - box[1]:
                drawn = (box[0], cy - half, box[2], cy + half)
            else:
                drawn = (cx - half, box[1], cx + half, box[3])
            fill(drawn, colours[(clock, layer == "M6")])
            lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1])
        text = ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(lengths.items()) if value >= 1)
        summary.append(f"trunk_map: {name}: {text} um")
    write_png(png, width, height, pixels)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
