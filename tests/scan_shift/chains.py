#!/usr/bin/env python3
# Scan chain trace and shift bench

import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
KIT_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v"]
HEADER = 64
MARGIN = 256


def report(message):
    print(f"scan_shift: {message}", flush=True)


def bits_of(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4 for digit in digits)
    else:
        text = format(int(digits), "b")
    width = int(width) if width else 32
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    modules = {}

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if tokens[position] == "[":
            msb = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                lsb = int(tokens[position + 3])
                position += 5
                return bits_of(name, msb, lsb)
            position += 3
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            return bits_of(name, *module.ranges[name])
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, bits_of(name, msb, lsb))
                            module.port_order.append(name)
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                position += 1
                module.assigns += list(zip(left, right))
            else:
                cell = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = name_of(tokens[position + 1])
                        position += 3
                        pins[pin] = expression(module) if tokens[position] != ")" else []
                    position += 1
                position += 2
                module.instances.append((cell, instance, pins))
        position += 1
    return modules


def read_models(paths):
    directions = {}
    texts = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(|;).*?^endmodule", text, re.M | re.S):
            body = match.group(0)
            pins = {}
            for declaration in DECLARATION.finditer(body):
                for name in declaration.group(4).split(","):
                    pins[name.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
            texts.setdefault(match.group(1), body)
    return directions, texts


def primitives(paths):
    found = {}
    for path in paths:
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", Path(path).read_text(), re.M | re.S):
            found.setdefault(match.group(1), match.group(0))
    return list(found.values())


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)


class Design:
    def __init__(self, modules, directions, level):
        self.modules = modules
        self.directions = directions
        self.level = level
        self.drivers = {}
        self.inputs = {}
        for name, module in modules.items():
            drivers = {}
            for index, (cell, instance, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    if self.direction(cell, pin) == "output":
                        for offset, bit in enumerate(bits):
                            drivers[bit] = (index, pin, offset)
            for left, right in module.assigns:
                drivers[left] = right
            self.drivers[name] = drivers
            self.inputs[name] = {bit: (port, offset) for port, (kind, bits) in module.ports.items()
                                 if kind == "input" for offset, bit in enumerate(bits)}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("", []))[0]
        return self.directions.get(kit_name(cell), {}).get(pin, "")

    def follow(self, bit, mode, place=None):
        # Trace a net back to one of the level's input ports, from the level
        # or from a place inside a partition. A chain trace steps over scan
        # flops from QN to SI, a clock trace over clock gates, and both over
        # buffers, inverters and partition ports.
        stack, module, path = place or ([], self.modules[self.level], "")
        stack = list(stack)
        flops = []
        inversions = 0
        seen = set()
        while True:
            if (path, bit) in seen:
                return None, flops, inversions, f"loop through {path}{bit}"
            seen.add((path, bit))
            if bit.startswith("1'b"):
                where = f"{flops[-1]}/SI" if flops else f"{path}net"
                return None, flops, inversions, f"{where} is tied to {bit}"
            driver = self.drivers[module.name].get(bit)

            # Leave a partition through its input port
            if driver is None:
                if bit not in self.inputs[module.name]:
                    return None, flops, inversions, f"{path}{bit} has no driver"
                if not stack:
                    return bit, flops, inversions, None
                port, offset = self.inputs[module.name][bit]
                module, path, pins = stack.pop()
                if offset >= len(pins.get(port, [])):
                    return None, flops, inversions, f"{path}{port} is not connected"
                bit = pins[port][offset]
                continue
            if isinstance(driver, str):
                bit = driver
                continue

            # Enter a partition through its output port
            index, pin, offset = driver
            cell, instance, pins = module.instances[index]
            if cell in self.modules:
                stack.append((module, path, pins))
                module = self.modules[cell]
                path = f"{path}{instance}/"
                bit = module.ports[pin][1][offset]
                continue

            # Step over a cell
            if mode == "chain" and cell.startswith("SDFH") and pin == "QN":
                flops.append(f"{path}{instance}")
                inversions += 1
                source = "SI"
            elif re.match(r"(BUF|HB|CKBUF)", cell):
                source = "A"
            elif re.match(r"(INV|CKINV)", cell):
                inversions += 1
                source = "A"
            elif mode == "clock" and cell.startswith("ICG") and pin == "GCLK":
                source = "CLK"
            else:
                return None, flops, inversions, f"{path}{bit} is driven by {cell} {path}{instance}"
            if not pins.get(source):
                return None, flops, inversions, f"{path}{instance}/{source} is not connected"
            bit = pins[source][0]

    def scan_flops(self, stack=(), module=None, path=""):
        module = module or self.modules[self.level]
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                inner = stack + ((module, path, pins),)
                yield from self.scan_flops(inner, self.modules[cell], f"{path}{instance}/")
            elif cell.startswith("SDFH"):
                yield f"{path}{instance}", pins, (stack, module, path)


