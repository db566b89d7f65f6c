"""Congestion picture

Draws a congestion map, as flow/congestion_map.tcl writes it, as a PNG: gcells shaded by their
usage over the signal layers, overflowing gcells in red, and hard macros outlined in blue.
"""

import argparse
import struct
import zlib


def read_map(path):
    die = None
    macros = []
    gcells = []
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                continue
            fields = line.strip().split(",")
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
            elif fields[0] == "macro":
                macros.append([int(value) for value in fields[1:5]])
            elif fields[0] == "gcell":
                box = [int(value) for value in fields[1:5]]
                capacity, usage, overflow = (float(value) for value in fields[5:8])
                gcells.append((box, capacity, usage, overflow))
    if die is None or not gcells:
        raise SystemExit(f"{path}: no die or no gcells")
    return die, macros, gcells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    die, macros, gcells = read_map(arguments.map)
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        left = max(0, int((box[0] - die[0]) * scale))
        right = min(width, max(left + 1, int((box[2] - die[0]) * scale)))
        top = max(0, int((die[3] - box[3]) * scale))
        bottom = min(height, max(top + 1, int((die[3] - box[1]) * scale)))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # shade gcells from dark (empty) to light (full), overflow in red
    overflow_total = 0.0
    for box, capacity, usage, overflow in gcells:
        overflow_total += overflow
        if overflow > 0:
            shade = min(255, 150 + int(35 * overflow))
            fill(box, (shade, 0, 0))
        else:
            level = int(200 * min(1.0, usage / capacity)) if capacity else 0
            fill(box, (level // 2, level // 2, level))

    # outline the macros
    for box in macros:
        for edge in ([box[0], box[1], box[2], box[1] + 2 / scale],
                     [box[0], box[3] - 2 / scale, box[2], box[3]],
                     [box[0], box[1], box[0] + 2 / scale, box[3]],
                     [box[2] - 2 / scale, box[1], box[2], box[3]]):
            fill(edge, (80, 160, 255))

    write_png(arguments.picture, width, height, pixels)
    print(f"Congestion picture written: {arguments.picture} ({width} by {height}), overflow {overflow_total:.0f} tracks")


if __name__ == "__main__":
    main()
