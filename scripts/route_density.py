import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
STEPS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
COLOURS = [0x1a2a6c, 0x23479a, 0x2c6fbb, 0x3b9ac4, 0x5fbfa8, 0x9cd67a, 0xe1e05a, 0xf7b542, 0xf07a32, 0xd7301f]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not nets or not components:
        sys.exit(f"route density: {path} has no NETS or COMPONENTS section")

    # track pitch across a wire, by layer, for vertical and horizontal wires
    pitches = {layer: [None, None] for layer in LAYERS}
    for axis, step, layer in re.findall(r"^TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in pitches:
            pitches[layer][axis == "Y"] = int(step) / units
    missing = [layer for layer, pair in pitches.items() if None in pair]
    if missing:
        sys.exit(f"route density: no tracks for {' '.join(missing)} in {path}")
    return units, die, pitches, nets.group(1), components.group(1)


def wire_lengths(nets, units, die, pitches, tile):
    """Length of every routed segment, by layer, cut into tiles."""
    columns = int(numpy.ceil(die[2] / tile))
    rows = int(numpy.ceil(die[3] / tile))
    grids = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}
    segments = 0
    for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", nets):
        layer = statement.split(None, 1)[0] if statement.strip() else ""
        if layer not in grids:
            continue
        points = []
        for x, y in POINT.findall(statement.split(";")[0].split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            segments += 1
            add_segment(grids[layer], pitches[layer], x0, y0, x1, y1, tile)
    if segments == 0:
        sys.exit("route density: no routed segment in the DEF")
    return grids, segments


def add_segment(grid, pitch_pair, x0, y0, x1, y1, tile):
    if x0 == x1:
        low, high, fixed, pitch, vertical = min(y0, y1), max(y0, y1), x0, pitch_pair[0], True
    else:
        low, high, fixed, pitch, vertical = min(x0, x1), max(x0, x1), y0, pitch_pair[1], False
    other = min(int(fixed // tile), (grid.shape[1] if vertical else grid.shape[0]) - 1)
    start = int(low // tile)
    while low < high:
        edge = min((start + 1) * tile, high)
        # used track length, as a share of the tile's track length
        share = (edge - low) * pitch / (tile * tile)
        if vertical:
            grid[min(start, grid.shape[0] - 1), other] += share
        else:
            grid[other, min(start, grid.shape[1] - 1)] += share
        low, start = edge, start + 1


def macros(components, units):
    found = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+) ;", components, re.M):
        found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            lef = file.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", lef, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def draw(grids, total, die, outlines, tile, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density")
    panels = [("all layers", total)] + [(layer, grids[layer]) for layer in LAYERS]
    width, height = die[2], die[3]
    column_step, row_step = width + 100.0, height + 200.0
    bins = [layout.layer(100 + index, 0) for index in range(len(COLOURS))]
    frame = layout.layer(200, 0)
    label = layout.layer(201, 0)
    for number, (name, grid) in enumerate(panels):
        left = (number % 2) * column_step
        bottom = -(number // 2) * row_step
        for row, column in zip(*numpy.nonzero(grid > 0.0)):
            level = int(numpy.searchsorted(STEPS, grid[row, column], side="right"))
            box = db.DBox(left + column * tile, bottom + row * tile,
                          left + min((column + 1) * tile, width), bottom + min((row + 1) * tile, height))
            top.shapes(bins[level]).insert(box)
        top.shapes(frame).insert(db.DBox(left, bottom, left + width, bottom + height))
        for box in outlines:
            top.shapes(frame).insert(box.moved(left, bottom))
        top.shapes(label).insert(db.DText(f"{name}, peak {grid.max():.2f}", db.DTrans(left, bottom + height + 30.0)))

    # colour scale under the panels
    scale_bottom = -3 * row_step + height + 40.0
    for index in range(len(COLOURS)):
        top.shapes(bins[index]).insert(db.DBox(index * 300.0, scale_bottom, index * 300.0 + 280.0, scale_bottom + 60.0))
        if index:
            top.shapes(label).insert(db.DText(f"{STEPS[index - 1]:.1f}", db.DTrans(index * 300.0 - 40.0, scale_bottom - 90.0)))
    top.shapes(label).insert(db.DText("share of the layer's tracks in use, tiles of "
                                      f"{tile:g} um, macro outlines in black",
                                      db.DTrans(len(COLOURS) * 300.0 + 100.0, scale_bottom)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("apply-text-trans", "true"), ("default-text-size", "60"), ("text-font", "0")):
        view.set_config(key, value)
    view.clear_layers()
    for index, colour in enumerate(COLOURS):
        props = lay.LayerPropertiesNode()
        props.source = f"{100 + index}/0@1"
        props.fill_color = props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for source, line in (("200/0@1", 2), ("201/0@1", 1)):
        props = lay.LayerPropertiesNode()
        props.source = source
        props.frame_color = 0x000000
        props.dither_pattern = 1
        props.width = line
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    extent = top.dbbox()
    view.save_image(path, 2400, int(2400 * extent.height() / extent.width()) + 40)


def regions(die, outlines):
    """Named areas for the summary: the bank column, its channels, and the rest."""
    banks = sorted((box for name, box in outlines.items() if "u_bank" in name), key=lambda box: box.bottom)
    column = db.DBox(banks[0].left, die[1], banks[0].right, die[3])
    named = [("bank column, channel A", db.DBox(column.left, banks[0].top, column.right, banks[1].bottom)),
             ("bank column, channel B", db.DBox(column.left, banks[2].top, column.right, banks[3].bottom)),
             ("bank column, between banks 2 and 1", db.DBox(column.left, banks[1].top, column.right, banks[2].bottom))]
    named += [(f"over {name}", box) for name, box in outlines.items()]
    named.append(("west strip", db.DBox(die[0], die[1], column.left, die[3])))
    named.append(("east of the bank column", db.DBox(column.right, die[1], die[2], die[3])))
    return named


def place_of(x, y, named):
    for name, box in named:
        if box.contains(db.DPoint(x, y)):
            return name
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description="routing density of a routed DEF, by layer, in tiles")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macro sizes")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--peaks", type=int, default=5)
    args = parser.parse_args()

    units, die, pitches, nets, components = read_def(args.def_file)
    grids, segments = wire_lengths(nets, units, die, pitches, args.tile)
    sizes = macro_sizes(args.lef)
    outlines = {}
    for name, master, x, y, orient in macros(components, units):
        if master not in sizes:
            sys.exit(f"route density: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines[name] = db.DBox(x, y, x + width, y + height)
    if not outlines:
        sys.exit("route density: no macro in the DEF")

    total = sum(grids[layer] for layer in LAYERS) / len(LAYERS)
    draw(grids, total, die, list(outlines.values()), args.tile, args.picture)

    named = regions(die, outlines)
    print(f"route density: {segments} segments, tiles of {args.tile:g} um, share of each layer's tracks in use")
    for name, grid in [("all layers", total)] + [(layer, grids[layer]) for layer in LAYERS]:
        order = numpy.argsort(grid, axis=None)[::-1][:args.peaks]
        print(f"{name}: mean {grid.mean():.3f}, peak {grid.max():.3f}")
        for flat in order:
            row, column = numpy.unravel_index(flat, grid.shape)
            x, y = (column + 0.5) * args.tile, (row + 0.5) * args.tile
            print(f"  {grid[row, column]:.3f} at ({x:.0f}, {y:.0f}) um, {place_of(x, y, named)}")
    print("mean by area")
    for name, box in named:
        rows = slice(int(box.bottom // args.tile), int(numpy.ceil(box.top / args.tile)))
        columns = slice(int(box.left // args.tile), int(numpy.ceil(box.right / args.tile)))
        values = "  ".join(f"{layer} {grids[layer][rows, columns].mean():.3f}" for layer in LAYERS)
        print(f"  {name}: {values}")
    print(f"route density: picture written to {args.picture}")


if __name__ == "__main__":
    main()
