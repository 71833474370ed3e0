#!/usr/bin/env python3
"""Sign-off DRC windows that hold the wires and vias of a metal patch, and the draws that checked each.

usage: drc_windows.py START.def FINAL.def [--partition START.def FINAL.def] DRAW=FOLDER ...

The sign-off command splits the die into equal windows of about 10 um and checks a sample of them; each
window's clip (with its halo) is left as drc/windowN.gds in the run's folder. A window is named by its column
and row from the die's lower left corner. With --partition, the partition's patch is placed into every
partition instance of the top. A patch window that no draw checked is listed as unchecked, and the script
exits with 1.
"""
import glob
import math
import re
import sys

import klayout.db as db


def read_def(path):
    text = open(path).read()
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nNETS ")
    nets = {}
    for match in re.finditer(r"\n    - (\S+) (.*?);", text[start:text.index("\nEND NETS", start)], re.S):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        items = set()
        if routed >= 0:
            for item in re.split(r"\s+NEW\s+", body[routed + 8:]):
                item = " ".join(item.split())
                if item:
                    items.add(item)
        nets[match.group(1)] = items
    instances = {}
    for match in re.finditer(r"\n    - (\S+) rge_partition \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+) ;", text):
        instances[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return die, nets, instances


def item_box(item):
    """bounding box of one routing item from its points, with the offsets of a patch rectangle"""
    points = []
    last = None
    for token in re.findall(r"\(\s*[^)]*\)", item):
        values = token.strip("()").split()
        if len(values) == 4:
            dx0, dy0, dx1, dy1 = (int(value) for value in values)
            points += [(last[0] + dx0, last[1] + dy0), (last[0] + dx1, last[1] + dy1)]
            continue
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        points.append(last)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def changed_boxes(start_path, final_path):
    _, start, _ = read_def(start_path)
    die, final, instances = read_def(final_path)
    boxes = []
    for name in set(start) | set(final):
        for item in start.get(name, set()) ^ final.get(name, set()):
            boxes.append(item_box(item))
    return die, boxes, instances


def place(box, instance, size):
    """a partition box in the top's coordinates; FN mirrors about the partition's vertical centre line"""
    x, y, orientation = instance
    x0, y0, x1, y1 = box
    if orientation == "FN":
        x0, x1 = size[0] - x1, size[0] - x0
    elif orientation != "N":
        raise SystemExit(f"orientation {orientation} of a partition is not handled")
    return x0 + x, y0 + y, x1 + x, y1 + y


def windows(die, boxes):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / 10000), math.ceil(height / 10000)
    step_x, step_y = width / columns, height / rows
    found = set()
    for x0, y0, x1, y1 in boxes:
        for column in range(int(x0 // step_x), int(x1 // step_x) + 1):
            for row in range(int(y0 // step_y), int(y1 // step_y) + 1):
                found.add((min(column, columns - 1), min(row, rows - 1)))
    return found, (columns, rows, step_x, step_y)


def checked(folder, grid):
    """windows of one draw, each from the centre of the small shapes in its clip"""
    columns, rows, step_x, step_y = grid
    files = glob.glob(folder + "/window*.gds")
    if not files:
        raise SystemExit(f"no window clips in {folder}")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                shape_box = shape.bbox()
                if shape_box.width() < 3 / layout.dbu and shape_box.height() < 3 / layout.dbu:
                    box += shape_box
        centre = box.center()
        found.add((int(centre.x * layout.dbu * 1000 // step_x), int(centre.y * layout.dbu * 1000 // step_y)))
    return found


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    die, boxes, instances = changed_boxes(arguments[0], arguments[1])
    rest = arguments[2:]
    if rest[0] == "--partition":
        partition_die, partition_boxes, _ = changed_boxes(rest[1], rest[2])
        size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
        if not instances:
            raise SystemExit("the top holds no partition instance")
        for instance in instances.values():
            boxes += [place(box, instance, size) for box in partition_boxes]
        rest = rest[3:]
    patch, grid = windows(die, boxes)
    draws = {}
    for argument in rest:
        label, folder = argument.split("=", 1)
        draws[label] = checked(folder, grid)
    columns, rows, step_x, step_y = grid
    print(f"{len(patch)} of {columns * rows} windows ({step_x / 1000:.2f} x {step_y / 1000:.2f} um) hold patched "
          f"wires or vias, from {len(boxes)} changed routing items")
    unchecked = []
    for column, row in sorted(patch, key=lambda window: (window[1], window[0])):
        by = [label for label, found in draws.items() if (column, row) in found]
        if not by:
            unchecked.append((column, row))
        print(f"window {column},{row} at x {column * step_x / 1000:.1f} to {(column + 1) * step_x / 1000:.1f} um, "
              f"y {row * step_y / 1000:.1f} to {(row + 1) * step_y / 1000:.1f} um: "
              f"{', '.join(by) if by else 'unchecked'}")
    print(f"{len(patch) - len(unchecked)} checked, {len(unchecked)} unchecked")
    sys.exit(1 if unchecked else 0)


if __name__ == "__main__":
    main()
