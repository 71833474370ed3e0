#!/usr/bin/env python3
import argparse
import re
import sys

from def_reader import placements

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def macros(placed):
    return {name: where for name, where in placed.items() if not STANDARD_CELL.search(where[0])}


def compare(start_path, eco_path):
    start_placed, start_pins, start_header = placements(start_path)
    eco_placed, eco_pins, eco_header = placements(eco_path)
    faults = []
    if start_header.get("UNITS") != eco_header.get("UNITS"):
        faults.append(f"units differ: {start_header.get('UNITS')} and {eco_header.get('UNITS')}")

    # macros and hardened blocks
    start_macros, eco_macros = macros(start_placed), macros(eco_placed)
    if not start_macros:
        faults.append(f"{start_path} holds no macro")
    for name in sorted(start_macros.keys() - eco_macros.keys()):
        faults.append(f"macro {name} ({start_macros[name][0]}) is gone")
    for name in sorted(eco_macros.keys() - start_macros.keys()):
        faults.append(f"macro {name} ({eco_macros[name][0]}) is new")
    for name in sorted(start_macros.keys() & eco_macros.keys()):
        before, after = start_macros[name], eco_macros[name]
        if (before[0], *before[2:]) != (after[0], *after[2:]):
            faults.append(f"macro {name}: {' '.join(map(str, before))} became {' '.join(map(str, after))}")

    # pins
    if not start_pins:
        faults.append(f"{start_path} holds no pin")
    for name in sorted(start_pins.keys() ^ eco_pins.keys()):
        faults.append(f"pin {name} is only in {start_path if name in start_pins else eco_path}")
    for name in sorted(start_pins.keys() & eco_pins.keys()):
        if start_pins[name] != eco_pins[name]:
            faults.append(f"pin {name}: {start_pins[name]} became {eco_pins[name]}")

    print(f"{len(start_macros)} macros and {len(start_pins)} pins in {start_path}, "
          f"{len(eco_macros)} and {len(eco_pins)} in {eco_path}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    args = parser.parse_args()
    try:
        faults = compare(args.start, args.eco)
    except (OSError, ValueError, IndexError) as error:
        print(f"frozen macros: FAIL, {error}")
        return 1
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"frozen macros: FAIL, {len(faults)} differences")
        return 1
    print("frozen macros: PASS, every macro's master, place and orientation and every pin shape unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
