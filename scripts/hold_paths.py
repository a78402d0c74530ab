import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")

NUMBER = r"-?\d+(?:\.\d+)?"
DATA_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)(\S.*)$")
PIN_TEXT = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PLAIN_TEXTS = {
    "clock source latency",
    "clock network delay (propagated)",
    "clock network delay (ideal)",
    "input external delay",
    "output external delay",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library hold time",
    "library removal time",
    "data arrival time",
    "data required time",
    "slack (MET)",
    "slack (VIOLATED)",
}
HEADER_LINES = [
    (re.compile(r"^\[WARNING [A-Z]+-\d+\] .*$"), "warning"),
    (re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$"), "start"),
    (re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$"), "end"),
    (re.compile(r"^\s+\((.*)\)$"), "description"),
    (re.compile(r"^Path Group: (\S+)$"), "group"),
    (re.compile(r"^Path Type: min$"), "type"),
    (re.compile(r"^Mode: (\S+)$"), "mode"),
    (re.compile(r"^Corner: (\S+)$"), "corner"),
    (re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"), "columns"),
    (re.compile(r"^-+$"), "rule"),
    (re.compile(r"^\s*$"), "blank"),
]


class ReportError(Exception):
    pass


def read_slacks(path):
    """Worst hold-type slack of every endpoint, with its startpoint, as the timer listed them."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    slacks = {}
    macro_pins = set()
    ports = set()
    worst = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) != 7:
                raise ReportError(f"{path}:{number}: slack line with {len(fields)} fields")
            slacks[fields[5]] = (float(fields[4]), fields[6], fields[2])
        elif fields[0] == "worst" and fields[1] == "min":
            worst = float(fields[2])
        elif fields[0] == "macro_pin":
            macro_pins.add(fields[1])
        elif fields[0] == "port":
            ports.add(fields[1])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ReportError(f"{path}: no end line, the timing run did not finish")
    if not slacks or worst is None:
        raise ReportError(f"{path}: no hold slacks")
    if abs(min(value[0] for value in slacks.values()) - worst) > 1e-6:
        raise ReportError(f"{path}: worst hold slack {worst} is not the least listed")
    return slacks, macro_pins, ports


def split_paths(path):
    """Lines of every path in a report_checks listing; any line of another form fails."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, match = None, None
        for pattern, name in HEADER_LINES:
            match = pattern.match(line)
            if match:
                kind = name
                break
        if kind is None:
            match = DATA_LINE.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
            numbers = [float(value) for value in match.group(1).split()]
            text = re.sub(r"^[\^v] (?=(input|output) external delay$)", "", match.group(2).strip())
            if not (text in PLAIN_TEXTS or PIN_TEXT.match(text) or CLOCK_EDGE.match(text)):
                raise ReportError(f"{path}:{number}: unparsed line: {line.strip()}")
            if current is None:
                raise ReportError(f"{path}:{number}: timing line outside a path")
            current["rows"].append((numbers, text))
            if text.startswith("slack"):
                paths.append(current)
                current = None
            continue
        if kind == "start":
            if current is not None:
                raise ReportError(f"{path}:{number}: path without a slack line")
            current = {"start": match.group(1), "start_note": match.group(2) or "", "rows": [], "file": path}
            last_header = "start"
        elif kind in ("end", "group", "mode", "corner", "description"):
            if current is None:
                raise ReportError(f"{path}:{number}: {kind} line outside a path")
            if kind == "end":
                current["end"] = match.group(1)
                current["end_note"] = match.group(2) or ""
                last_header = "end"
            elif kind == "group":
                current["group"] = match.group(1)
            elif kind in ("mode", "corner"):
                current[kind] = match.group(1)
            else:
                current[f"{last_header}_note"] = match.group(1)
    if current is not None:
        raise ReportError(f"{path}: last path has no slack line")
    if not paths:
        raise ReportError(f"{path}: no path")
    return [analyse(item) for item in paths]


def pin_rows(rows):
    for index, (numbers, text) in enumerate(rows):
        match = PIN_TEXT.match(text)
        if match:
            yield index, numbers[-1], match.group(2), match.group(3)


def analyse(item):
    rows = item["rows"]
    texts = [text for _, text in rows]
    where = f"{item['file']}: path {item['start']} to {item.get('end')}"
    if "data arrival time" not in texts or "data required time" not in texts:
        raise ReportError(f"{where}: no arrival or required time")
    arrival_at = texts.index("data arrival time")
    required_at = texts.index("data required time", arrival_at)
    launch, capture = rows[:arrival_at], rows[arrival_at + 1:required_at]
    start, end = item["start"], item["end"]

    # launch side: clock path up to the start register, or the reference of an input delay
    launch_pins = list(pin_rows(launch))
    if "input port" in item["start_note"]:
        if "input external delay" not in texts:
            raise ReportError(f"{where}: input path without an input delay")
        delay_at = [text for _, text in launch].index("input external delay")
        clock_pins = [row for row in launch_pins if row[0] < delay_at]
        launch_time = launch[delay_at - 1][0][-1]
        data_pins = [row for row in launch_pins if row[0] > delay_at]
    else:
        own = [row for row in launch_pins if row[2].startswith(start + "/")]
        if not own:
            raise ReportError(f"{where}: no clock pin of the startpoint")
        clock_pins = [row for row in launch_pins if row[0] < own[0][0]]
        launch_time = own[0][1]
        data_pins = [row for row in launch_pins if row[0] > own[0][0]]
    if not data_pins:
        raise ReportError(f"{where}: no data path")
    end_pin = data_pins[-1][2]
    start_pin = start if "input port" in item["start_note"] else data_pins[0][2]

    # capture side
    capture_pins = list(pin_rows(capture))
    if "output port" in item["end_note"]:
        if "output external delay" not in [text for _, text in capture]:
            raise ReportError(f"{where}: output path without an output delay")
        delay_at = [text for _, text in capture].index("output external delay")
        capture_clock = [row for row in capture_pins if row[0] < delay_at]
        capture_time = capture[delay_at - 1][0][-1]
    else:
        own = [row for row in capture_pins if row[2].startswith(end + "/")]
        if not own:
            raise ReportError(f"{where}: no clock pin of the endpoint")
        capture_clock = [row for row in capture_pins if row[0] < own[0][0]]
        capture_time = own[0][1]

    pessimism = [numbers[0] for numbers, text in capture if text == "clock reconvergence pessimism"]
    instances = [pin.rsplit("/", 1)[0] for _, _, pin, _ in data_pins[:-1]]
    return {
        "start": start_pin,
        "end": end_pin,
        "group": item.get("group", ""),
        "slack": rows[-1][0][-1],
        "skew": capture_time - launch_time,
        "pessimism": pessimism[0] if pessimism else 0.0,
        "launch_muxes": sorted({pin.rsplit("/", 1)[0] for _, _, pin, _ in clock_pins if "clock_mux" in pin}),
        "capture_muxes": sorted({pin.rsplit("/", 1)[0] for _, _, pin, _ in capture_clock if "clock_mux" in pin}),
        "hold_buffers": [name for name in instances if re.fullmatch(r"hold\d+", name)],
        "cells": len(instances),
        "mode": item.get("mode"),
        "corner": item.get("corner"),
        "file": item["file"],
    }


def kind_of(start, end, detail, macro_pins, ports):
    if end in macro_pins:
        return "macro input"
    if start in ports:
        return "input port"
    if end in ports:
        return "output port"
    if detail is None:
        return "register (trees not shown)"
    if detail["launch_muxes"] != detail["capture_muxes"]:
        return "across trees"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description="worst hold paths of a sign-off run over both modes")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the design")
    parser.add_argument("--corner", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--detail", type=Path, nargs="*", default=[],
                        help="further path listings of the same layout, mode name first in the file name")
    args = parser.parse_args()

    try:
        endpoints = {}
        macro_pins, ports = set(), set()
        details = {}
        for mode in MODES:
            folder = args.signoff / "timing" / mode / args.corner
            slacks, mode_macro_pins, mode_ports = read_slacks(folder / "sta.tsv")
            macro_pins |= mode_macro_pins
            ports |= mode_ports
            for end, (slack, start, _) in slacks.items():
                endpoints.setdefault((start, end), {})[mode] = slack

            # the listing and the slack table must come from the same run
            for path in split_paths(folder / "hold.rpt"):
                listed = slacks.get(path["end"])
                if listed is None or listed[1] != path["start"] or abs(listed[0] - path["slack"]) > 6e-5:
                    raise ReportError(f"{folder / 'hold.rpt'}: path to {path['end']} does not match sta.tsv")
                details.setdefault((mode, path["start"], path["end"]), path)

        # further listings only add detail, the slack stays the sign-off's
        for listing in args.detail:
            mode = listing.name.split("_")[0]
            if mode not in MODES:
                raise ReportError(f"{listing}: file name does not start with a mode")
            for path in split_paths(listing):
                if path["mode"] not in (None, mode):
                    raise ReportError(f"{listing}: path of mode {path['mode']} in a listing of {mode}")
                # scenes are named by corner, the shift ones with a prefix
                if path["corner"] and not args.corner.startswith(path["corner"].split("_")[-1] + "_"):
                    raise ReportError(f"{listing}: path at corner {path['corner']}, not {args.corner}")
                details.setdefault((mode, path["start"], path["end"]), path)
    except (ReportError, ValueError, IndexError) as error:
        print(f"hold paths: FAILED: {error}")
        sys.exit(1)

    ranked = sorted(endpoints.items(), key=lambda item: min(item[1].values()))[:args.count]
    print(f"{args.count} worst hold paths over {', '.join(MODES)} at {args.corner}, from {args.signoff}")
    columns = ["rank", "mode", "slack", "other", "kind", "skew", "crpr", "hold buffers", "startpoint", "endpoint", "detail from"]
    lines = []
    for rank, ((start, end), by_mode) in enumerate(ranked, 1):
        mode = min(by_mode, key=by_mode.get)
        others = [f"{other} {value:.4f}" for other, value in by_mode.items() if other != mode]
        detail = details.get((mode, start, end))
        if detail is None:
            detail = next((details[(other, start, end)] for other in MODES if (other, start, end) in details), None)
        row = [str(rank), mode, f"{by_mode[mode]:.4f}", others[0] if others else "-",
               kind_of(start, end, detail, macro_pins, ports)]
        if detail is None:
            row += ["-", "-", "not listed"]
            source = "none"
        else:
            buffers = detail["hold_buffers"]
            row += [f"{detail['skew']:+.4f}", f"{detail['pessimism']:.4f}",
                    f"{len(buffers)} ({' '.join(buffers)})" if buffers else "0"]
            source = detail["file"].name if detail["file"].name != "hold.rpt" else f"{detail['file'].parent.parent.name} hold.rpt"
        lines.append(row + [start, end, source])
    widths = [max(len(row[index]) for row in lines + [columns]) for index in range(len(columns))]
    for row in [columns] + lines:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    unlisted = sum(1 for row in lines if row[-1] == "none")
    print("skew is the capture clock arrival less the launch clock arrival, crpr the pessimism removed, in ns")
    print(f"hold paths: {len(lines)} listed, {unlisted} without path detail")


if __name__ == "__main__":
    main()
