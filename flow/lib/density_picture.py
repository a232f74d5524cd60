#!/usr/bin/env python3
# ============================================================================
# density_picture.py - small PNG of macros and cell density
# ============================================================================

import argparse
import pathlib
import re
import struct
import zlib

import numpy as np

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def def_components(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for master, x, y, orient in re.findall(
            r"^\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section, re.MULTILINE):
        components.append((master, float(x) / units, float(y) / units, orient))
    return die, components


def write_png(path, rgb, note):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    comment = chunk(b"tEXt", b"Comment\x00" + note.encode()) if note else b""
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + comment
                                   + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw macros and standard-cell density of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--note", default="", help="comment stored in the PNG")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    (x0, y0, x1, y1), components = def_components(args.def_file)
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))

    # Cell area in each pixel, then a 3 um window, so that rows of small
    # cells read as a density rather than as noise
    area = np.zeros((height, width))
    macros = []
    for master, x, y, orient in components:
        if master not in sizes or SKIPPED.match(master):
            continue
        cell_width, cell_height = sizes[master]
        if cell_height > 2.0:
            macros.append((x, y, cell_width, cell_height))
            continue
        column = min(width - 1, int((x + cell_width / 2 - x0) * scale))
        row = min(height - 1, int((y + cell_height / 2 - y0) * scale))
        area[row, column] += cell_width * cell_height
    window = max(1, int(round(3.0 * scale)))
    kernel = np.ones(window) / window
    for axis in (0, 1):
        area = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, area)
    # Twelve levels keep the file small
    density = np.round(np.clip(area * scale * scale, 0.0, 1.0) * 12) / 12

    # Density from white to dark blue, macros grey with a dark outline
    low = np.array([255.0, 255.0, 255.0])
    high = np.array([20.0, 60.0, 150.0])
    rgb = low + density[..., None] * (high - low)
    for x, y, cell_width, cell_height in macros:
        left, right = int((x - x0) * scale), int((x + cell_width - x0) * scale)
        bottom, top = int((y - y0) * scale), int((y + cell_height - y0) * scale)
        rgb[bottom:top, left:right] = (190, 190, 190)
        rgb[bottom:top, [left, max(left, right - 1)]] = (60, 60, 60)
        rgb[[bottom, max(bottom, top - 1)], left:right] = (60, 60, 60)
    rgb[:, [0, width - 1]] = (0, 0, 0)
    rgb[[0, height - 1], :] = (0, 0, 0)

    # Rows go from the top of the picture, which is the north edge
    write_png(args.png, np.ascontiguousarray(rgb[::-1].astype(np.uint8)), args.note)
    print(f"density_picture.py: {args.png} {width} x {height} px, {len(macros)} macros")


if __name__ == "__main__":
    main()
