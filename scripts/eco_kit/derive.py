#!/usr/bin/env python3
import argparse
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import liberty
import rc_rules

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib",
          "SIMPLE": "211120.lib.gz"}
CORNERS = ("SS", "TT", "FF")
MIN_GATE_INPUTS = 5
WEAK_FLAVOUR = "SL"
CAP_SCALE = 1.12
SCALED_LAYERS = ("M2", "M3", "M4", "M5")


def lib_name(group, flavour, corner):
    return f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_{GROUPS[group]}"


# a buffer or inverter by its liberty function: one input, one output of function A or !A
def single_input_kind(cell):
    if cell["inputs"] != 1 or len(cell["outputs"]) != 1:
        return None
    output = next(iter(cell["outputs"]))
    function = cell["functions"].get(output, "").replace(" ", "")
    if cell["outputs"][output] is None:
        raise ValueError(f"output {output} without max_capacitance")
    cell["output"], cell["function"] = output, function
    name = cell["input_names"][0]
    if function in (name, f"({name})"):
        return "buffer"
    if function in (f"!{name}", f"(!{name})", f"!({name})", f"{name}'"):
        return "inverter"
    return None


# ban list, from the typical Liberty of each flavour
def find_banned(lib_dir):
    banned = {}
    for flavour in FLAVOURS:
        cells = {}
        for group in GROUPS:
            cells.update(liberty.read_cells(lib_dir / lib_name(group, flavour, "TT")))
        for name, cell in cells.items():
            if re.match(r"^(AOI|OAI)", name) and cell["inputs"] >= MIN_GATE_INPUTS:
                banned[name] = f"{cell['inputs']} inputs"
        if flavour != WEAK_FLAVOUR:
            continue
        for family in ("buffer", "inverter"):
            members = {name: cell for name, cell in cells.items() if single_input_kind(cell) == family}
            if not members:
                raise ValueError(f"no SLVT {family} found by function")
            # drive is the output's max_capacitance; the delay cells (HB) are buffers of the least drive
            weakest = min(cell["outputs"][cell["output"]] for cell in members.values())
            for name, cell in members.items():
                if cell["outputs"][cell["output"]] == weakest:
                    banned[name] = f"weakest SLVT {family} (function {cell['function']}, max_capacitance {weakest:g} fF)"
    return banned


def patterns(banned):
    # one pattern for a gate banned in every flavour
    bases = {}
    for name in banned:
        base, flavour = re.match(r"^(.*_ASAP7_75t_)(\w+)$", name).groups()
        bases.setdefault(base, set()).add(flavour)
    found = []
    for base, flavours in sorted(bases.items()):
        if flavours == set(FLAVOURS):
            found.append(base + "*")
        else:
            found += sorted(base + flavour for flavour in flavours)
    return found


# liberty with dont_use on the banned cells
def mark_dont_use(source, target, banned):
    cells, marked = {}, []
    with liberty.open_text(source) as lines, liberty.open_text(target, "wt") as out:
        for line, opened in liberty.walk(lines, cells):
            out.write(line)
            if opened in banned:
                indent = re.match(r"^\s*", line)[0]
                out.write(f"{indent}  dont_use : true;\n")
                marked.append(opened)
    for name in marked:
        if name.startswith(("AOI", "OAI")) and cells[name]["inputs"] < MIN_GATE_INPUTS:
            raise ValueError(f"{source}: {name} has {cells[name]['inputs']} inputs here")
    return target.name, sorted(marked), sorted(set(banned) & set(cells))


def derive_liberty(lib_dir, out_dir, banned, jobs):
    out_dir.mkdir(parents=True, exist_ok=True)
    work = []
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for flavour in FLAVOURS:
            for corner in CORNERS:
                for group in GROUPS:
                    name = lib_name(group, flavour, corner)
                    work.append(pool.submit(mark_dont_use, lib_dir / name, out_dir / name, banned))
        results = [job.result() for job in work]
    total = 0
    for name, marked, expected in results:
        if marked != expected:
            raise ValueError(f"{name}: marked {len(marked)} cells, but it holds {len(expected)} banned ones")
        total += len(marked)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    lib_dir = args.kit / "lib/NLDM"
    args.out.mkdir(parents=True, exist_ok=True)

    banned = find_banned(lib_dir)
    (args.out / "ban_list.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    (args.out / "dont_use.txt").write_text("".join(f"{pattern}\n" for pattern in patterns(banned)))
    for name in sorted(banned):
        print(f"banned {name:28} {banned[name]}")
    print(f"banned cells: {len(banned)}")

    marked = derive_liberty(lib_dir, args.out / "lib/NLDM", banned, args.jobs)
    print(f"liberty: {len(FLAVOURS) * len(CORNERS) * len(GROUPS)} files, {marked} cell groups marked dont_use")

    layers = rc_rules.metal_layers(args.kit / "lef/asap7_tech_1x_201209.lef")
    scaled = rc_rules.scale_set_rc(args.kit / "setRC.tcl", args.out / "setRC_eco.tcl", SCALED_LAYERS, CAP_SCALE)
    print(f"setRC_eco.tcl: {scaled} capacitances scaled by {CAP_SCALE}")
    scaled = rc_rules.scale_rules(args.kit / "rcx_patterns.rules", args.out / "rcx_eco.rules", layers,
                                  SCALED_LAYERS, CAP_SCALE)
    print(f"rcx_eco.rules: {scaled} capacitances scaled by {CAP_SCALE}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"derive: {error}")
