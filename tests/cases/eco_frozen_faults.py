import re
import sys
from pathlib import Path

start, out, master = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
out.mkdir(parents=True, exist_ok=True)
lines = start.read_text().splitlines(keepends=True)
components = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
pins = lines.index(next(line for line in lines if line.startswith("PINS ")))


def shifted(number, dx):
    line = re.sub(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)", lambda match: f"{match[1]}{int(match[2]) + dx}", lines[number], 1)
    print(f"{start.name} line {number + 1}: {lines[number].strip()} -> {line.strip()}")
    return lines[:number] + [line] + lines[number + 1:]


# the first macro of the master, one placement site (54 nm) east
macro = next(number for number in range(components, pins)
             if re.match(rf"^\s*- \S+ {master} \+ (FIXED|PLACED) \(", lines[number]))
(out / "moved_macro.def").write_text("".join(shifted(macro, 54)))

# the first signal pin, one M4 track (36 nm) east
signal = next(number for number in range(pins, len(lines))
              if re.match(r"^\s*- ", lines[number]) and "USE SIGNAL" in lines[number])
place = next(number for number in range(signal, len(lines)) if re.search(r"\+ (FIXED|PLACED) \(", lines[number]))
(out / "moved_pin.def").write_text("".join(shifted(place, 36)))
