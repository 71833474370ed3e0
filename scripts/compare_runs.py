#!/usr/bin/env python3
"""Before-and-after table of two sign-off runs of one configuration, from the command's
report.json of each, for the run records.

usage: compare_runs.py BEFORE/report.json AFTER/report.json [LABEL_BEFORE LABEL_AFTER]
A figure that either report lacks fails the run; nothing is left out silently."""
import json
import sys

# figure, label, scale, format
ROWS = [
    ("verdict", "verdict", None, None),
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", 1, "{:,.1f}"),
    ("utilisation_pct", "utilization (%)", 1, "{:.2f}"),
    ("setup_slack_func_SS_ns", "setup, func, SS (ps)", 1000, "{:+.1f}"),
    ("setup_slack_func_TT_ns", "setup, func, TT (ps)", 1000, "{:+.1f}"),
    ("setup_slack_func_FF_ns", "setup, func, FF (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_SS_ns", "hold, func, SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_TT_ns", "hold, func, TT (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold, func, FF (ps)", 1000, "{:+.1f}"),
    ("setup_slack_shift_SS_ns", "setup, shift, SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_shift_FF_ns", "hold, shift, FF (ps)", 1000, "{:+.1f}"),
    ("clock_latency_ns", "clock insertion (ps)", 1000, "{:.1f}"),
    ("clock_skew_ns", "clock skew (ps)", 1000, "{:.1f}"),
    ("power_mw", "power, TT (mW)", 1, "{:.2f}"),
    ("clock_power_mw", "clock power, TT (mW)", 1, "{:.3f}"),
    ("ir_drop_pct", "static IR drop, command (%)", 1, "{:.2f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
]


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = dict(report["figures"])
    figures["verdict"] = "SIGNOFF " + report["verdict"]
    return report["name"], figures


def cell(figures, key, scale, fmt, path):
    if key not in figures:
        sys.exit(f"{path}: no figure {key}")
    value = figures[key]
    return value if scale is None else fmt.format(value * scale)


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    before_path, after_path = sys.argv[1:3]
    labels = sys.argv[3:5] if len(sys.argv) == 5 else ["before", "after"]
    name_before, before = load(before_path)
    name_after, after = load(after_path)
    if name_before != name_after:
        sys.exit(f"configurations differ: {name_before} and {name_after}")
    rows = []
    for key, label, scale, fmt in ROWS:
        first = cell(before, key, scale, fmt, before_path)
        second = cell(after, key, scale, fmt, after_path)
        change = ""
        if scale is not None:
            delta = (after[key] - before[key]) * scale
            change = fmt.replace(":", ":+", 1).replace("++", "+").format(delta) if fmt else ""
        rows.append((label, first, second, change))
    head = ("figure", labels[0], labels[1], "change")
    widths = [max(len(head[i]), *(len(str(row[i])) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(f"{name_after}:\n")
    print(rule)
    print("  ".join(str(head[i]).ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
