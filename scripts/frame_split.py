#!/usr/bin/env python3
"""Split of the worst workload frame into search, line bubbles, boundary waits and drain.

Reads the record that the frame split monitor (l4/frame_split.sv) writes with +split_log, and
optionally the simulator's log of the same run, whose FIGURE frame_cycles must equal the worst
frame found here. The terms of every frame must sum to its cycles and to the frame timer of the
engine. Any line that is not understood, a frame left open or a missing term is an error.

usage: frame_split.py SPLIT_LOG [BENCH_LOG]
"""
import re
import sys

TERMS = ["start", "search", "line_bubbles", "line_unit_waits", "boundary_waits", "drain"]
CRITICAL = ["boundary_waits", "drain"]

PATTERNS = [
    ("frame", re.compile(r"frame (\d+) cycles (\d+) timer (\d+)$")),
    ("term", re.compile(r"term (\d+) (\w+) (\d+)$")),
    ("boundary", re.compile(r"boundary (\d+) (\d+) (\d+)$")),
    ("tri", re.compile(r"tri (\d+) (\w+) (\w+) (\d+)$")),
    ("entries", re.compile(r"entries (\d+) (\w+) (\d+)$")),
    ("conflicts", re.compile(r"conflicts (\d+) calibration (\d+) fetch (\d+)$")),
    ("end", re.compile(r"end (\d+)$")),
    ("open", re.compile(r"open (\d+) (\d+)$")),
    ("restart", re.compile(r"restart (\d+) (\d+)$")),
]


class SplitError(Exception):
    pass


def read_split(path):
    frames = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            kind = None
            for name, pattern in PATTERNS:
                match = pattern.match(line)
                if match:
                    kind = name
                    break
            if kind is None:
                raise SplitError("%s line %d is not understood: %r" % (path, number, line))
            fields = match.groups()
            if kind == "open":
                raise SplitError("%s line %d: frame %s was still running when the run ended"
                                 % (path, number, fields[0]))
            if kind == "restart":
                raise SplitError("%s line %d: a frame started while frame %s was running"
                                 % (path, number, fields[0]))
            if kind == "frame":
                if current is not None:
                    raise SplitError("%s line %d: frame %s starts before frame %d ends"
                                     % (path, number, fields[0], current["number"]))
                current = {"number": int(fields[0]), "cycles": int(fields[1]), "timer": int(fields[2]),
                           "terms": {}, "boundaries": [], "tri": {}, "entries": {}, "conflicts": None}
                continue
            if current is None or int(fields[0]) != current["number"]:
                raise SplitError("%s line %d is outside its frame: %r" % (path, number, line))
            if kind == "term":
                if fields[1] not in TERMS or fields[1] in current["terms"]:
                    raise SplitError("%s line %d: unknown or repeated term %s" % (path, number, fields[1]))
                current["terms"][fields[1]] = int(fields[2])
            elif kind == "boundary":
                if int(fields[1]) != len(current["boundaries"]):
                    raise SplitError("%s line %d: boundary %s out of order" % (path, number, fields[1]))
                current["boundaries"].append(int(fields[2]))
            elif kind == "tri":
                if fields[1] not in TERMS:
                    raise SplitError("%s line %d: unknown term %s" % (path, number, fields[1]))
                current["tri"][(fields[1], fields[2])] = int(fields[3])
            elif kind == "entries":
                current["entries"][fields[1]] = int(fields[2])
            elif kind == "conflicts":
                current["conflicts"] = (int(fields[1]), int(fields[2]))
            else:
                check_frame(path, current)
                frames.append(current)
                current = None
    if current is not None:
        raise SplitError("%s: frame %d has no end line" % (path, current["number"]))
    if not frames:
        raise SplitError("%s holds no frame" % path)
    return frames


