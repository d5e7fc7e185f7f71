"""Usage: openroad -python -exit eco/eco2/window_image.py START_ODB ECO_ODB TOUCHED_TXT CELLS_TXT PICTURE"""

import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy
import odb

WIDTH = 1200
MARGIN = 14
TEXT_HEIGHT = 12
INSET_SIZE = (10.0, 6.75)
MAX_BYTES = 400_000

ROLES = [
    ("nand", "strobe NAND2", (40, 90, 210)),
    ("inverter", "reg_we inverter", (0, 170, 200)),
    ("aoi", "next-state AOI22", (150, 60, 200)),
    ("flop", "enable flop", (215, 40, 40)),
    ("ao", "decide AO22", (20, 150, 60)),
    ("hold", "hold buffer", (230, 150, 0)),
]
NEW_NET_COLOR = (245, 110, 20)
OLD_NET_COLOR = (60, 60, 60)
CHANGED_COLOR = (255, 0, 255)
CELL_COLOR = (200, 200, 200)
FILL_COLOR = (236, 236, 236)
SPARE_COLOR = (200, 228, 200)
MACRO_COLOR = (215, 222, 238)
BACKGROUND = (255, 255, 255)
BLACK = (0, 0, 0)

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)\d+$")


def fail(message):
    print(f"FAIL window_image: {message}")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        return [line.split() for line in stream if line.strip()]


