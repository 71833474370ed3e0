#!/usr/bin/env python3
"""Print a view folder's manifest.txt (name, bytes, SHA-256 a line, as make views-extras and
make views-eco write it) as an RST table for a release record.

usage: manifest_table.py MANIFEST [MANIFEST ...]
Each table is headed by the manifest's folder. A line that is not three fields fails the run."""
import os
import sys


def table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
                sys.exit(f"{path}:{number}: not 'name bytes sha256': {line.rstrip()}")
            rows.append((fields[0], f"{int(fields[1]):,}", fields[2]))
    if not rows:
        sys.exit(f"{path}: empty manifest")
    head = ("file", "bytes", "SHA-256")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(head[i].ljust(widths[i]) for i in range(3)).rstrip(), rule]
    out += ["  ".join(row[i].ljust(widths[i]) for i in range(3)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        folder = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path))))
        print(f"``build/{folder}/views``:\n")
        print(table(path))
        print()


if __name__ == "__main__":
    main()
