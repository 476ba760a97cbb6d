"""Draws a placed or routed database as a small PNG with its standard cells coloured by top-level unit.

usage: openroad -no_init -exit -python scripts/unit_picture.py DATABASE.odb OUT.png
"""
import math
import os
import re
import sys
import zlib
from collections import Counter

import numpy
import odb

LONG_SIDE = 800
MARGIN = 8
GAP = 12
SUPERSAMPLE = 4
LEVELS = 4
FANOUT_LIMIT = 32

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
DARK = (64, 64, 64)
UNIT_COLOURS = [
    "1f77b4", "ff7f0e", "2ca02c", "d62728", "9467bd", "17becf", "e377c2", "8c564b", "bcbd22",
    "aec7e8", "ffbb78", "98df8a", "ff9896", "c5b0d5", "c49c94", "f7b6d2", "9edae5", "dbdb8d",
]
TOP_LEVEL = "top level"
BUFFERS = "repair buffers"
CLOCK = "clock tree"
PHYSICAL = "fill and tap"
GROUP_COLOURS = {BUFFERS: "8c8c8c", CLOCK: "000000", PHYSICAL: "e0e0e0"}

# 5x8 glyphs, one byte a row from the top, bit 4 at the left
FONT = {
    " ": "0000000000000000", "?": "0e11010204000400", "_": "000000000000001f", ".": "00000000000c0c00",
    ",": "000000000c040800", "-": "0000001f00000000", "+": "0004041f04040000", "/": "0001020408100000",
    ":": "000c0c000c0c0000", "%": "1819020408130300", "[": "0e08080808080e00", "]": "0e02020202020e00",
    "(": "0204080808040200", ")": "0804020202040800",
    "0": "0e11131519110e00", "1": "040c040404040e00", "2": "0e11010204081f00", "3": "1f02040201110e00",
    "4": "02060a121f020200", "5": "1f101e0101110e00", "6": "0608101e11110e00", "7": "1f01020408080800",
    "8": "0e11110e11110e00", "9": "0e11110f01020c00",
    "a": "00000e010f110f00", "b": "1010161911111e00", "c": "00000e1010110e00", "d": "01010d1311110f00",
    "e": "00000e111f100e00", "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "j": "020006020202120c", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00", "p": "00001e11111e1010",
    "q": "00000f11110f0101", "r": "0000161910101000", "s": "00000e100e011e00", "t": "08081c0808090600",
    "u": "0000111111130d00", "v": "00001111110a0400", "w": "0000111115150a00", "x": "0000110a040a1100",
    "y": "00001111110f010e", "z": "00001f0204081f00",
}
GLYPHS = {}
for char, rows in FONT.items():
    bits = [int(rows[2 * row:2 * row + 2], 16) for row in range(8)]
    GLYPHS[char] = numpy.array([[(value >> (4 - column)) & 1 for column in range(5)] for value in bits], bool)

HIERARCHY = re.compile(r"(?<!\\)[./]")
RESIZER_BUFFER = re.compile(
    r"(input|output|wire|load_slew|max_cap|max_length|fanout|rebuffer|split|gain|hold|buffer|repeater)\d*$")
ANONYMOUS = re.compile(r"_\d+_$|clone\d+$")
CLOCK_NAME = re.compile(r"clkbuf|clkload|clkinv|delaybuf|clock_|macro_clock|cts_")


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def hex_colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (0, 2, 4))


def blend(colour, alpha):
    return tuple(round(255 + (channel - 255) * alpha) for channel in colour)


def unit_of(name):
    return re.sub(r"\\?\[.*", "", HIERARCHY.split(name)[0])


def classify(inst):
    master = inst.getMaster()
    name = inst.getName()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or \
            master.getType().startswith("ENDCAP"):
        return PHYSICAL
    if CLOCK_NAME.match(name):
        return CLOCK
    if re.match(r"(BUF|INV|HB|CKINV)", master.getName()):
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(net is not None and net.getSigType() == "CLOCK" for net in outputs):
            return CLOCK
    if HIERARCHY.search(name):
        return unit_of(name)
    if RESIZER_BUFFER.match(name):
        return BUFFERS
    if ANONYMOUS.match(name):
        return None
    return TOP_LEVEL


