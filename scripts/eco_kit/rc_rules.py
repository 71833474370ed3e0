import re

HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
LAYER_RC = re.compile(r"^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$")
# a table row holds spacing, coupling, fringe and resistance, but a RESOVER row holds three spacings and resistance
CAPACITANCE_COLUMNS = (1, 2)


def metal_layers(lef):
    # the rules number the routing layers from 1, bottom up
    layers, layer = [], None
    with open(lef, encoding="ascii") as handle:
        for line in handle:
            if match := re.match(r"^LAYER\s+(\S+)\s*$", line):
                layer = match[1]
            elif layer and re.match(r"^\s*TYPE\s+ROUTING\s*;", line) and layer not in layers:
                layers.append(layer)
            elif re.match(rf"^END\s+{re.escape(layer or '')}\s*$", line):
                layer = None
    if not layers:
        raise ValueError(f"{lef}: no routing layer")
    return layers


def rows(lines, layers):
    layer = kind = None
    expected = seen = None
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if match := re.match(r"^LayerCount (\d+)", line):
            count = int(match[1])
            if count != len(layers):
                raise ValueError(f"LayerCount {count}, but the technology LEF has {len(layers)} routing layers")
        if match := HEADER.match(line):
            index = int(match[1])
            if count is None or not 1 <= index <= count:
                raise ValueError(f"line {number}: metal {index} outside LayerCount {count}")
            layer, kind = layers[index - 1], match[2]
        elif fields[:2] == ["DIST", "count"]:
            if layer is None or expected is not None:
                raise ValueError(f"line {number}: a table outside a metal section")
            expected, seen = int(fields[2]), 0
        elif fields[:2] == ["END", "DIST"]:
            if expected != seen:
                raise ValueError(f"line {number}: {seen} rows where the table says {expected}")
            expected = None
        elif expected is not None:
            try:
                values = [float(field) for field in fields]
            except ValueError:
                values = []
            if len(values) != 4:
                raise ValueError(f"line {number}: not a row of four numbers: {line.strip()}")
            seen += 1
            yield line, layer, kind, values
            continue
        yield line, layer, kind, None
    if count is None or expected is not None:
        raise ValueError("no LayerCount, or a table without its END DIST")


def scale_rules(source, target, layers, scaled_layers, scale):
    done = 0
    with open(source, encoding="ascii") as lines, open(target, "w", encoding="ascii") as out:
        for line, layer, kind, values in rows(lines, layers):
            if values is None or kind == "RESOVER" or layer not in scaled_layers:
                out.write(line)
                continue
            fields = line.split()
            for column in CAPACITANCE_COLUMNS:
                if values[column] != 0:
                    fields[column] = f"{values[column] * scale:.9g}"
                    done += 1
            out.write(" ".join(fields) + "\n")
    if done == 0:
        raise ValueError(f"{source}: no capacitance found on {', '.join(scaled_layers)}")
    return done


def scale_set_rc(source, target, scaled_layers, scale):
    done = 0
    with open(source, encoding="ascii") as lines, open(target, "w", encoding="ascii") as out:
        for line in lines:
            layer_match, wire_match = LAYER_RC.match(line), WIRE_RC.match(line)
            if layer_match and layer_match[2] in scaled_layers:
                match = layer_match
            elif wire_match:
                match = wire_match
            else:
                out.write(line)
                continue
            out.write(f"{match[1]}{float(match[3]) * scale:.8E}{match[4]}\n")
            done += 1
    if done == 0:
        raise ValueError(f"{source}: no set_layer_rc capacitance on {', '.join(scaled_layers)}")
    return done


def set_rc_values(path):
    values = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            if match := LAYER_RC.match(line):
                values[match[2]] = float(match[3])
            elif match := WIRE_RC.match(line):
                values[f"wire {match[2]}"] = float(match[3])
    return values
