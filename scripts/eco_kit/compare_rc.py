#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import rc_rules

TOLERANCE = 1e-6


def read_rules(path, layers):
    with open(path, encoding="ascii") as lines:
        return list(rc_rules.rows(lines, layers))


def compare(args):
    kit = args.kit
    layers = rc_rules.metal_layers(kit / "lef/asap7_tech_1x_201209.lef")
    scaled = set(args.layers.split(","))
    faults = []

    def judge(where, layer, before, after):
        # the blended set_wire_rc values follow the scaled layers
        want = args.scale if layer in scaled or layer.startswith("wire ") else 1.0
        if before == 0 and after == 0:
            return
        if before == 0 or abs(after / before - want) > TOLERANCE:
            faults.append(f"{where}: {before:g} became {after:g}, where {want:g} times is due")

    # setRC
    old_rc, new_rc = rc_rules.set_rc_values(kit / "setRC.tcl"), rc_rules.set_rc_values(args.set_rc)
    if old_rc.keys() != new_rc.keys():
        faults.append(f"{args.set_rc}: capacitances for {sorted(new_rc)}, where the kit has {sorted(old_rc)}")
    for name in old_rc.keys() & new_rc.keys():
        judge(f"setRC {name}", name, old_rc[name], new_rc[name])
    old_lines = (kit / "setRC.tcl").read_text().splitlines()
    new_lines = Path(args.set_rc).read_text().splitlines()
    if len(old_lines) != len(new_lines) or any(
            a.split("-capacitance")[0] != b.split("-capacitance")[0] for a, b in zip(old_lines, new_lines)):
        faults.append(f"{args.set_rc}: lines differ from the kit's beyond their capacitance")

    # extraction rules
    old_rows, new_rows = read_rules(kit / "rcx_patterns.rules", layers), read_rules(args.rules, layers)
    totals = {layer: [0.0, 0.0, 0] for layer in layers}
    if len(old_rows) != len(new_rows):
        faults.append(f"{args.rules}: {len(new_rows)} lines, where the kit's rules have {len(old_rows)}")
    for number, (old, new) in enumerate(zip(old_rows, new_rows), 1):
        old_line, layer, kind, old_values = old
        new_line, new_layer, new_kind, new_values = new
        if (old_values is None) != (new_values is None) or (layer, kind) != (new_layer, new_kind):
            faults.append(f"rules line {number}: the table structure differs")
            continue
        if old_values is None:
            if old_line != new_line:
                faults.append(f"rules line {number}: {new_line.strip()!r} differs from the kit's")
            continue
        for column, (before, after) in enumerate(zip(old_values, new_values)):
            where = f"rules line {number} ({layer} {kind}, column {column})"
            if column in rc_rules.CAPACITANCE_COLUMNS and kind != "RESOVER":
                judge(where, layer, before, after)
                totals[layer][0] += before
                totals[layer][1] += after
                totals[layer][2] += 1
            elif before != after:
                faults.append(f"{where}: {before:g} became {after:g}, but it is no capacitance")

    print(f"{'layer':11} {'setRC kit':>11} {'setRC eco':>11} {'ratio':>7} {'rules kit':>12} {'rules eco':>12} "
          f"{'ratio':>7} {'entries':>7}")
    for layer in layers + ["wire signal", "wire clock"]:
        rc_old, rc_new = old_rc.get(layer), new_rc.get(layer)
        rc_text = f"{rc_old:11.5e} {rc_new:11.5e} {rc_new / rc_old:7.4f}" if rc_old else f"{'-':>11} {'-':>11} {'-':>7}"
        if layer.startswith("wire "):
            print(f"{layer:11} {rc_text}")
            continue
        before, after, count = totals[layer]
        rules_text = f"{before:12.6e} {after:12.6e} {after / before:7.4f}" if before else f"{'-':>12} {'-':>12} {'-':>7}"
        print(f"{layer:11} {rc_text} {rules_text} {count:7}")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"rc compare: FAIL, {len(faults)} differences")
        return 1
    print(f"rc compare: PASS, {', '.join(sorted(scaled))} scaled by {args.scale:g}, other layers unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7")
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--layers", default="M2,M3,M4,M5")
    parser.add_argument("--scale", type=float, default=1.12)
    args = parser.parse_args()
    try:
        return compare(args)
    except (OSError, ValueError) as error:
        print(f"rc compare: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
