#!/usr/bin/env python3
"""Compares the cases of a lane-count derivative with those of the ECO copy.

Every .expect file must be equal byte for byte. Every .stim file must be equal line for line,
except the read data of APB reads of the ID register, which must hold the ID word of each copy.
"""

import argparse
import pathlib
import re
import sys

OP_APB_READ = 0x02
ID_ADDRESS = 0x05C
LINE = re.compile(r"[0-9a-fA-F]{24}")


def read_lines(path):
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if not LINE.fullmatch(line):
            raise ValueError("%s line %d is not a 96-bit word: %r" % (path, number, line[:40]))
    return [int(line, 16) for line in lines]


def is_id_read(word):
    return (word >> 88) == OP_APB_READ and ((word >> 64) & 0xFFF) & ~0x3 == ID_ADDRESS


def compare_stim(reference, derivative, reference_id, derivative_id):
    old = read_lines(reference)
    new = read_lines(derivative)
    if len(old) != len(new):
        return ["%s: %d lines against %d" % (derivative.name, len(new), len(old))], 0
    faults = []
    id_reads = 0
    for number, (word, other) in enumerate(zip(old, new), 1):
        if word == other:
            if is_id_read(word):
                faults.append("%s line %d: ID read with the same data in both copies" % (derivative.name, number))
            continue
        mask = (1 << 96) - 1 - 0xFFFFFFFF
        if not is_id_read(word) or (word & mask) != (other & mask):
            faults.append("%s line %d differs outside the ID read data" % (derivative.name, number))
        elif (word & 0xFFFFFFFF) != reference_id or (other & 0xFFFFFFFF) != derivative_id:
            faults.append("%s line %d: ID read data %08x and %08x, not %08x and %08x"
                          % (derivative.name, number, word & 0xFFFFFFFF, other & 0xFFFFFFFF,
                             reference_id, derivative_id))
        else:
            id_reads += 1
    return faults, id_reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", type=pathlib.Path, help="cases folder of the ECO copy")
    parser.add_argument("derivative", type=pathlib.Path, help="cases folder of the derivative")
    parser.add_argument("--reference-id", type=lambda text: int(text, 16), required=True)
    parser.add_argument("--derivative-id", type=lambda text: int(text, 16), required=True)
    args = parser.parse_args()

    names = sorted(path.name for path in args.reference.iterdir() if path.suffix in (".stim", ".expect"))
    other = sorted(path.name for path in args.derivative.iterdir() if path.suffix in (".stim", ".expect"))
    if not names:
        sys.exit("case compare: no cases in %s" % args.reference)
    faults = []
    if names != other:
        faults.append("case files differ: %s" % " ".join(sorted(set(names) ^ set(other))))

    id_reads = 0
    for name in names:
        reference = args.reference / name
        derivative = args.derivative / name
        if not derivative.exists():
            continue
        if name.endswith(".expect"):
            if reference.read_bytes() != derivative.read_bytes():
                faults.append("%s differs" % name)
            continue
        try:
            found, count = compare_stim(reference, derivative, args.reference_id, args.derivative_id)
        except ValueError as error:
            sys.exit("case compare: %s" % error)
        faults.extend(found)
        id_reads += count

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        print("case compare: FAILED, %d faults" % len(faults))
        sys.exit(1)
    print("case compare: passed, %d files, %d ID reads differ in their data only" % (len(names), id_reads))


if __name__ == "__main__":
    main()