def leaf_cells(modules):
    return {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}


def write_models(cells, work, macro_models):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    kit_paths = [kit / name for name in KIT_FILES]
    missing = [str(path) for path in kit_paths if not path.is_file()]
    if missing:
        raise RuntimeError(f"no kit cell models at {', '.join(missing)}")
    _, texts = read_models(kit_paths)
    macro_names = {path.stem for path in macro_models}
    cells = sorted(cells)
    parts = ["`timescale 1ns/10ps"] + primitives(kit_paths)
    macros = []
    for cell in cells:
        if cell in macro_names:
            macros.append(cell)
            continue
        text = texts.get(kit_name(cell))
        if text is None:
            raise RuntimeError(f"no model for {cell}")
        text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1)

        # Delay the flop outputs by 20 ps, because the clock reaches gated
        # flops a few delta cycles late in a zero-delay simulation, and a
        # flop there would take its neighbour's new value in the same edge.
        if "altos_dff" in text:
            text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.02 (\2,", text, flags=re.M)
        parts.append(text)
    (work / "cells.v").write_text("\n\n".join(parts) + "\n")
    return len(cells) - len(macros), macros


def prepare(arguments):
    work = Path(arguments.work)
    modules = {}
    for netlist in arguments.netlists:
        report(f"reading {netlist}")
        modules.update(parse_netlist(Path(netlist).read_text()))
    if arguments.level not in modules:
        raise RuntimeError(f"no module {arguments.level} in the netlists")
    macro_models = sorted(Path("macros/model").glob("*.v"))
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    directions, _ = read_models([kit / name for name in KIT_FILES] + macro_models)
    design = Design(modules, directions, arguments.level)
    level = modules[arguments.level]
    problems = []

    # Find the clock of every scan flop
    flops = {}
    clocks = {}
    unclocked = []
    for name, pins, place in design.scan_flops():
        flops[name] = (pins, place)
        root, _, inversions, problem = design.follow(pins["CLK"][0], "clock", place)
        if problem or inversions % 2:
            unclocked.append(f"{name} ({problem or 'inverted'})")
            root = None
        clocks[name] = root or "no clock"
    if unclocked:
        problems.append(f"{len(unclocked)} scan flops have no rising-edge clock from a port, "
                        f"for example {', '.join(unclocked[:3])}")
    roots = sorted({clocks[name] for name in flops} - {"no clock"})
    report(f"{len(flops)} scan flops on {', '.join(roots)}")

    # Trace each chain back from its scan_out bit
    chains = []
    on_chain = set()
    outputs = [bit for port in level.port_order if port.startswith("scan_out") for bit in level.ports[port][1]]
    if not outputs:
        raise RuntimeError(f"{arguments.level} has no scan_out port")
    for output in outputs:
        expected = output.replace("scan_out", "scan_in", 1)
        port, chain_flops, inversions, problem = design.follow(output, "chain")
        chain = {"in": expected, "out": output, "length": None, "inversions": None}
        if problem is None and port != expected:
            problem = f"starts at {port}"
        if problem is None and not chain_flops:
            problem = "holds no flop"
        if problem:
            problems.append(f"chain {output}: {problem}, after {len(chain_flops)} flops from the output")
        else:
            chain_clocks = sorted({clocks[flop] for flop in chain_flops})
            if len(chain_clocks) != 1:
                problems.append(f"chain {output}: mixes clocks {', '.join(chain_clocks)}")
            chain.update(length=len(chain_flops), inversions=inversions % 2, clock=chain_clocks[0])
            report(f"chain {expected} to {output}: {len(chain_flops)} flops on {chain_clocks[0]}, "
                   f"{inversions} inversions")
        on_chain.update(chain_flops)
        chains.append(chain)

    # Check the shift enable of the chained flops
    enable_problems = 0
    for name in on_chain:
        pins, place = flops[name]
        root, _, inversions, problem = design.follow(pins["SE"][0], "plain", place)
        if root != "scan_en" or inversions % 2:
            enable_problems += 1
            if enable_problems <= 5:
                problems.append(f"{name}/SE is not scan_en ({problem or root})")
    if enable_problems > 5:
        problems.append(f"{enable_problems - 5} more flops with SE not on scan_en")

    # Flops off the chains must hold their state
    held = 0
    loose = []
    for name, (pins, place) in flops.items():
        if name in on_chain:
            continue
        _, source, _, _ = design.follow(pins["SI"][0], "chain", place) if pins.get("SI") else (None, [], 0, None)
        if source[:1] == [name]:
            held += 1
        else:
            loose.append(name)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain and do not hold their state, "
                        f"for example {', '.join(sorted(loose)[:3])}")
    if held:
        report(f"{held} scan flops are on no chain and hold their state in shift")

    # Write the cell models and the bench
    count, macros = write_models(leaf_cells(modules), work, [Path(path) for path in macro_models])
    report(f"models of {count} cells and {len(macros)} memories")
    lengths = [chain["length"] for chain in chains]
    if None in lengths:
        cycles = len(flops) - held + MARGIN
    else:
        cycles = max(lengths) + MARGIN
    write_bench(work, level, chains, roots, cycles, [Path(path) for path in macro_models if path.stem in macros])
    (work / "expected.json").write_text(json.dumps({"chains": chains, "cycles": cycles, "problems": problems}, indent=1))
    for problem in problems:
        report(f"ERROR {problem}")
    return 0


