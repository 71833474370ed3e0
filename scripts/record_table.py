#!/usr/bin/env python3
"""Before-and-after table of one configuration for the run records: the before column is read from a
table of an earlier run record (the simple table under the line ``NAME``:, by its column heading), the
after column from the command's report.json of the new run. The rows are those of compare_runs.py, with
the leakage power after them. A row that the earlier table lacks reads "not in the record" in its column;
a figure that the report lacks, or a row of the earlier table that cannot be read, fails the run.

usage: record_table.py RECORD.rst COLUMN REPORT.json LABEL_AFTER [BEFORE_NAME]
"""
import json
import re
import sys

from compare_runs import ROWS

EXTRA = [("leakage_power_mw", "leakage power, TT (mW)", 1, "{:.3f}")]


def spans(rule):
    return [(m.start(), m.end()) for m in re.finditer(r"=+", rule)]


def read_record(path, name, column):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = lines.index(f"``{name}``:")
    except ValueError:
        sys.exit(f"{path}: no table under ``{name}``:")
    rules = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip() or "x")]
    if len(rules) < 3:
        sys.exit(f"{path}: the table of {name} is not a simple table")
    cols = spans(lines[rules[0]])

    def fields(line):
        out = []
        for index, (begin, end) in enumerate(cols):
            stop = cols[index + 1][0] if index + 1 < len(cols) else len(line)
            out.append(line[begin:stop].strip())
        return out

    heads = fields(lines[rules[0] + 1])
    if column not in heads:
        sys.exit(f"{path}: the table of {name} has no column {column!r} (columns: {heads})")
    at = heads.index(column)
    values = {}
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        row = fields(line)
        values[row[0]] = row[at]
    return values


def number(text, path, label):
    cleaned = text.replace(",", "").replace("+", "")
    try:
        return float(cleaned)
    except ValueError:
        sys.exit(f"{path}: row {label!r} reads {text!r}, not a number")


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    record, column, report_path, label_after = sys.argv[1:5]
    with open(report_path) as handle:
        report = json.load(handle)
    name = report["name"]
    after = dict(report["figures"])
    after["verdict"] = "SIGNOFF " + report["verdict"]
    # a design patched from another takes its before column from that design's table
    before = read_record(record, sys.argv[5] if len(sys.argv) == 6 else name, column)
    rows = []
    for key, label, scale, fmt in ROWS + EXTRA:
        if key not in after:
            sys.exit(f"{report_path}: no figure {key}")
        second = after[key] if scale is None else fmt.format(after[key] * scale)
        if label not in before:
            rows.append((label, "not in the record", second, ""))
            continue
        first = before[label]
        change = ""
        if scale is not None:
            delta = after[key] * scale - number(first, record, label)
            change = fmt.replace(":", ":+", 1).replace("++", "+").format(delta)
        rows.append((label, first, second, change))
    head = ("figure", column, label_after, "change")
    widths = [max(len(head[i]), *(len(str(row[i])) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(f"``{name}``:\n")
    print(rule)
    print("  ".join(str(head[i]).ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(4)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
