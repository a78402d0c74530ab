#!/usr/bin/env python3
"""Scan chains of a flat netlist, from scan_in[k] to scan_out[k]."""

import argparse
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
    loads, ports = reach(netlist, scan_in, 0)
    while True:
        where = f"after {flops[-1]}" if flops else f"at {scan_in}"
        scan_ports = [(port, parity) for port, parity in ports if port.startswith("scan_out[")]
        if not loads:
            if len(scan_ports) == 1 and scan_ports[0][0] == scan_out and flops:
                return flops, scan_ports[0][1]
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
    flops, _ = chains[index]
    name = flops[len(flops) // 2]
    start, end = netlist.instances[name]["span"]
    statement, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", netlist.text[start:end])
    if count != 1:
        raise NetlistError(f"cannot open the SCD pin of {name}")
    with open(path, "w") as output:
        output.write(netlist.text[:start] + statement + netlist.text[end:])
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mre")
    parser.add_argument("--order", help="flops of each chain in order, from scan_in to scan_out")
    parser.add_argument("--plusargs", help="chain lengths and polarities for the shift testbench")
    parser.add_argument("--cut", metavar="FILE", help="copy of the netlist with one chain cut in its middle")
    parser.add_argument("--cut-chain", type=int, default=3)
    arguments = parser.parse_args()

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
            flops, parity = chain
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
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            words = [f"+length{index}={len(flops)} +inverted{index}={parity}"
                     for index, (flops, parity) in enumerate(chains)]
            output.write(" ".join(words) + "\n")
    if arguments.cut:
        name = cut(netlist, chains, arguments.cut_chain, arguments.cut)
        print(f"cut copy: {arguments.cut}, SCD of {name} on chain {arguments.cut_chain} left open")
    print(f"scan chains: passed, {CHAINS} chains hold all {total} of {flop_count} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
