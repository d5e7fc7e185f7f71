"""Usage: openroad -python -exit flow/placement_image.py DATABASE REGISTERS PICTURE"""

import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy
from openroad import Design, Tech

WIDTH = 900
MARGIN = 12
SUBPIXELS = 4
TEXT_HEIGHT = 12
MAX_BYTES = 400_000
MAX_UNASSIGNED_SHARE = 0.01

UNIT_COLORS = [
    (255, 157, 167), (40, 40, 120), (120, 190, 100), (225, 87, 89), (176, 122, 161),
    (156, 117, 95), (237, 201, 72), (242, 142, 43), (118, 183, 178), (78, 121, 167),
    (23, 190, 207), (188, 189, 34),
]
SPARE_COLOR = (230, 0, 0)
TOOL_CLASSES = [
    ("spare cells", SPARE_COLOR),
    ("clock tree", (0, 0, 0)),
    ("hold buffers", (150, 150, 150)),
    ("repair buffers", (95, 95, 95)),
    ("unassigned", (255, 0, 255)),
    ("taps", (200, 200, 200)),
]
FILLER_COLOR = (232, 232, 232)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)

# Requantization is a unit of its own in the floorplan (east band), but the
# RTL places it inside the array, so it is split out of u_array here.
SUBUNITS = {"u_array.u_requant"}

SCAN_BUFFER = re.compile(r"^scan_\w+_buffer")
INDEX = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"FAIL placement_image: {message}")
    sys.exit(1)


def reduce_path(parts):
    first = INDEX.sub("", parts[0])
    if len(parts) > 1 and f"{first}.{INDEX.sub('', parts[1])}" in SUBUNITS:
        return f"{first}.{INDEX.sub('', parts[1])}"
    return first


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    return reduce_path(parts) if len(parts) > 1 else None


# Units of every module, from the instances in the RTL below the top. An
# instance inside a named generate block takes the name of the block.
def module_units(top, rtl_dir):
    sources = {os.path.splitext(name)[0] for name in os.listdir(rtl_dir) if name.endswith(".sv")}
    instance = re.compile(rf"\b({'|'.join(sorted(sources))})\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    block = re.compile(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b")
    units = collections.defaultdict(set)

    def walk(module, path):
        with open(os.path.join(rtl_dir, f"{module}.sv")) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        for match in instance.finditer(text):
            labels = []
            for token in block.finditer(text, 0, match.start()):
                if token.group(0) == "end":
                    labels = labels[:-1]
                else:
                    labels.append(token.group(1))
            named = [label for label in labels if label]
            child = path + [named[-1] if named else match.group(2)]
            units[match.group(1)].add(reduce_path(child))
            walk(match.group(1), child)

    if top not in sources:
        fail(f"no {top}.sv in {rtl_dir}")
    walk(top, [])
    units[top].add(top)
    return units


# Registers are named after the net that they drive, which can lie in
# another unit or at the top level. The source file of a register gives
# its unit where synthesis kept it, and the name elsewhere.
def register_units(path, top):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    registers = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                registers.append((fields[0], fields[1].split(":")[0] if len(fields) > 1 else ""))
    sources = {source for _, source in registers if source}
    if not sources:
        fail(f"{path} gives no source file of any register")
    modules = module_units(top, os.path.dirname(sorted(sources)[0]))

    units = {}
    unknown = []
    for name, source in registers:
        choices = modules.get(os.path.splitext(os.path.basename(source))[0], set())
        if len(choices) == 1:
            units[name] = next(iter(choices))
        elif unit_of(name):
            units[name] = unit_of(name)
        else:
            unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} registers lie in no known unit, {unknown[0]} first")
    return units


