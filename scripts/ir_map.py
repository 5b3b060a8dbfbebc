#!/usr/bin/env python3
# usage: ir_map.py CSV NET SUPPLY PNG [--max-pct 1.0] [--tile 2.0] [--width 600 | --px-per-um S]
import argparse
import csv
import math
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")
EMPTY = (160, 160, 160)
BACKGROUND = (255, 255, 255)
TICK = (0, 0, 0)
# light yellow at no drop to dark red at the top of the scale
RAMP = [(255, 255, 204), (254, 217, 118), (253, 141, 60), (227, 26, 28), (128, 0, 38)]
MARGIN = 8
BAR_GAP = 6
BAR_HEIGHT = 14
TICK_LENGTH = 6
TICKS = 4


def fail(text):
    sys.exit(f"FAIL ir_map: {text}")


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    position = fraction * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    share = position - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * share) for a, b in zip(low, high))


def read_nodes(path, net, supply):
    other = NETS[1 - NETS.index(net)]
    nodes = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            fail(f"{path} is empty, no header")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path} has header {','.join(header)!r}, expected {','.join(HEADER)!r}")
        for row in rows:
            if not row:
                continue
            if len(row) != len(HEADER):
                fail(f"{path} line {rows.line_num}: {len(row)} fields, expected {len(HEADER)}")
            # a file of the other net would read as a drop of nearly the whole supply
            if row[1].strip() == other:
                fail(f"{path} line {rows.line_num}: terminal {other} in a map of {net}")
            try:
                x, y, voltage = (float(field) for field in row[3:6])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {rows.line_num}: cannot parse {','.join(row)!r}")
            drop = supply - voltage if net == "VDD" else voltage
            nodes.append((x, y, drop, row[0]))
    if not nodes:
        fail(f"{path} holds no nodes")
    return nodes


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("csv")
parser.add_argument("net")
parser.add_argument("supply", type=float)
parser.add_argument("png")
parser.add_argument("--max-pct", type=float, default=1.0,
                    help="drop at the top of the colour scale, in percent of the supply")
parser.add_argument("--tile", type=float, default=2.0, help="tile edge in um")
size = parser.add_mutually_exclusive_group()
size.add_argument("--width", type=int, default=600, help="picture width in pixels")
size.add_argument("--px-per-um", type=float)
arguments = parser.parse_args()

if arguments.net not in NETS:
    fail(f"net {arguments.net}, expected VDD or VSS")
if arguments.supply <= 0 or arguments.max_pct <= 0 or arguments.tile <= 0:
    fail("supply, --max-pct and --tile must be positive")

nodes = read_nodes(arguments.csv, arguments.net, arguments.supply)

# tiles
# the die outline is not in the file, so the map runs from the origin to the farthest node
# every node is binned, not only M1, so that a macro's pins on a higher layer still count
columns = int(max(node[0] for node in nodes) / arguments.tile) + 1
rows = int(max(node[1] for node in nodes) / arguments.tile) + 1
worst = [[None] * columns for _ in range(rows)]
for x, y, drop, _ in nodes:
    column = min(max(int(x / arguments.tile), 0), columns - 1)
    row = min(max(int(y / arguments.tile), 0), rows - 1)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop
worst_node = max(nodes, key=lambda node: node[2])

# pixel size
if arguments.px_per_um:
    tile_pixels = max(1, round(arguments.tile * arguments.px_per_um))
else:
    tile_pixels = max(1, (arguments.width - 2 * MARGIN) // columns)
map_width = columns * tile_pixels
map_height = rows * tile_pixels
width = map_width + 2 * MARGIN
height = map_height + BAR_GAP + BAR_HEIGHT + TICK_LENGTH + 2 * MARGIN

# map
scale = arguments.max_pct / 100.0 * arguments.supply
picture = [bytearray(BACKGROUND * width) for _ in range(height)]
for row in range(rows):
    line = bytearray(BACKGROUND * MARGIN)
    for column in range(columns):
        drop = worst[row][column]
        line += bytes(EMPTY if drop is None else colour(drop / scale)) * tile_pixels
    line += bytes(BACKGROUND * MARGIN)
    # the picture's top is the die's top
    top = MARGIN + (rows - 1 - row) * tile_pixels
    for offset in range(tile_pixels):
        picture[top + offset] = bytearray(line)

# colour bar
bar_top = MARGIN + map_height + BAR_GAP
for pixel in range(map_width):
    shade = bytes(colour(pixel / max(map_width - 1, 1)))
    for line in picture[bar_top:bar_top + BAR_HEIGHT]:
        line[3 * (MARGIN + pixel):3 * (MARGIN + pixel + 1)] = shade
for tick in range(TICKS + 1):
    pixel = MARGIN + round(tick * (map_width - 1) / TICKS)
    for line in picture[bar_top + BAR_HEIGHT:bar_top + BAR_HEIGHT + TICK_LENGTH]:
        line[3 * pixel:3 * (pixel + 1)] = bytes(TICK)

write_png(arguments.png, width, height, picture)

net = arguments.net
x, y, drop, instance = worst_node
print(f"figure ir_map_{net}_max_pct {100.0 * drop / arguments.supply:.3f}")
print(f"worst {net} node {instance or '(no instance)'} at ({x:.3f}, {y:.3f}) um, "
      f"{drop * 1e3:.2f} mV")
print(f"scale 0 to {arguments.max_pct:g} % of {arguments.supply:g} V ({scale * 1e3:.2f} mV), "
      f"ticks every {arguments.max_pct / TICKS:g} %, tiles {arguments.tile:g} um, "
      f"{columns} x {rows} tiles, {width} x {height} px")
