#!/usr/bin/env python3
# Partition budget SDC

import argparse
import fnmatch
import re
import sys
from pathlib import Path


class BudgetError(Exception):
    pass


def say(message):
    print(f"budgets: {message}", flush=True)


def sections(text):
    """Split a reStructuredText file into {title: body} at its underlined titles."""
    found = {}
    lines = text.splitlines()
    title = ""
    body = []
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"[-=~]{3,}", underline) and len(underline) >= len(line.strip()):
            found[title] = "\n".join(body)
            title = line.strip()
            body = []
        elif not re.fullmatch(r"[-=~]{3,}", line):
            body.append(line)
    found[title] = "\n".join(body)
    return found


def first_table(body):
    """Return the rows of the first list-table in a section, each a list of cells."""
    start = body.find(".. list-table::")
    if start < 0:
        raise BudgetError("no list-table")
    rows = []
    for line in body[start:].splitlines()[1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :") and rows:
            break
    return rows


def number(pattern, text, what):
    matches = re.findall(pattern, " ".join(text.split()))
    if len(matches) != 1:
        raise BudgetError(f"found {len(matches)} statements of {what}, expected one")
    return int(matches[0])


def read_budgets(path):
    """Read the clock, the functional rows and the shift budget from the budget document."""
    text = Path(path).read_text()
    parts = sections(text)
    for title in ("Functional mode", "Scan shift mode", "Drivers and loads"):
        if title not in parts:
            raise BudgetError(f"{path} has no section '{title}'")
    whole = " ".join(text.split())
    clock = {
        "period": number(r"``core_clk`` at (\d+) ps", whole, "the clock period"),
        "setup": number(r"(\d+) ps of setup and \d+ ps of hold uncertainty", parts["Drivers and loads"], "setup uncertainty"),
        "hold": number(r"\d+ ps of setup and (\d+) ps of hold uncertainty", parts["Drivers and loads"], "hold uncertainty"),
        "shift_period": 1000 * number(r"every clock runs at (\d+) ns", parts["Scan shift mode"], "the shift period"),
        "shift_budget": number(r"Every other partition port gets (\d+) ps", parts["Scan shift mode"], "the shift budget"),
    }
    held = re.findall(r"``(\w+)`` and ``(\w+)`` are held at 1", " ".join(parts["Scan shift mode"].split()))
    if len(held) != 1:
        raise BudgetError("the ports held in scan_shift are not stated once")
    clock["held"] = list(held[0])

    rows = first_table(parts["Functional mode"])
    header = rows[0] if rows else []
    if "Ports" not in header or "Partition delay (ps)" not in header:
        raise BudgetError(f"the functional table's header is {header}")
    ports_column = header.index("Ports")
    delay_column = header.index("Partition delay (ps)")
    budgets = []
    for row in rows[1:]:
        patterns = re.findall(r"``([^`]+)``", row[ports_column])
        if not patterns or not row[delay_column].isdigit():
            raise BudgetError(f"cannot read the row {row}")
        budgets.append((patterns, int(row[delay_column]), row[ports_column]))
    return clock, budgets


def read_ports(path, level):
    """Return {port: (direction, is_bus)} of the level's module in a Verilog netlist."""
    ports = {}
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {level} "):
                inside = True
            elif inside:
                match = declaration.match(line)
                if match:
                    ports[match.group(3)] = (match.group(1), bool(match.group(2)))
                elif re.match(r"\s*(wire|\w+_ASAP7|\w+ \w+ \(|endmodule)", line):
                    break
    if not ports:
        raise BudgetError(f"no ports of {level} in {path}")
    return ports


def port_list(names, ports):
    return " ".join(f"{name}[*]" if ports[name][1] else name for name in sorted(names))


def write_sdc(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write a partition's port budgets as SDC")
    parser.add_argument("--doc", default="doc/budgets.rst")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clock, budgets = read_budgets(arguments.doc)
    ports = read_ports(arguments.netlist, arguments.level)
    say(f"{arguments.level}: {len(ports)} ports in {arguments.netlist}, {len(budgets)} budget rows in {arguments.doc}")

    # Give every port but the clock the budget of its row
    groups = {}
    unmatched = []
    for name, (direction, _) in ports.items():
        if name == "core_clk":
            continue
        delays = {delay for patterns, delay, _ in budgets if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
        if not delays:
            unmatched.append(name)
        elif len(delays) > 1:
            raise BudgetError(f"{name} matches rows with different budgets {sorted(delays)}")
        else:
            groups.setdefault((delays.pop(), direction), []).append(name)
    if unmatched:
        raise BudgetError(f"no budget row for {', '.join(sorted(unmatched))}")

    generated = f"# Written by flow/handoff/budgets.py from doc/budgets.rst and {arguments.level}'s netlist"
    timing_note = [
        "# The delays count from the mean clock arrival at the partition's registers,",
        "# as in the partition's own constraints. With a propagated clock, take that",
        "# arrival into the clock's latency before timing the ports.",
    ]

    # Write the functional budgets
    lines = [f"# {arguments.level} port budgets, func", generated, "", "# core_clk",
             f"create_clock -name core_clk -period {clock['period']} [get_ports core_clk]",
             f"set_clock_uncertainty -setup {clock['setup']} [get_clocks core_clk]",
             f"set_clock_uncertainty -hold {clock['hold']} [get_clocks core_clk]", "", "# Ports"] + timing_note
    for (delay, direction), names in sorted(groups.items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        ports_text = port_list(names, ports)
        lines += [f"{command} -clock core_clk -max {delay} [get_ports {{{ports_text}}}]",
                  f"{command} -clock core_clk -min 0 [get_ports {{{ports_text}}}]"]
        say(f"func: {len(names)} {direction}s at {delay} ps")
    write_sdc(Path(arguments.out) / f"{arguments.level}.budgets.func.sdc", lines)

    # Write the shift budgets
    inputs = [name for name, (direction, _) in ports.items()
              if direction == "input" and name != "core_clk" and name not in clock["held"]]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    lines = [f"# {arguments.level} port budgets, scan_shift", generated, "", "# core_clk at the shift rate",
             f"create_clock -name core_clk -period {clock['shift_period']} [get_ports core_clk]",
             f"set_clock_uncertainty -setup {clock['setup']} [get_clocks core_clk]",
             f"set_clock_uncertainty -hold {clock['hold']} [get_clocks core_clk]", "", "# Test enables"]
    lines += [f"set_case_analysis 1 [get_ports {name}]" for name in clock["held"]]
    lines += ["", "# Ports"] + timing_note
    for command, names in (("set_input_delay", inputs), ("set_output_delay", outputs)):
        ports_text = port_list(names, ports)
        lines += [f"{command} -clock core_clk -max {clock['shift_budget']} [get_ports {{{ports_text}}}]",
                  f"{command} -clock core_clk -min 0 [get_ports {{{ports_text}}}]"]
    say(f"scan_shift: {len(inputs)} inputs and {len(outputs)} outputs at {clock['shift_budget']} ps, "
        f"{' and '.join(clock['held'])} held at 1")
    write_sdc(Path(arguments.out) / f"{arguments.level}.budgets.scan_shift.sdc", lines)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError) as error:
        say(f"ERROR {error}")
        say("FAIL")
        sys.exit(1)