def tool_class(inst):
    master = inst.getMaster()
    kind = master.getType()
    if kind == "CORE_SPACER":
        return "filler"
    if kind in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
        return "taps"
    name = inst.getName()
    if name.startswith("spare_"):
        return "spare cells"
    if inst.getSourceType() == "TIMING" and name.startswith("hold"):
        return "hold buffers"
    if inst.getSourceType() == "TIMING" and not kind.startswith("CORE_TIE"):
        return "repair buffers"
    if SCAN_BUFFER.match(name):
        return "repair buffers"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return "clock tree"
    return None


# Logic cells lost their hierarchy when synthesis flattened the design. Each
# takes the unit of the nearest register or macro that it feeds, searched
# backwards level by level. Scan and clock pins are not followed.
def assign_logic(block, top, cells, seeds, units):
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    ported = set()
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        sources = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net.getBTerms():
            ported.update(iterm.getInst().getName() for iterm in net.getITerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getName() in units and iterm.getMTerm().getName() in ("SI", "SE"):
                continue
            drivers[inst.getName()].extend(sources)
            for source in sources:
                loads[source.getName()].append(inst)

    frontier = sorted(seeds, key=lambda inst: inst.getName())
    while frontier:
        following = []
        for inst in frontier:
            unit = units[inst.getName()]
            for driver in drivers[inst.getName()]:
                if driver.getName() not in units:
                    units[driver.getName()] = unit
                    following.append(driver)
        frontier = following

    # What feeds no register takes the unit of its loads or drivers. Cells
    # that only drive ports (constant outputs) belong to the top level.
    changed = True
    while changed:
        changed = False
        for inst in cells:
            if inst.getName() in units:
                continue
            votes = collections.Counter(
                units[other.getName()]
                for other in loads[inst.getName()] + drivers[inst.getName()]
                if other.getName() in units)
            if not votes and inst.getName() in ported:
                votes[top] += 1
            if votes:
                units[inst.getName()] = votes.most_common(1)[0][0]
                changed = True


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row].tobytes())

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(chunk(b"IEND", b""))


# Text is drawn from the polygons of KLayout's standard font, weighted by
# the area that each pixel covers. The font has capitals only, so names
# appear in upper case.
def draw_text(pixels, text, left, top, color, vertical=False):
    glyphs = kdb.TextGenerator.default_generator().text(text, 0.001)
    if vertical:
        glyphs = glyphs.transformed(kdb.Trans(kdb.Trans.R90))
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


def text_size(text):
    box = kdb.TextGenerator.default_generator().text(text, 0.001).bbox()
    step = int(700 / TEXT_HEIGHT)
    return box.width() // step + 2, box.height() // step + 2


def lighten(color, share):
    return tuple(int(value + (255 - value) * share) for value in color)


