#!/usr/bin/env python3
# Logic patch between a released and a patched netlist

import argparse
import fnmatch
import gzip
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

import numpy


# Liberty

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def groups(text, kind):
    """Yield (name, body) of every top-level group of a kind in text."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_cells(paths):
    """Pins, functions and state of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        for name, body in groups(text, "cell"):
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                pins[pin] = {"direction": attribute(pin_body, "direction"),
                             "function": attribute(pin_body, "function"),
                             "clock": attribute(pin_body, "clock") == "true"}
            for bus, bus_body in groups(body, "bus"):
                for pin, pin_body in groups(bus_body, "pin"):
                    pins[pin] = {"direction": attribute(pin_body, "direction") or attribute(bus_body, "direction"),
                                 "function": None, "clock": False}
            state = None
            for kind in ("ff", "latch"):
                for names, state_body in groups(body, kind):
                    first, second = [part.strip() for part in names.split(",")]
                    state = {"kind": kind, "names": (first, second),
                             "next": attribute(state_body, "next_state") or attribute(state_body, "data_in"),
                             "clock": attribute(state_body, "clocked_on") or attribute(state_body, "enable")}
            cells[name] = {"pins": pins, "state": state}
    return cells


# Boolean expressions of Liberty, as Python over numpy words

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!()*&+|^']|1|0)")


def to_python(expression):
    """Translate a Liberty function into a Python expression over names."""
    out = []
    names = []
    position = 0
    previous = None
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise ValueError(f"cannot read function {expression!r}")
        token = match.group(1)
        position = match.end()
        operand_start = token not in ("*", "&", "+", "|", "^", ")", "'")
        if previous is not None and operand_start and previous not in ("*", "&", "+", "|", "^", "(", "!"):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "1":
            out.append("ONE")
        elif token == "0":
            out.append("ZERO")
        else:
            out.append(f"v[{token!r}]")
            names.append(token)
        previous = token
    return " ".join(out), names


def to_smt(expression, value):
    """Translate a Liberty function into SMT-LIB, with value(name) for each operand."""
    python, names = to_python(expression)
    tokens = re.findall(r"v\['[^']*'\]|ONE|ZERO|[~&|^()]", python)
    position = 0

    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            left = f"(or {left} {parse_xor()})"
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = f"(xor {left} {parse_and()})"
        return left

    def parse_and():
        nonlocal position
        left = parse_not()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            left = f"(and {left} {parse_not()})"
        return left

    def parse_not():
        nonlocal position
        token = tokens[position]
        if token == "~":
            position += 1
            return f"(not {parse_not()})"
        if token == "(":
            position += 1
            inner = parse_or()
            position += 1
            return inner
        position += 1
        if token == "ONE":
            return "true"
        if token == "ZERO":
            return "false"
        return value(token[3:-2])

    return parse_or()


_compiled = {}


def compiled(expression):
    """to_python, once for each function."""
    if expression not in _compiled:
        python, names = to_python(expression)
        _compiled[expression] = (compile(python, expression, "eval"), names)
    return _compiled[expression]


# Gate-level Verilog

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, instances and assigns of the one flat module in a netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = [int(part) for part in width[1:-1].split(":")]
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = clean(net)
            if net:
                connections[pin] = net
        instances[clean(name)] = {"cell": cell, "pins": connections}
    assigns = [(clean(left), clean(right)) for left, right in
               re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text)]
    return ports, instances, assigns


