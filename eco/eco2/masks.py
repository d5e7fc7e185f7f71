"""Usage: openroad -python -exit eco/eco2/masks.py START_ODB ECO_ODB [--pads-only LAYER...]"""

import os
import pickle
import sys
import tempfile
import warnings
from collections import Counter

import odb


def fail(message):
    print(f"FAIL masks: {message}")
    sys.stdout.flush()
    os._exit(1)


def via_boxes(via, origin, boxes):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, "via"))


def origin_of(shape):
    point = shape.getViaXY()
    if isinstance(point, (list, tuple)):
        return point[0], point[1]
    return point.x(), point.y()


# A via counts as its boxes on the cut layer and on both metals, since each
# of them is drawn on its own mask.
def wire_boxes(wire, boxes):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                via_boxes(via, origin_of(shape), boxes)
            else:
                box = shape.getBox()
                boxes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "wire"))


def special_boxes(net, boxes):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                via_boxes(via, origin_of(box), boxes)
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "wire"))


def shapes_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        return None
    layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() in ("ROUTING", "CUT")]
    nets = {}
    for net in chip.getBlock().getNets():
        boxes = []
        if net.getWire() is not None:
            wire_boxes(net.getWire(), boxes)
        special = net.isSpecial() or net.getSigType() in ("POWER", "GROUND")
        special_boxes(net, boxes)
        nets[net.getName()] = (special, Counter(boxes))
    return layers, nets


# OpenDB aborts the process on a file that it cannot parse, so each
# database is read in a child process that hands its shapes back in a file.
# The two children run side by side.
def start_read(path):
    handle, dump = tempfile.mkstemp(suffix=".pickle")
    os.close(handle)
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        status = 2
        try:
            result = shapes_of(path)
            if result is not None:
                with open(dump, "wb") as stream:
                    pickle.dump(result, stream, protocol=pickle.HIGHEST_PROTOCOL)
                status = 0
        finally:
            os._exit(status)
    return path, child, dump


def finish_read(path, child, dump):
    _, status = os.waitpid(child, 0)
    result = None
    if status == 0:
        with open(dump, "rb") as stream:
            result = pickle.load(stream)
    os.remove(dump)
    if os.WIFEXITED(status) and os.WEXITSTATUS(status) == 2:
        return f"{path} holds no block"
    if status != 0:
        return f"{path} could not be read as an OpenDB database"
    return result


def main():
    warnings.filterwarnings("ignore", category=DeprecationWarning)
    arguments = sys.argv[1:]
    pads_only = []
    if "--pads-only" in arguments:
        index = arguments.index("--pads-only")
        pads_only = arguments[index + 1:]
        arguments = arguments[:index]
        if not pads_only:
            fail("--pads-only names no layer")
    if len(arguments) != 2:
        fail(__doc__)
    start_path, eco_path = arguments
    for path in (start_path, eco_path):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    reads = [start_read(path) for path in (start_path, eco_path)]
    results = [finish_read(*read) for read in reads]
    for result in results:
        if isinstance(result, str):
            fail(result)
    (start_layers, start), (eco_layers, eco) = results
    if start_layers != eco_layers:
        fail(f"the layers of {start_path} and {eco_path} differ")

    # differences net by net
    removed = Counter()
    added = Counter()
    via_removed = Counter()
    via_added = Counter()
    special_counts = Counter()
    changed = []
    for name in sorted(set(start) | set(eco)):
        special, before = start.get(name, (False, Counter()))
        special_after, after = eco.get(name, (special, Counter()))
        if before == after:
            continue
        lost = before - after
        gained = after - before
        net_removed = Counter(shape[0] for shape in lost.elements())
        net_added = Counter(shape[0] for shape in gained.elements())
        removed.update(net_removed)
        added.update(net_added)
        via_removed.update(shape[0] for shape in lost.elements() if shape[5] == "via")
        via_added.update(shape[0] for shape in gained.elements() if shape[5] == "via")
        kind = "special" if special or special_after else "signal"
        if kind == "special":
            special_counts["removed"] += sum(net_removed.values())
            special_counts["added"] += sum(net_added.values())
        if name not in start:
            state = "new"
        elif name not in eco:
            state = "deleted"
        else:
            state = "changed"
        changed.append((name, kind, state, net_removed, net_added))
    unknown = set(removed) | set(added)
    unknown -= set(start_layers)
    if unknown:
        fail(f"shapes on layers outside the routing and cut layers: {' '.join(sorted(unknown))}")

    start_count = sum(sum(shapes.values()) for _, shapes in start.values())
    eco_count = sum(sum(shapes.values()) for _, shapes in eco.values())
    print(f"masks: {start_path} ({len(start)} nets, {start_count} shapes) against {eco_path} ({len(eco)} nets, {eco_count} shapes)")
    print()
    print("| layer | removed | added | of which via removed | of which via added |")
    print("|---|---:|---:|---:|---:|")
    for layer in start_layers:
        print(f"| {layer} | {removed[layer]} | {added[layer]} | {via_removed[layer]} | {via_added[layer]} |")
    print(f"| total | {sum(removed.values())} | {sum(added.values())} | "
          f"{sum(via_removed.values())} | {sum(via_added.values())} |")
    print()

    print("| net | kind | state | removed | added | layers |")
    print("|---|---|---|---:|---:|---|")
    for name, kind, state, net_removed, net_added in changed:
        layers = " ".join(layer for layer in start_layers if net_removed[layer] or net_added[layer])
        print(f"| {name} | {kind} | {state} | {sum(net_removed.values())} | {sum(net_added.values())} | {layers} |")
    print()

    masks = [layer for layer in start_layers if removed[layer] or added[layer]]
    print(f"masks changed: {len(masks)} ({' '.join(masks) if masks else 'none'})")
    print(f"special net shapes: {special_counts['removed']} removed, {special_counts['added']} added")
    print(f"nets whose wires changed: {len(changed)} "
          f"({sum(1 for item in changed if item[1] == 'signal')} signal, {sum(1 for item in changed if item[1] == 'special')} special)")

    # layers on which only the pads of new or removed vias may change
    for layer in pads_only:
        if layer not in start_layers:
            fail(f"no layer {layer}")
        wires = removed[layer] - via_removed[layer] + added[layer] - via_added[layer]
        if wires:
            fail(f"{wires} shapes on {layer} that are not via pads changed")
        print(f"PASS {layer}: only via pads changed ({via_removed[layer]} removed, {via_added[layer]} added)")


main()
