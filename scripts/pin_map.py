#!/usr/bin/env python3
# usage: pin_map.py LEF [--partitions X0:X1 X0:X1 X0:X1 X0:X1] [--png PNG] [--width 1000]
import argparse
import re
import struct
import sys
import zlib

LANES = 8
LANES_PER_PARTITION = 2
PARTITIONS = LANES // LANES_PER_PARTITION
DESCRIPTOR_BITS = 64
DECISION_BITS = 46
# N = 32 + TOP_CHAINS at TOP_CHAINS 10
SCAN_BITS = 42
# the floorplan confines clk to 2 um either side of the middle
CLOCK_TOLERANCE = 2.0
# one database unit
EPSILON = 0.001
SHOWN = 3
EDGES = ("north", "south", "west", "east")

LEGEND = {
    "descriptors": ((31, 119, 180), "blue"),
    "decisions": ((255, 127, 14), "orange"),
    "drain": ((44, 160, 44), "green"),
    "clock and reset": ((214, 39, 40), "red"),
    "AXI": ((148, 103, 189), "purple"),
    "scan and test": ((140, 86, 75), "brown"),
}
UNPLANNED = ((0, 0, 0), "black")
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
PARTITION_FILL = (232, 232, 232)
PARTITION_LINE = (150, 150, 150)
MARGIN = 24
TICK_LENGTH = 10
SMALL_GROUP = 10


def fail(text):
    print(f"FAIL pins read {text}")
    print("FAIL")
    sys.exit(1)


def single(*names):
    return [(name, None) for name in names]


