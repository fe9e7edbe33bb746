#!/usr/bin/env python3
# Macro view consistency check

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def compare(reference, other):
    """Differences between two {pin: (direction, width)} maps."""
    problems = []
    for name, (direction, width) in reference.items():
        if name not in other:
            problems.append(f"{name} missing")
        elif other[name] != (direction, width):
            problems.append(f"{name} is {other[name]}, LEF has {(direction, width)}")
    for name in other:
        if name not in reference:
            problems.append(f"{name} not in LEF")
    return problems


def clock_problems(path, pins):
    """Each timing arc must hang on the clock its port name implies."""
    problems = []
    clocks = [name for name in pins if name in views.CLOCKS]
    library = views.parse_groups(open(path).read())[3][0]
    cell = next(group for group in library[3] if group[0] == "cell")
    for kind, name, _, children in cell[3]:
        if kind not in ("pin", "bus") or name in clocks:
            continue
        expected = "clk" if "clk" in clocks else ("rclk" if name.startswith("r") else "wclk")
        for timing in children:
            related = timing[2].get("related_pin")
            if timing[0] == "timing" and related != expected:
                problems.append(f"{name} timed from {related}, expected {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--libs", required=True, help="folder of the generated Liberty files")
    parser.add_argument("--models", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "model"))
    arguments = parser.parse_args()
    passed = 0
    failed = 0

    for macro in views.MACROS:
        _, lef_pins, supplies = views.read_lef(f"{arguments.kit}/lef/{macro}.lef", macro)
        checks = []

        # Liberty views, shipped and generated
        libraries = [f"{arguments.kit}/lib/NLDM/{macro}.lib"]
        libraries += sorted(glob.glob(f"{arguments.libs}/{macro}_*.lib"))
        for path in libraries:
            cell, pins = views.read_liberty(path)
            problems = compare(lef_pins, pins) + clock_problems(path, lef_pins)
            if cell != macro:
                problems.append(f"cell is named {cell}")
            checks.append((path, problems))

        # Behavioural model
        model = os.path.join(arguments.models, f"{macro}.v")
        if os.path.exists(model):
            ports = views.read_model(model, macro)
            ports = {name: value for name, value in ports.items() if name not in supplies}
            checks.append((model, compare(lef_pins, ports)))
        else:
            checks.append((model, ["no model"]))

        for path, problems in checks:
            if problems:
                failed += 1
                print(f"FAIL {macro}: {shown(path)}")
                for problem in problems:
                    print(f"     {problem}")
            else:
                passed += 1
                print(f"ok   {macro}: {shown(path)}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
