# Macro view readers

import re
from collections import OrderedDict

MACROS = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28"]
CLOCKS = ["clk", "rclk", "wclk"]


def group_bits(pins):
    """Fold name[i] bits into buses: {name: (direction, width or 0)}."""
    buses = OrderedDict()
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in buses:
            buses[base] = [direction, set()]
        if buses[base][0] != direction:
            raise ValueError(f"{base}: bits disagree on direction")
        if index is not None:
            buses[base][1].add(index)
    folded = OrderedDict()
    for base, (direction, indices) in buses.items():
        if indices and indices != set(range(len(indices))):
            raise ValueError(f"{base}: bus bits are not 0 to {len(indices) - 1}")
        folded[base] = (direction, len(indices))
    return folded


def read_lef(path, macro):
    """Signal and supply pins of one macro in a LEF, with its size."""
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M).group(1)
    size = tuple(float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = []
    supplies = []
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin).group(1).lower()
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
        else:
            pins.append((name, direction))
    return size, group_bits(pins), supplies


def parse_groups(text):
    """Liberty text as nested (kind, name, attributes, children) groups."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        else:
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
    return root


def read_liberty(path):
    """Cell name and {pin: (direction, width or 0)} of a one-cell Liberty file."""
    library = parse_groups(open(path).read())[3][0]
    widths = {name: int(attributes["bit_width"])
              for kind, name, attributes, _ in library[3] if kind == "type"}
    cell = next(group for group in library[3] if group[0] == "cell")
    pins = OrderedDict()
    for kind, name, attributes, _ in cell[3]:
        if kind == "pin":
            pins[name] = (attributes["direction"], 0)
        elif kind == "bus":
            pins[name] = (attributes["direction"], widths[attributes["bus_type"]])
    return cell[1], pins


def read_model(path, module):
    """Port directions and widths of a Verilog module, ANSI or not."""
    text = re.sub(r"//.*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S).group(1)
    parameters = {}
    for name, value in re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*([^;,)]+)", body):
        parameters[name] = eval(value.strip(), {}, dict(parameters))
    ports = OrderedDict()
    declaration = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)"
    for direction, high, low, names in re.findall(declaration, body):
        width = 0
        if high:
            width = abs(eval(high, {}, parameters) - eval(low, {}, parameters)) + 1
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                ports[name] = (direction, width)
    return ports
