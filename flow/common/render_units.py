"""Pictures of a routed database with the cells coloured by unit and the wires by metal."""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np
import odb

MARGIN = 10
TITLE_HEIGHT = 30
INK = (20, 20, 20)
MACRO_FILL = (150, 150, 150)
MACRO_EDGE = (60, 60, 60)
MACRO_SHADE = (232, 232, 232)
NO_UNIT = (205, 205, 205)
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (255, 187, 120),
    (152, 223, 138), (174, 199, 232), (255, 152, 150), (197, 176, 213), (219, 219, 141),
    (158, 218, 229),
]
METAL_GROUPS = [
    ("M2-M3", (40, 100, 210), {"M2", "M3"}),
    ("M4-M5", (235, 120, 40), {"M4", "M5"}),
    ("M6-M7", (20, 150, 60), {"M6", "M7"}),
]
FILLER_MASTER = re.compile(r"^(DECAP|FILLER|TAPCELL)")
UNIT_NAME = re.compile(r"^([A-Za-z]\w*)(?:\\\[\d+\\\])?[./]")

# 5x8 glyphs, one byte a row, bit 4 leftmost
GLYPH_CHARS = "ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789_-.,:()[]/+%="
GLYPH_ROWS = (
    "0e11111f11111100 1e11111e11111e00 0e11101010110e00 1e11111111111e00 1f10101e10101f00 1f10101e10101000 "
    "0e11101711110f00 1111111f11111100 0e04040404040e00 0702020202120c00 1112141814121100 1010101010101f00 "
    "111b151511111100 1111191513111100 0e11111111110e00 1e11111e10101000 0e11111115120d00 1e11111e14121100 "
    "0f10100e01011e00 1f04040404040400 1111111111110e00 11111111110a0400 1111111515150a00 11110a040a111100 "
    "11110a0404040400 1f01020408101f00 00000e010f110f00 1010161911111e00 00000e1010110e00 01010d1311110f00 "
    "00000e111f100e00 0609081c08080800 00000f11110f010e 1010161911111100 04000c0404040e00 020006020202120c "
    "1010121418141200 0c04040404040e00 00001a1515111100 0000161911111100 00000e1111110e00 00001e11111e1010 "
    "00000f11110f0101 0000161910101000 00000f100e011e00 08081c0808090600 0000111111130d00 00001111110a0400 "
    "0000111115150a00 0000110a040a1100 00001111110f010e 00001f0204081f00 0e11131519110e00 040c040404040e00 "
    "0e11010204081f00 1f02040201110e00 02060a121f020200 1f101e0101110e00 0608101e11110e00 1f01020408080800 "
    "0e11110e11110e00 0e11110f01020c00 000000000000001f 0000001f00000000 00000000000c0c00 000000000c040800 "
    "000c0c000c0c0000 0204080808040200 0804020202040800 0e08080808080e00 0e02020202020e00 0001020408100000 "
    "0004041f04040000 1819020408130300 00001f001f000000"
).split()
GLYPHS = {
    char: np.array([[(int(rows[2 * r:2 * r + 2], 16) >> (4 - c)) & 1 for c in range(5)] for r in range(8)], bool)
    for char, rows in zip(GLYPH_CHARS, GLYPH_ROWS)
}


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(image, x, y, text, scale=2, colour=INK):
    for char in text:
        glyph = GLYPHS.get(char)
        if glyph is not None:
            mask = np.kron(glyph, np.ones((scale, scale), bool))
            region = image[y:y + mask.shape[0], x:x + mask.shape[1]]
            region[mask[:region.shape[0], :region.shape[1]]] = colour
        x += 6 * scale


def draw_outline(image, x0, y0, x1, y1, colour):
    image[y0:y1 + 1, [x0, x1]] = colour
    image[[y0, y1], x0:x1 + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.zeros((height, width * 3 + 1), np.uint8)
    raw[:, 1:] = image.reshape(height, -1)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"render_units: {path} {width}x{height}")


