import re


def sections(path, names):
    found, header = {}, {}
    current = None
    with open(path, encoding="ascii") as handle:
        for line in handle:
            if current is None:
                words = line.split()
                if words and words[0] in names:
                    current, text = words[0], []
                elif words and words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = " ".join(words)
                continue
            if line.split()[:2] == ["END", current]:
                found[current] = [statement.split() for statement in "".join(text).split(";") if statement.strip()]
                current = None
                continue
            text.append(line)
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    return found, header


def components(path):
    found, _ = sections(path, ("COMPONENTS",))
    if "COMPONENTS" not in found:
        raise ValueError(f"{path}: no COMPONENTS section")
    return [(tokens[1], tokens[2]) for tokens in found["COMPONENTS"] if tokens[0] == "-"]


def placements(path):
    found, header = sections(path, ("COMPONENTS", "PINS"))
    if "COMPONENTS" not in found or "PINS" not in found:
        raise ValueError(f"{path}: a COMPONENTS or PINS section is missing")
    placed = {}
    for tokens in found["COMPONENTS"]:
        status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
        where = (tokens[status], int(tokens[status + 2]), int(tokens[status + 3]), tokens[status + 5]) if status else \
            ("UNPLACED", None, None, None)
        placed[tokens[1]] = (tokens[2], *where)
    return placed, pins(found["PINS"]), header


def pins(statements):
    found = {}
    for tokens in statements:
        if tokens[0] != "-":
            continue
        ports, shapes, place = [], [], None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT" and (shapes or place):
                ports.append((tuple(sorted(shapes)), place))
                shapes, place = [], None
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                rectangle = tokens[index:index + 8]
                if [rectangle[position] for position in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                    raise ValueError(f"pin {tokens[1]}: unreadable LAYER shape {' '.join(rectangle)}")
                shapes.append((layer, *(int(rectangle[position]) for position in (1, 2, 5, 6))))
                index += 8
                continue
            elif token == "POLYGON":
                raise ValueError(f"pin {tokens[1]}: polygon shapes are not read")
            elif token in ("PLACED", "FIXED", "COVER"):
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        ports.append((tuple(sorted(shapes)), place))
        found[tokens[1]] = sorted(ports, key=repr)
    return found
