#!/usr/bin/env python3
import fnmatch
import os
import re
import sys
import tomllib

EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_clock_groups"}

failures = []


def expect(condition, message):
    print(("ok: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def words(line):
    # Tcl words of one command, with braces and brackets kept whole
    found, depth, word = [], 0, ""
    for char in line:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise ValueError("unbalanced braces or brackets")
    if word:
        found.append(word)
    return found


def objects(word):
    match = re.fullmatch(r"\[(get_\w+) \{(.*)\}\]", word, re.S)
    if not match:
        raise ValueError("not an object query: " + word)
    return match.group(1), match.group(2).split()


def timing_entries(config_path, kind, variables=None):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    variables = dict(config.get("vars", {}), **(variables or {}))
    entries = list(config.get("timing", {}).get(kind, []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for name, value in variables.items():
            include = include.replace("$" + name, str(value))
        entries += timing_entries(include, kind, variables)
    return entries


def def_ports(path):
    with open(path) as file:
        text = file.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("check_sdc: no pins in " + path)
    return {name: direction.lower() for name, direction in re.findall(
        r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE SIGNAL", section.group(1), re.M)}


sdc_path, config_path, def_path = sys.argv[1:4]
mode = re.fullmatch(r"mre_(\w+)\.sdc", os.path.basename(sdc_path)).group(1)
ports = def_ports(def_path)
entries = [entry for entry in timing_entries(config_path, "port") if mode in entry.get("modes", [mode])]
clock_names = {entry["name"] for entry in timing_entries(config_path, "clock")}
with open(sdc_path) as file:
    lines = file.read().splitlines()

clocks, clock_ports, constant_ports = set(), set(), set()
delays = {}
unreasoned = []
exceptions = 0
for number, line in enumerate(lines):
    if not line or line.startswith("#"):
        continue
    try:
        command = words(line)
        if command[0] == "create_clock":
            clocks.add(command[command.index("-name") + 1])
            clock_ports.update(objects(command[-1])[1])
        elif command[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in command else "min" if "-min" in command else "both"
            value = float(command[command.index("-" + side) + 1] if side != "both" else command[1])
            clock = command[command.index("-clock") + 1]
            reference = "-reference_pin" in command
            direction = "input" if command[0] == "set_input_delay" else "output"
            for port in objects(command[-1])[1]:
                for each in (["max", "min"] if side == "both" else [side]):
                    delays.setdefault((port, direction), []).append((each, value, clock, reference))
        if command[0] == "set_case_analysis":
            constant_ports.update(objects(command[-1])[1])
        if command[0] in EXCEPTIONS:
            exceptions += 1
            # a reason is a comment of three words or more right above the line
            if number == 0 or not lines[number - 1].startswith("#") or len(lines[number - 1][1:].split()) < 3:
                unreasoned.append(line)
    except (ValueError, IndexError) as error:
        expect(False, "line %d: %s" % (number + 1, error))

expect(clocks, "%s mode: clocks %s" % (mode, " ".join(sorted(clocks))))
expect(not unreasoned, "%d exceptions and case analyses, each with its reason right above it%s" % (
    exceptions, "".join("\n  no reason: " + line[:100] for line in unreasoned)))

# every budget of the specification's limits, port by port
budgets = {}
for port, direction in sorted(ports.items()):
    if port in clock_ports or port in clock_names or port in constant_ports:
        continue
    key = "input_ns" if direction == "input" else "output_ns"
    limits = [entry[key] for entry in entries if key in entry and fnmatch.fnmatchcase(port, entry["name"])]
    if not limits:
        continue
    least, most = min(limit[0] for limit in limits), max(limit[1] for limit in limits)
    found = delays.get((port, direction), [])
    highs = [value for side, value, clock, reference in found if side == "max"]
    lows = [value for side, value, clock, reference in found if side == "min"]
    good = (highs and lows and min(highs) >= most and max(lows) <= least
            and all(clock in clocks and reference for side, value, clock, reference in found))
    group = re.sub(r"\[\d+\]$", "", port)
    summary = "%s %s, max %s min %s on %s" % (
        direction, group, "/".join(sorted({"%g" % value for value in highs})),
        "/".join(sorted({"%g" % value for value in lows})),
        "/".join(sorted({clock for side, value, clock, reference in found})) or "no clock")
    budgets.setdefault((summary, "%g" % most, "%g" % least), []).append((port, good))
for (summary, most, least), members in sorted(budgets.items()):
    bad = [port for port, good in members if not good]
    expect(not bad, "%d %s: limit max %s min %s, counted from a reference pin%s" % (
        len(members), summary, most, least, (", failing " + " ".join(bad[:4])) if bad else ""))
expect(budgets, "%d ports held to a budget" % sum(len(members) for members in budgets.values()))

if failures:
    print("SDC check %s: FAIL, %d failed" % (mode, len(failures)))
    sys.exit(1)
print("SDC check %s: passed" % mode)
