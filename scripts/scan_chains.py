#!/usr/bin/env python3
"""Scan chains of a flat netlist, from scan_in[k] to scan_out[k].

With --view FILE it also writes the chain definition of the hand-off (mre_scan_chains.txt),
each flop with its functional clock, and with --check-view FILE it reads such a definition
back against the trace of the netlist and fails on any difference.
"""

import argparse
import hashlib
import os
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_constant(net):
    return "'" in net


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}

        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not module:
            raise NetlistError(f"no module {top}")
        end = text.find("endmodule", module.end())
        if end < 0:
            raise NetlistError(f"module {top} has no end")
        tokens = []
        for match in TOKEN.finditer(text, text.find(";", module.end()) + 1, end):
            tokens.append(match)
            if match.group() == ";":
                self.statement(tokens)
                tokens = []
        if tokens:
            raise NetlistError(f"module {top} ends inside a statement")

        # buffer inputs and scan inputs by net, output ports by net
        self.loads = {}
        for name, instance in self.instances.items():
            cell = instance["cell"]
            for pin, net in instance["pins"].items():
                wanted = pin == "SCD" or (pin == "A" and (is_buffer(cell) or is_inverter(cell)))
                if wanted and net and not is_constant(net):
                    self.loads.setdefault(self.canonical(net), []).append((name, pin))
        self.ports = {}
        for port in self.outputs:
            self.ports.setdefault(self.canonical(port), []).append(port)

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def statement(self, tokens):
        words = [token.group() for token in tokens]
        kind = words[0]
        if kind in ("input", "output"):
            (self.inputs if kind == "input" else self.outputs).update(declared_bits(words[1:-1]))
        elif kind == "assign":
            equals = words.index("=")
            left = net_name(words[1:equals])
            right = net_name(words[equals + 1:-1])
            if left is None or right is None:
                raise NetlistError(f"assignment of more than one bit: {' '.join(words)}")
            left = self.canonical(left)
            right = self.canonical(right)
            if left != right and not is_constant(right):
                self.alias[left] = right
        elif kind not in ("wire", "inout", "reg", "supply0", "supply1"):
            self.instance(words, tokens[0].start(), tokens[-1].end())

    def instance(self, words, start, end):
        name = words[1]
        if len(words) < 3 or words[2] != "(":
            raise NetlistError(f"cannot read the statement {' '.join(words[:6])}")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        pins = {}
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            position += 3
            depth = 1
            inner = []
            while True:
                word = words[position]
                depth += (word == "(") - (word == ")")
                if depth == 0:
                    break
                inner.append(word)
                position += 1
            pins[pin] = net_name(inner)
        self.instances[name] = {"cell": words[0], "pins": pins, "span": (start, end)}


def declared_bits(words):
    if words[0] == "[":
        high = int(words[1])
        low = int(words[3])
        step = 1 if high >= low else -1
        names = [word for word in words[5:] if word != ","]
        return {f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)}
    return {word for word in words if word != ","}


# one bit, or None for an open pin or a bus
def net_name(words):
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    return None


