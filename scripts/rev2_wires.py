#!/usr/bin/env python3
"""Wiring of a metal-only patch in DEF.

  rev2_wires.py prune PATCHED.def NETS.txt OUT.def
      takes out of each touched net the branches that led to the pins it lost
  rev2_wires.py splice PRUNED.def ROUTED.def NETS.txt OUT.def
      takes the patch's nets, as routed in a session of their own, into the pruned layout

NETS.txt is written by the patch step: 'net NAME new|existing', 'pin NET INST PIN kept|gained|lost X0 Y0 X1 Y1 LAYERS'
and 'anchor NET INST PIN'. Every other line of the DEF is kept as it is.
"""
import re
import sys

CUT_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"), "VIA45": ("M4", "M5"),
              "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7"), "VIA78": ("M7", "M8"), "VIA89": ("M8", "M9")}


def read_nets(path):
    nets = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            nets[words[1]] = {"kind": words[2], "pins": [], "anchor": None}
        elif words[0] == "pin":
            name, inst, pin, role = words[1:5]
            box = tuple(int(value) for value in words[5:9]) + (tuple(words[9].split(",")),)
            nets[name]["pins"].append((inst, pin, role, box))
        elif words[0] == "anchor":
            nets[words[1]]["anchor"] = (words[2], words[3])
        else:
            raise SystemExit(f"{path}: unreadable line '{line.strip()}'")
    return nets


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if i > start and line.startswith("END " + name))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for i in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[i])
        if match and current is None:
            current = (match.group(1), i)
        if current is not None and lines[i].rstrip().endswith(";"):
            found[current[0]] = (current[1], i + 1)
            order.append(current[0])
            current = None
    return found, order


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def split_entry(text):
    """header (name, pins, properties) and the routing items of one net entry"""
    joined = " ".join(line.strip() for line in text)
    joined = joined.rstrip().rstrip(";").rstrip()
    match = re.search(r"\+ ROUTED ", joined)
    if not match:
        return joined, []
    header = joined[:match.start()].rstrip()
    items = [item.strip() for item in re.split(r"\s+NEW\s+", joined[match.end():]) if item.strip()]
    return header, items


def via_layers(vias, name):
    if name in CUT_LAYERS:
        return CUT_LAYERS[name]
    for prefix, layers in CUT_LAYERS.items():
        if name.startswith(prefix):
            return layers
    if name in vias:
        return vias[name]
    raise SystemExit(f"via {name} has no known layers")


def parse_item(item, vias):
    """one routing item as ('wire', layer, a, b), ('via', lower, upper, p) or ('rect', layer, p)"""
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", item)
    layer = tokens[0]
    parts = []
    last = None
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) not in (2, 3):
                raise SystemExit(f"unreadable point {token} in '{item}'")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                parts.append(("wire", layer, last, (x, y)))
            last = (x, y)
        elif token == "RECT":
            parts.append(("rect", layer, last))
            i += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            i += 1
        elif token in ("TAPER", "VIRTUAL"):
            raise SystemExit(f"'{token}' in a routing item is not handled: '{item}'")
        else:
            lower, upper = via_layers(vias, token)
            parts.append(("via", lower, upper, last))
            layer = upper if layer == lower else lower
        i += 1
    return parts


def on_pin(node, box):
    return node[0] in box[4] and box[0] <= node[1][0] <= box[2] and box[1] <= node[1][1] <= box[3]


def prune(items, vias, kept_boxes, lost_boxes):
    """the items left once every branch that ends on no kept pin is taken out"""
    if len(kept_boxes) < 2:
        return []
    parsed = [parse_item(item, vias) for item in items]
    points = {}
    for parts in parsed:
        for part in parts:
            if part[0] == "wire":
                points.setdefault(part[1], set()).update([part[2], part[3]])
            elif part[0] == "via":
                points.setdefault(part[1], set()).add(part[3])
                points.setdefault(part[2], set()).add(part[3])
            else:
                points.setdefault(part[1], set()).add(part[2])
    edges = []
    for index, parts in enumerate(parsed):
        for part in parts:
            if part[0] == "wire":
                layer, a, b = part[1:]
                on = sorted(p for p in points[layer] if min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
                            and min(a[1], b[1]) <= p[1] <= max(a[1], b[1]))
                for first, second in zip(on, on[1:]):
                    edges.append((index, (layer, first), (layer, second)))
            elif part[0] == "via":
                edges.append((index, (part[1], part[3]), (part[2], part[3])))
    degree = {}
    for _, first, second in edges:
        degree[first] = degree.get(first, 0) + 1
        degree[second] = degree.get(second, 0) + 1
    terminal = {node for node in degree if any(on_pin(node, box) for box in kept_boxes)}
    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        for number in sorted(alive):
            _, first, second = edges[number]
            for node in (first, second):
                if degree[node] == 1 and node not in terminal:
                    alive.discard(number)
                    degree[first] -= 1
                    degree[second] -= 1
                    changed = True
                    break
    for number in alive:
        for node in edges[number][1:]:
            if node not in terminal and any(on_pin(node, box) for box in lost_boxes):
                raise SystemExit(f"wiring still reaches a lost pin at {node}")
    left = []
    for index, item in enumerate(items):
        numbers = [n for n, edge in enumerate(edges) if edge[0] == index]
        living = [n for n in numbers if n in alive]
        if numbers and len(living) == len(numbers):
            left.append(item)
        elif living:
            for number in living:
                _, first, second = edges[number]
                if first[0] == second[0]:
                    left.append(f"{first[0]} ( {first[1][0]} {first[1][1]} ) ( {second[1][0]} {second[1][1]} )")
                else:
                    raise SystemExit(f"a via item was split: '{item}'")
        elif not numbers:
            # a patch stays with the wiring at its point
            layer, point = parsed[index][0][1], parsed[index][0][2]
            if degree.get((layer, point), 0) > 0:
                left.append(item)
    return left


