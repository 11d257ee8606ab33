#!/usr/bin/env python3
"""Congestion map of a global route: overflowing gcells from the router's congestion report over
the die, the SRAMs and their names, as a PNG.

congestion_map.py --report congestion.rpt --def prd.def --lef A.lef ... --out map.png
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def fail(message):
    sys.exit(f"congestion_map: {message}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not area:
        fail("the DEF has no DIEAREA")
    die = [int(value) / units for value in area.groups()]
    macros = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros.append((name, x0, y0, x0 + width, y0 + height))
    return die, macros


def read_report(path):
    """Congested gcells of a global-route report; an empty report means no congestion."""
    cells = []
    congestion = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith(("violation type:", "srcs:")):
            continue
        match = re.match(r"comment: capacity:\d+ usage:\d+ congestion:(-?\d+)$", text)
        if match:
            congestion = int(match.group(1))
            continue
        match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", text)
        if match and congestion is not None:
            cells.append(tuple(float(value) for value in match.groups()) + (congestion,))
            congestion = None
            continue
        fail(f"{path}:{number}: unparsed line: {text[:80]}")
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    if not sizes:
        fail("no block macro in the LEFs")
    die, macros = read_def(args.def_file, sizes)
    if not macros:
        fail("no SRAM placed in the DEF")
    cells = read_report(args.report)

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.full((height, args.width, 3), 235, dtype=float)

    def pixels(x0, y0, x1, y1):
        return (int((x0 - die[0]) * scale), int((die[3] - y1) * scale),
                max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1),
                max(int((die[3] - y0) * scale), int((die[3] - y1) * scale) + 1))

    for name, x0, y0, x1, y1 in macros:
        left, top, right, bottom = pixels(x0, y0, x1, y1)
        image[top:bottom, left:right] = (190, 200, 215)
        image[top:bottom, [left, right - 1]] = (60, 70, 90)
        image[[top, bottom - 1], left:right] = (60, 70, 90)

    # overflow by gcell: yellow at one track over, red at four or more
    heat = numpy.zeros((height, args.width))
    for x0, y0, x1, y1, congestion in cells:
        left, top, right, bottom = pixels(x0, y0, x1, y1)
        heat[top:bottom, left:right] = numpy.maximum(heat[top:bottom, left:right], congestion)
    hot = heat > 0
    share = numpy.clip(heat / 4.0, 0.0, 1.0)
    image[hot, 0] = 255
    image[hot, 1] = (230 * (1 - share))[hot]
    image[hot, 2] = 0
    image[[0, -1], :] = 0
    image[:, [0, -1]] = 0
    write_png(args.out, image)
    print(f"congestion_map: {len(cells)} overflowing gcell edges, {len(macros)} SRAMs, {args.out}")


if __name__ == "__main__":
    main()
