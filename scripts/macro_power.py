#!/usr/bin/env python3
"""Macro power counted at the clock edges of the workload's waveform.

Sign-off's power takes the probability of a Liberty power condition as the product of its
pins' duties, which undercounts a macro whose enables are correlated. This script counts,
for every macro instance, the clock edges at which each condition of its clock pins holds,
evaluated on the pins' values just before the edge, and replaces sign-off's share for those
conditions with the counted energy. The other pin power, switching and leakage of each macro
stay as sign-off counts them.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.002
DUTY_TOLERANCE = 0.005


class Failure(Exception):
    pass


# liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def liberty_groups(tokens):
    """Nested groups as (type, args, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in ";,":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # a simple attribute takes one token, and its semicolon may be missing
            stack[-1][2].setdefault(name, []).append(tokens[position + 2].strip('"'))
            end = position + 3
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if following == "(":
            end = position + 2
            raw = []
            while tokens[end] != ")":
                raw.append(tokens[end])
                end += 1
            end += 1
            args = [item.strip('"') for item in "".join(raw).split(",") if item] if '"' not in "".join(raw) \
                else [item.strip('"') for item in raw if item != ","]
            if end < len(tokens) and tokens[end] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1][2].setdefault(name, []).append(args)
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        raise Failure(f"liberty: unparsed token {name!r} before {following!r}")
    if len(stack) != 1:
        raise Failure("liberty: unbalanced braces")
    return root


def expand_pins(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f"{base}[{index}]" for index in range(low, high + step, step)]


def scalar(attributes, name):
    values = attributes.get(name)
    if not values:
        return None
    numbers = [float(item) for item in re.split(r"[ ,]+", values[0][0].strip('"')) if item]
    if len(numbers) != 1:
        raise Failure(f"liberty: {name} is a table, not a scalar energy")
    return numbers[0]


def read_cell(path):
    """Pins with their internal power groups, and the clock pins of the cell."""
    root = liberty_groups(liberty_tokens(Path(path).read_text()))
    library = root[3][0]
    if library[0] != "library":
        raise Failure(f"{path}: no library group")
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    pins = {}
    clocks = set()

    def visit(group):
        for child in group[3]:
            if child[0] == "bus":
                visit(child)
            elif child[0] == "pin":
                for name in expand_pins(child[1][0]):
                    entry = pins.setdefault(name, [])
                    for power in (item for item in child[3] if item[0] == "internal_power"):
                        when = power[2].get("when", [None])[0]
                        energies = {}
                        for table in power[3]:
                            if table[0] in ("rise_power", "fall_power"):
                                energies[table[0]] = scalar(table[2], "values")
                        entry.append((when, energies.get("rise_power"), energies.get("fall_power")))
                    for timing in (item for item in child[3] if item[0] == "timing"):
                        for related in timing[2].get("related_pin", []):
                            clocks.add(related)
    visit(cell)
    units = library[2].get("leakage_power_unit", [""])[0]
    return cell[1][0], library[1][0], pins, clocks, units


# conditions