def register_name(name):
    """The register that a flop instance holds, as both netlists name it."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                continue
            for pin, net in instance["pins"].items():
                info = cell["pins"].get(pin)
                if info is None:
                    continue
                if info["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
        self.registers = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["cell"])
            if cell and cell["state"] and cell["state"]["kind"] == "ff":
                self.registers[register_name(name)] = name

    def kind(self, name):
        cell = self.cells.get(self.instances[name]["cell"])
        if cell is None:
            return "unknown"
        if cell["state"]:
            return cell["state"]["kind"]
        if not any(info["function"] for info in cell["pins"].values() if info["direction"] == "output"):
            return "macro" if any(info["direction"] == "output" for info in cell["pins"].values()) else "physical"
        return "logic"


# Simulation on random words

# Each variable takes ones with these chances, in equal blocks of the words.
# Sparse and dense words make counts and sizes small, and near each other,
# which even words almost never do: a pool with 1 to 63 free cells needs
# its size and its occupancy within 63 of each other.
BIASES = (0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01)

class Simulation:
    def __init__(self, netlist, words, seed, held):
        self.netlist = netlist
        self.words = words
        self.seed = seed
        self.held = held
        self.values = {}

    def variable(self, name):
        """The random word of a named cut variable, equal in both netlists."""
        if name in self.held:
            return numpy.full(self.words, 0xFFFFFFFFFFFFFFFF if self.held[name] else 0, dtype=numpy.uint64)
        digest = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng([self.seed, digest])
        bits = numpy.empty((self.words, 64), dtype=bool)
        for block, chance in enumerate(BIASES):
            rows = slice(block * self.words // len(BIASES), (block + 1) * self.words // len(BIASES))
            bits[rows] = generator.random((bits[rows].shape[0], 64)) < chance
        return numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(self.words)

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            ready, value = self.evaluate(current)
            if ready:
                self.values[current] = value
                stack.pop()
            else:
                if len(stack) > 200000:
                    raise RuntimeError(f"loop through {current} in {self.netlist.path}")
                stack.extend(value)
        return self.values[net]

    def evaluate(self, net):
        netlist = self.netlist
        zero = numpy.zeros(self.words, dtype=numpy.uint64)
        if net in ("1'b0", "1'h0", "0"):
            return True, zero
        if net in ("1'b1", "1'h1", "1"):
            return True, ~zero
        if net in netlist.ports and netlist.ports[net] == "input":
            return True, self.variable(f"port:{net}")
        if net not in netlist.driver:
            return True, self.variable(f"undriven:{net}")
        name, pin = netlist.driver[net]
        if name == "assign":
            if pin in self.values:
                return True, self.values[pin]
            return False, [pin]
        kind = netlist.kind(name)
        instance = netlist.instances[name]
        cell = netlist.cells[instance["cell"]]
        if kind == "macro":
            return True, self.variable(f"macro:{name}/{pin}")
        python, names = compiled(cell["pins"][pin]["function"])
        scope = {}
        missing = []
        for operand in names:
            if cell["state"] and operand in cell["state"]["names"]:
                stored = self.stored(name, cell)
                scope[operand] = stored if operand == cell["state"]["names"][0] else ~stored
                continue
            source = instance["pins"].get(operand)
            if source is None:
                scope[operand] = zero
            elif source in self.values:
                scope[operand] = self.values[source]
            else:
                missing.append(source)
        if missing:
            return False, missing
        return True, eval(python, {"ONE": ~zero, "ZERO": zero, "v": scope})

    def stored(self, name, cell):
        """The first state variable of a flop or latch that captured a random word at its data pin."""
        captured = self.variable(f"state:{register_name(name)}")
        zero = numpy.zeros(self.words, dtype=numpy.uint64)
        python, names = compiled(cell["state"]["next"])
        scope = {operand: zero if operand in ("SE", "SI") else captured for operand in names}
        return eval(python, {"ONE": ~zero, "ZERO": zero, "v": scope})


# SMT proof of one equivalence

class Prover:
    def __init__(self, released, patched):
        self.netlists = {"released": released, "patched": patched}

    def operands(self, side, net):
        """The nets that a net's definition reads."""
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        if driver is None or net in netlist.ports and netlist.ports[net] == "input":
            return []
        name, pin = driver
        if name == "assign":
            return [pin]
        if netlist.kind(name) != "logic":
            return []
        instance = netlist.instances[name]
        function = netlist.cells[instance["cell"]]["pins"][pin]["function"]
        return [instance["pins"][operand] for operand in compiled(function)[1] if operand in instance["pins"]]

    def cone(self, side, net, lines, done):
        """SMT definitions of a net's cone in order, cut at registers, memories and ports."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            key = (side, current)
            if key in done:
                continue
            if expanded:
                done.add(key)
                lines.append(self.define(side, current))
                continue
            stack.append((current, True))
            for operand in self.operands(side, current):
                if (side, operand) not in done:
                    stack.append((operand, False))

    def symbol(self, side, net):
        return "|" + side + ":" + net.replace("|", "_") + "|"

    def define(self, side, net):
        netlist = self.netlists[side]
        symbol = self.symbol(side, net)
        if net in ("1'b0", "1'h0"):
            return f"(define-fun {symbol} () Bool false)"
        if net in ("1'b1", "1'h1"):
            return f"(define-fun {symbol} () Bool true)"
        driver = netlist.driver.get(net)
        if net in netlist.ports and netlist.ports[net] == "input" or driver is None:
            return f"(define-fun {symbol} () Bool |var:port:{net}|)" if net in netlist.ports else \
                f"(define-fun {symbol} () Bool |var:undriven:{side}:{net}|)"
        name, pin = driver
        if name == "assign":
            return f"(define-fun {symbol} () Bool {self.symbol(side, pin)})"
        kind = netlist.kind(name)
        instance = netlist.instances[name]
        cell = netlist.cells[instance["cell"]]
        if kind == "macro":
            return f"(define-fun {symbol} () Bool |var:macro:{name}/{pin}|)"
        state = cell["state"]

        def captured(operand):
            return "false" if operand in ("SE", "SI") else f"|var:state:{register_name(name)}|"

        def value(operand):
            if state and operand in state["names"]:
                first = to_smt(state["next"], captured)
                return first if operand == state["names"][0] else f"(not {first})"
            source = instance["pins"].get(operand)
            return "false" if source is None else self.symbol(side, source)

        return f"(define-fun {symbol} () Bool {to_smt(cell['pins'][pin]['function'], value)})"

    def equal(self, patched_net, released_net, inverted):
        return self.equal_and(patched_net, [(released_net, inverted)])

    def equal_and(self, patched_net, literals):
        """Prove that a patched net is the AND of released nets, each maybe inverted."""
        lines = []
        done = set()
        self.cone("patched", patched_net, lines, done)
        for released_net, inverted in literals:
            self.cone("released", released_net, lines, done)
        variables = sorted(set(re.findall(r"\|var:[^|]*\|", "\n".join(lines))))
        held = {"|var:port:scan_en|": "false", "|var:port:scan_mode|": "false"}
        text = [f"(define-fun {name} () Bool {held[name]})" if name in held else f"(declare-const {name} Bool)"
                for name in variables]
        text += lines
        left = self.symbol("patched", patched_net)
        terms = [f"(not {self.symbol('released', net)})" if inverted else self.symbol("released", net)
                 for net, inverted in literals]
        right = terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"
        text.append(f"(assert (not (= {left} {right})))")
        text.append("(check-sat)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(text) + "\n")
            path = handle.name
        try:
            result = subprocess.run(["z3", "-T:120", path], capture_output=True, text=True).stdout.strip()
        finally:
            os.remove(path)
        if result not in ("sat", "unsat"):
            raise RuntimeError(f"z3 gave '{result}' on {patched_net} against {literals}")
        return result == "unsat"


# Resubstitution over released nets

def structure(netlist, ids):
    """Logic depth of every net from the registers, memories and ports, and the cut variables it reads."""
    depth = {}
    support = {}

    def leaf(net):
        driver = netlist.driver.get(net)
        if net in netlist.ports and netlist.ports[net] == "input":
            return f"port:{net}"
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name != "assign" and netlist.kind(name) == "macro":
            return f"macro:{name}/{pin}"
        if name != "assign" and netlist.kind(name) in ("ff", "latch"):
            return f"state:{register_name(name)}"
        return None

    for start in netlist.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in depth:
                stack.pop()
                continue
            variable = leaf(net)
            if variable is not None:
                depth[net] = 0
                support[net] = 1 << ids.setdefault(variable, len(ids))
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            if name == "assign":
                inputs = [pin]
            else:
                instance = netlist.instances[name]
                function = netlist.cells[instance["cell"]]["pins"][pin]["function"]
                inputs = [instance["pins"][operand] for operand in compiled(function)[1] if operand in instance["pins"]]
            inputs = [source for source in inputs if not source.startswith("1'")]
            waiting = [source for source in inputs if source not in depth]
            if waiting:
                for source in waiting:
                    if source not in netlist.driver:
                        depth[source] = 0
                        support[source] = 1 << ids.setdefault(leaf(source) or f"undriven:{source}", len(ids))
                stack.extend(source for source in waiting if source not in depth)
            else:
                depth[net] = 1 + max([depth[source] for source in inputs] or [0])
                bits = 0
                for source in inputs:
                    bits |= support[source]
                support[net] = bits
                stack.pop()
    return depth, support


def resubstitute(target, names, matrix, depth, allowed, limit):
    """Literals of released nets whose AND equals the target on every vector, chosen greedily."""
    on = target
    remaining = ~target
    chosen = []
    covers_true = ~numpy.any(on & ~matrix, axis=1) & allowed
    covers_false = ~numpy.any(on & matrix, axis=1) & allowed
    levels = numpy.array([depth.get(name, 0) for name in names])
    while numpy.any(remaining) and len(chosen) < limit:
        kill_true = numpy.bitwise_count(remaining & ~matrix).sum(axis=1) * covers_true
        kill_false = numpy.bitwise_count(remaining & matrix).sum(axis=1) * covers_false
        best = None
        for inverted, kill in ((False, kill_true), (True, kill_false)):
            top = kill.max()
            if top == 0:
                continue
            candidates = numpy.flatnonzero(kill == top)
            pick = candidates[numpy.argmin(levels[candidates])]
            if best is None or top > best[0] or top == best[0] and levels[pick] < levels[best[1]]:
                best = (top, pick, inverted)
        if best is None:
            return None
        top, pick, inverted = best
        chosen.append((names[pick], bool(inverted)))
        remaining = remaining & (~matrix[pick] if inverted else matrix[pick])
    return None if numpy.any(remaining) else chosen


def gate_delays(paths, flavour):
    """Slow-corner delay of each gate that the AND trees may use, in ps.

    The figure is the worst arc of the Liberty table at an input slew of
    20 ps and a load of 2.88 fF, about one gate input and its wire."""
    wanted = {f"{name}_ASAP7_75t_{flavour}": name for name in TREE_CELLS.values()}
    delays = {}
    for path in paths:
        text = liberty_text(path)
        for cell, body in groups(text, "cell"):
            if cell not in wanted:
                continue
            worst = 0.0
            for kind in ("cell_rise", "cell_fall"):
                for _, table in groups(body, kind):
                    rows = re.search(r'values\s*\(([^;]*)\)\s*;', table).group(1)
                    values = [[float(value) for value in row.split(",")]
                              for row in re.findall(r'"([^"]*)"', rows)]
                    worst = max(worst, values[2][2])
            delays[wanted[cell]] = worst
    missing = sorted(set(TREE_CELLS.values()) - set(delays))
    if missing:
        raise SystemExit(f"cone_patch: ERROR no Liberty delay for {', '.join(missing)} in flavour {flavour}")
    return delays


# The cells of the AND trees, by function and number of inputs
TREE_CELLS = {("INV", 1): "INVx1", ("NAND", 2): "NAND2x1", ("NAND", 3): "NAND3x1", ("NAND", 4): "NAND4xp75",
              ("NOR", 2): "NOR2x1", ("NOR", 3): "NOR3x1", ("NOR", 4): "NOR4xp75",
              ("AND", 2): "AND2x2", ("AND", 3): "AND3x1", ("AND", 4): "AND4x1",
              ("OR", 2): "OR2x2", ("OR", 3): "OR3x1", ("OR", 4): "OR4x1"}


def partitions(items, most):
    """Every split of items into 2 to most unordered, non-empty blocks."""
    def split(rest, blocks):
        if not rest:
            if 2 <= len(blocks) <= most:
                yield [list(block) for block in blocks]
            return
        first, others = rest[0], rest[1:]
        for block in blocks:
            block.append(first)
            yield from split(others, blocks)
            block.pop()
        if len(blocks) < most:
            blocks.append([first])
            yield from split(others, blocks)
            blocks.pop()
    yield from split(list(items), [])


def and_gates(literals, output, tag, flavour, arrival, delays):
    """Gates that make the AND of literals on the net named output, latest arrival first.

    Each literal is a released net, maybe inverted. The tree is chosen over
    every grouping of the literals by the arrival that it gives at the
    output: the released net's slow-corner arrival plus the Liberty delay of
    each gate on the way (gate_delays), fewer gates breaking a tie. A net
    stands for the AND of its literals (positive) or its NAND (negative)."""
    count = len(literals)
    best = {}

    def better(old, new):
        return old is None or (new[0], new[1]) < (old[0], old[1])

    for size in range(1, count + 1):
        for subset in itertools.combinations(range(count), size):
            key = frozenset(subset)
            if size == 1:
                net, inverted = literals[subset[0]]
                leaf = (arrival(net), 0, ("leaf", net))
                inverter = (arrival(net) + delays["INVx1"], 1, ("INV", [("leaf", net)]))
                best[key, True] = inverter if inverted else leaf
                best[key, False] = leaf if inverted else inverter
                continue
            for positive, kinds in ((True, ("NOR", "AND")), (False, ("NAND", "OR"))):
                choice = None
                for blocks in partitions(subset, 4):
                    for kind in kinds:
                        # NOR and NAND take the inputs' inverse, AND and OR the same sense
                        wanted = kind in ("AND", "NAND")
                        inputs = [best[frozenset(block), wanted] for block in blocks]
                        option = (max(item[0] for item in inputs) + delays[TREE_CELLS[kind, len(blocks)]],
                                  1 + sum(item[1] for item in inputs), (kind, [item[2] for item in inputs]))
                        if better(choice, option):
                            choice = option
                best[key, positive] = choice
            for positive in (True, False):
                inverse = best[key, not positive]
                option = (inverse[0] + delays["INVx1"], inverse[1] + 1, ("INV", [inverse[2]]))
                if better(best[key, positive], option):
                    best[key, positive] = option

    gates = []
    number = [0]

    def emit(node, net=None):
        if node[0] == "leaf":
            if net is None:
                return f"lit:{node[1]}"
            node = ("AND", [node])
        kind, children = node
        inputs = [emit(child) for child in children]
        number[0] += 1
        net = net or f"{tag}:{number[0]}"
        cell = "BUFx2" if kind == "AND" and len(inputs) == 1 else TREE_CELLS[kind, len(inputs)]
        pins = dict(zip("ABCD", inputs))
        pins["Y"] = net
        gates.append({"instance": f"{tag}_{number[0]}", "cell": f"{cell}_ASAP7_75t_{flavour}", "output": "Y", "pins": pins})
        return net

    arrival_out, _, tree = best[frozenset(range(count)), True]
    emit(tree, output)
    return gates, arrival_out


# The patch

def main():
    parser = argparse.ArgumentParser(description="Find the registers that a patch changes and the least cone that makes them")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON file of the patch")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--literals", type=int, default=8,
                        help="most released nets that one resubstitution may combine, 0 to copy cones only")
    parser.add_argument("--flavour", default="SL", help="threshold flavour of the resubstitution's gates")
    parser.add_argument("--arrivals", help="latest arrival of each released net at the slow corner, in ps (NET RISE FALL)")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that the flow adds after synthesis, which are not compared")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    delays = gate_delays(arguments.liberty, arguments.flavour)
    print("cone_patch: tree gate delays " + ", ".join(f"{cell} {delay:.1f}" for cell, delay in sorted(delays.items())), flush=True)
    print(f"cone_patch: {len(cells)} cells in {len(arguments.liberty)} Liberty files", flush=True)
    released = Netlist(arguments.released, cells)
    patched = Netlist(arguments.patched, cells)
    for netlist in (released, patched):
        unknown = sorted({instance["cell"] for instance in netlist.instances.values() if instance["cell"] not in cells})
        print(f"cone_patch: {netlist.path}: {len(netlist.instances)} instances, {len(netlist.registers)} registers"
              + (f", cells without Liberty: {', '.join(unknown)}" if unknown else ""), flush=True)
    held = {"port:scan_en": 0, "port:scan_mode": 0}
    simulations = {side: Simulation(netlist, arguments.words, arguments.seed, held)
                   for side, netlist in (("released", released), ("patched", patched))}

    # Compare every register's next state and every output
    only_released = sorted(set(released.registers) - set(patched.registers))
    only_patched = sorted(set(patched.registers) - set(released.registers))
    if only_released or only_patched:
        print(f"cone_patch: ERROR registers in one netlist only: released {only_released[:10]}, patched {only_patched[:10]}")
        return 1
    changed = []
    for register in sorted(patched.registers):
        old = simulations["released"].net(released.instances[released.registers[register]]["pins"]["D"])
        new = simulations["patched"].net(patched.instances[patched.registers[register]]["pins"]["D"])
        if not numpy.array_equal(old, new):
            changed.append(register)
    macros = [name for name in patched.instances if patched.kind(name) == "macro"]
    changed_macros = []
    for name in macros:
        if name not in released.instances:
            print(f"cone_patch: ERROR macro {name} is not in the released netlist")
            return 1
        for pin, net in patched.instances[name]["pins"].items():
            if cells[patched.instances[name]["cell"]]["pins"].get(pin, {}).get("direction") != "input":
                continue
            released_net = released.instances[name]["pins"].get(pin)
            if released_net is None or not numpy.array_equal(simulations["released"].net(released_net),
                                                             simulations["patched"].net(net)):
                changed_macros.append(f"{name}/{pin}")
    print(f"cone_patch: {len(macros)} memories compared, changed inputs: {', '.join(changed_macros) or 'none'}")
    if changed_macros:
        print("cone_patch: ERROR a memory input changes, which this stage does not patch")
        return 1
    outputs = [port for port, direction in patched.ports.items()
               if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted)]
    changed_outputs = [port for port in outputs
                       if not numpy.array_equal(simulations["released"].net(port), simulations["patched"].net(port))]
    print(f"cone_patch: {len(patched.registers)} registers compared, changed: {', '.join(changed) or 'none'}")
    print(f"cone_patch: {len(outputs)} outputs compared, changed in the same cycle: {', '.join(changed_outputs) or 'none'}")
    if changed_outputs:
        print("cone_patch: ERROR an output changes without a register, which this stage does not patch")
        return 1

    # Index the released nets by their words, and their complements
    released_nets = [net for net in set(released.driver) | {port for port, direction in released.ports.items()
                                                             if direction == "input"}]
    index = {}
    for net in sorted(released_nets):
        try:
            words = simulations["released"].net(net).tobytes()
        except KeyError:
            continue
        index.setdefault(words, []).append(net)
    print(f"cone_patch: {len(index)} distinct functions among {len(released_nets)} released nets", flush=True)
    prover = Prover(released, patched)

    # Rebuild each changed register's data from released nets where a few of them do
    # The released nets with a function of their own, and their depth from
    # the registers, are the candidates. A choice holds only once it is
    # proved on every input.
    names = []
    rows = []
    for words, nets in index.items():
        if len(words) == 8 * arguments.words:
            names.append(nets[0])
            rows.append(numpy.frombuffer(words, dtype=numpy.uint64))
    matrix = numpy.array(rows)
    ids = {}
    depth, support = structure(released, ids)
    cost = dict(depth)
    if arguments.arrivals:
        cost = {}
        for line in open(arguments.arrivals):
            net, rise, fall = line.split()
            cost[net.replace("\\", "")] = max(float(rise), float(fall))
        print(f"cone_patch: arrivals of {len(cost)} released nets read from {arguments.arrivals}")
    patched_depth, patched_support = structure(patched, ids)
    gates = {}
    cuts = {}
    proofs = {"proved": 0, "refuted": 0}
    reconnect = []
    resubstituted = []
    for register in changed:
        flop = patched.instances[patched.registers[register]]
        target_net = flop["pins"]["D"]
        if arguments.literals == 0:
            continue
        # Only released nets that read no more than the target may take part
        reads = patched_support[target_net]
        allowed = numpy.array([support.get(name, 0) & ~reads == 0 for name in names])
        # Take the shallowest released nets that still make the target, since
        # the new gates add their delay after the deepest of them
        target = simulations["patched"].net(target_net)
        literals = None
        levels = numpy.array([cost.get(name, 0) for name in names])
        for cap in sorted(set(levels[allowed].tolist())):
            literals = resubstitute(target, names, matrix, depth, allowed & (levels <= cap), arguments.literals)
            if literals is not None:
                break
        if literals is None:
            print(f"cone_patch: {register}: no AND of at most {arguments.literals} released nets", flush=True)
            continue
        if not prover.equal_and(target_net, literals):
            proofs["refuted"] += 1
            print(f"cone_patch: {register}: the AND of {len(literals)} released nets was refuted", flush=True)
            continue
        proofs["proved"] += 1
        tag = "resub_" + re.sub(r"[^A-Za-z0-9]", "_", register)
        tree, estimate = and_gates(literals, target_net, tag, arguments.flavour,
                                   lambda net: cost.get(net, 0.0), delays)
        for gate in tree:
            gates[gate["pins"][gate["output"]]] = gate
        for net, inverted in literals:
            cuts[f"lit:{net}"] = {"released": net, "inverted": False}
        resubstituted.append(register)
        print(f"cone_patch: {register} = AND of " + ", ".join(("!" if inverted else "") + net for net, inverted in literals)
              + f" (depths {', '.join(str(depth.get(net, 0)) for net, inverted in literals)};"
              + f" latest {max(cost.get(net, 0) for net, inverted in literals):.0f});"
              + f" {len(tree)} gates, {estimate:.0f} estimated at the output", flush=True)

    # Walk back from each other changed register and stop at a proved match
    for register in changed:
        flop = patched.instances[patched.registers[register]]
        pending = [flop["pins"]["D"]]
        reconnect.append({"register": register, "released_flop": released.registers[register],
                          "pin": "D", "net": pending[0]})
        if register in resubstituted:
            continue
        while pending:
            net = pending.pop()
            if net in cuts or net in gates:
                continue
            words = simulations["patched"].net(net)
            match = None
            for inverted, key in ((False, words.tobytes()), (True, (~words).tobytes())):
                for candidate in index.get(key, []):
                    if prover.equal(net, candidate, inverted):
                        proofs["proved"] += 1
                        match = (candidate, inverted)
                        break
                    proofs["refuted"] += 1
                if match:
                    break
            if match:
                cuts[net] = {"released": match[0], "inverted": match[1]}
                continue
            driver = patched.driver.get(net)
            if driver is None or driver[0] == "assign" or patched.kind(driver[0]) != "logic":
                print(f"cone_patch: ERROR {net} of the patched netlist has no match and no gate to copy")
                return 1
            name = driver[0]
            instance = patched.instances[name]
            gates[net] = {"instance": name, "cell": instance["cell"], "output": driver[1], "pins": dict(instance["pins"])}
            for pin, source in instance["pins"].items():
                if cells[instance["cell"]]["pins"][pin]["direction"] == "input":
                    pending.append(source)

    # Write the patch
    patch = {"released": arguments.released, "patched": arguments.patched,
             "changed_registers": reconnect, "gates": list(gates.values()),
             "cuts": [{"patched": net, **cut} for net, cut in sorted(cuts.items())],
             "resubstituted": resubstituted, "proofs": proofs, "vectors": 64 * arguments.words}
    with open(arguments.out, "w") as output:
        json.dump(patch, output, indent=1)
    inverters = sum(1 for cut in cuts.values() if cut["inverted"])
    print(f"cone_patch: {len(gates)} gates to copy, {len(cuts)} cuts on released nets ({inverters} inverted), "
          f"{proofs['proved']} equivalences proved, {proofs['refuted']} refuted")
    for net, gate in sorted(gates.items()):
        print(f"cone_patch: copy {gate['instance']} {gate['cell']} driving {net}")
    for net, cut in sorted(cuts.items()):
        print(f"cone_patch: cut {net} at released {'!' if cut['inverted'] else ''}{cut['released']}")
    print(f"cone_patch: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
