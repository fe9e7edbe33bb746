# GDS read-back in KLayout

import sys

import pya

PARTITIONS = {"adm_pipe": ["m0", "m90", "r0", "r180"], "adm_pool": ["r0"]}
errors = []


def say(message):
    print(f"read_gds: {message}", flush=True)


def fail_item(message):
    errors.append(message)
    say(f"ERROR {message}")


def summary(cell, layout):
    """Return the direct instances and the direct shapes of each layer of a cell."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return cell.child_instances(), shapes


def read(level):
    path = f"{out}/{level}/{level}.gds"
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_item(f"{path}: {error}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        shown = ", ".join(tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3 else "")
        fail_item(f"{path} has the top cells {shown}, expected {level} alone")
        return None
    top = layout.top_cell()
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.child_cells() == 0 and all(cell.shapes(index).is_empty() for index in layout.layer_indexes()))
    say(f"{level}: {path}, top cell {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
        f"{len(layout.layer_indexes())} layers, empty cells: {', '.join(empty) or 'none'}")
    return layout


# Read each partition alone
out = globals().get("out")
if not out:
    fail_item("no folder given (-rd out=...)")
else:
    partitions = {name: read(name) for name in PARTITIONS}

    # Find the partitions in the block, each with its own layout
    block = read("adm_top")
    if block is not None:
        top = block.top_cell()
        for name, orientations in PARTITIONS.items():
            cell = block.cell(name)
            if cell is None:
                fail_item(f"adm_top.gds has no cell {name}")
                continue
            placed = sorted(str(instance.dcplx_trans).split()[0] for instance in top.each_inst()
                            if instance.cell_index == cell.cell_index())
            times = "once" if len(placed) == 1 else f"{len(placed)} times"
            say(f"adm_top: {name} placed {times}, orientations {' '.join(placed)}")
            if placed != orientations:
                fail_item(f"adm_top places {name} as {placed}, expected {orientations}")
            alone = partitions.get(name)
            if alone is None:
                continue
            merged = summary(cell, block)
            own = summary(alone.top_cell(), alone)
            if merged != own:
                fail_item(f"{name} in adm_top.gds differs from {name}.gds: {merged[0]} against {own[0]} instances, "
                          f"{sum(merged[1].values())} against {sum(own[1].values())} shapes")
            else:
                say(f"adm_top: {name} has the layout of {name}.gds, {merged[0]} instances and "
                    f"{sum(merged[1].values())} shapes at its own level")

if errors:
    say("FAIL")
    sys.exit(1)
say("PASS")