def stream(index, cycles):
    # A random header of each chain's own, a walking one with growing gaps,
    # then zeros. Only the first MARGIN bits come out, and the quiet tail
    # keeps the logic behind the flops from toggling for nothing.
    generator = random.Random(1000 + index)
    bits = [generator.getrandbits(1) for _ in range(HEADER)] + [0] * (cycles - HEADER)
    gap = 0
    position = HEADER
    while position < MARGIN:
        bits[position] = 1
        gap += 1
        position += gap
    return bits


def write_bench(work, level, chains, clocks, cycles, macro_models):
    connections = []
    for port in level.port_order:
        kind, bits = level.ports[port]
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f".{port}(1'b1)")
        elif port.startswith("scan_in"):
            chain_bits = [f"chain_in[{[chain['in'] for chain in chains].index(bit)}]" if any(chain["in"] == bit for chain in chains) else "1'b0" for bit in bits]
            connections.append(f".{port}({{{', '.join(chain_bits)}}})")
        elif port.startswith("scan_out"):
            chain_bits = [f"chain_out[{[chain['out'] for chain in chains].index(bit)}]" for bit in bits]
            connections.append(f".{port}({{{', '.join(chain_bits)}}})")
        elif kind == "input":
            connections.append(f".{port}({len(bits)}'b0)")
    count = len(chains)
    ports = ",\n    ".join(connections)
    text = f"""`timescale 1ns/10ps

module scan_shift_tb;

  reg clock = 1'b0;
  reg [{count - 1}:0] chain_in = {count}'b0;
  wire [{count - 1}:0] chain_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {level.name} dut (
    {ports}
  );

  // Shift at 10 ns, with the input set and the output sampled while the clock is low
  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("shifted.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      chain_in = pattern[cycle];
      #4;
      $fdisplay(file, "%b", chain_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d of {cycles}", cycle);
      end
    end
    $fclose(file);
    $display("scan_shift: simulation done");
    $finish;
  end

endmodule
"""
    (work / "scan_shift_tb.v").write_text(text)
    (work / "macros.f").write_text("".join(f"{path.resolve()}\n" for path in macro_models))
    patterns = [stream(index, cycles) for index in range(count)]
    (work / "pattern.mem").write_text("".join(
        "".join(str(patterns[index][cycle]) for index in reversed(range(count))) + "\n" for cycle in range(cycles)))


def check(arguments):
    work = Path(arguments.work)
    expected = json.loads((work / "expected.json").read_text())
    lines = (work / "shifted.txt").read_text().split()
    cycles = expected["cycles"]
    if len(lines) != cycles:
        report(f"ERROR the simulation wrote {len(lines)} of {cycles} cycles")
        return 1
    failures = len(expected["problems"])
    if failures:
        report(f"{failures} trace errors, listed before the simulation")
    count = len(expected["chains"])
    for index, chain in enumerate(expected["chains"]):
        sent = stream(index, cycles)
        seen = [line[count - 1 - index] for line in lines]
        known = [cycle for cycle, bit in enumerate(seen) if bit in "01"]
        name = chain["out"]
        if not known:
            report(f"ERROR {name} never leaves X in {cycles} cycles")
            failures += 1
            continue

        # Find the delay and polarity at which the output repeats the input
        delay = known[0]
        polarity = int(seen[delay]) ^ sent[0]
        matches = all(seen[cycle] == str(sent[cycle - delay] ^ polarity) for cycle in range(delay, cycles))
        if not matches:
            report(f"ERROR {name} does not repeat the pattern of {chain['in']} "
                   f"(first known bit after {delay} cycles)")
            failures += 1
            continue
        measured = f"{delay} cycles, {'inverted' if polarity else 'true'}"
        if chain["length"] is None:
            report(f"ERROR {name} repeats the pattern after {measured}, but its trace failed")
            failures += 1
        elif (delay, polarity) != (chain["length"], chain["inversions"]):
            report(f"ERROR {name} repeats the pattern after {measured}, expected {chain['length']} cycles, "
                   f"{'inverted' if chain['inversions'] else 'true'}")
            failures += 1
        else:
            report(f"{name} repeats {cycles - delay} bits of {chain['in']} after {measured}, as traced")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "check"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--level")
    parser.add_argument("netlists", nargs="*")
    arguments = parser.parse_intermixed_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return check(arguments)
    except (RuntimeError, OSError, KeyError, IndexError, ValueError) as error:
        report(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
