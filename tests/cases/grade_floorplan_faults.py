#!/usr/bin/env python3
import os
import re
import sys

source, folder, master = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)
with open(source, encoding="ascii") as handle:
    lines = handle.readlines()


def shifted(line, distance):
    return re.sub(r"(PLACED|FIXED) \( (-?\d+) ", lambda match: f"{match[1]} ( {int(match[2]) + distance} ", line, count=1)


# the first placed signal pin moves by one track, and the first partition instance by one site
pin_lines = [index for index, line in enumerate(lines) if re.match(r"\s+\+ (PLACED|FIXED) \(", line)]
pins_start = next((index for index, line in enumerate(lines) if line.startswith("PINS ")), len(lines))


def signal_pin(index):
    head = next(back for back in range(index, -1, -1) if lines[back].lstrip().startswith("- "))
    return "SPECIAL" not in lines[head]


in_pins = [index for index in pin_lines if index > pins_start and signal_pin(index)]
block_lines = [index for index, line in enumerate(lines) if re.match(rf"\s*- \S+ {master}\b", line)]
if not in_pins or not block_lines:
    sys.exit(f"{source}: no pin or no {master} instance to move")

for name, index, distance in (("moved_pin", in_pins[0], 144), ("moved_partition", block_lines[0], 54)):
    copy = list(lines)
    probe = index
    while "PLACED" not in copy[probe] and "FIXED" not in copy[probe]:
        probe += 1
    copy[probe] = shifted(copy[probe], distance)
    with open(os.path.join(folder, name + ".def"), "w", encoding="ascii") as handle:
        handle.writelines(copy)
