#!/usr/bin/env python3
# Kit cell models of a gate netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write cells.v with the kit models of every cell in the netlists")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell", action="append", default=[], help="a kit cell that the RTL instantiates")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Collect the cells and write their models
    # The flops' outputs get the scan bench's 20 ps delay, so that a flop
    # behind a few more clock buffers cannot take its neighbour's new value.
    try:
        modules = {}
        for netlist in arguments.netlists:
            modules.update(chains.parse_netlist(Path(netlist).read_text()))
        cells = chains.leaf_cells(modules) | set(arguments.cell)
        count, _ = chains.write_models(cells, Path(arguments.work), sorted(Path("macros/model").glob("*.v")))
    except (RuntimeError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"four_state: ERROR {error}")
        return 1
    print(f"four_state: kit models of {count} cells in {Path(arguments.work) / 'cells.v'}, memories from macros/model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