def main():
    database, registers, picture = sys.argv[-3:]
    if not os.path.isfile(database):
        fail(f"{database} not found")
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        fail(f"{database} holds no block")
    top = block.getName()

    # classes
    known = register_units(registers, top)
    units = {}
    classes = {}
    seeds = []
    cells = []
    macros = []
    unplaced = 0
    for inst in block.getInsts():
        name = inst.getName()
        if not inst.isPlaced():
            unplaced += 1
            continue
        if inst.getMaster().isBlock():
            macros.append(inst)
        kind = tool_class(inst)
        if kind:
            classes[name] = kind
        unit = known.get(name.replace("\\", "")) or unit_of(name)
        if unit:
            units[name] = unit
            seeds.append(inst)
        if kind not in ("filler", "taps"):
            cells.append(inst)
    if unplaced:
        fail(f"{unplaced} instances are not placed")
    absent = set(known) - {inst.getName().replace("\\", "") for inst in seeds}
    if absent:
        fail(f"{len(absent)} registers of {registers} are not in {database}, {sorted(absent)[0]} first")
    if not seeds:
        fail("no instance name carries a unit")
    if not macros:
        fail("no macro in the database")
    assign_logic(block, top, cells, seeds, units)

    counts = collections.Counter()
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            continue
        if name not in classes:
            classes[name] = units.get(name, "unassigned")
        counts[classes[name]] += 1
    tools = {kind for kind, _ in TOOL_CLASSES} | {"filler"}
    logic = sum(count for kind, count in counts.items() if kind not in tools)
    if counts["unassigned"] > MAX_UNASSIGNED_SHARE * (logic + counts["unassigned"]):
        fail(f"{counts['unassigned']} of {logic + counts['unassigned']} logic cells reach no register or macro")

    unit_names = sorted({unit for unit in units.values()})
    if len(unit_names) > len(UNIT_COLORS):
        fail(f"{len(unit_names)} units and only {len(UNIT_COLORS)} colors")
    palette = [("filler", FILLER_COLOR)] + TOOL_CLASSES
    palette += [(unit, UNIT_COLORS[index]) for index, unit in enumerate(unit_names)]
    class_index = {kind: index + 1 for index, (kind, _) in enumerate(palette)}

    # cells on a grid of subpixels
    die = block.getDieArea()
    scale = (WIDTH - 2 * MARGIN) / die.dx()
    die_width = int(round(die.dx() * scale))
    die_height = int(round(die.dy() * scale))
    fine = numpy.zeros((die_height * SUBPIXELS, die_width * SUBPIXELS), dtype=numpy.uint8)
    fine_scale = scale * SUBPIXELS

    def fine_box(box):
        left = int((box.xMin() - die.xMin()) * fine_scale)
        bottom = int((box.yMin() - die.yMin()) * fine_scale)
        right = max(left + 1, int(round((box.xMax() - die.xMin()) * fine_scale)))
        top_edge = max(bottom + 1, int(round((box.yMax() - die.yMin()) * fine_scale)))
        return left, bottom, right, top_edge

    for inst in block.getInsts():
        kind = classes.get(inst.getName())
        if kind is None or inst.getMaster().isBlock():
            continue
        left, bottom, right, top_edge = fine_box(inst.getBBox())
        fine[bottom:top_edge, left:right] = class_index[kind]

    # Each pixel shows the class that covers most of it, if cells other than
    # fillers cover a quarter of it, so sparse rows read lighter.
    blocks = fine.reshape(die_height, SUBPIXELS, die_width, SUBPIXELS)
    shares = numpy.stack([(blocks == index).sum(axis=(1, 3)) for index in range(len(palette) + 1)])
    subpixels = SUBPIXELS * SUBPIXELS
    filled = subpixels - shares[0]
    cell_share = filled - shares[class_index["filler"]]
    leading = shares[2:].argmax(axis=0) + 2
    colors = numpy.array([BACKGROUND] + [color for _, color in palette], dtype=numpy.float64)
    die_pixels = numpy.where((cell_share >= subpixels // 4)[..., None], colors[leading],
                             numpy.where((filled >= subpixels // 2)[..., None], FILLER_COLOR, BACKGROUND))
    die_pixels = die_pixels[::-1]

    # legend below the die
    legend = [(f"{unit}  {counts[unit]:,}", color) for unit, color in palette if unit in unit_names]
    legend += [(f"{kind}  {counts[kind]:,}", color) for kind, color in TOOL_CLASSES if counts[kind]]
    legend.append(("filler", FILLER_COLOR))
    legend.append(("macro (tint of its unit)", lighten((60, 60, 60), 0.7)))
    columns = 3
    row_pitch = TEXT_HEIGHT + 10
    legend_rows = (len(legend) + columns - 1) // columns
    height = MARGIN + die_height + MARGIN + legend_rows * row_pitch + MARGIN
    pixels = numpy.full((height, WIDTH, 3), BACKGROUND, dtype=numpy.float64)
    pixels[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = die_pixels

    def to_pixel(x, y):
        return (MARGIN + int(round((x - die.xMin()) * scale)),
                MARGIN + die_height - int(round((y - die.yMin()) * scale)))

    def rectangle(x1, y1, x2, y2, color, fill=True):
        left, top_row = to_pixel(x1, y2)
        right, bottom_row = to_pixel(x2, y1)
        if fill:
            pixels[top_row:bottom_row, left:right] = color
        else:
            pixels[top_row:bottom_row, left] = color
            pixels[top_row:bottom_row, right - 1] = color
            pixels[top_row, left:right] = color
            pixels[bottom_row - 1, left:right] = color

    # macros with a bar on the pin edge and their generate scope
    for inst in macros:
        box = inst.getBBox()
        unit = units.get(inst.getName())
        color = dict(palette).get(unit, (60, 60, 60))
        rectangle(box.xMin(), box.yMin(), box.xMax(), box.yMax(), lighten(color, 0.7))
        rectangle(box.xMin(), box.yMin(), box.xMax(), box.yMax(), OUTLINE, fill=False)
        bar = int(round(3 / scale))
        if inst.getOrient() in ("MY", "R180"):
            rectangle(box.xMax() - bar, box.yMin(), box.xMax(), box.yMax(), OUTLINE)
        else:
            rectangle(box.xMin(), box.yMin(), box.xMin() + bar, box.yMax(), OUTLINE)
        scopes = [part for part in inst.getName().replace("\\", "").split(".") if INDEX.search(part)]
        label = scopes[-1] if scopes else inst.getName()
        text_width, text_height = text_size(label)
        left, top_row = to_pixel(box.xMin(), box.yMax())
        right, bottom_row = to_pixel(box.xMax(), box.yMin())
        vertical = text_width > right - left - 8
        if vertical:
            text_width, text_height = text_height, text_width
        draw_text(pixels, label, (left + right - text_width) // 2,
                  (top_row + bottom_row - text_height) // 2, OUTLINE, vertical)

    # spare groups, ringed so that they show at this scale
    spare_groups = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            spare_groups[inst.getName().split("_")[1]].append(inst.getBBox())
    pad = int(round(4 / scale))
    for boxes in spare_groups.values():
        x1 = min(box.xMin() for box in boxes) - pad
        y1 = min(box.yMin() for box in boxes) - pad
        x2 = max(box.xMax() for box in boxes) + pad
        y2 = max(box.yMax() for box in boxes) + pad
        rectangle(x1, y1, x2, y2, SPARE_COLOR, fill=False)
        step = int(round(1 / scale))
        rectangle(x1 + step, y1 + step, x2 - step, y2 - step, SPARE_COLOR, fill=False)

    rectangle(die.xMin(), die.yMin(), die.xMax(), die.yMax(), OUTLINE, fill=False)

    column_width = (WIDTH - 2 * MARGIN) // columns
    for index, (label, color) in enumerate(legend):
        column = index // legend_rows
        row = index % legend_rows
        left = MARGIN + column * column_width
        top_row = MARGIN + die_height + MARGIN + row * row_pitch
        pixels[top_row + 2:top_row + 2 + TEXT_HEIGHT, left:left + TEXT_HEIGHT] = color
        pixels[top_row + 2:top_row + 2 + TEXT_HEIGHT, left] = OUTLINE
        pixels[top_row + 2:top_row + 2 + TEXT_HEIGHT, left + TEXT_HEIGHT - 1] = OUTLINE
        pixels[top_row + 2, left:left + TEXT_HEIGHT] = OUTLINE
        pixels[top_row + 1 + TEXT_HEIGHT, left:left + TEXT_HEIGHT] = OUTLINE
        draw_text(pixels, label, left + TEXT_HEIGHT + 6, top_row + 1, OUTLINE)

    os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
    write_png(picture, pixels.round().astype(numpy.uint8))
    size = os.path.getsize(picture)
    for kind, count in sorted(counts.items()):
        print(f"{kind:20} {count:7}")
    strays = sorted(name for name, kind in classes.items() if kind == "unassigned")
    if strays:
        print(f"unassigned: {' '.join(strays[:20])}")
    print(f"wrote {picture} ({WIDTH} x {height}, {size} bytes)")
    if size > MAX_BYTES:
        fail(f"{picture} has {size} bytes, more than {MAX_BYTES}")


main()
