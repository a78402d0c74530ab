#!/usr/bin/env python3
"""Draws a placed DEF with its cells coloured by unit, as a PNG."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0xE41A1C, 0x377EB8, 0x4DAF4A, 0x984EA3, 0xFF7F00, 0xFFFF33, 0xA65628, 0xF781BF]
OTHER = 0x808080


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--unit", action="append", default=[], metavar="NAME=REGEX",
                        help="cells whose names match REGEX, drawn in the unit's colour, first match wins")
    parser.add_argument("--names", help="file of instance names drawn as the first unit, one a line")
    parser.add_argument("--box", action="append", default=[], metavar="X0,Y0,X1,Y1", help="outline to draw, in um")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the macros' outlines")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    units = []
    for entry in args.unit:
        name, _, pattern = entry.partition("=")
        units.append((name, re.compile(pattern)))
    listed = set()
    if args.names:
        listed = set(line.strip().replace("\\", "") for line in open(args.names) if line.strip())
        if not listed:
            sys.exit("unit picture: no names in " + args.names)

    text = open(args.def_file).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("unit picture: no DIEAREA in " + args.def_file)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("unit picture: no COMPONENTS in " + args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
    outline_layer = layout.layer(100, 0)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))
    for box in args.box:
        bx0, by0, bx1, by1 = (round(float(value) * dbu) for value in box.split(","))
        top.shapes(outline_layer).insert(db.Box(bx0, by0, bx1, by1))

    sizes = {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(), re.M | re.S):
            sizes[name] = (round(float(width) * dbu), round(float(height) * dbu))

    size = 3 * dbu
    counts = [0] * (len(units) + 2)
    for line in components.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line, re.S)
        if not match:
            continue
        name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master.startswith("RM_"):
            if master not in sizes:
                sys.exit("unit picture: no LEF for " + master)
            width, height = sizes[master]
            top.shapes(outline_layer).insert(db.Box(x, y, x + width, y + height))
            continue
        index = len(units) + 1
        if name in listed:
            index = 0
        else:
            for position, (_, pattern) in enumerate(units):
                if pattern.search(name):
                    index = position + 1 if listed else position
                    break
        counts[index] += 1
        top.shapes(layers[index]).insert(db.Box(x, y, x + size, y + size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    names = (["listed"] if listed else []) + [name for name, _ in units] + ["other"]
    for index, name in enumerate(names):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % (index + 1)
        colour = OTHER if name == "other" else COLOURS[index % len(COLOURS)]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
        print("%-12s %6d cells" % (name, counts[index]))
    props = lay.LayerPropertiesNode()
    props.source = "100/0@1"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print("unit picture written to " + args.png)


if __name__ == "__main__":
    main()
