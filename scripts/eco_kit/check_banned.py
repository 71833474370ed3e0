#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from def_reader import components


def verilog_instances(path):
    text = open(path, encoding="ascii").read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = []
    for statement in text.split(";"):
        match = re.match(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0",
                                      "supply1", "tri"):
            found.append((match[2], match[1]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ban-list", required=True)
    parser.add_argument("layouts", nargs="+", help="DEF or Verilog netlists")
    args = parser.parse_args()
    banned = set(open(args.ban_list, encoding="ascii").read().split())
    if not banned:
        print(f"banned cells: FAIL, {args.ban_list} is empty")
        return 1

    total = 0
    for path in args.layouts:
        instances = verilog_instances(path) if path.endswith((".v", ".v.gz")) else components(path)
        if not instances:
            print(f"banned cells: FAIL, no instance read from {path}")
            return 1
        hits = collections.Counter(master for _, master in instances if master in banned)
        for master, count in sorted(hits.items()):
            print(f"{path}: {count} {master}")
        for name, master in [(name, master) for name, master in instances if master in banned][:5]:
            print(f"{path}: instance {name} of {master}")
        print(f"{path}: {sum(hits.values())} banned of {len(instances)} instances")
        total += sum(hits.values())
    if total:
        print(f"banned cells: FAIL, {total} instances of banned cells")
        return 1
    print(f"banned cells: PASS, none of {len(banned)} banned cells is used")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"banned cells: FAIL, {error}")
        sys.exit(1)
