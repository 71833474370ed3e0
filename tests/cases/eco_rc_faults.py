import re
import sys
from pathlib import Path

derived, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
rules = (derived / "rcx_eco.rules").read_text().splitlines(keepends=True)
set_rc = (derived / "setRC_eco.tcl").read_text()


def first_row(header):
    start = rules.index(header + "\n")
    return next(number for number in range(start, len(rules)) if re.match(r"^[0-9.]+ [1-9]", rules[number]))


def with_row(number, column, scale):
    fields = rules[number].split()
    fields[column] = f"{float(fields[column]) * scale:.9g}"
    return rules[:number] + [" ".join(fields) + "\n"] + rules[number + 1:]


# an M6 coupling scaled, which must stay as the kit has it
(out / "m6_scaled.rules").write_text("".join(with_row(first_row("Metal 6 OVER 5"), 1, 1.12)))

# one M3 fringe entry left at the kit's value
(out / "m3_unscaled.rules").write_text("".join(with_row(first_row("Metal 3 UNDER 4"), 2, 1 / 1.12)))

# an M4 resistance changed along with the capacitance
(out / "m4_resistance.rules").write_text("".join(with_row(first_row("Metal 4 OVER 3"), 3, 1.12)))

# rules cut off inside a table
(out / "truncated.rules").write_text("".join(rules[:len(rules) // 2]))

# the M5 layer capacitance left unscaled in setRC
(out / "m5_unscaled.tcl").write_text(re.sub(r"(-layer M5 .*-capacitance )\S+", r"\g<1>1.71593E-01", set_rc))