class Condition:
    """A Liberty boolean function: parsed once, evaluated on values or on duties."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|^()'*+]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Failure(f"condition {text!r}: unparsed at {self.tokens[self.position]!r}")
        self.pins = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.position += 1
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("&", "*"):
            self.position += 1
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.peek()
        if token is None:
            raise Failure(f"condition {self.text!r}: ends early")
        self.position += 1
        if token == "(":
            node = self.parse_or()
            if self.peek() != ")":
                raise Failure(f"condition {self.text!r}: no closing parenthesis")
            self.position += 1
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if re.fullmatch(r"[A-Za-z_]\w*(?:\[\d+\])?", token):
            return ("pin", token)
        raise Failure(f"condition {self.text!r}: unparsed token {token!r}")

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.value(values, node[1])
        left, right = self.value(values, node[1]), self.value(values, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]

    def duty(self, duties, node=None):
        """Probability with every pin taken as independent, as sign-off counts it."""
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return duties[node[1]]
        if kind == "const":
            return 1.0 if node[1] else 0.0
        if kind == "not":
            return 1.0 - self.duty(duties, node[1])
        left, right = self.duty(duties, node[1]), self.duty(duties, node[2])
        if kind == "and":
            return left * right
        if kind == "or":
            return left + right - left * right
        return left + right - 2 * left * right


# sign-off's folder

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            raise Failure(f"{path}: unparsed line {line[:80]!r}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path, masters):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}: unparsed line {line[:80]!r}")
            if fields[1] in masters:
                instances[fields[0]] = {"cell": fields[1], "internal": float(fields[2]),
                                        "switching": float(fields[3]), "leakage": float(fields[4]),
                                        "total": float(fields[5])}
    return instances


# waveform

def read_waveform(path, scopes, until, wanted):
    """Clock edges of each instance by the state of its condition pins, and the pins' high time.

    wanted maps an instance to (clock pins, condition pins). A state is the condition pins'
    values settled before the edge's time step, so a register that switches at the edge counts
    with its old value.
    """
    found = {}
    scope = []
    scale = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                unit = " ".join(word for word in words[1:] if word != "$end") or next(vcd).strip()
                match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                if not match:
                    raise Failure(f"{path}: unparsed timescale {unit!r}")
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0,
                                               "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope)
                if name in scopes and int(words[2]) == 1:
                    found[(scopes[name], words[4])] = words[3]
            elif words[0] == "$enddefinitions":
                break
        else:
            raise Failure(f"{path}: no end of definitions")
        if scale is None:
            raise Failure(f"{path}: no timescale")

        # one slot for each watched pin
        slots, codes = {}, {}
        for instance, (clocks, pins) in wanted.items():
            for pin in list(clocks) + list(pins):
                if (instance, pin) not in found:
                    raise Failure(f"{path}: pin {instance}/{pin} is not in the waveform")
                slots[(instance, pin)] = len(slots)
                codes.setdefault(found[(instance, pin)], []).append(slots[(instance, pin)])
        values = [None] * len(slots)
        high = [0.0] * len(slots)
        since = [0.0] * len(slots)
        watchers = {}
        for instance, (clocks, pins) in wanted.items():
            state_slots = [slots[(instance, pin)] for pin in pins]
            for clock in clocks:
                watchers[slots[(instance, clock)]] = (instance, clock, state_slots, {})

        time = 0.0
        pending = []

        def flush():
            for slot, value in pending:
                watcher = watchers.get(slot)
                if watcher is not None and values[slot] is not None and values[slot] != value:
                    state = tuple(values[index] for index in watcher[2])
                    watcher[3].setdefault(state, [0, 0])[0 if value else 1] += 1
            for slot, value in pending:
                if values[slot] != value:
                    if values[slot]:
                        high[slot] += time - since[slot]
                    since[slot] = time
                    values[slot] = value
            pending.clear()

        for line in vcd:
            head = line[:1]
            if head == "#":
                if time > until:
                    break
                flush()
                time = int(line[1:]) * scale
            elif head in ("0", "1", "x", "X", "z", "Z"):
                targets = codes.get(line[1:].strip())
                if targets:
                    value = None if head in "xXzZ" else head == "1"
                    pending.extend((slot, value) for slot in targets)
            elif head in ("b", "B", "r", "R", "$", "\n", ""):
                continue
            else:
                raise Failure(f"{path}: unparsed line {line[:60]!r}")
        else:
            if time <= until:
                flush()
        time = min(time, until)
        for slot, value in enumerate(values):
            if value:
                high[slot] += time - since[slot]
    edges = {}
    for instance, clock, state_slots, counts in watchers.values():
        edges[(instance, clock)] = counts
    duty_time = {key: high[slot] for key, slot in slots.items()}
    return time, edges, duty_time


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", help="waveform of the workload run")
    parser.add_argument("--terms", action="store_true",
                        help="only sign-off's terms by pin and condition, checked against its instance table")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the release")
    parser.add_argument("--scope", default="mre_tb.dut", help="the design's scope in the waveform")
    parser.add_argument("--period-ns", type=float, required=True, help="the core clock's period")
    parser.add_argument("--report", help="table of the count, by instance and condition")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--macro-mw", help="write the differences as [power] macro_mw entries")
    args = parser.parse_args()
    if not args.vcd and not args.terms:
        parser.error("--vcd is needed unless --terms is given")
    try:
        lines, figures, table = count(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"macro power: FAILED: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    if args.macro_mw and not args.terms:
        write_macro_mw(args.macro_mw, figures, args)
    return 0


def count(args):
    folder = Path(args.signoff)
    report = json.loads((folder / "report.json").read_text())
    total_mw = float(report["figures"]["power_mw"])
    workload_ns = float(report["figures"]["workload_ns"])
    frame_cycles = report["figures"].get("bench_frame_cycles")

    cells = {}
    for library in sorted((folder / "power").glob("macro*.lib")):
        name, library_name, pins, clocks, _ = read_cell(library)
        if "typ" not in library_name:
            raise Failure(f"{library}: {library_name} is not the typical corner")
        cells[name] = (pins, clocks, library_name)
    if not cells:
        raise Failure(f"{folder / 'power'}: no macro Liberty")

    instances = read_instances(folder / "power" / "instances.tsv", cells)
    if not instances:
        raise Failure("no macro instance in sign-off's instance table")
    activity = read_activity(folder / "activity" / "activity.tcl")

    # sign-off's figure by pin and condition
    wanted, scopes, parts = {}, {}, {}
    for instance, row in sorted(instances.items()):
        pins, clocks, _ = cells[row["cell"]]
        scopes[f"{args.scope}.{instance}"] = instance
        conditions, terms = [], []
        internal = 0.0
        for pin, groups in pins.items():
            for when, rise, fall in groups:
                if rise is None and fall is None:
                    continue
                condition = Condition(when) if when else Condition("1")
                key = f"{instance}.{pin}"
                if key not in activity:
                    raise Failure(f"sign-off's activity has no entry for {key}")
                density = activity[key][0]
                duties = {}
                for name in condition.pins:
                    if f"{instance}.{name}" not in activity:
                        raise Failure(f"sign-off's activity has no entry for {instance}.{name}")
                    duties[name] = activity[f"{instance}.{name}"][1]
                energies = [value for value in (rise, fall) if value is not None]
                watts = sum(energies) / len(energies) * 1e-12 * density * condition.duty(duties)
                internal += watts
                if pin in clocks:
                    conditions.append((pin, condition))
                    terms.append({"pin": pin, "when": condition.text, "rise_pj": rise or 0.0,
                                  "fall_pj": fall or 0.0, "density": density,
                                  "duties": duties, "signoff_probability": condition.duty(duties),
                                  "signoff_mw": watts * 1e3})
        if abs(internal - row["internal"]) > TOLERANCE * max(row["internal"], 1e-6):
            raise Failure(f"{instance}: the product of duties gives {internal * 1e3:.4f} mW of "
                          f"internal power where sign-off's table has {row['internal'] * 1e3:.4f} mW")
        wanted[instance] = (sorted(clocks & set(pins)), conditions)
        parts[instance] = {"cell": row["cell"], "internal_recounted_mw": internal * 1e3, "terms": terms}

    if args.terms:
        return terms_only(instances, parts), {}, None

    state_pins = {instance: sorted({name for _, condition in conditions for name in condition.pins})
                  for instance, (_, conditions) in wanted.items()}
    end_ns, states, high = read_waveform(args.vcd, scopes, workload_ns,
                                         {instance: (clocks, state_pins[instance])
                                          for instance, (clocks, _) in wanted.items()})
    if end_ns + 1e-6 < workload_ns:
        raise Failure(f"the waveform ends at {end_ns:.3f} ns, before the workload's {workload_ns:.3f} ns")

    lines = [f"waveform {args.vcd}: {end_ns:.3f} ns; sign-off's workload {workload_ns:.3f} ns, "
             f"{total_mw:.3f} mW", ""]
    figures = {"signoff_mw": total_mw, "workload_ns": workload_ns, "instances": {}}
    # sign-off's macro figure holds any [power] macro_mw already given to it, the instance
    # table does not
    macro_mw = float(report["figures"].get("macro_power_mw", 0.0))
    own_total = total_mw
    for instance, part in parts.items():
        row = instances[instance]
        clock_pins, conditions = wanted[instance]
        edges = {pin: [sum(counts[edge] for counts in states[(instance, pin)].values()) for edge in (0, 1)]
                 for pin in clock_pins}
        for pin in clock_pins:
            density = activity[f"{instance}.{pin}"][0]
            toggles = sum(edges[pin])
            if density > 0 and abs(toggles / (workload_ns * 1e-9) - density) > 0.01 * density:
                raise Failure(f"{instance}/{pin}: {toggles} clock edges in the waveform against "
                              f"sign-off's {density * workload_ns * 1e-9:.0f}")
        for name in {name for _, condition in conditions for name in condition.pins}:
            duty = high[(instance, name)] / workload_ns
            signoff_duty = activity[f"{instance}.{name}"][1]
            if abs(duty - signoff_duty) > DUTY_TOLERANCE:
                raise Failure(f"{instance}/{name}: duty {duty:.5f} in the waveform against "
                              f"sign-off's {signoff_duty:.5f}, so it is not the run sign-off counted")
        signoff_clock = own_clock = 0.0
        lines.append(f"{instance} ({row['cell']}): sign-off {row['total'] * 1e3:.4f} mW, "
                     f"internal {row['internal'] * 1e3:.4f} mW (product of duties "
                     f"{part['internal_recounted_mw']:.4f})")
        lines.append(f"  {'pin':<6} {'condition':<28} {'pJ':>8} {'sign-off p':>10} {'edges':>8} "
                     f"{'counted p':>9} {'sign-off mW':>11} {'own mW':>8}")
        for index, ((pin, condition), term) in enumerate(zip(conditions, part["terms"])):
            rises = falls = 0
            for state, counts in states[(instance, pin)].items():
                if None in state:
                    raise Failure(f"{instance}/{pin}: edges with an unknown value on a condition pin")
                if condition.value(dict(zip(state_pins[instance], state))):
                    rises += counts[0]
                    falls += counts[1]
            rising_edges = edges[pin][0]
            own = (rises * term["rise_pj"] + falls * term["fall_pj"]) * 1e-12 / (workload_ns * 1e-9) * 1e3
            probability = rises / rising_edges if rising_edges else 0.0
            term.update({"rising_edges_held": rises, "falling_edges_held": falls,
                         "rising_edges": rising_edges, "counted_probability": probability, "own_mw": own})
            signoff_clock += term["signoff_mw"]
            own_clock += own
            if term["signoff_mw"] > 1e-4 or own > 1e-4:
                lines.append(f"  {pin:<6} {condition.text:<28} {term['rise_pj']:>8.4f} "
                             f"{term['signoff_probability']:>10.5f} {rises:>8} {probability:>9.5f} "
                             f"{term['signoff_mw']:>11.4f} {own:>8.4f}")
        own_instance = row["total"] * 1e3 - signoff_clock + own_clock
        own_total += own_instance - row["total"] * 1e3
        lines.append(f"  clock conditions: sign-off {signoff_clock:.4f} mW, counted {own_clock:.4f} mW; "
                     f"instance {row['total'] * 1e3:.4f} -> {own_instance:.4f} mW")
        lines.append("")
        figures["instances"][instance] = dict(part, signoff_mw=row["total"] * 1e3, own_mw=own_instance,
                                              signoff_clock_mw=signoff_clock, own_clock_mw=own_clock)
    macros_signoff = sum(item["signoff_mw"] for item in figures["instances"].values())
    macros_own = sum(item["own_mw"] for item in figures["instances"].values())
    given = macro_mw - macros_signoff
    if given > 1e-3:
        own_total -= given
        lines.append(f"sign-off's figure already holds {given:.3f} mW of [power] macro_mw")
    figures.update(own_mw=own_total, macros_signoff_mw=macros_signoff, macros_own_mw=macros_own)
    lines.append(f"macros: sign-off {macros_signoff:.3f} mW, own count {macros_own:.3f} mW")
    lines.append(f"block: sign-off {total_mw:.3f} mW, own count {own_total:.3f} mW "
                 f"({(own_total / total_mw - 1) * 100:+.1f}%)")
    if frame_cycles:
        frame_us = float(frame_cycles) * args.period_ns * 1e-3
        figures.update(frame_cycles=frame_cycles, frame_us=frame_us,
                       signoff_frame_uj=total_mw * frame_us * 1e-3, own_frame_uj=own_total * frame_us * 1e-3)
        lines.append(f"energy of a frame ({int(frame_cycles)} cycles): sign-off {total_mw * frame_us * 1e-3:.2f} uJ, "
                     f"own count {own_total * frame_us * 1e-3:.2f} uJ")
    return lines, figures, None


def terms_only(instances, parts):
    lines = []
    for instance, part in parts.items():
        row = instances[instance]
        lines.append(f"{instance} ({row['cell']}): internal {row['internal'] * 1e3:.5f} mW in sign-off's "
                     f"table, {part['internal_recounted_mw']:.5f} mW from the product of duties")
        for term in part["terms"]:
            if term["signoff_mw"] > 1e-5:
                duties = " ".join(f"{name}={duty:.6f}" for name, duty in sorted(term["duties"].items()))
                lines.append(f"  {term['pin']:<6} {term['when']:<28} {term['rise_pj']:>8.4f} pJ  "
                             f"p = {term['signoff_probability']:.6f}  {term['signoff_mw']:.5f} mW  ({duties})")
    return lines


def write_macro_mw(path, figures, args):
    by_cell = {}
    for instance, item in figures["instances"].items():
        by_cell.setdefault(item["cell"], []).append(item["own_mw"] - item["signoff_mw"])
    lines = ["# generated by scripts/macro_power.py from the workload's waveform and sign-off's power folder",
             "# the own count's difference from sign-off's figure, the mean over each macro's instances",
             "[power]"]
    for cell, differences in sorted(by_cell.items()):
        lines.append(f"macro_mw.{cell} = {sum(differences) / len(differences):.4f}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
