"""Usage: openroad -python -exit eco/eco1/window_image.py START_ODB ECO_ODB PICTURE"""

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
INSET_SIZE = (8.0, 5.4)
MAX_BYTES = 400_000

WEIGHT_MACRO = "fakeram7_64x256"
ACTIVATION_MACRO = "fakeram7_256x32"

KINDS = [
    ("inverter", re.compile(r"^eco1_scan_n_\d+$"), (40, 90, 210)),
    ("memory gate", re.compile(r"^eco1_(ce|we)_in_gate_\d+$"), (215, 40, 40)),
    ("delay buffer", re.compile(r"^eco1_scan_delay_"), (20, 150, 60)),
    ("other cell", re.compile(""), (200, 0, 200)),
]
CHANGED_COLOR = (240, 130, 0)
CELL_COLOR = (170, 170, 170)
FILL_COLOR = (232, 232, 232)
REFILL_COLOR = (250, 225, 140)
MACRO_COLOR = (215, 222, 238)
BACKGROUND = (255, 255, 255)
BLACK = (0, 0, 0)

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")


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


def is_fill(inst):
    master = inst.getMaster()
    return master.getType() == "CORE_SPACER" or FILL_MASTER.match(master.getName()) is not None


def kind_of(name):
    return next(kind for kind, pattern, _ in KINDS if pattern.match(name))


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


def scope(macro):
    return [part for part in macro.getName().replace("\\", "").split(".") if "[" in part][-1]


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
    if len(sys.argv) != 4:
        fail(__doc__)
    start_path, eco_path, picture = sys.argv[1:]
    start = read_block(start_path)
    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in start.getInsts()}
    block = read_block(eco_path)
    units = block.getDbUnitsPerMicron()

    # cells by class
    cells = []
    fill = []
    refill = []
    macros = []
    added = {kind: [] for kind, _, _ in KINDS}
    changed = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed in {eco_path}")
        name = inst.getName()
        if inst.getMaster().isBlock():
            macros.append(inst)
        elif is_fill(inst):
            (fill if name in start_cells else refill).append(bounds(inst))
        elif name not in start_cells:
            added[kind_of(name)].append(inst)
        else:
            cells.append(bounds(inst))
            if start_cells[name] != (inst.getMaster().getName(), inst.getLocation()):
                changed.append(inst)
    if not any(added.values()):
        fail(f"{eco_path} adds no cell to {start_path}")
    if not macros:
        fail(f"no macro in {eco_path}")

    # The windows show the first weight and activation macros by name with
    # the gates in front of their pins, and the densest group of delay buffers.
    windows = []
    for master in (WEIGHT_MACRO, ACTIVATION_MACRO):
        chosen = sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getName())
        if not chosen:
            fail(f"no {master} macro in {eco_path}")
        pins = [chosen[0].findITerm(pin) for pin in ("ce_in", "we_in")]
        gate_names = {inst.getName() for inst in added["memory gate"]}
        gates = [iterm.getInst() for pin in pins for iterm in pin.getNet().getITerms()
                 if iterm.isOutputSignal() and iterm.getInst().getName() in gate_names]
        if len(gates) != 2:
            fail(f"{chosen[0].getName()} has {len(gates)} ECO gates in front of ce_in and we_in")
        boxes = [bounds(item) for item in gates + pins]
        windows.append((f"{scope(chosen[0])} pin edge", fit_window(boxes, units)))
    delays = [bounds(inst) for inst in added["delay buffer"]]
    if not delays:
        fail(f"no delay buffer in {eco_path}")
    reach = (INSET_SIZE[0] / 2 - 1) * units, (INSET_SIZE[1] / 2 - 1) * units
    groups = [[other for other in delays if abs(other[0] - box[0]) < reach[0] and abs(other[1] - box[1]) < reach[1]]
              for box in delays]
    group = max(groups, key=len)
    windows.append((f"{len(group)} delay buffers", fit_window(group, units)))

    # layout
    legend = [("release 1.0 cell", CELL_COLOR), ("release 1.0 fill", FILL_COLOR), ("fill placed by the eco", REFILL_COLOR),
              ("macro, ce_in and we_in pins", MACRO_COLOR)]
    marked = [(added[kind], color) for kind, _, color in KINDS] + [(changed, CHANGED_COLOR)]
    legend += [(f"added {kind}  {len(added[kind])}", color) for kind, _, color in KINDS if added[kind]]
    if changed:
        legend.append((f"release 1.0 cell changed in place  {len(changed)}", CHANGED_COLOR))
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

    # Cells are outlined in the insets only. On the die an added cell is a
    # marker, since it would be a pixel or two wide.
    for number, view in enumerate(views):
        inset = number > 0
        for boxes, color in ((fill, FILL_COLOR), (refill, REFILL_COLOR), (cells, CELL_COLOR)):
            for box in boxes:
                view.box(box, color, darken(color, 0.15) if inset else None)
        for inst in macros:
            view.box(bounds(inst), MACRO_COLOR, BLACK)
            for pin in ("ce_in", "we_in"):
                if inset and view.visible(bounds(inst.findITerm(pin))):
                    view.marker(bounds(inst.findITerm(pin)), BLACK, 7)
        for insts, color in marked:
            for inst in insts:
                if inset:
                    view.box(bounds(inst), color, darken(color))
                else:
                    view.marker(bounds(inst), color, 9)
        frame(pixels, view.left, view.top, view.left + view.width, view.top + view.height)

    # macro names, windows and legend
    for inst in macros:
        left, _, _, bottom = views[0].to_pixels(bounds(inst))
        draw_text(pixels, scope(inst), left + 4, bottom - TEXT_HEIGHT - 6)
    for index, (title, window) in enumerate(windows):
        letter = "ABC"[index]
        left, top, right, bottom = views[0].to_pixels(window)
        frame(pixels, left - 3, top - 3, right + 3, bottom + 3, BLACK, 2)
        draw_text(pixels, letter, right + 6, bottom - TEXT_HEIGHT)
        view = views[index + 1]
        draw_text(pixels, f"{letter}  {title}, {(window[2] - window[0]) / units:.1f} um", view.left, view.top - row_pitch + 4)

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
    counts = ", ".join(f"{len(added[kind])} {kind}s" for kind, _, _ in KINDS if added[kind] or kind != "other cell")
    print(f"window_image: {sum(len(cells) for cells in added.values())} cells added ({counts}), "
          f"{len(changed)} release 1.0 cells changed in place, {len(refill)} fill cells placed again, wrote {picture}")


main()
