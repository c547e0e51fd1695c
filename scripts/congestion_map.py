#!/usr/bin/env python3
# Global-route overflow or usage heatmap from the GCell dump of global_route_top.tcl
#
#   python3 scripts/congestion_map.py grt/gcells.txt grt/routed.def out.png --lef a.lef ... [--usage]

import argparse
import re
import struct
import zlib

SLICE_COLOUR = (255, 255, 255)
REGFILE_COLOUR = (0, 220, 255)
BAR_HEIGHT = 12


def read_gcells(path):
    overflow = {}
    capacity_sum = {}
    usage_sum = {}
    grid_x = set()
    grid_y = set()
    with open(path) as handle:
        header = handle.readline().split()
        dbu = int(header[2])
        for line in handle:
            if line.startswith("#"):
                continue
            x0, y0, x1, y1, _, capacity, usage = line.split()
            key = (int(x0), int(y0))
            grid_x.update((int(x0), int(x1)))
            grid_y.update((int(y0), int(y1)))
            overflow[key] = overflow.get(key, 0) + max(0, int(usage) - int(capacity))
            capacity_sum[key] = capacity_sum.get(key, 0) + int(capacity)
            usage_sum[key] = usage_sum.get(key, 0) + int(usage)
    usage = {key: usage_sum[key] / capacity_sum[key] for key in capacity_sum if capacity_sum[key] > 0}
    return dbu, sorted(grid_x), sorted(grid_y), overflow, usage


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            yield master, (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))


def colour(value, top):
    # black for no overflow, then blue, green, yellow, red
    if value <= 0:
        return (24, 24, 24)
    ramp = [(40, 60, 200), (40, 200, 80), (240, 220, 40), (230, 30, 30)]
    position = min(value, top) / top * (len(ramp) - 1)
    low = int(position)
    high = min(low + 1, len(ramp) - 1)
    fraction = position - low
    return tuple(round(a + (b - a) * fraction) for a, b in zip(ramp[low], ramp[high]))


def write_png(path, pixels, width, height, caption):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Description\x00" + caption.encode()))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--saturate", type=int, default=8)
    parser.add_argument("--usage", action="store_true", help="tracks used over tracks available, red at 100%%")
    parser.add_argument("--run", default="", help="the run named in the caption")
    args = parser.parse_args()

    dbu, grid_x, grid_y, overflow, usage = read_gcells(args.gcells)
    values = usage if args.usage else overflow
    saturate = 1.0 if args.usage else args.saturate
    columns = len(grid_x) - 1
    rows = len(grid_y) - 1
    scale = args.scale
    width = columns * scale
    map_height = rows * scale
    height = map_height + BAR_HEIGHT

    # GCells, north at the top
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            shade = colour(values.get((grid_x[column], grid_y[row]), 0), saturate)
            for dy in range(scale):
                line = pixels[map_height - 1 - (row * scale + dy)]
                line[column * scale:(column + 1) * scale] = [shade] * scale

    # Slice and register file outlines
    def to_pixel_x(value):
        return min(width - 1, max(0, round((value - grid_x[0]) / (grid_x[-1] - grid_x[0]) * width)))

    def to_pixel_y(value):
        return min(map_height - 1, max(0, map_height - 1 - round(
            (value - grid_y[0]) / (grid_y[-1] - grid_y[0]) * map_height)))

    for master, (x0, y0, x1, y1) in macro_boxes(args.def_file, args.lef):
        outline = SLICE_COLOUR if master == "kvc_slice" else REGFILE_COLOUR
        left, right = to_pixel_x(x0), to_pixel_x(x1)
        bottom, top = to_pixel_y(y0), to_pixel_y(y1)
        for x in range(left, right + 1):
            pixels[top][x] = outline
            pixels[bottom][x] = outline
        for y in range(top, bottom + 1):
            pixels[y][left] = outline
            pixels[y][right] = outline

    # Colour bar along the bottom, 0 to the saturation value left to right
    for x in range(width):
        shade = colour(x / (width - 1) * saturate, saturate) if x else colour(0, 1)
        for y in range(map_height + 2, height):
            pixels[y][x] = shade

    gcell = (grid_x[1] - grid_x[0]) / dbu
    total = sum(overflow.values())
    hot = sorted(values.items(), key=lambda item: -item[1])[:5]
    if args.usage:
        caption = (f"Global-route usage per {gcell:.2f} um GCell, tracks used over tracks available summed "
                   f"over the routing layers (black none, blue low, red 100% or more; bar below 0 to 100%); "
                   f"slices outlined white, other macros cyan; total overflow {total}")
    else:
        caption = (f"Global-route overflow per {gcell:.2f} um GCell, summed over the routing layers "
                   f"(black none, blue 1, red {args.saturate} or more; bar below 0 to {args.saturate}); "
                   f"slices outlined white, register files cyan; total overflow {total}")
    if args.run:
        caption += f"; {args.run}"
    write_png(args.png, pixels, width, height, caption)
    print(caption)
    for (x, y), value in hot:
        figure = f"usage {100 * value:.0f}%" if args.usage else f"overflow {value}"
        print(f"worst GCell at ({x / dbu:.2f}, {y / dbu:.2f}) um: {figure}")


if __name__ == "__main__":
    main()
