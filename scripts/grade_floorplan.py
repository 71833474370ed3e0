#!/usr/bin/env python3
import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts/eco_kit")
from def_reader import placements, sections  # noqa: E402


def die_box(header, path):
    words = header.get("DIEAREA", "").split()
    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
    if len(numbers) != 4:
        raise ValueError(f"{path}: DIEAREA is not one rectangle")
    return tuple(numbers)


def edge_of(point, box):
    x, y = point
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


def pin_point(ports):
    for shapes, place in ports:
        if place:
            return place[1], place[2]
    raise ValueError("pin without a placement")


def edge_orders(pins, box):
    orders = {"west": [], "east": [], "south": [], "north": []}
    for name, ports in pins.items():
        x, y = pin_point(ports)
        edge = edge_of((x, y), box)
        orders[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in orders.items()}


def compare_top(reference_path, grade_path, partition_master):
    faults = []
    reference_placed, reference_pins, reference_header = placements(reference_path)
    grade_placed, grade_pins, grade_header = placements(grade_path)

    if reference_header.get("UNITS") != grade_header.get("UNITS"):
        faults.append(f"units {reference_header.get('UNITS')} and {grade_header.get('UNITS')}")
    reference_box, grade_box = die_box(reference_header, reference_path), die_box(grade_header, grade_path)
    if reference_box != grade_box:
        faults.append(f"outline {reference_box} moved to {grade_box}")

    # pins
    if not reference_pins:
        faults.append(f"{reference_path} holds no pin")
    for name in sorted(set(reference_pins) | set(grade_pins)):
        if name not in grade_pins:
            faults.append(f"pin {name} is missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} is new")
        elif reference_pins[name] != grade_pins[name]:
            faults.append(f"pin {name} moved: {reference_pins[name]} to {grade_pins[name]}")
    reference_orders, grade_orders = edge_orders(reference_pins, reference_box), edge_orders(grade_pins, grade_box)
    for edge in reference_orders:
        if reference_orders[edge] != grade_orders[edge]:
            first = next((index for index, pair in enumerate(zip(reference_orders[edge], grade_orders[edge]))
                          if pair[0] != pair[1]), min(len(reference_orders[edge]), len(grade_orders[edge])))
            faults.append(f"order {edge} edge differs from position {first} "
                          f"({len(reference_orders[edge])} and {len(grade_orders[edge])} pins)")

    # partition instances
    reference_blocks = {name: where for name, where in reference_placed.items() if where[0] == partition_master}
    grade_blocks = {name: where for name, where in grade_placed.items() if where[0] == partition_master}
    if not reference_blocks:
        faults.append(f"{reference_path} holds no {partition_master} instance")
    for name in sorted(set(reference_blocks) | set(grade_blocks)):
        if reference_blocks.get(name) != grade_blocks.get(name):
            faults.append(f"instance {name} moved: {reference_blocks.get(name)} to {grade_blocks.get(name)}")
    counts = {edge: len(names) for edge, names in grade_orders.items()}
    return faults, counts, len(grade_blocks)


def compare_outline(reference_path, grade_path):
    _, reference_header = sections(reference_path, ())
    _, grade_header = sections(grade_path, ())
    reference_box, grade_box = die_box(reference_header, reference_path), die_box(grade_header, grade_path)
    if reference_box != grade_box:
        return [f"outline {reference_box} moved to {grade_box}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference_top")
    parser.add_argument("grade_top")
    parser.add_argument("--partition", nargs=2, metavar=("REFERENCE", "GRADE"))
    parser.add_argument("--partition-master", default="rge_partition")
    arguments = parser.parse_args()

    try:
        faults, counts, blocks = compare_top(arguments.reference_top, arguments.grade_top, arguments.partition_master)
        if arguments.partition:
            faults += [f"partition {fault}" for fault in compare_outline(*arguments.partition)]
    except (OSError, ValueError) as error:
        print(f"FAIL unreadable {error}")
        return 1

    for fault in faults:
        print(f"FAIL {fault}")
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f"; {blocks} partitions")
    print(f"grade floorplan: {'FAIL' if faults else 'PASS'} against {arguments.reference_top}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
