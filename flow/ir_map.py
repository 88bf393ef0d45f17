#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of the static IR drop from sign-off's voltages
# ============================================================================
"""Usage: ir_map.py VOLTAGE_CSV NET_VOLTS SUPPLY_VOLTS OUT_PNG

Reads the per-pin voltages that the sign-off IR check writes (NET.voltage.csv)
and draws the worst drop in each 1 um square, from blue (no drop) to red (the
worst drop of the net). NET_VOLTS is 0 for a ground net, and the percentage
is taken of SUPPLY_VOLTS.
"""

import csv
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 4


def fail(reason):
    print(f"ir_map: FAIL {reason}")
    sys.exit(1)


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 170, 230), (40, 190, 60), (240, 220, 0), (220, 20, 20)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    rest = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * rest) for k in range(3))


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        fail("usage: ir_map.py VOLTAGE_CSV NET_VOLTS SUPPLY_VOLTS OUT_PNG")
    path, net_volts, supply, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]

    drops = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column '{field}'")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {line} does not parse")
            drop = abs(net_volts - volts)
            key = (int(x / BIN_UM), int(y / BIN_UM))
            drops[key] = max(drops.get(key, 0.0), drop)
    if not drops:
        fail(f"{path} holds no pins")

    worst = max(drops.values())
    if worst <= 0:
        fail(f"{path} shows no drop")
    columns = max(key[0] for key in drops) + 1
    lines = max(key[1] for key in drops) + 1
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            pixel = colour(drops[(column, line)] / worst) if (column, line) in drops else (255, 255, 255)
            row.extend(pixel * SCALE)
        rows.extend([row] * SCALE)
    write_png(out, columns * SCALE, lines * SCALE, rows)
    print(f"ir_map: {len(drops)} squares, worst drop {worst * 1000:.1f} mV "
          f"({100 * worst / supply:.2f}%), wrote {out}")


if __name__ == "__main__":
    main()