class Frame:
    """Layout coordinates to pixels, with the title above and the legend below."""

    def __init__(self, region, width, legend):
        self.left, self.bottom, self.right, self.top_edge = region
        self.scale = (width - 2 * MARGIN) / (self.right - self.left)
        self.width = width
        self.columns = width - 2 * MARGIN
        self.rows = int(round((self.top_edge - self.bottom) * self.scale))
        self.top = TITLE_HEIGHT
        self.legend = legend
        self.legend_places = self.place_legend()
        legend_height = 24 * (self.legend_places[-1][0] + 1) if legend else 0
        self.height = self.top + self.rows + 1 + MARGIN + legend_height + MARGIN

    def place_legend(self):
        places = []
        row, x = 0, MARGIN
        for name, _ in self.legend:
            step = 22 + text_width(name, 2) + 18
            if x + step > self.width - MARGIN:
                row, x = row + 1, MARGIN
            places.append((row, x))
            x += step
        return places

    def x(self, value):
        return (np.asarray(value, float) - self.left) * self.scale + MARGIN

    def y(self, value):
        return (self.top_edge - np.asarray(value, float)) * self.scale + self.top

    def box(self, x0, y0, x1, y1):
        """Pixel box of a layout box, clipped to the drawing, or None when it lies outside."""
        if x1 < self.left or x0 > self.right or y1 < self.bottom or y0 > self.top_edge:
            return None
        left = int(np.clip(round(float(self.x(x0))), MARGIN, MARGIN + self.columns))
        right = int(np.clip(round(float(self.x(x1))), MARGIN, MARGIN + self.columns))
        upper = int(np.clip(round(float(self.y(y1))), self.top, self.top + self.rows))
        lower = int(np.clip(round(float(self.y(y0))), self.top, self.top + self.rows))
        return left, upper, max(right, left + 1), max(lower, upper + 1)

    def canvas(self, title):
        image = np.full((self.height, self.width, 3), 255, np.uint8)
        draw_text(image, MARGIN, 8, title)
        return image

    def drawing(self, image):
        return image[self.top:self.top + self.rows, MARGIN:MARGIN + self.columns]

    def finish(self, image):
        draw_outline(image, MARGIN, self.top, MARGIN + self.columns, self.top + self.rows, INK)
        base = self.top + self.rows + 1 + MARGIN
        for (row, x), (name, colour) in zip(self.legend_places, self.legend):
            y = base + 24 * row
            if colour == "clock":
                image[y + 7:y + 9, x:x + 16] = INK
                image[y + 5:y + 11, x + 5:x + 11] = (0, 0, 0)
            else:
                image[y + 1:y + 15, x:x + 16] = colour
                draw_outline(image, x, y + 1, x + 15, y + 15, MACRO_EDGE)
            draw_text(image, x + 22, y, name)


def draw_macros(image, frame, macros, fill):
    for inst in macros:
        box = inst.getBBox()
        pixels = frame.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if pixels is None:
            continue
        x0, y0, x1, y1 = pixels
        if fill:
            image[y0:y1, x0:x1] = MACRO_FILL
        draw_outline(image, x0, y0, x1 - 1, y1 - 1, MACRO_EDGE)
        label = inst.getName().replace("\\", "")
        if text_width(label, 2) + 8 < x1 - x0 and y1 - y0 > 24:
            draw_text(image, (x0 + x1 - text_width(label, 2)) // 2, (y0 + y1) // 2 - 8, label,
                      colour=(255, 255, 255) if fill else MACRO_EDGE)


def unit_labels(block, cells):
    """Unit of each cell from its name, and by the majority of its neighbours for unnamed cells."""
    index = {inst.getId(): position for position, inst in enumerate(cells)}

    # a prefix that is itself a cell (a repair buffer named after a pin) is no unit
    leaf_names = {inst.getName() for inst in cells}
    labels = []
    for inst in cells:
        match = UNIT_NAME.match(inst.getName())
        labels.append(match.group(1) if match and match.group(0)[:-1] not in leaf_names else None)

    # neighbours over small signal nets
    neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "SCAN"):
            continue
        iterms = net.getITerms()
        if len(iterms) > 40:
            continue
        members = [index[i.getInst().getId()] for i in iterms if i.getInst().getId() in index]
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    # spread until nothing changes
    for _ in range(50):
        updates = {}
        for position, label in enumerate(labels):
            if label is not None:
                continue
            votes = collections.Counter(labels[other] for other in neighbours[position] if labels[other] is not None)
            if votes:
                updates[position] = votes.most_common(1)[0][0]
        if not updates:
            break
        for position, label in updates.items():
            labels[position] = label
    return labels


def smooth(values):
    """Mean over each pixel and its eight neighbours, so that single cells read as regions."""
    padded = np.pad(values, [(1, 1), (1, 1)] + [(0, 0)] * (values.ndim - 2), mode="edge")
    rows, columns = values.shape[:2]
    return sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9