# scan inputs and output ports that a net feeds through buffers and inverters
def reach(netlist, net, parity):
    flops = []
    ports = []
    pending = [(netlist.canonical(net), parity)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        ports += [(port, parity) for port in netlist.ports.get(current, [])]
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.instances[name]["cell"]
            pins = netlist.instances[name]["pins"]
            if pin == "SCD":
                flops.append((name, parity))
            elif is_buffer(cell) and pins.get("X"):
                pending.append((netlist.canonical(pins["X"]), parity))
            elif is_inverter(cell) and pins.get("Y"):
                pending.append((netlist.canonical(pins["Y"]), 1 - parity))
    return flops, ports


def follow(netlist, index, on_chain):
    scan_in = f"scan_in[{index}]"
    scan_out = f"scan_out[{index}]"
    if scan_in not in netlist.inputs or scan_out not in netlist.outputs:
        raise ChainError(f"the netlist has no {scan_in} or {scan_out}")
    flops = []
    parities = []
    loads, ports = reach(netlist, scan_in, 0)
    while True:
        where = f"after {flops[-1]}" if flops else f"at {scan_in}"
        scan_ports = [(port, parity) for port, parity in ports if port.startswith("scan_out[")]
        if not loads:
            if len(scan_ports) == 1 and scan_ports[0][0] == scan_out and flops:
                return flops, scan_ports[0][1], parities
            ends = " and ".join(port for port, _ in scan_ports) or "no scan output"
            raise ChainError(f"{where} the chain ends on {ends} instead of {scan_out}")
        if scan_ports:
            raise ChainError(f"{where} the chain feeds {scan_ports[0][0]} as well as a scan input")
        if len(loads) > 1:
            names = " ".join(name for name, _ in loads[:4])
            raise ChainError(f"{where} the chain branches to {len(loads)} scan inputs: {names}")
        name, parity = loads[0]
        if name in on_chain:
            raise ChainError(f"{name} comes again, first seen on chain {on_chain[name]}")
        on_chain[name] = index
        flops.append(name)
        parities.append(parity)
        pins = netlist.instances[name]["pins"]
        loads = []
        ports = []
        for pin, flip in (("Q", 0), ("Q_N", 1)):
            if pins.get(pin):
                more_loads, more_ports = reach(netlist, pins[pin], parity ^ flip)
                loads += more_loads
                ports += more_ports


def trace(netlist):
    chains = []
    errors = []
    on_chain = {}
    for index in range(CHAINS):
        try:
            chains.append(follow(netlist, index, on_chain))
        except ChainError as error:
            chains.append(None)
            errors.append(f"chain {index}: {error}")

    # every flop on a chain
    flops = [name for name, instance in netlist.instances.items() if is_flop(instance["cell"])]
    plain = [name for name in flops if "SCD" not in netlist.instances[name]["pins"]]
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    missing = [name for name in flops if name not in on_chain and name not in plain]
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    return chains, errors, len(flops)


# copy of the netlist with the scan input of one chain's middle flop left open
def cut(netlist, chains, index, path):
    flops = chains[index][0]
    name = flops[len(flops) // 2]
    start, end = netlist.instances[name]["span"]
    statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", netlist.text[start:end])
    if count != 1:
        raise NetlistError(f"cannot open the SCD pin of {name}")
    with open(path, "w") as output:
        output.write(netlist.text[:start] + statement + netlist.text[end:])
    return name


# clock of each flop, traced from its clock pin back to a clock port
FUNCTIONAL_CLOCKS = ("clk", "pclk")
TEST_CLOCK = "test_clk"
TEST_MODE = "test_mode"
DRIVER_PINS = ("X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO")


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp", cell) is not None


def is_mux2(cell):
    return cell.startswith("sg13g2_mux2_")


class Clocks:
    """Clock port that reaches a net with test_mode low (functional) or high (test)."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        for name, instance in netlist.instances.items():
            for pin in DRIVER_PINS:
                net = instance["pins"].get(pin)
                if net and not is_constant(net):
                    self.drivers.setdefault(netlist.canonical(net), []).append((name, pin))
        self.port_of = {netlist.canonical(port): port for port in netlist.inputs}
        self.known = {}

    def driver(self, net):
        net = self.netlist.canonical(net)
        if net in self.port_of:
            return net, None
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"net {net} has {len(drivers)} drivers")
        return net, drivers[0]

    # level of test_mode's value (0 or 1) at a net, through buffers and inverters
    def select(self, net, test_mode, depth=0):
        net, driver = self.driver(net)
        if driver is None:
            if self.port_of[net] != TEST_MODE:
                raise ChainError(f"a clock mux is selected by {self.port_of[net]}, not {TEST_MODE}")
            return test_mode
        name, pin = driver
        cell = self.netlist.instances[name]["cell"]
        source = self.netlist.instances[name]["pins"].get("A")
        if depth > 100 or not source or not (is_buffer(cell) or is_inverter(cell)):
            raise ChainError(f"a clock mux select comes from {cell} {name}, not from {TEST_MODE} through buffers")
        level = self.select(source, test_mode, depth + 1)
        return 1 - level if is_inverter(cell) else level

    def port(self, net, test_mode):
        key = (self.netlist.canonical(net), test_mode)
        if key in self.known:
            return self.known[key]
        seen = []
        current = net
        while True:
            current, driver = self.driver(current)
            step = (current, test_mode)
            if step in self.known:
                port = self.known[step]
                break
            seen.append(step)
            if len(seen) > 1000:
                raise ChainError(f"the clock at {net} loops")
            if driver is None:
                port = self.port_of[current]
                break
            name, pin = driver
            instance = self.netlist.instances[name]
            cell = instance["cell"]
            pins = instance["pins"]
            if (is_buffer(cell) or is_inverter(cell)) and pin in ("X", "Y"):
                current = pins.get("A")
            elif is_clock_gate(cell) and pin == "GCLK":
                current = pins.get("CLK")
            elif is_mux2(cell) and pin == "X":
                current = pins.get("A1" if self.select(pins.get("S"), test_mode) else "A0")
            else:
                raise ChainError(f"the clock at {net} comes from {cell} {name}, "
                                 "neither a buffer, a clock gate nor a clock mux")
            if not current or is_constant(current):
                raise ChainError(f"the clock at {net} comes from {name}, whose input is open or tied")
        for step in seen:
            self.known[step] = port
        return port

    # functional clock of a flop, which test mode must replace by the test clock
    def domain(self, flop):
        pins = self.netlist.instances[flop]["pins"]
        if not pins.get("CLK"):
            raise ChainError(f"{flop} has no clock")
        functional = self.port(pins["CLK"], 0)
        test = self.port(pins["CLK"], 1)
        if functional not in FUNCTIONAL_CLOCKS:
            raise ChainError(f"{flop} is clocked by {functional} in the functional mode, "
                             f"not by {' or '.join(FUNCTIONAL_CLOCKS)}")
        if test != TEST_CLOCK:
            raise ChainError(f"{flop} is clocked by {test} in test mode, not by {TEST_CLOCK}")
        return functional


# the chain definition of the hand-off (mre_scan_chains.txt)
VIEW_FORMAT = 1
VIEW_GENERATOR = "scripts/scan_chains.py"
VIEW_CHAIN = re.compile(r"chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+) inverted ([01])")
VIEW_FLOP = re.compile(r"(\d+) (\S+) (\S+) ([01])")
VIEW_END = re.compile(r"end chains (\d+) flops (\d+)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# chains as the view states them: index -> (scan_in, scan_out, parity, [(instance, clock, parity)])
def view_rows(netlist, chains):
    clocks = Clocks(netlist)
    rows = {}
    errors = []
    for index, (flops, parity, parities) in enumerate(chains):
        listed = []
        for name, flop_parity in zip(flops, parities):
            try:
                listed.append((plain(name), clocks.domain(name), flop_parity))
            except ChainError as error:
                errors.append(f"chain {index}: {error}")
        rows[index] = (f"scan_in[{index}]", f"scan_out[{index}]", parity, listed)
    return rows, errors


def write_view(path, netlist_path, target, rows):
    total = sum(len(row[3]) for row in rows.values())
    name = os.path.basename(path)
    with open(path, "w") as output:
        output.write(f"# {name}: scan chains of mre, a hand-off view of make {target}\n")
        output.write(f"# generated by {VIEW_GENERATOR} --view from {os.path.basename(netlist_path)} "
                     f"(sha256 {sha256(netlist_path)}), read back against it by {VIEW_GENERATOR} --check-view\n")
        output.write(f"# format {VIEW_FORMAT}, described in the integration notes, section Scan. Lines from '#' are comments.\n"
                     "# Each chain is a line 'chain <index> scan_in <port> scan_out <port> length <flops> inverted <0|1>',\n"
                     "# then one line a flop in shift order, the first after the scan-in port first:\n"
                     "# '<position> <instance> <clock> <inverted>'. <instance> is the flop's name in the netlist\n"
                     "# without the escape backslash; it shifts from its SCD pin to Q while scan_en is high.\n"
                     "# <clock> is the flop's clock port in the functional mode (test_mode low), clk or pclk; with\n"
                     "# test_mode high the clock muxes give every flop test_clk. <inverted> is 1 where the flop holds\n"
                     "# the inverse of the bit shifted in at scan_in, and the chain's where scan_out gives the inverse.\n"
                     "# The last line is 'end chains <count> flops <total>'.\n")
        for index in sorted(rows):
            scan_in, scan_out, parity, listed = rows[index]
            output.write(f"chain {index} scan_in {scan_in} scan_out {scan_out} length {len(listed)} inverted {parity}\n")
            output.writelines(f"{position} {instance} {clock} {flop_parity}\n"
                              for position, (instance, clock, flop_parity) in enumerate(listed, 1))
        output.write(f"end chains {len(rows)} flops {total}\n")


class ViewError(Exception):
    pass


def read_view(path):
    try:
        with open(path) as source:
            lines = source.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise ViewError(f"{path} does not end with a new line")
    generator = None
    rows = {}
    current = None
    end = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if end is not None:
            raise ViewError(f"{where}: a line after the end line")
        if line.startswith("#"):
            match = re.match(r"# generated by (\S+) --view from (\S+) \(sha256 ([0-9a-f]{64})\)", line)
            if match:
                generator = match.groups()
            continue
        match = VIEW_CHAIN.fullmatch(line)
        if match:
            index = int(match.group(1))
            if index in rows:
                raise ViewError(f"{where}: chain {index} appears twice")
            if current is not None and len(rows[current][3]) != rows[current][4]:
                raise ViewError(f"chain {current} states {rows[current][4]} flops and lists {len(rows[current][3])}")
            rows[index] = (match.group(2), match.group(3), int(match.group(5)), [], int(match.group(4)))
            current = index
            continue
        match = VIEW_FLOP.fullmatch(line)
        if match and current is not None:
            listed = rows[current][3]
            if int(match.group(1)) != len(listed) + 1:
                raise ViewError(f"{where}: position {match.group(1)} follows position {len(listed)} of chain {current}")
            listed.append((match.group(2), match.group(3), int(match.group(4))))
            continue
        match = VIEW_END.fullmatch(line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))
            continue
        raise ViewError(f"{where}: unparsed line: {line[:80]}")
    if generator is None:
        raise ViewError(f"{path} names no generator in a '# generated by' line")
    if end is None:
        raise ViewError(f"{path} has no end line, it may be cut")
    if current is not None and len(rows[current][3]) != rows[current][4]:
        raise ViewError(f"chain {current} states {rows[current][4]} flops and lists {len(rows[current][3])}")
    total = sum(len(row[3]) for row in rows.values())
    if end != (len(rows), total):
        raise ViewError(f"the end line states {end[0]} chains and {end[1]} flops, the file lists {len(rows)} and {total}")
    return generator, {index: row[:4] for index, row in rows.items()}


# differences between the view and the trace, at most a few a chain
def compare_view(view, traced):
    differences = []
    for index in sorted(set(view) | set(traced)):
        if index not in view:
            differences.append(f"chain {index} of the netlist is not in the view")
            continue
        if index not in traced:
            differences.append(f"chain {index} of the view is not in the netlist")
            continue
        (view_in, view_out, view_parity, view_flops) = view[index]
        (in_port, out_port, parity, flops) = traced[index]
        if (view_in, view_out) != (in_port, out_port):
            differences.append(f"chain {index} runs from {view_in} to {view_out} in the view, "
                               f"from {in_port} to {out_port} in the netlist")
        if view_parity != parity:
            differences.append(f"chain {index} is inverted {view_parity} in the view, {parity} in the netlist")
        if len(view_flops) != len(flops):
            differences.append(f"chain {index} holds {len(view_flops)} flops in the view, {len(flops)} in the netlist")
        shown = 0
        for position, (stated, found) in enumerate(zip(view_flops, flops), 1):
            if stated == found:
                continue
            shown += 1
            if shown > 3:
                differences.append(f"chain {index}: more flops differ")
                break
            if stated[0] != found[0]:
                differences.append(f"chain {index} position {position}: {stated[0]} in the view, {found[0]} in the netlist")
            elif stated[1] != found[1]:
                differences.append(f"chain {index} position {position}: {found[0]} is clocked by {stated[1]} "
                                   f"in the view, by {found[1]} in the netlist")
            else:
                differences.append(f"chain {index} position {position}: {found[0]} is inverted {stated[2]} "
                                   f"in the view, {found[2]} in the netlist")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mre")
    parser.add_argument("--order", help="flops of each chain in order, from scan_in to scan_out")
    parser.add_argument("--plusargs", help="chain lengths and polarities for the shift testbench")
    parser.add_argument("--cut", metavar="FILE", help="copy of the netlist with one chain cut in its middle")
    parser.add_argument("--cut-chain", type=int, default=3)
    parser.add_argument("--view", metavar="FILE", help="write the chain definition of the hand-off")
    parser.add_argument("--target", default="handoff", help="hand-off target named in the definition's header")
    parser.add_argument("--check-view", metavar="FILE", help="read a chain definition back against the netlist")
    arguments = parser.parse_args()

    view = None
    if arguments.check_view:
        try:
            view = read_view(arguments.check_view)
        except ViewError as error:
            print(f"scan chains: FAIL: {error}")
            return 1

    try:
        with open(arguments.netlist) as source:
            netlist = Netlist(source.read(), arguments.top)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        print(f"scan chains: FAILED, cannot read {arguments.netlist}: {error}")
        return 1
    chains, errors, flop_count = trace(netlist)

    total = 0
    for index, chain in enumerate(chains):
        if chain:
            flops, parity, _ = chain
            total += len(flops)
            polarity = ", inverted" if parity else ""
            print(f"chain {index}: {len(flops)} flops{polarity}, from {flops[0]} to {flops[-1]}")
    for error in errors:
        print(f"error: {error}")

    if arguments.order:
        with open(arguments.order, "w") as output:
            for index, chain in enumerate(chains):
                if chain:
                    output.write(f"chain {index} length {len(chain[0])} inverted {chain[1]}\n")
                    output.writelines(f"  {name}\n" for name in chain[0])
    if errors:
        print(f"scan chains: FAILED, {len(errors)} errors")
        if view is not None:
            print("scan chains: FAIL: the netlist's chains cannot be traced")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            words = [f"+length{index}={len(flops)} +inverted{index}={parity}"
                     for index, (flops, parity, _) in enumerate(chains)]
            output.write(" ".join(words) + "\n")
    if arguments.cut:
        name = cut(netlist, chains, arguments.cut_chain, arguments.cut)
        print(f"cut copy: {arguments.cut}, SCD of {name} on chain {arguments.cut_chain} left open")
    print(f"scan chains: passed, {CHAINS} chains hold all {total} of {flop_count} flops")

    if arguments.view or view is not None:
        rows, clock_errors = view_rows(netlist, chains)
        for error in clock_errors[:20]:
            print(f"scan chains: FAIL: {error}")
        if clock_errors:
            print(f"scan chains: FAIL: {len(clock_errors)} flops without a functional clock and test_clk")
            return 1
        clocks = {}
        for _, _, _, listed in rows.values():
            for _, clock, _ in listed:
                clocks[clock] = clocks.get(clock, 0) + 1
        domains = ", ".join(f"{clocks[clock]} on {clock}" for clock in sorted(clocks))
        lengths = " ".join(str(len(rows[index][3])) for index in sorted(rows))
    if arguments.view:
        write_view(arguments.view, arguments.netlist, arguments.target, rows)
        print(f"chain definition: {arguments.view} written, chains of {lengths} flops ({domains})")
    if view is not None:
        (generator, netlist_name, digest), stated = view
        differences = compare_view(stated, rows)
        if generator != VIEW_GENERATOR:
            differences.insert(0, f"the view names {generator} as its generator, not {VIEW_GENERATOR}")
        if digest != sha256(arguments.netlist):
            differences.insert(0, f"the view was written from {netlist_name} of sha256 {digest[:16]}..., "
                               f"not from {arguments.netlist}")
        for difference in differences:
            print(f"scan chains: FAIL: {difference}")
        if differences:
            count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
            print(f"scan chains: FAIL: {arguments.check_view} differs from the chains of {arguments.netlist} ({count})")
            return 1
        print(f"chain definition: {arguments.check_view} read back against {arguments.netlist}, chains of "
              f"{lengths} flops, ports, order, inversion and clocks ({domains}) equal to the trace")

    return 0


if __name__ == "__main__":
    sys.exit(main())
