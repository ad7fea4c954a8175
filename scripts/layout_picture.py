#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import footprint, read_def, read_lef_sizes  # noqa: E402

WHITE = (255, 255, 255)
CELL = (120, 160, 205)
TAP = (200, 205, 215)
MACRO = (110, 110, 110)
MACRO_EDGE = (40, 40, 40)
PIN_SIDE = (230, 140, 40)
PORT = (200, 0, 0)
SPARE = (20, 150, 60)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    x0, y0, x1, y1 = design.die
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(WHITE * (width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int(round((box[2] - x0) * scale))))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int(round((y1 - box[1]) * scale))))
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    for component in design.components:
        if component.status == "UNPLACED" or component.master not in sizes:
            continue
        box = footprint(component, sizes)
        kind = sizes[component.master][2]
        if kind == "BLOCK":
            fill(box, MACRO_EDGE)
            fill((box[0] + 0.5, box[1] + 0.5, box[2] - 0.5, box[3] - 0.5), MACRO)
            # The pins lie on the left edge, or on the right one when mirrored.
            pin_x = box[2] - 1.0 if component.orient in {"FN", "S"} else box[0]
            fill((pin_x, box[1], pin_x + 1.0, box[3]), PIN_SIDE)
        elif component.master.startswith("TAPCELL"):
            fill(box, TAP)
        elif not component.name.startswith("spare_"):
            fill(box, CELL)

    # Spare islands are drawn last and a little larger, so that they show.
    for component in design.components:
        if component.name.startswith("spare_") and component.master in sizes:
            box = footprint(component, sizes)
            fill((box[0] - 0.4, box[1] - 0.4, box[2] + 0.4, box[3] + 0.4), SPARE)

    for pin in design.pins:
        if pin.special or pin.layer == "":
            continue
        fill((pin.x - 0.6, pin.y - 0.6, pin.x + 0.6, pin.y + 0.6), PORT)

    for box in ((x0, y0, x1, y0 + 0.3), (x0, y1 - 0.3, x1, y1), (x0, y0, x0 + 0.3, y1), (x1 - 0.3, y0, x1, y1)):
        fill(box, OUTLINE)
    write_png(args.png_file, width, height, pixels)


if __name__ == "__main__":
    main()
