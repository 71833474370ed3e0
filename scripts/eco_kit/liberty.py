import gzip
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^"\s)]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
MAX_CAPACITANCE = re.compile(r'^\s*max_capacitance\s*:\s*([-+0-9.eE]+)')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STRING = re.compile(r'"[^"]*"')
COMMENT = re.compile(r'/\*.*?\*/')


def open_text(path, mode="rt"):
    if str(path).endswith(".gz"):
        return gzip.open(path, mode, compresslevel=6, encoding="ascii")
    return open(path, mode, encoding="ascii")


def braces(line, in_comment):
    if in_comment:
        end = line.find("*/")
        if end < 0:
            return 0, True
        line = line[end + 2:]
    line = COMMENT.sub("", STRING.sub("", line))
    start = line.find("/*")
    if start >= 0:
        line, in_comment = line[:start], True
    else:
        in_comment = False
    return line.count("{") - line.count("}"), in_comment


def walk(lines, cells):
    depth, in_comment = 0, False
    cell = pin = None
    cell_depth = pin_depth = -1
    for line in lines:
        opened = None
        if not in_comment:
            if match := CELL.match(line):
                cell, cell_depth = match[1], depth
                if cell in cells:
                    raise ValueError(f"cell {cell} is defined twice")
                cells[cell] = {"inputs": 0, "input_names": [], "outputs": {}, "functions": {}}
                opened = cell
            elif cell and depth == cell_depth + 1 and (match := PIN.match(line)):
                pin, pin_depth = match[1], depth
            elif pin and depth == pin_depth + 1 and (match := DIRECTION.match(line)):
                if match[1] == "input":
                    cells[cell]["inputs"] += 1
                    cells[cell]["input_names"].append(pin)
                elif match[1] == "output":
                    cells[cell]["outputs"].setdefault(pin, None)
            elif pin and depth == pin_depth + 1 and (match := MAX_CAPACITANCE.match(line)):
                cells[cell]["outputs"][pin] = float(match[1])
            elif pin and depth == pin_depth + 1 and (match := FUNCTION.match(line)):
                cells[cell]["functions"][pin] = match[1]
        change, in_comment = braces(line, in_comment)
        depth += change
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
        yield line, opened
    if depth != 0 or in_comment:
        raise ValueError(f"unbalanced groups at the end (depth {depth})")


def read_cells(path):
    cells = {}
    with open_text(path) as handle:
        for _ in walk(handle, cells):
            pass
    if not cells:
        raise ValueError(f"{path}: no cell found")
    return cells
