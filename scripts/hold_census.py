#!/usr/bin/env python3
"""Hold census of one or more builds, from the files that flow/common/hold_census.tcl writes around each
hold repair (BUILD/hold_census/LABEL/: before.txt, paths_CORNER.json, added.tsv, after.txt).

For every repair: the endpoints under the flow's hold margin before it, by corner, mode and kind (scan data
input, functional data input, SRAM or partition input, output port), with their slack spread; the hold check
of those endpoints broken into its parts at each corner (launch and capture clock arrival, the pessimism
credit on the shared clock path, library hold time, uncertainty, data delay), the share of endpoints whose
clocks part below a clock gate or a leaf, and a cause for each endpoint; the worst paths of each kind; and
the cells that the repair added, by the kinds of endpoints that each drives, with the endpoints that took the
most cells. Times in ps.

usage: hold_census.py [--worst N] [--out FILE] BUILD [BUILD ...]
"""
import argparse
import collections
import json
import os
import re
import sys

KINDS = ("scan data input", "functional data input", "SRAM or partition input", "output port")
CAUSES = ("flow margin only", "clock skew", "SRAM or partition hold window", "port budget", "short path")


class CensusError(Exception):
    pass


def ps(value):
    return float(value) * 1e12


def endpoint_kind(check):
    pin = check["endpoint"]
    last = check["source_path"][-1]
    if "/" not in pin or last.get("instance", "") == "":
        return "output port"
    cell = last.get("cell", "")
    if re.match(r"^(SDF|DFF|DHL)", cell):
        return "scan data input" if pin.rsplit("/", 1)[1] == "SI" else "functional data input"
    return "SRAM or partition input"


def clock_stops(path):
    """Pins of a clock path, and the last clock gate and the last buffer before its end."""
    pins = [point["pin"] for point in path]
    gate = ""
    leaf = ""
    for point in path[:-1]:
        cell = point.get("cell", "")
        if cell.startswith("ICG"):
            gate = point.get("instance", "")
        if point.get("instance"):
            leaf = point["instance"]
    return pins, gate, leaf


def decompose(check):
    launch_path = check.get("source_clock_path") or []
    capture_path = check.get("target_clock_path") or []
    launch = ps(launch_path[-1]["arrival"]) if launch_path else 0.0
    capture = ps(capture_path[-1]["arrival"]) if capture_path else 0.0
    crpr = ps(check.get("crpr", 0.0))
    library = -ps(check.get("margin", 0.0))
    required = ps(check["required_time"])
    arrival = ps(check["data_arrival_time"])
    uncertainty = required - capture - crpr - library
    launch_pins, launch_gate, launch_leaf = clock_stops(launch_path)
    capture_pins, capture_gate, capture_leaf = clock_stops(capture_path)
    return {
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "kind": endpoint_kind(check),
        "clock": check.get("target_clock", ""),
        "launch": launch,
        "capture": capture,
        "crpr": crpr,
        "skew": capture - launch + crpr,
        "library": library,
        "uncertainty": uncertainty,
        "data": arrival - launch,
        "slack": ps(check["slack"]),
        "same_gate": launch_gate == capture_gate,
        "same_leaf": bool(launch_path) and bool(capture_path) and launch_leaf == capture_leaf,
        "gates": (launch_gate, capture_gate),
        "leaves": (launch_leaf, capture_leaf),
        "from_port": not launch_path,
    }


def cause(item):
    if item["slack"] >= 0:
        return "flow margin only"
    if item["kind"] == "output port":
        return "port budget"
    if item["kind"] == "SRAM or partition input" and item["library"] >= 25:
        return "SRAM or partition hold window"
    if item["skew"] > 0 and item["slack"] + item["skew"] >= 0:
        return "clock skew"
    return "short path"


def read_pairs(path):
    pairs = collections.OrderedDict()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("hold_ps", "setup_ps"):
                pairs[(words[0], words[1])] = float(words[2])
            else:
                pairs[words[0]] = " ".join(words[1:])
    return pairs


