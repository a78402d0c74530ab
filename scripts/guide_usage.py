#!/usr/bin/env python3
"""Track use by layer of a global route's guides inside named areas of the block."""

import argparse
import re
import sys


def layer_rules(lef_path):
    rules = {}
    text = open(lef_path).read()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING\s*;", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body).group(1)
        pitch = re.search(r"PITCH\s+([\d.]+)", body).group(1)
        rules[name] = (direction == "HORIZONTAL", float(pitch))
    return rules


def read_guides(path, dbu):
    guides = []
    inside = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if line == "(":
                inside = True
            elif line == ")":
                inside = False
            elif inside:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit("guide usage: %s line %d is not a guide: %r" % (path, number, line))
                x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
                guides.append((x0, y0, x1, y1, fields[4]))
    if not guides:
        sys.exit("guide usage: no guides in " + path)
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("lef", help="technology LEF, for the layers' directions and pitches")
    parser.add_argument("--area", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    rules = layer_rules(args.lef)
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in rules:
            sys.exit("guide usage: no routing layer %s in %s" % (layer, args.lef))
    guides = read_guides(args.guides, args.dbu)

    print("%-16s %s" % ("area", " ".join("%9s" % layer for layer in layers)))
    for name, *corners in args.area:
        ax0, ay0, ax1, ay1 = (float(value) for value in corners)
        length = dict.fromkeys(layers, 0.0)
        for x0, y0, x1, y1, layer in guides:
            if layer not in length:
                continue
            width = min(x1, ax1) - max(x0, ax0)
            height = min(y1, ay1) - max(y0, ay0)
            if width <= 0 or height <= 0:
                continue
            horizontal = rules[layer][0]
            along, across = (width, height) if horizontal else (height, width)
            length[layer] += along * across / args.gcell
        area = (ax1 - ax0) * (ay1 - ay0)
        use = ["%8.1f%%" % (100.0 * length[layer] * rules[layer][1] / area) for layer in layers]
        print("%-16s %s" % (name, " ".join(use)))


if __name__ == "__main__":
    main()
