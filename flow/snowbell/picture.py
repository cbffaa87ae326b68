#!/usr/bin/env python3
"""Draws the outline dump of picture.tcl as a PNG."""
import struct
import sys
import zlib

boxes_file, image_file = sys.argv[1], sys.argv[2]
scale = 4.0
colours = {
    "die": (255, 255, 255),
    "blockage": (236, 228, 200),
    "partition": (190, 190, 196),
    "sram": (70, 110, 190),
    "cell": (60, 150, 80),
    "pin": (200, 40, 40),
}

boxes = [line.split() for line in open(boxes_file)]
die = [float(value) for value in boxes[0][1:]]
width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(kind, x0, y0, x1, y1):
    """Paints one box, at least one pixel wide, y upward."""
    colour = bytes(colours[kind])
    left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
    bottom, top = int(y0 * scale), max(int(y1 * scale), int(y0 * scale) + 1)
    for row in range(max(bottom, 0), min(top, height)):
        line = pixels[height - 1 - row]
        for column in range(max(left, 0), min(right, width)):
            line[3 * column:3 * column + 3] = colour


# Larger objects first, so cells and pins stay visible on top
for kind in ("blockage", "partition", "sram", "cell", "pin"):
    for box in boxes:
        if box[0] == kind:
            fill(kind, *(float(value) for value in box[1:]))

# Die edge
for column in range(width):
    pixels[0][3 * column:3 * column + 3] = b"\x00\x00\x00"
    pixels[height - 1][3 * column:3 * column + 3] = b"\x00\x00\x00"
for line in pixels:
    line[0:3] = b"\x00\x00\x00"
    line[3 * width - 3:3 * width] = b"\x00\x00\x00"


def chunk(name, data):
    """One PNG chunk with its length and checksum."""
    return struct.pack(">I", len(data)) + name + data + struct.pack(">I", zlib.crc32(name + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in pixels)
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