# the netlist is flat and only registers and memories keep hierarchical names, so every other cell takes the
# unit most of its nearest named neighbours belong to; buffers pass a unit on but are drawn as buffers
def propagate(cells, labels, macros):
    count = len(cells)
    cells = list(cells)
    labels = list(labels)
    named_units = set(label for label in labels if label is not None)
    for inst in macros:
        unit = unit_of(inst.getName())
        # a macro that is a unit of its own (a lane at the slice) passes nothing on, since the cells around it
        # belong to the top
        if unit in named_units:
            cells.append((inst, unit))
            labels.append(unit)
    net_cells = {}
    cell_nets = []
    for index, (inst, group) in enumerate(cells):
        nets = []
        if group not in (CLOCK, PHYSICAL):
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getSigType() == "SIGNAL":
                    nets.append(net.getId())
                    net_cells.setdefault(net.getId(), []).append(index)
        cell_nets.append(nets)
    net_cells = {net: members for net, members in net_cells.items() if len(members) <= FANOUT_LIMIT}

    frontier = [index for index, label in enumerate(labels) if label is not None]
    while frontier:
        candidates = set()
        for index in frontier:
            for net in cell_nets[index]:
                for other in net_cells.get(net, ()):
                    if labels[other] is None:
                        candidates.add(other)
        found = {}
        for index in sorted(candidates):
            votes = Counter()
            for net in cell_nets[index]:
                for other in net_cells.get(net, ()):
                    if labels[other] is not None:
                        votes[labels[other]] += 1
            found[index] = votes.most_common(1)[0][0]
        for index, label in found.items():
            labels[index] = label
        frontier = list(found)
    return labels[:count]


def text_mask(text):
    glyphs = [GLYPHS.get(char, GLYPHS.get(char.lower(), GLYPHS["?"])) for char in text]
    mask = numpy.zeros((8, max(6 * len(glyphs) - 1, 1)), bool)
    for position, glyph in enumerate(glyphs):
        mask[:, 6 * position:6 * position + 5] = glyph
    return mask


class Canvas:
    def __init__(self, width, height):
        self.pixels = numpy.zeros((height, width), numpy.uint8)
        self.palette = [WHITE]

    def colour(self, rgb):
        if rgb not in self.palette:
            if len(self.palette) == 256:
                fail("more than 256 colours")
            self.palette.append(rgb)
        return self.palette.index(rgb)

    def fill(self, left, top, right, bottom, rgb):
        height, width = self.pixels.shape
        self.pixels[max(top, 0):min(bottom, height), max(left, 0):min(right, width)] = self.colour(rgb)

    def outline(self, left, top, right, bottom, rgb):
        self.fill(left, top, right, top + 1, rgb)
        self.fill(left, bottom - 1, right, bottom, rgb)
        self.fill(left, top, left + 1, bottom, rgb)
        self.fill(right - 1, top, right, bottom, rgb)

    def text(self, left, top, text, rgb, vertical=False):
        mask = text_mask(text)
        if vertical:
            mask = numpy.rot90(mask)
        height, width = self.pixels.shape
        rows, columns = numpy.nonzero(mask)
        rows = rows + top
        columns = columns + left
        inside = (rows >= 0) & (rows < height) & (columns >= 0) & (columns < width)
        self.pixels[rows[inside], columns[inside]] = self.colour(rgb)

    def write_png(self, path, description):
        height, width = self.pixels.shape

        def chunk(kind, data):
            body = kind + data
            return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

        rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), self.pixels])
        header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 3, 0, 0, 0])
        palette = bytes(channel for rgb in self.palette for channel in rgb)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"PLTE", palette))
            out.write(chunk(b"tEXt", b"Software\0scripts/unit_picture.py"))
            out.write(chunk(b"tEXt", b"Description\0" + description.encode("latin-1", "replace")))
            out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
            out.write(chunk(b"IEND", b""))


def macro_labels(name):
    parts = [part.replace("\\", "") for part in HIERARCHY.split(name)]
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts.pop()
    full = ".".join(parts)
    compact = [parts[0]]
    for part in parts[1:]:
        generate = re.match(r"g_(\w+)\[", compact[-1])
        if not (generate and part == "u_" + generate.group(1)):
            compact.append(part)
    candidates = [full, ".".join(compact), ".".join(compact[1:]), re.sub(r"^[ug]_", "", compact[-1])]
    return [label for index, label in enumerate(candidates) if label and label not in candidates[:index]]