def entry_text(header, items):
    lines = ["    " + header.strip()]
    for index, item in enumerate(items):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + item)
    lines[-1] += " ;"
    return lines


def read_vias(lines):
    start, end = section(lines, "VIAS")
    found, _ = entries(lines, start, end)
    layers = {}
    for name, (first, last) in found.items():
        text = " ".join(lines[first:last])
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if named:
            layers[name] = (named.group(1), named.group(3))
        else:
            metals = re.findall(r"\+ RECT (M\d)", text)
            if metals:
                layers[name] = (min(metals), max(metals))
    return layers


def main_prune(patched_path, nets_path, out_path):
    lines = open(patched_path).read().split("\n")
    nets = read_nets(nets_path)
    vias = read_vias(lines)
    start, end = section(lines, "NETS")
    found, _ = entries(lines, start, end)
    replacements = {}
    for name, net in nets.items():
        lost = [pin[3] for pin in net["pins"] if pin[2] == "lost"]
        if net["kind"] != "existing" or not lost:
            continue
        first, last = found[def_name(name)]
        header, items = split_entry(lines[first:last])
        kept = [pin[3] for pin in net["pins"] if pin[2] == "kept"]
        left = prune(items, vias, kept, lost)
        print(f"{name}: {len(items)} routing items, {len(items) - len(left)} taken out with {len(lost)} lost pins")
        replacements[first] = (last, entry_text(header, left))
    write(lines, replacements, out_path)


def write(lines, replacements, out_path, extra=None):
    out = []
    i = 0
    while i < len(lines):
        if extra and i in extra:
            out.extend(extra[i])
        if i in replacements:
            last, text = replacements[i]
            out.extend(text)
            i = last
            continue
        out.append(lines[i])
        i += 1
    open(out_path, "w").write("\n".join(out))


def main_splice(pruned_path, routed_path, nets_path, out_path):
    lines = open(pruned_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    nets = read_nets(nets_path)
    start, end = section(lines, "NETS")
    found, _ = entries(lines, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_found, _ = entries(routed, routed_start, routed_end)
    replacements = {}
    used_vias = set()
    for name, net in nets.items():
        key = def_name(name)
        # a net that only lost pins and was held in the routing session keeps its pruned wires
        lost_only = net["kind"] == "existing" and not any(pin[2] == "gained" for pin in net["pins"])
        if lost_only and key in found and (key not in routed_found or
                                           not split_entry(routed[routed_found[key][0]:routed_found[key][1]])[1]):
            continue
        if key not in routed_found or key not in found:
            raise SystemExit(f"net {name} is missing from the routed or the pruned DEF")
        header, items = split_entry(routed[routed_found[key][0]:routed_found[key][1]])
        pins = sum(1 for pin in net["pins"] if pin[2] != "lost")
        if pins > 1 and not items:
            raise SystemExit(f"net {name} has {pins} pins and no wire after routing")
        for item in items:
            used_vias.update(token for token in item.split()[1:] if re.match(r"^[A-Za-z]\w*$", token)
                             and token not in ("RECT", "MASK"))
        replacements[found[key][0]] = (found[key][1], entry_text(header, items))

    via_start, via_end = section(lines, "VIAS")
    known, _ = entries(lines, via_start, via_end)
    routed_via_start, routed_via_end = section(routed, "VIAS")
    generated, order = entries(routed, routed_via_start, routed_via_end)
    added = [name for name in order if name in used_vias and name not in known]
    extra = {via_end: [line for name in added for line in routed[generated[name][0]:generated[name][1]]]}
    count = int(re.match(r"VIAS (\d+)", lines[via_start]).group(1)) + len(added)
    replacements[via_start] = (via_start + 1, [f"VIAS {count} ;"])
    write(lines, replacements, out_path, extra)
    print(f"{len(nets)} nets spliced, {len(added)} generated vias added")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "prune":
        main_prune(*sys.argv[2:5])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        main_splice(*sys.argv[2:6])
    else:
        raise SystemExit(__doc__)