def bus(name, width, lane_bits=None):
    return [(f"{name}[{bit}]", None if lane_bits is None else bit // lane_bits)
            for bit in range(width)]


def ports(prefix, fields):
    entries = []
    for field, width in fields:
        name = prefix + field
        entries += single(name) if width == 1 else bus(name, width)
    return entries


# the plan
# each group: name, edge, extra rule, legend entry, ports with their lanes
AXI_FIELDS = [
    ("awvalid", 1), ("awready", 1), ("awaddr", 16), ("awprot", 3),
    ("wvalid", 1), ("wready", 1), ("wdata", 32), ("wstrb", 4),
    ("bvalid", 1), ("bready", 1), ("bresp", 2),
    ("arvalid", 1), ("arready", 1), ("araddr", 16), ("arprot", 3),
    ("rvalid", 1), ("rready", 1), ("rdata", 32), ("rresp", 2),
]
PLAN = [
    ("descriptors", "north", "lane", "descriptors",
     bus("desc_valid", LANES, 1) + bus("desc_ready", LANES, 1)
     + bus("desc_data", LANES * DESCRIPTOR_BITS, DESCRIPTOR_BITS)),
    ("decisions", "south", "lane", "decisions",
     bus("dec_valid", LANES, 1) + bus("dec_data", LANES * DECISION_BITS, DECISION_BITS)),
    ("drain", "south", "west_region", "drain",
     single("drain_valid", "drain_ready") + bus("drain_queue", 6)),
    ("clk", "south", "middle", "clock and reset", single("clk")),
    ("clock_reset", "west", None, "clock and reset", single("aclk", "rst_n", "axi_rst_n")),
    ("axi", "west", None, "AXI", ports("s_axi_", AXI_FIELDS)),
    ("scan_test", "west", None, "scan and test",
     single("scan_clk", "test_mode", "scan_en") + bus("scan_in", SCAN_BITS)
     + bus("scan_out", SCAN_BITS)),
]


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = re.sub(r"#[^\n]*", " ", text).replace(";", " ; ").split()

    macro = None
    size = None
    pins = {}
    pin = None
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if macro is None:
                if token == "MACRO":
                    macro = following
                    index += 1
            elif pin is None:
                if token == "SIZE":
                    if tokens[index + 2] != "BY":
                        raise ValueError
                    size = (float(following), float(tokens[index + 3]))
                    index += 3
                elif token == "PIN":
                    pin = following
                    pins[pin.replace("\\", "")] = {"use": "SIGNAL", "rects": []}
                    index += 1
                elif token == "END" and following == macro:
                    break
            else:
                entry = pins[pin.replace("\\", "")]
                if token == "END" and following == pin:
                    pin = None
                    index += 1
                elif token == "USE":
                    entry["use"] = following
                elif token == "RECT":
                    if following == "MASK":
                        index += 2
                    x0, y0, x1, y1 = (float(value) for value in tokens[index + 1:index + 5])
                    entry["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 4
                elif token == "POLYGON":
                    end = tokens.index(";", index)
                    values = [float(value) for value in tokens[index + 1:end] if value != "MASK"]
                    if following == "MASK":
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    entry["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                    index = end
            index += 1
    except (ValueError, IndexError):
        fail(f"cannot parse {path} near token {index} ({' '.join(tokens[index:index + 6])})")

    if macro is None:
        fail(f"{path} holds no MACRO")
    if size is None or size[0] <= 0 or size[1] <= 0:
        fail(f"{path}: MACRO {macro} has no SIZE")
    signals = {name: entry["rects"] for name, entry in pins.items()
               if entry["use"] not in ("POWER", "GROUND")}
    if not signals:
        fail(f"{path}: MACRO {macro} has no signal pins")
    return macro, size, signals


def read_partitions(texts, width):
    ranges = []
    for text in texts:
        try:
            low, high = (float(value) for value in text.split(":"))
        except ValueError:
            fail(f"partition range {text!r}, expected X0:X1 in um")
        ranges.append((low, high))
    if len(ranges) != PARTITIONS:
        fail(f"{len(ranges)} partition ranges, expected {PARTITIONS} from west to east")
    previous = 0.0
    for number, (low, high) in enumerate(ranges):
        if not previous <= low < high <= width + EPSILON:
            fail(f"u_pair{number} range {low:g}:{high:g} is empty, out of order or off the die")
        previous = high
    return ranges


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = (y1 >= height - EPSILON, y0 <= EPSILON, x0 <= EPSILON, x1 >= width - EPSILON)
    return [edge for edge, touches in zip(EDGES, touched) if touches]


def bounds(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


# lane 0 of a partition takes its west half and lane 1 the east half
def lane_range(partitions, lane):
    low, high = partitions[lane // LANES_PER_PARTITION]
    middle = (low + high) / 2
    return (low, middle) if lane % LANES_PER_PARTITION == 0 else (middle, high)


def check_pin(name, rects, edge, rule, lane, size, partitions):
    width, height = size
    if not rects:
        return f"{name} has no shape"
    for rect in rects:
        touched = edges_of(rect, width, height)
        if edge not in touched:
            return f"{name} on {'/'.join(touched) or 'no edge'} (expected {edge})"
    x0, _, x1, _ = bounds(rects)
    centre = (x0 + x1) / 2
    if rule == "lane" and partitions:
        number = lane // LANES_PER_PARTITION
        low, high = lane_range(partitions, lane)
        if x0 < low - EPSILON or x1 > high + EPSILON:
            return (f"{name} at x {centre:.3f}, outside lane {lane} "
                    f"(u_pair{number} {low:.3f} to {high:.3f})")
    if rule == "west_region" and partitions and x1 > partitions[0][0] + EPSILON:
        return f"{name} at x {centre:.3f}, over u_pair0 or east of it (from {partitions[0][0]:.3f})"
    if rule == "middle" and abs(centre - width / 2) > CLOCK_TOLERANCE:
        return f"{name} at x {centre:.3f}, {abs(centre - width / 2):.3f} um from the middle"
    return None


def plural(count):
    return f"{count} pin{'' if count == 1 else 's'}"


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def draw(path, picture_width, size, partitions, pins):
    die_width, die_height = size
    scale = (picture_width - 2 * MARGIN - 1) / die_width
    width = picture_width
    height = round(die_height * scale) + 2 * MARGIN + 1
    picture = [bytearray(BACKGROUND * width) for _ in range(height)]

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            picture[y][3 * x:3 * x + 3] = bytes(colour)

    def column(x):
        return MARGIN + round(x * scale)

    def row(y):
        return MARGIN + round((die_height - y) * scale)

    def box(left, top, right, bottom, colour, fill=False):
        for y in range(top, bottom + 1):
            for x in range(left, right + 1):
                if fill or y in (top, bottom) or x in (left, right):
                    put(x, y, colour)

    # partitions over the die's full height, since only their x ranges are known
    for low, high in partitions or []:
        box(column(low), row(die_height), column(high), row(0), PARTITION_FILL, fill=True)
        box(column(low), row(die_height), column(high), row(0), PARTITION_LINE)
    box(column(0), row(die_height), column(die_width), row(0), OUTLINE)

    # ticks outside the edge each pin touches
    # small groups are drawn last and wider, so that clk and the resets still show
    # among the buses' pins beside them
    for rects, colour, group_size, offending in sorted(pins, key=lambda pin: -pin[2]):
        if not rects:
            continue
        x0, y0, x1, y1 = bounds(rects)
        x, y = column((x0 + x1) / 2), row((y0 + y1) / 2)
        touched = edges_of(rects[0], die_width, die_height)
        spread = 1 if group_size < SMALL_GROUP else 0
        for step in range(1, (2 if offending else 1) * TICK_LENGTH + 1):
            for side in range(-spread, spread + 1):
                if "north" in touched:
                    put(x + side, row(die_height) - step, colour)
                elif "south" in touched:
                    put(x + side, row(0) + step, colour)
                elif "west" in touched:
                    put(column(0) - step, y + side, colour)
                elif "east" in touched:
                    put(column(die_width) + step, y + side, colour)
        if not touched:
            box(x - 1, y - 1, x + 1, y + 1, colour, fill=True)

    write_png(path, width, height, picture)
    return width, height, scale


parser = argparse.ArgumentParser()
parser.add_argument("lef")
# the ranges come from the command line because a DEF gives only each partition's
# origin, and its width would need the partition's own LEF as well
parser.add_argument("--partitions", nargs="+", metavar="X0:X1",
                    help=f"x ranges of u_pair0 to u_pair{PARTITIONS - 1} in um, west to east")
parser.add_argument("--png")
parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
arguments = parser.parse_args()
if arguments.width < 4 * MARGIN:
    fail(f"--width {arguments.width} is too small")

macro, size, signals = read_lef(arguments.lef)
partitions = read_partitions(arguments.partitions, size[0]) if arguments.partitions else None
print(f"macro {macro} {size[0]:.3f} x {size[1]:.3f} um, {plural(len(signals))}")

# groups
failed = False
planned = set()
drawn = []
for group, edge, rule, entry, group_ports in PLAN:
    misplaced = []
    missing = []
    for name, lane in group_ports:
        planned.add(name)
        if name not in signals:
            missing.append(f"{name} missing")
            continue
        problem = check_pin(name, signals[name], edge, rule, lane, size, partitions)
        if problem:
            misplaced.append(problem)
        drawn.append((signals[name], LEGEND[entry][0], len(group_ports), bool(problem)))
    if misplaced or missing:
        failed = True
        counts = ", ".join(text for count, text in (
            (len(misplaced), f"{len(misplaced)} misplaced"),
            (len(missing), f"{len(missing)} missing")) if count)
        print(f"FAIL pins {group} {counts} of {len(group_ports)}: "
              f"{', '.join((misplaced + missing)[:SHOWN])}")
        continue
    where = ""
    if rule == "lane" and partitions:
        where = ", every lane over its half of its partition"
    elif rule == "west_region" and partitions:
        where = f", west of u_pair0 ({partitions[0][0]:.3f})"
    elif rule == "middle":
        x0, _, x1, _ = bounds(signals["clk"])
        where = f", {abs((x0 + x1) / 2 - size[0] / 2):.3f} um from the middle"
    print(f"PASS pins {group} {plural(len(group_ports))} on {edge}{where}")

unplanned = sorted(name for name in signals if name not in planned)
drawn += [(signals[name], UNPLANNED[0], 0, True) for name in unplanned]
if unplanned:
    failed = True
    print(f"FAIL pins other {plural(len(unplanned))} outside the plan: "
          f"{', '.join(unplanned[:SHOWN])}")
else:
    print("PASS pins other 0 pins outside the plan")
if not partitions:
    print("SKIP pins lanes no partition ranges, so lanes and the drain pins' x are unchecked")

# picture
if arguments.png:
    width, height, scale = draw(arguments.png, arguments.width, size, partitions, drawn)
    print(f"picture {arguments.png} {width} x {height} px, {scale:.3f} px/um, north up, "
          f"ticks outside the edge each pin touches, offenders' ticks twice as long"
          + (", partitions shaded grey" if partitions else ""))
    for entry, (colour, colour_name) in list(LEGEND.items()) + [("outside the plan", UNPLANNED)]:
        print(f"legend {entry} {colour_name} {'#%02x%02x%02x' % colour}")

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