def clock_segments(block):
    """Driver to sink pairs of the clock nets, split into the tree (sink drives a clock net) and the leaves."""
    nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    drivers = {}
    for net in nets:
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock():
                box = iterm.getInst().getBBox()
                drivers[iterm.getInst().getId()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    tree, leaves = [], []
    for net in nets:
        driver, sinks = None, []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            point = (box.xCenter(), box.yCenter())
            if iterm.isOutputSignal():
                driver = point
            elif iterm.isInputSignal():
                sinks.append((point, iterm.getInst().getId() in drivers))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT" and driver is None:
                box = bterm.getBBox()
                driver = (box.xCenter(), box.yCenter())
        if driver is None:
            continue
        for sink, inner in sinks:
            (tree if inner else leaves).append(driver + sink)
    return (np.array(tree, float).reshape(-1, 4), np.array(leaves, float).reshape(-1, 4), list(drivers.values()))


def draw_lines(image, frame, lines, colour, strength):
    if len(lines) == 0:
        return
    x0, y0 = frame.x(lines[:, 0]), frame.y(lines[:, 1])
    x1, y1 = frame.x(lines[:, 2]), frame.y(lines[:, 3])
    steps = np.maximum(np.abs(x1 - x0), np.abs(y1 - y0)).astype(int) + 1
    line = np.repeat(np.arange(len(steps)), steps)
    offset = np.arange(steps.sum()) - np.repeat(np.cumsum(steps) - steps, steps)
    fraction = offset / np.maximum(steps[line] - 1, 1)
    xs = np.round(x0[line] + fraction * (x1 - x0)[line]).astype(int)
    ys = np.round(y0[line] + fraction * (y1 - y0)[line]).astype(int)
    inside = (xs >= MARGIN) & (xs < MARGIN + frame.columns) & (ys >= frame.top) & (ys < frame.top + frame.rows)
    mask = np.zeros(image.shape[:2], bool)
    mask[ys[inside], xs[inside]] = True
    image[mask] = (image[mask] * (1 - strength) + np.array(colour) * strength).astype(np.uint8)


def units_picture(block, region, width, title, path):
    cells, macros = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif not FILLER_MASTER.match(master.getName()) and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells.append(inst)
    labels = unit_labels(block, cells)
    counts = collections.Counter(label for label in labels if label is not None)
    units = [name for name, _ in counts.most_common()]
    colours = {name: PALETTE[position % len(PALETTE)] for position, name in enumerate(units)}
    legend = [(name, colours[name]) for name in units]
    if None in labels:
        legend.append(("no unit", NO_UNIT))
    if macros:
        legend.append(("macro", MACRO_FILL))
    legend.append(("clock net and buffer", "clock"))
    frame = Frame(region, width, legend)
    image = frame.canvas(f"{title}  cells by unit, clock tree")

    # cells on a finer grid, then mixed down by area
    fine = 4
    rows, columns = frame.rows * fine, frame.columns * fine
    grid = np.full((rows, columns), 255, np.uint8)
    code = {name: position for position, name in enumerate(units)}
    for inst, label in zip(cells, labels):
        box = inst.getBBox()
        x0 = max(0, int((box.xMin() - frame.left) * frame.scale * fine))
        x1 = min(columns, max(x0 + 1, int((box.xMax() - frame.left) * frame.scale * fine)))
        y0 = max(0, int((frame.top_edge - box.yMax()) * frame.scale * fine))
        y1 = min(rows, max(y0 + 1, int((frame.top_edge - box.yMin()) * frame.scale * fine)))
        if x0 < x1 and y0 < y1:
            grid[y0:y1, x0:x1] = code.get(label, len(units))
    blocks = grid.reshape(frame.rows, fine, frame.columns, fine)
    palette = [colours[name] for name in units] + [NO_UNIT]
    colour_sum = np.zeros((frame.rows, frame.columns, 3), float)
    area = np.zeros((frame.rows, frame.columns), float)
    for position, colour in enumerate(palette):
        share = (blocks == position).sum(axis=(1, 3)).astype(float)
        colour_sum += share[..., None] * np.array(colour, float)
        area += share
    colour_sum, area = smooth(colour_sum), smooth(area)
    mean = colour_sum / np.maximum(area, 1e-9)[..., None]
    strength = np.clip(area / fine ** 2 * 2.0, 0, 1)[..., None]
    frame.drawing(image)[:] = (255 * (1 - strength) + mean * strength).astype(np.uint8)

    draw_macros(image, frame, macros, fill=True)

    # clock tree
    tree, leaves, buffers = clock_segments(block)
    draw_lines(image, frame, leaves, INK, 0.3)
    draw_lines(image, frame, tree, INK, 0.9)
    for x, y in buffers:
        pixels = frame.box(x, y, x, y)
        if pixels is not None:
            image[pixels[1] - 1:pixels[1] + 2, pixels[0] - 1:pixels[0] + 2] = (0, 0, 0)

    frame.finish(image)
    write_png(path, image)
    print(f"render_units: {len(cells)} cells, {sum(label is None for label in labels)} without unit, "
          f"{len(tree) + len(leaves)} clock connections, {len(buffers)} clock drivers")


def wire_segments(block):
    """Centre lines of the routed wires, per metal group: x0, y0, x1, y1, width."""
    group_of = {layer: position for position, (_, _, layers) in enumerate(METAL_GROUPS) for layer in layers}
    segments = [[] for _ in METAL_GROUPS]
    decoder = odb.dbWireDecoder()
    path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                   odb.dbWireDecoder.VWIRE)
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in path_starts:
                previous = None
            elif operation in points:
                point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                point = (point[0], point[1])
                if previous is not None and point != previous:
                    layer = decoder.getLayer()
                    group = group_of.get(layer.getName())
                    if group is not None:
                        segments[group].append((*previous, *point, layer.getWidth()))
                previous = point
            operation = decoder.next()
    return [np.array(group, float).reshape(-1, 5) for group in segments]


