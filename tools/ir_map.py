#!/usr/bin/env python3
"""Draw the static drop of one rail as a PNG map.

usage: ir_map.py VOLTAGE_CSV RAIL_VOLTS NOMINAL_VOLTS OUTPUT_PNG [LIMIT_PERCENT]

The CSV is the node voltage file that OpenROAD's analyze_power_grid writes
(Instance,Terminal,Layer,X location,Y location,Voltage), and the drop is
counted from the rail's own voltage (0.7 for VDD, 0 for VSS) as a share of
the nominal supply. Each pixel is a
2 x 2 um bin and shows the worst drop of the nodes in it, from blue (none)
through green and yellow to red at the limit; white marks bins over it.
"""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 2


def colour(fraction):
    stops = [(0.0, (20, 40, 160)), (0.5, (40, 170, 80)), (0.8, (230, 210, 40)), (1.0, (210, 30, 30))]
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    path, rail, nominal, output = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    limit = float(sys.argv[5]) if len(sys.argv) == 6 else 3.0

    worst = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected columns {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = 100.0 * abs(rail - volts) / nominal
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit("ir_map: no nodes read")

    columns = max(k[0] for k in worst) + 1
    lines = max(k[1] for k in worst) + 1
    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            drop = worst.get((column, line))
            rgb = (0, 0, 0) if drop is None else colour(drop / limit)
            pixels.extend(rgb * SCALE)
        rows.extend([pixels] * SCALE)
    write_png(output, columns * SCALE, lines * SCALE, rows)

    over = sum(1 for d in worst.values() if d > limit)
    top = max(worst.items(), key=lambda item: item[1])
    print(f"ir_map: {len(worst)} bins, worst {top[1]:.2f}% at ({top[0][0] * BIN_UM:.0f}, {top[0][1] * BIN_UM:.0f}) um,"
          f" {over} bins over {limit}%")


if __name__ == "__main__":
    main()