def read_added(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CensusError(f"{path}: unparsed line: {line.rstrip()}")
            name, master, reach = fields
            ends = [tuple(item.replace("\\", "").split(":", 1)) for item in reach.split()]
            cells.append((name, master, ends))
    return cells


REACH_KIND = {"scan": "scan data input", "data": "functional data input", "macro": "SRAM or partition input",
              "port": "output port", "logic": "logic"}


def mean(values):
    return sum(values) / len(values) if values else 0.0


def census(folder, label, worst):
    lines = []
    before = read_pairs(os.path.join(folder, "before.txt"))
    corners = [key[1] for key in before if isinstance(key, tuple) and key[0] == "hold_ps"]
    if not corners:
        raise CensusError(f"{folder}: before.txt names no corner")
    margin = float(before["margin_ps"])
    lines.append(f"{label}: mode {before['mode']}, margin {margin:g} ps, {before['instances']} instances before the repair")
    lines.append("  worst hold before: " + ", ".join(f"{c} {before[('hold_ps', c)]:.1f}" for c in corners))
    endpoints = {}
    for corner in corners:
        with open(os.path.join(folder, f"paths_{corner}.json")) as handle:
            text = handle.read()
        if not text.strip():
            checks = []
        else:
            try:
                checks = json.loads(text)["checks"]
            except (ValueError, KeyError) as error:
                raise CensusError(f"{folder}/paths_{corner}.json: {error}")
        items = [decompose(check) for check in checks]
        items = [item for item in items if item["slack"] < margin]
        endpoints[corner] = items
        deficit = sum(margin - item["slack"] for item in items)
        failing = sum(item["slack"] < 0 for item in items)
        lines.append(f"  {corner}: {len(items)} endpoints under the margin ({failing} under 0), deficit summed {deficit:.0f} ps")
        if not items:
            continue
        lines.append("    kind                      count  slack<0  launch  capture  crpr   skew  lib.hold  unc.  data  "
                     "slack  same gate  same leaf")
        for kind in KINDS:
            group = [item for item in items if item["kind"] == kind]
            if not group:
                continue
            lines.append("    %-24s %6d %7d %7.1f %8.1f %5.1f %6.1f %8.1f %5.1f %5.1f %6.1f %9.0f%% %9.0f%%" % (
                kind, len(group), sum(item["slack"] < 0 for item in group),
                mean([i["launch"] for i in group]), mean([i["capture"] for i in group]),
                mean([i["crpr"] for i in group]), mean([i["skew"] for i in group]),
                mean([i["library"] for i in group]), mean([i["uncertainty"] for i in group]),
                mean([i["data"] for i in group]), mean([i["slack"] for i in group]),
                100.0 * mean([i["same_gate"] for i in group]), 100.0 * mean([i["same_leaf"] for i in group])))
        causes = collections.Counter((item["kind"], cause(item)) for item in items)
        lines.append("    cause of each endpoint's deficit (first that applies: slack >= 0; port; SRAM or partition "
                     "hold >= 25 ps; skew alone explains it; else short path):")
        for kind in KINDS:
            row = [f"{name} {causes[(kind, name)]}" for name in CAUSES if causes[(kind, name)]]
            if row:
                lines.append(f"      {kind}: " + ", ".join(row))
        bins = collections.Counter(int((item["slack"] // 2) * 2) for item in items)
        lines.append("    slack spread: " + ", ".join(f"[{b},{b + 2}) {bins[b]}" for b in sorted(bins)))
        clocks = collections.Counter(item["clock"] for item in items)
        lines.append("    by capture clock: " + ", ".join(f"{name or 'none'} {count}" for name, count in sorted(clocks.items())))
    # worst paths of each kind at the corner with most endpoints
    corner = max(corners, key=lambda c: len(endpoints[c]))
    if endpoints[corner]:
        lines.append(f"  worst paths at {corner} (launch, capture, pessimism credit, library hold, uncertainty, data delay):")
        for kind in KINDS:
            group = sorted((i for i in endpoints[corner] if i["kind"] == kind), key=lambda i: i["slack"])
            for item in group[:worst]:
                lines.append(f"    {kind}: {item['startpoint']} -> {item['endpoint']}")
                lines.append("      slack %.1f = data %.1f - (capture %.1f - launch %.1f %+.1f credit + hold %.1f + unc. %.1f);"
                             " gates %s / %s, leaves %s / %s" % (
                                 item["slack"], item["data"], item["capture"], item["launch"], item["crpr"],
                                 item["library"], item["uncertainty"], item["gates"][0] or "-", item["gates"][1] or "-",
                                 item["leaves"][0] or "-", item["leaves"][1] or "-"))
    added_path = os.path.join(folder, "added.tsv")
    if os.path.exists(added_path):
        after = read_pairs(os.path.join(folder, "after.txt"))
        cells = read_added(added_path)
        lines.append(f"  the repair added {len(cells)} cells; after it: instances {after['instances']}, hold "
                     + ", ".join(f"{c} {after[('hold_ps', c)]:.1f}" for c in corners)
                     + ", setup " + ", ".join(f"{c} {after[('setup_ps', c)]:.1f}" for c in corners))
        masters = collections.Counter(master for _, master, _ in cells)
        lines.append("    masters: " + ", ".join(f"{m} {n}" for m, n in masters.most_common()))
        kinds = collections.Counter(" and ".join(sorted({REACH_KIND[k] for k, _ in ends})) or "no endpoint"
                                    for _, _, ends in cells)
        lines.append("    by the endpoints they drive:")
        for name, count in kinds.most_common():
            lines.append(f"      {count:6d}  {name}")
        per_end = collections.Counter()
        for _, _, ends in cells:
            for kind, pin in ends:
                if kind != "logic":
                    per_end[(REACH_KIND[kind], pin)] += 1
        under = {item["endpoint"] for c in corners for item in endpoints[c]}
        reached = set(pin for _, pin in per_end)
        lines.append(f"    endpoints behind an added cell: {len(reached)}, of which {len(reached & under)} were under the "
                     f"margin at some corner before the repair ({len(under)} were)")
        spread = collections.Counter(min(n, 10) for n in per_end.values())
        lines.append("    added cells in front of each endpoint: " + ", ".join(
            f"{'>=10' if n == 10 else n}: {spread[n]}" for n in sorted(spread)))
        buses = collections.Counter()
        for (kind, pin), count in per_end.items():
            if kind == "output port":
                buses[re.sub(r"\[\d+\]$", "", pin)] += count
        if buses:
            lines.append("    cells in front of output ports, by bus: " + ", ".join(f"{b} {n}" for b, n in buses.most_common()))
        lines.append("    endpoints with the most added cells in front:")
        for (kind, pin), count in per_end.most_common(worst):
            lines.append(f"      {count:4d}  {pin} ({kind})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("builds", nargs="+")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []
    try:
        for build in args.builds:
            root = os.path.join(build, "hold_census")
            if not os.path.isdir(root):
                raise CensusError(f"{build}: no hold census")
            labels = sorted((name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name))), key=lambda n: (n.split("_")[0] != "cts", n.split("_")[0] != "route", n))
            if not labels:
                raise CensusError(f"{root}: empty")
            lines.append(f"== {build}")
            for label in labels:
                lines.extend(census(os.path.join(root, label), label, args.worst))
    except (CensusError, OSError, KeyError, ValueError) as error:
        print(f"hold census: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