def coverage(frame, segments):
    """Fraction of each pixel covered by the segments, from their length and width."""
    rows, columns = frame.rows, frame.columns
    cover = np.zeros((rows + 1, columns + 1), float)
    x0, y0 = frame.x(segments[:, 0]) - MARGIN, frame.y(segments[:, 1]) - frame.top
    x1, y1 = frame.x(segments[:, 2]) - MARGIN, frame.y(segments[:, 3]) - frame.top
    width = segments[:, 4] * frame.scale
    flat = y0 == y1

    # horizontal runs
    keep = flat & (y0 >= 0) & (y0 < rows) & (np.maximum(x0, x1) >= 0) & (np.minimum(x0, x1) < columns)
    low = np.clip(np.minimum(x0[keep], x1[keep]).astype(int), 0, columns)
    high = np.clip(np.maximum(x0[keep], x1[keep]).astype(int) + 1, 0, columns)
    along = np.zeros((rows + 1, columns + 1), float)
    np.add.at(along, (y0[keep].astype(int), low), width[keep])
    np.add.at(along, (y0[keep].astype(int), high), -width[keep])
    cover += np.cumsum(along, axis=1)

    # vertical runs
    keep = ~flat & (x0 >= 0) & (x0 < columns) & (np.maximum(y0, y1) >= 0) & (np.minimum(y0, y1) < rows)
    low = np.clip(np.minimum(y0[keep], y1[keep]).astype(int), 0, rows)
    high = np.clip(np.maximum(y0[keep], y1[keep]).astype(int) + 1, 0, rows)
    along = np.zeros((rows + 1, columns + 1), float)
    np.add.at(along, (low, x0[keep].astype(int)), width[keep])
    np.add.at(along, (high, x0[keep].astype(int)), -width[keep])
    cover += np.cumsum(along, axis=0)
    return cover[:rows, :columns]


def metals_picture(block, region, width, title, path):
    segments = wire_segments(block)
    if not any(len(group) for group in segments):
        print(f"render_units: no routed wires in {block.getName()}, {path} not written")
        return
    legend = [(name, colour) for (name, colour, _), group in zip(METAL_GROUPS, segments) if len(group)]
    frame = Frame(region, width, legend)
    image = frame.canvas(f"{title}  routing by metal")
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        pixels = frame.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if pixels is not None:
            image[pixels[1]:pixels[3], pixels[0]:pixels[2]] = MACRO_SHADE

    # lower metals first, upper ones over them
    pixels = frame.drawing(image).astype(float)
    for (name, colour, _), group in zip(METAL_GROUPS, segments):
        if len(group) == 0:
            continue
        strength = np.clip(coverage(frame, group) * 1.2, 0, 0.7)[..., None]
        pixels = pixels * (1 - strength) + np.array(colour, float) * strength
        length = np.abs(group[:, 2] - group[:, 0]).sum() + np.abs(group[:, 3] - group[:, 1]).sum()
        print(f"render_units: {name} {len(group)} segments, {length / block.getDbUnitsPerMicron() / 1000:.0f} mm")
    frame.drawing(image)[:] = pixels.astype(np.uint8)

    draw_macros(image, frame, macros, fill=False)
    frame.finish(image)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--out", required=True, help="path stem of the two pictures")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", help="x0,y0,x1,y1 in microns, to draw part of the die")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"render_units: no block in {args.odb}")
    block = chip.getBlock()

    die = block.getDieArea()
    region = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    title = f"{block.getName()}  {args.run}"
    if args.window:
        microns = [float(value) for value in args.window.split(",")]
        region = tuple(int(round(value * block.getDbUnitsPerMicron())) for value in microns)
        title += f"  window {microns[0]:g},{microns[1]:g} to {microns[2]:g},{microns[3]:g} um"

    units_picture(block, region, args.width, title, f"{args.out}_units.png")
    metals_picture(block, region, args.width, title, f"{args.out}_metals.png")


main()
