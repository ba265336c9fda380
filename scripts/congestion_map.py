#!/usr/bin/env python3
"""Draw a global-route congestion report as a PNG heat map of overflow."""
import argparse
import re
import struct
import zlib


def read_report(path):
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs: .*?\n"
        r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    entries = []
    with open(path) as report:
        for match in pattern.finditer(report.read()):
            kind, capacity, usage, overflow = match.group(1), *map(int, match.group(2, 3, 4))
            x0, y0, x1, y1 = map(float, match.group(5, 6, 7, 8))
            entries.append((kind, capacity, usage, overflow, x0, y0, x1, y1))
    if not entries:
        raise SystemExit(f"congestion_map: no congestion entries in {path}")
    return entries


def write_png(path, width, height, rows):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def colour(value, peak):
    if value <= 0:
        return (235, 235, 235)
    level = min(1.0, value / peak)
    return (255, int(230 * (1 - level)), int(60 * (1 - level)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=0.25, help="pixels per um")
    args = parser.parse_args()

    entries = read_report(args.report)
    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    grid = [[0] * width for _ in range(height)]
    for _, _, _, overflow, x0, y0, x1, y1 in entries:
        for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            for column in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
                grid[row][column] += overflow
    peak = max(max(row) for row in grid)
    rows = []
    for row in reversed(grid):
        pixels = []
        for value in row:
            pixels.extend(colour(value, peak / 2))
        rows.append(pixels)
    write_png(args.image, width, height, rows)
    total = sum(entry[3] for entry in entries)
    print(f"congestion_map: {len(entries)} gcells with overflow, total {total}, peak {peak} per pixel")


if __name__ == "__main__":
    main()
