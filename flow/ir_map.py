# ------------------------------------------------------------------
# ir_map.py  Static IR drop map of both rails as PNG
# ------------------------------------------------------------------

import argparse
import csv
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--vdd", required=True)
parser.add_argument("--vss", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=2.4)
parser.add_argument("--bin", type=float, default=1.0)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Worst drop per bin over both rails, in percent of the supply
drops = {}
width = 0.0
height = 0.0
for path, rail in ((args.vdd, "VDD"), (args.vss, "VSS")):
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if rail == "VDD" else voltage
            percent = 100.0 * drop / args.supply
            cell = (int(x / args.bin), int(y / args.bin))
            drops[cell] = max(drops.get(cell, 0.0), percent)
            width = max(width, x)
            height = max(height, y)

columns = int(width / args.bin) + 1
rows = int(height / args.bin) + 1
worst = max(drops.values())


# Blue at no drop, through green and yellow, to red at the limit
def colour(percent):
    fraction = min(percent / args.limit, 1.0)
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Image rows from north to south
raw = bytearray()
for row in range(rows - 1, -1, -1):
    raw.append(0)
    for column in range(columns):
        percent = drops.get((column, row))
        raw.extend(colour(percent) if percent is not None else (0, 0, 0))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.output, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    image.write(chunk(b"IEND", b""))

print(f"ir_map: {columns} x {rows} bins of {args.bin} um, worst drop {worst:.3f}% "
      f"of {args.supply} V, scale 0 to {args.limit}% -> {args.output}")
