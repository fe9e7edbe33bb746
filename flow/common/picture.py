#!/usr/bin/env python3
# Placement picture from a box list

import argparse

import pya

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]


def read_boxes(path):
    boxes = {}
    with open(path) as source:
        for line in source:
            kind, *values = line.split()
            boxes.setdefault(kind, []).append(pya.Box(*[int(value) for value in values]))
    return boxes


def add_layer(view, layout, index, name, colour, pattern, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()
    boxes = read_boxes(arguments.boxes)

    # Put each kind of box on a layer of its own
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("PLACED")
    groups = sorted(kind for kind in boxes if kind.startswith("cell:"))
    order = ["die", "core", "macro", "tap", "memory"] + groups + ["pin"]
    for index, kind in enumerate(order, start=1):
        layer = layout.layer(index, 0)
        for box in boxes.get(kind, []):
            top.shapes(layer).insert(box)

    # Draw partitions and memories hatched, cells solid and pins red
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    add_layer(view, layout, 1, "die", 0x000000, 1, 2)
    add_layer(view, layout, 2, "core", 0xaaaaaa, 1)
    add_layer(view, layout, 3, "macro", 0x555555, 5, 2)
    add_layer(view, layout, 4, "tap", 0xdddddd, 0)
    add_layer(view, layout, 5, "memory", 0x333333, 5, 1)
    for number, kind in enumerate(groups):
        add_layer(view, layout, 6 + number, kind[5:], COLOURS[number % len(COLOURS)], 0)
    add_layer(view, layout, 6 + len(groups), "pin", 0xff0000, 0)
    view.max_hier()
    view.zoom_fit()

    die = boxes["die"][0]
    height = max(100, int(arguments.width * die.height() / die.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture: wrote {arguments.png}, groups {' '.join(kind[5:] for kind in groups)}")


if __name__ == "__main__":
    main()