def check_frame(path, frame):
    name = "%s frame %d" % (path, frame["number"])
    missing = [term for term in TERMS if term not in frame["terms"]]
    if missing:
        raise SplitError("%s has no term %s" % (name, ", ".join(missing)))
    total = sum(frame["terms"].values())
    if total != frame["cycles"] or total != frame["timer"]:
        raise SplitError("%s: the terms sum to %d, the frame has %d cycles and the timer reads %d"
                         % (name, total, frame["cycles"], frame["timer"]))
    if sum(frame["boundaries"]) != frame["terms"]["boundary_waits"]:
        raise SplitError("%s: the boundaries sum to %d, not %d"
                         % (name, sum(frame["boundaries"]), frame["terms"]["boundary_waits"]))
    for term in TERMS:
        states = sum(cycles for (where, _), cycles in frame["tri"].items() if where == term)
        if states != frame["terms"][term]:
            raise SplitError("%s: triangulation states of %s sum to %d, not %d"
                             % (name, term, states, frame["terms"][term]))
    if frame["conflicts"] is None:
        raise SplitError("%s has no conflicts line" % name)


def read_figure(path):
    figure = None
    passed = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"FIGURE frame_cycles (\d+)$", line.strip())
            if match:
                figure = int(match.group(1))
            if line.startswith("BENCH FAIL"):
                raise SplitError("%s: %s" % (path, line.strip()))
            if line.strip() == "BENCH PASS":
                passed = True
    if figure is None or not passed:
        raise SplitError("%s has no FIGURE frame_cycles or no BENCH PASS" % path)
    return figure


def print_split(frame):
    cycles = frame["cycles"]
    print("worst frame %d: %d cycles" % (frame["number"], cycles))
    print()
    print("%-18s %9s %7s" % ("term", "cycles", "share"))
    for term in TERMS:
        print("%-18s %9d %6.1f%%" % (term, frame["terms"][term], 100.0 * frame["terms"][term] / cycles))
    print("%-18s %9d" % ("total", sum(frame["terms"].values())))
    print()
    print("boundary waits by camera: %s" % ", ".join(
        "%d: %d" % (index, value) for index, value in enumerate(frame["boundaries"])))
    groups = frame["entries"].get("COUNT", 0)
    print("groups %d, solves %d, calibration conflicts with the line unit %d, fetch conflicts %d"
          % (groups, frame["entries"].get("SUMS_SCAN", 0), frame["conflicts"][0], frame["conflicts"][1]))
    print()
    states = []
    for (_, state) in frame["tri"]:
        if state not in states:
            states.append(state)
    print("%-20s %9s %9s %8s %9s %9s" % ("triangulation", "cycles", "critical", "entries", "per entry", "per group"))
    busy = 0
    critical_busy = 0
    for state in states:
        total = sum(frame["tri"].get((term, state), 0) for term in TERMS)
        critical = sum(frame["tri"].get((term, state), 0) for term in CRITICAL)
        entries = frame["entries"].get(state, 0)
        if state != "IDLE":
            busy += total
            critical_busy += critical
        print("%-20s %9d %9d %8d %9.1f %9.1f" % (state, total, critical, entries,
                                                 total / entries if entries else 0.0,
                                                 total / groups if groups else 0.0))
    print("%-20s %9d %9d %8s %9s %9.1f" % ("busy", busy, critical_busy, "", "",
                                           busy / groups if groups else 0.0))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip().splitlines()[-1])
    try:
        frames = read_split(sys.argv[1])
        worst = max(frames, key=lambda frame: frame["cycles"])
        if len(sys.argv) == 3:
            figure = read_figure(sys.argv[2])
            if figure != worst["cycles"]:
                raise SplitError("the bench gives FIGURE frame_cycles %d, the worst split frame has %d"
                                 % (figure, worst["cycles"]))
    except (OSError, SplitError) as error:
        sys.exit("frame split: %s" % error)
    print("frames %s" % ", ".join("%d: %d" % (frame["number"], frame["cycles"]) for frame in frames))
    print_split(worst)


if __name__ == "__main__":
    main()
