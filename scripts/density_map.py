#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# density_map.py: cell density picture of a placed DEF
# -----------------------------------------------------------------------------

import argparse
import struct
import sys
import zlib

from check_floorplan import read_def, read_lef


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def colour(density):
    """Blue (empty) through green to red (full); grey for macros."""
    if density is None:
        return (90, 90, 90)
    level = max(0.0, min(1.0, density))
    if level < 0.5:
        return (0, int(510 * level), int(255 * (1 - 2 * level)))
    return (int(510 * (level - 0.5)), int(255 * (2 - 2 * level)), 0)


def main():
    parser = argparse.ArgumentParser(description="Writes a density map of a placed DEF as PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
    parser.add_argument("--halo", type=float, default=10.0, help="keep-out around the macros in um")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    left, bottom, right, top = design["die"]
    size = arguments.bin
    columns = int((right - left) / size) + 1
    rows = int((top - bottom) / size) + 1
    cells = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None or component["x"] is None:
            continue
        width, height = master["size"]
        target = blocked if master["block"] else cells
        x0, y0 = component["x"], component["y"]
        for row in range(int(y0 / size), min(rows, int((y0 + height) / size) + 1)):
            for column in range(int(x0 / size), min(columns, int((x0 + width) / size) + 1)):
                overlap_x = min(x0 + width, (column + 1) * size) - max(x0, column * size)
                overlap_y = min(y0 + height, (row + 1) * size) - max(y0, row * size)
                if overlap_x > 0 and overlap_y > 0:
                    target[row][column] += overlap_x * overlap_y

    pixels = []
    scale = arguments.scale
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            free = size * size - blocked[row][column]
            density = None if free < 0.5 * size * size else cells[row][column] / free
            line.extend(colour(density) * scale)
        for _ in range(scale):
            pixels.extend(line)
    write_png(arguments.png_file, pixels, columns * scale, rows * scale)
    print(f"density_map: {columns} x {rows} bins of {size:g} um written to {arguments.png_file}")

    # Mean density west of the macros and in the band below them
    macros = [c for c in design["components"].values() if masters.get(c["master"], {}).get("block")]
    if macros:
        strip_left = min(c["x"] for c in macros) - arguments.halo
        strip_base = min(c["y"] for c in macros) - arguments.halo
        areas = {"west": 0.0, "band": 0.0}
        for component in design["components"].values():
            master = masters.get(component["master"])
            if master is None or master["block"] or component["x"] is None:
                continue
            width, height = master["size"]
            if component["x"] < strip_left:
                areas["west"] += width * height
            elif component["y"] < strip_base:
                areas["band"] += width * height
        west_room = (strip_left - left) * (top - bottom)
        band_room = (right - strip_left) * (strip_base - bottom)
        print(f"density_map: west of the strip {100 * areas['west'] / west_room:.1f}%, "
              f"band under it {100 * areas['band'] / band_room:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