def is_fill(inst):
    master = inst.getMaster()
    return master.getType() == "CORE_SPACER" or FILL_MASTER.match(master.getName()) is not None


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# KLayout's standard font has capitals only, so labels appear in upper case.
def draw_text(pixels, text, left, top, color=BLACK):
    glyphs = kdb.TextGenerator.default_generator().text(text, 0.001)
    box = glyphs.bbox()
    step = int(700 / TEXT_HEIGHT)
    columns = box.width() // step + 2
    lines = box.height() // step + 2
    origin = kdb.Point(box.left - step // 2, box.bottom - step // 2)
    coverage = numpy.array(glyphs.rasterize(origin, kdb.Vector(step, step), columns, lines)) / (step * step)
    coverage = numpy.clip(coverage[::-1], 0.0, 1.0)[..., None]
    area = pixels[top:top + lines, left:left + columns]
    coverage = coverage[:area.shape[0], :area.shape[1]]
    area[:] = (1 - coverage) * area + coverage * numpy.array(color, dtype=numpy.float64)


def frame(pixels, left, top, right, bottom, color=BLACK, width=1):
    pixels[top:bottom, left:left + width] = color
    pixels[top:bottom, right - width:right] = color
    pixels[top:top + width, left:right] = color
    pixels[bottom - width:bottom, left:right] = color


def darken(color, share=0.35):
    return tuple(int(value * (1 - share)) for value in color)


# A view maps a window of the die, in database units, onto a rectangle of
# the picture. Every box drawn is at least one pixel wide and high.
class View:
    def __init__(self, pixels, window, left, top, width):
        self.pixels = pixels
        self.x_min, self.y_min, self.x_max, self.y_max = window
        self.left = left
        self.top = top
        self.scale = width / (self.x_max - self.x_min)
        self.width = width
        self.height = int(round((self.y_max - self.y_min) * self.scale))

    def to_pixels(self, box):
        left = self.left + int((box[0] - self.x_min) * self.scale)
        right = self.left + int(round((box[2] - self.x_min) * self.scale))
        top = self.top + self.height - int(round((box[3] - self.y_min) * self.scale))
        bottom = self.top + self.height - int((box[1] - self.y_min) * self.scale)
        left, right = sorted((max(self.left, left), min(self.left + self.width, max(right, left + 1))))
        top, bottom = sorted((max(self.top, top), min(self.top + self.height, max(bottom, top + 1))))
        return left, top, right, bottom

    def visible(self, box):
        return box[2] > self.x_min and box[0] < self.x_max and box[3] > self.y_min and box[1] < self.y_max

    def box(self, box, color, outline=None):
        if not self.visible(box):
            return
        left, top, right, bottom = self.to_pixels(box)
        self.pixels[top:bottom, left:right] = color
        if outline and right - left > 2 and bottom - top > 2:
            frame(self.pixels, left, top, right, bottom, outline)

    def marker(self, box, color, size):
        x = (box[0] + box[2]) // 2
        y = (box[1] + box[3]) // 2
        left, top, _, _ = self.to_pixels((x, y, x, y))
        area = (left - size // 2, top - size // 2, left + size - size // 2, top + size - size // 2)
        self.pixels[area[1]:area[3], area[0]:area[2]] = color
        frame(self.pixels, *area)


def bounds(item):
    box = item.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# wire segments and via cuts of a net
def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = via.getBBox()
                for part in via.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getType() == "CUT":
                        box = part
                point = shape.getViaXY()
                x, y = (point[0], point[1]) if isinstance(point, (list, tuple)) else (point.x(), point.y())
                shapes.append((True, (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
            else:
                box = shape.getBox()
                shapes.append((False, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def fit_window(boxes, units):
    x_min = min(box[0] for box in boxes)
    y_min = min(box[1] for box in boxes)
    x_max = max(box[2] for box in boxes)
    y_max = max(box[3] for box in boxes)
    width = max(INSET_SIZE[0] * units, (x_max - x_min) + 2 * units)
    height = max(INSET_SIZE[1] * units, (y_max - y_min) + 2 * units)
    width = max(width, height * INSET_SIZE[0] / INSET_SIZE[1])
    height = width * INSET_SIZE[1] / INSET_SIZE[0]
    x = (x_min + x_max) / 2
    y = (y_min + y_max) / 2
    return int(x - width / 2), int(y - height / 2), int(x + width / 2), int(y + height / 2)


def main():
    if len(sys.argv) != 6:
        fail(__doc__)
    start_path, eco_path, touched_path, cells_path, picture = sys.argv[1:]
    touched = [fields[0] for fields in read_lines(touched_path)]
    used = {}
    for fields in read_lines(cells_path):
        if len(fields) != 3:
            fail(f"{cells_path}: expected role, instance and master in {' '.join(fields)}")
        used[fields[1]] = fields[0]
    if not touched or not used:
        fail("no touched net or no used cell listed")
    roles = {role: (label, color) for role, label, color in ROLES}
    unknown = sorted({role for role in used.values() if role not in roles})
    if unknown:
        fail(f"{cells_path} has roles without a colour: {' '.join(unknown)}")

    start = read_block(start_path)
    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in start.getInsts()}
    block = read_block(eco_path)
    units = block.getDbUnitsPerMicron()

    # cells by class
    cells = []
    fill = []
    macros = []
    spares = []
    marked = {role: [] for role, _, _ in ROLES}
    groups = {}
    changed = []
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            macros.append(bounds(inst))
            continue
        if start_cells.get(name) != (inst.getMaster().getName(), inst.getLocation()):
            changed.append(inst)
        match = SPARE_NAME.match(name)
        if name in used:
            marked[used[name]].append(inst)
            groups.setdefault(match.group(1) if match else name, []).append(inst)
        elif match:
            spares.append(bounds(inst))
        elif is_fill(inst):
            fill.append(bounds(inst))
        else:
            cells.append(bounds(inst))
    missing = sorted(name for name in used if block.findInst(name) is None)
    if missing:
        fail(f"used cells not in {eco_path}: {' '.join(missing)}")

    # wires of the touched nets
    new_wires = []
    old_wires = []
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail(f"touched net {name} is not in {eco_path}")
        shapes = wire_shapes(net)
        if not shapes:
            fail(f"touched net {name} has no wire in {eco_path}")
        (new_wires if name.startswith("eco2_") else old_wires).extend(shapes)

    # one inset for each group that gives a cell
    windows = []
    for group, insts in sorted(groups.items(), key=lambda item: int(item[0]) if item[0].isdigit() else 0):
        names = ", ".join(sorted(used[inst.getName()] for inst in insts))
        windows.append((f"group {group}: {names}", fit_window([bounds(inst) for inst in insts], units)))

    # layout
    legend = [("release 2.0 cell", CELL_COLOR), ("unused spare cell", SPARE_COLOR), ("macro", MACRO_COLOR),
              ("wire of a new eco2 net", NEW_NET_COLOR), ("wire of a changed net", OLD_NET_COLOR)]
    legend += [(f"{label}  {len(marked[role])}", color) for role, label, color in ROLES if marked[role]]
    if changed:
        legend.append((f"cell moved or resized  {len(changed)}", CHANGED_COLOR))
    columns = 3
    rows = (len(legend) + columns - 1) // columns
    row_pitch = TEXT_HEIGHT + 10
    die = block.getDieArea()
    die_height = int(round(die.dy() * (WIDTH - 2 * MARGIN) / die.dx()))
    inset_width = (WIDTH - (len(windows) + 1) * MARGIN) // len(windows)
    inset_height = int(round(inset_width * INSET_SIZE[1] / INSET_SIZE[0]))
    inset_top = MARGIN + die_height + MARGIN + row_pitch
    legend_top = inset_top + inset_height + MARGIN
    pixels = numpy.full((legend_top + rows * row_pitch + MARGIN, WIDTH, 3), BACKGROUND, dtype=numpy.float64)

    views = [View(pixels, (die.xMin(), die.yMin(), die.xMax(), die.yMax()), MARGIN, MARGIN, WIDTH - 2 * MARGIN)]
    for index, (_, window) in enumerate(windows):
        views.append(View(pixels, window, MARGIN + index * (inset_width + MARGIN), inset_top, inset_width))

    # On the die the fill and the cells would be a grey blur, so it shows
    # the spares, the macros and the wires only. In the insets the used
    # spares are drawn over the wires.
    for number, view in enumerate(views):
        inset = number > 0
        if inset:
            for boxes, color in ((fill, FILL_COLOR), (cells, CELL_COLOR)):
                for box in boxes:
                    view.box(box, color, darken(color, 0.15))
        for box in spares:
            view.box(box, SPARE_COLOR, darken(SPARE_COLOR, 0.15) if inset else None)
        for box in macros:
            view.box(box, MACRO_COLOR, BLACK)
        for shapes, color in ((old_wires, OLD_NET_COLOR), (new_wires, NEW_NET_COLOR)):
            for is_via, box in shapes:
                if not is_via:
                    view.box(box, color)
            for is_via, box in shapes:
                if is_via and inset:
                    view.box(box, darken(color, 0.5))
        for role, _, color in ROLES:
            for inst in marked[role]:
                if inset:
                    view.box(bounds(inst), color, darken(color))
        for inst in changed:
            view.marker(bounds(inst), CHANGED_COLOR, 9)
        if not inset:
            for role, _, color in ROLES:
                for inst in marked[role]:
                    view.marker(bounds(inst), color, 9)
        frame(pixels, view.left, view.top, view.left + view.width, view.top + view.height)

    # windows and legend
    for index, (title, window) in enumerate(windows):
        letter = "ABCDEFGH"[index]
        left, top, right, bottom = views[0].to_pixels(window)
        frame(pixels, left - 3, top - 3, right + 3, bottom + 3, BLACK, 2)
        draw_text(pixels, letter, right + 6, bottom - TEXT_HEIGHT)
        view = views[index + 1]
        draw_text(pixels, f"{letter}  {title}", view.left, view.top - row_pitch + 4)

    column_width = (WIDTH - 2 * MARGIN) // columns
    for index, (label, color) in enumerate(legend):
        left = MARGIN + (index // rows) * column_width
        top = legend_top + (index % rows) * row_pitch
        pixels[top + 2:top + 2 + TEXT_HEIGHT, left:left + TEXT_HEIGHT] = color
        frame(pixels, left, top + 2, left + TEXT_HEIGHT, top + 2 + TEXT_HEIGHT)
        draw_text(pixels, label, left + TEXT_HEIGHT + 6, top + 1)

    os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
    write_png(picture, pixels.round().astype(numpy.uint8))
    size = os.path.getsize(picture)
    if size > MAX_BYTES:
        fail(f"{picture} has {size} bytes, more than {MAX_BYTES}")
    counts = ", ".join(f"{len(marked[role])} {role}" for role, _, _ in ROLES if marked[role])
    print(f"window_image: {len(used)} spare cells used ({counts}) in {len(windows)} groups, "
          f"{len(touched)} touched nets with {len(new_wires) + len(old_wires)} wire shapes, "
          f"{len(changed)} cells moved or resized, wrote {picture} ({size} bytes)")


main()
