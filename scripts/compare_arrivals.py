#!/usr/bin/env python3
"""Clock insertion delay at the port registers on two extractions of one layout."""

import argparse
import sys


class ArrivalError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ArrivalError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ArrivalError(f"{path}:{number}: unparsed line: {line!r}")
        clock, mode, group, register, delay = fields
        try:
            arrivals[(clock, mode, group, register)] = float(delay)
        except ValueError:
            raise ArrivalError(f"{path}:{number}: no delay in {line!r}")
    if not arrivals:
        raise ArrivalError(f"{path} holds no register")
    return arrivals


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="arrivals on the flow's extraction")
    parser.add_argument("other", help="arrivals on sign-off's extraction")
    parser.add_argument("--bound", type=float, default=0.10, help="spread a group may take, ns")
    parser.add_argument("--clock", default="clk", help="clock whose groups the bound holds")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    try:
        reference = read_arrivals(args.reference)
        other = read_arrivals(args.other)
    except ArrivalError as error:
        print(f"arrivals: FAIL: {error}")
        return 1
    missing = sorted(set(reference) ^ set(other))
    if missing:
        print(f"arrivals: FAIL: {len(missing)} registers in one file only, first {missing[0]}")
        return 1

    groups = {}
    for key in reference:
        groups.setdefault(key[:3], []).append(key)

    print(f"{'clock':9} {'mode':6} {'group':16} {'count':>5} {'spread ref':>10} {'spread other':>12} "
          f"{'largest diff':>12}  register")
    over = []
    for group, keys in sorted(groups.items()):
        reference_spread = spread([reference[key] for key in keys])
        other_spread = spread([other[key] for key in keys])
        worst = max(keys, key=lambda key: abs(other[key] - reference[key]))
        difference = other[worst] - reference[worst]
        print(f"{group[0]:9} {group[1]:6} {group[2]:16} {len(keys):5d} {reference_spread:10.3f} "
              f"{other_spread:12.3f} {difference:+12.3f}  {worst[3]}")
        if group[0] == args.clock and group[1] == args.mode and other_spread > args.bound:
            over.append(f"{group[2]} {other_spread:.3f} ns")

    differences = [other[key] - reference[key] for key in reference]
    print(f"arrivals: {len(reference)} port registers, other minus reference from "
          f"{min(differences):+.3f} to {max(differences):+.3f} ns")
    if over:
        print(f"arrivals: over the {args.bound:.2f} ns bound on the other extraction: {', '.join(over)}")
    else:
        print(f"arrivals: every {args.clock} group within {args.bound:.2f} ns on the other extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
