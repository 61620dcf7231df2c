#!/usr/bin/env python3
"""Track usage of a level's global route guides, per layer, as a PNG map and column figures.

usage: scripts/guide_usage.py GUIDE_FILE WIDTH_UM HEIGHT_UM OUT.png
"""
import struct
import sys
import zlib

import numpy

GCELL = 570
PITCH = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64}


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def colour(value):
    if value > 0.9:
        return (255, 255, 0)
    if value > 0.7:
        return (255, 60, 0)
    share = min(value / 0.7, 1.0)
    return (int(60 + 140 * share), int(60 + 40 * share), int(160 - 100 * share))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    guide_file, width, height, picture = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    columns = int(width * 1000) // GCELL
    rows = int(height * 1000) // GCELL
    usage = {layer: numpy.zeros((rows + 1, columns + 1)) for layer in PITCH}

    # one track of a layer in every routing cell that a net's guide covers
    with open(guide_file) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in usage:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                usage[fields[4]][y0 // GCELL:(y1 - 1) // GCELL + 1, x0 // GCELL:(x1 - 1) // GCELL + 1] += 1

    lines = []
    for layer, pitch in PITCH.items():
        share = usage[layer][:rows, :columns] / (GCELL / pitch)
        bins = [share[:, start:start + 18].mean() for start in range(0, columns, 18)]
        print(f"{layer} mean {share.mean():.2f}, 90th percentile {numpy.percentile(share, 90):.2f}, "
              f"share of cells over 0.9 {numpy.mean(share > 0.9):.3f}")
        print("  per 10.26 um column: " + " ".join(f"{value:.2f}" for value in bins))
        for row in share[::-1]:
            pixels = []
            for value in row:
                pixels.extend(colour(value) * 2)
            lines.extend([pixels, pixels])
        lines.extend([[255] * (6 * columns)] * 8)
    write_png(picture, lines)


if __name__ == "__main__":
    main()