def draw_macro_label(canvas, name, left, top, right, bottom):
    width = right - left - 4
    height = bottom - top - 4
    candidates = macro_labels(name)
    for label in candidates:
        length = 6 * len(label) - 1
        if length <= width and height >= 8:
            canvas.text((left + right - length) // 2, (top + bottom - 8) // 2, label, BLACK)
            return
        if length <= height and width >= 8:
            canvas.text((left + right - 8) // 2, (top + bottom - length) // 2, label, BLACK, vertical=True)
            return
    label = min(candidates, key=len)
    canvas.text((left + right - 6 * len(label) + 1) // 2, (top + bottom - 8) // 2, label, BLACK)


def main():
    if len(sys.argv) != 3:
        fail("usage: unit_picture.py DATABASE.odb OUT.png")
    database_path, png_path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(database_path):
        fail(f"{database_path} does not exist")
    if os.path.getsize(database_path) == 0:
        fail(f"{database_path} is empty")

    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None or database.getChip() is None:
        fail(f"{database_path} holds no design")
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # cells and macros
    cells = []
    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        if inst.getMaster().isBlock():
            macros.append(inst)
        else:
            cells.append((inst, classify(inst)))
    if all(group == PHYSICAL for _, group in cells):
        fail(f"{database_path} has no placed standard cells")

    # units
    labels = [group if group not in (BUFFERS, CLOCK, PHYSICAL) else None for _, group in cells]
    labels = propagate(cells, labels, macros)
    groups = []
    unreached = 0
    for (_, group), label in zip(cells, labels):
        if group is None:
            if label is None:
                unreached += 1
            group = label or TOP_LEVEL
        groups.append(group)
    counts = Counter(groups)
    units = sorted((group for group in counts if group not in GROUP_COLOURS), key=lambda unit: (-counts[unit], unit))
    macro_units = sorted({unit_of(inst.getName()) for inst in macros} - set(units))
    # colours by name, so that pictures of one level at different stages agree
    named = sorted(unit for unit in units + macro_units if unit != TOP_LEVEL) + [TOP_LEVEL]
    colours = {unit: hex_colour(UNIT_COLOURS[index % len(UNIT_COLOURS)]) for index, unit in enumerate(named)}
    colours.update({group: hex_colour(colour) for group, colour in GROUP_COLOURS.items()})

    # legend text
    title = [block.getName(), os.path.basename(database_path),
             f"{die.dx() / microns:.1f} x {die.dy() / microns:.1f} um"]
    entries = [(unit, f"{counts[unit]:,}") for unit in units]
    macro_counts = Counter(unit_of(inst.getName()) for inst in macros)
    entries += [(unit, f"{macro_counts[unit]} macro" + ("s" if macro_counts[unit] > 1 else "")) for unit in macro_units]
    entries += [(group, f"{counts[group]:,}") for group in (BUFFERS, CLOCK, PHYSICAL) if counts[group]]
    name_width = 6 * max(len(name) for name, _ in entries)
    count_width = 6 * max(len(count) for _, count in entries)
    legend_width = max(14 + name_width + 6 + count_width, 6 * max(len(line) for line in title))
    legend_height = 12 * (len(title) + 1 + len(entries)) + 36

    # scale and canvas
    scale = min((LONG_SIDE - 2 * MARGIN) / die.dy(), (LONG_SIDE - 2 * MARGIN - GAP - legend_width) / die.dx())
    die_width = math.ceil(die.dx() * scale)
    die_height = math.ceil(die.dy() * scale)
    canvas = Canvas(MARGIN + die_width + GAP + legend_width + MARGIN,
                    max(die_height, legend_height) + 2 * MARGIN)

    def x_pixel(x, factor=1):
        return math.floor((x - die.xMin()) * scale * factor)

    def y_pixel(y, factor=1):
        return math.floor((die.yMax() - y) * scale * factor)

    # cells on a fine grid, physical cells first and the clock tree last
    order = [PHYSICAL, BUFFERS] + units + [CLOCK]
    code = {group: index + 1 for index, group in enumerate(order)}
    fine = numpy.zeros((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), numpy.uint8)
    for (inst, _), group in sorted(zip(cells, groups), key=lambda pair: code[pair[1]]):
        box = inst.getBBox()
        left = max(x_pixel(box.xMin(), SUPERSAMPLE), 0)
        top = max(y_pixel(box.yMax(), SUPERSAMPLE), 0)
        right = max(x_pixel(box.xMax(), SUPERSAMPLE), left + 1)
        bottom = max(y_pixel(box.yMin(), SUPERSAMPLE), top + 1)
        fine[top:bottom, left:right] = code[group]

    # each pixel shows the unit that covers most of it, lighter where the cells cover less of it; fill and taps
    # show only where nothing else is, or the fill of a routed database would pale every unit
    blocks = fine.reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE).swapaxes(1, 2)
    blocks = blocks.reshape(die_height, die_width, SUPERSAMPLE * SUPERSAMPLE)
    best = numpy.zeros((die_height, die_width), numpy.uint8)
    best_count = numpy.zeros((die_height, die_width), numpy.int32)
    for value in range(code[PHYSICAL] + 1, len(order) + 1):
        count = (blocks == value).sum(axis=2)
        better = count > best_count
        best[better] = value
        best_count[better] = count[better]
    covered = (blocks > code[PHYSICAL]).sum(axis=2)
    level = numpy.ceil(covered * LEVELS / (SUPERSAMPLE * SUPERSAMPLE)).astype(int)
    area = numpy.zeros((die_height, die_width), numpy.uint8)
    physical = (best == 0) & (blocks == code[PHYSICAL]).any(axis=2)
    if physical.any():
        area[physical] = canvas.colour(colours[PHYSICAL])
    for group, value in code.items():
        for step in range(1, LEVELS + 1):
            where = (best == value) & (level == step)
            if where.any():
                area[where] = canvas.colour(blend(colours[group], 0.3 + 0.7 * step / LEVELS))
    canvas.pixels[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = area
    canvas.outline(MARGIN - 1, MARGIN - 1, MARGIN + die_width + 1, MARGIN + die_height + 1, DARK)

    # macros
    for inst in macros:
        box = inst.getBBox()
        left = MARGIN + x_pixel(box.xMin())
        top = MARGIN + y_pixel(box.yMax())
        right = MARGIN + x_pixel(box.xMax())
        bottom = MARGIN + y_pixel(box.yMin())
        canvas.fill(left, top, right, bottom, blend(colours[unit_of(inst.getName())], 0.25))
        canvas.outline(left, top, right, bottom, DARK)
        draw_macro_label(canvas, inst.getName(), left, top, right, bottom)

    # legend
    left = MARGIN + die_width + GAP
    row = MARGIN
    for line in title:
        canvas.text(left, row, line, BLACK)
        row += 12
    row += 12
    for name, count in entries:
        canvas.fill(left, row, left + 9, row + 9, colours[name])
        canvas.outline(left, row, left + 9, row + 9, DARK)
        canvas.text(left + 14, row + 1, name, BLACK)
        canvas.text(left + 14 + name_width + 6 + count_width - 6 * len(count), row + 1, count, DARK)
        row += 12

    # scale bar
    length = max(step for step in (1, 2, 5, 10, 20, 50, 100, 200, 500, 1000)
                 if step * microns * scale <= legend_width * 0.8)
    bar = round(length * microns * scale)
    row += 12
    canvas.fill(left, row + 3, left + bar, row + 5, BLACK)
    canvas.fill(left, row, left + 1, row + 8, BLACK)
    canvas.fill(left + bar - 1, row, left + bar, row + 8, BLACK)
    canvas.text(left, row + 11, f"{length} um", BLACK)

    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    canvas.write_png(png_path, f"{block.getName()} from {database_path}, cells coloured by top-level unit")
    for name, count in entries:
        print(f"{name:24s} {count:>8s}")
    if unreached:
        print(f"{unreached} unnamed cells reach no named cell and are counted with the {TOP_LEVEL}")
    height, width = canvas.pixels.shape
    print(f"wrote {png_path}, {width} x {height} px, {os.path.getsize(png_path):,} bytes")


main()
