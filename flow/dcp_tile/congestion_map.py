#!/usr/bin/env python3
"""Tile congestion map"""
import csv
import struct
import sys
import zlib


def colour(use):
    """Blue below half use, through green and yellow to red at 100% and over."""
    if use < 50.0:
        return (40, 40, 90)
    shade = min(1.0, (use - 50.0) / 50.0)
    return (int(255 * min(1.0, 2 * shade)), int(255 * min(1.0, 2 * (1 - shade))), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def die_size(layout):
    """Read the die's width and height in um from the head of a DEF file."""
    units = 1000.0
    with open(layout) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                return float(words[6]) / units, float(words[7]) / units
    raise SystemExit(f"congestion_map: no DIEAREA in {layout}")


def main():
    table, layout, picture = sys.argv[1:4]
    die_width, die_height = die_size(layout)
    bin_size, scale = 2.7, 3
    columns = int(die_width / bin_size) + 1
    rows = int(die_height / bin_size) + 1
    width, height = columns * scale, rows * scale
    pixels = bytearray(bytes(colour(0.0)) * (width * height))
    with open(table) as source:
        for entry in csv.DictReader(source):
            column = int(round(float(entry["x_um"]) / bin_size))
            row = rows - 1 - int(round(float(entry["y_um"]) / bin_size))
            if not (0 <= column < columns and 0 <= row < rows):
                continue
            red, green, blue = colour(float(entry["use_pct"]))
            for dy in range(scale):
                for dx in range(scale):
                    at = ((row * scale + dy) * width + column * scale + dx) * 3
                    pixels[at:at + 3] = bytes((red, green, blue))
    write_png(picture, width, height, pixels)
    print(f"congestion_map: wrote {picture}, {columns} x {rows} bins")


if __name__ == "__main__":
    main()
