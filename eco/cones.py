"""Fan-in cones of the changed registers, from the patched netlist, as Tcl lists for the ECO.

Registers that the released netlist lacks are new, and each register that matches a given
pattern is changed. The cone of a register's data pin is every gate back to registers, macros
and ports. Its gates and internal nets are written under new names, its boundary nets by the
register, macro pin or port that drives them, so that the database's own nets can be found.
A new register's reset pin takes the net of an existing register on the same reset net,
chosen in the database by place.
"""

import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(){},;.]|\[\d+:\d+\]")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = set()
        self.drivers = {}
        self.loads = {}
        self.read(path)

    def read(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
            if not tokens or tokens[0] in ("endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.declare_port(tokens)
                continue
            self.read_cell(tokens, statement)

    def declare_port(self, tokens):
        width = None
        names = []
        for token in tokens[1:]:
            if token.startswith("["):
                msb, lsb = (int(value) for value in token[1:-1].split(":"))
                width = (msb, lsb)
            elif token not in (",",):
                names.append(token)
        for name in names:
            if width is None:
                self.ports.add(name)
            else:
                low, high = min(width), max(width)
                for index in range(low, high + 1):
                    self.ports.add("%s[%d]" % (name, index))

    def read_cell(self, tokens, statement):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise ValueError("cannot read the statement: %s" % statement.strip()[:120])
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            assert tokens[position + 2] == "("
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while tokens[position] != "}":
                    if tokens[position] != ",":
                        nets.append(tokens[position])
                    position += 1
                position += 1
            elif tokens[position] != ")":
                nets.append(tokens[position])
                position += 1
            assert tokens[position] == ")", statement.strip()[:120]
            position += 1
            if tokens[position] == ",":
                position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins["%s[%d]" % (pin, len(nets) - 1 - index)] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                if net in self.drivers:
                    raise ValueError("net %s has two drivers" % net)
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("sg13g2_"):
            return pin in OUTPUT_PINS
        return re.match(r"[AB]_DOUT\[", pin) is not None

    def is_register(self, name):
        return re.match(r"sg13g2_s?dfrbpq?_\d", self.cells[name][0]) is not None

    def is_gate(self, name):
        master = self.cells[name][0]
        return master.startswith("sg13g2_") and not self.is_register(name) and "lgcp" not in master


def tcl_word(text):
    return "{%s}" % text


def main():
    patched_path, released_path, output_path = sys.argv[1:4]
    patterns = sys.argv[4:]
    patched = Netlist(patched_path)
    released = Netlist(released_path)

    released_registers = {name for name in released.cells if released.is_register(name)}
    patched_registers = {name for name in patched.cells if patched.is_register(name)}
    missing = sorted(released_registers - patched_registers)
    if missing:
        raise SystemExit("cones: registers of the release are missing from the patched netlist: %s" % missing[:5])
    new_registers = sorted(patched_registers - released_registers)
    changed_registers = sorted(name for name in released_registers
                               if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in released_registers):
            raise SystemExit("cones: pattern %s matches no register" % pattern)

    # cones, back to registers, macros and ports
    gates = []
    seen = set()
    boundary = {}
    stack = []
    for name in new_registers + changed_registers:
        stack.append(patched.cells[name][1]["D"])
    while stack:
        net = stack.pop()
        if net in boundary or net in seen:
            continue
        if re.match(r"\d+'[bh]", net):
            raise SystemExit("cones: constant %s in a cone; only tie cells are handled" % net)
        driver = patched.drivers.get(net)
        if driver is None:
            if net in patched.ports:
                boundary[net] = ("port", net, "")
                continue
            raise SystemExit("cones: net %s has no driver" % net)
        cell, pin = driver
        if patched.is_gate(cell):
            seen.add(net)
            if cell not in gates:
                gates.append(cell)
                master, pins = patched.cells[cell]
                for input_pin, input_net in pins.items():
                    if not patched.is_output(master, input_pin):
                        stack.append(input_net)
        elif patched.is_register(cell) and cell in new_registers:
            seen.add(net)
        elif patched.is_register(cell) or not patched.cells[cell][0].startswith("sg13g2_"):
            boundary[net] = ("pin", cell, pin)
        else:
            raise SystemExit("cones: net %s is driven by %s, which a cone cannot take" % (net, cell))

    def net_name(net):
        if net in boundary:
            return None
        driver = patched.drivers.get(net)
        if driver and driver[0] in new_registers:
            return net
        return "eco%s" % net if net.startswith("_") else "eco_%s" % net

    # reset pins of new registers, by the released registers on the same reset net
    siblings = {}
    for name in new_registers:
        net = patched.cells[name][1]["RESET_B"]
        if net not in siblings:
            siblings[net] = sorted(load for load, pin in patched.loads.get(net, [])
                                   if pin == "RESET_B" and load in released_registers)
            if not siblings[net]:
                raise SystemExit("cones: no released register shares the reset net of %s" % name)

    with open(output_path, "w") as file:
        file.write("# generated by eco/cones.py from %s; do not edit\n" % patched_path)
        file.write("set eco_gates {\n")
        for cell in gates:
            master, pins = patched.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                name = net_name(net)
                if name is None:
                    kind, source, source_pin = boundary[net]
                    connections.append("%s {%s %s %s}" % (pin, kind, tcl_word(source), source_pin or "-"))
                else:
                    connections.append("%s {net %s -}" % (pin, tcl_word(name)))
            file.write("  {%s %s {%s}}\n" % (tcl_word("eco" + cell if cell.startswith("_") else "eco_" + cell),
                                           master, " ".join(connections)))
        file.write("}\n")
        file.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            file.write("  {%s %s %s %s %s}\n" % (tcl_word(name), master, tcl_word(net_name(pins["D"]) or ""),
                                                tcl_word(pins["Q"]), tcl_word(pins["RESET_B"])))
        file.write("}\n")
        file.write("set eco_reset_registers {\n")
        for net, registers in sorted(siblings.items()):
            file.write("  %s {%s}\n" % (tcl_word(net), " ".join(tcl_word(name) for name in registers)))
        file.write("}\n")
        file.write("set eco_changed_registers {\n")
        for name in changed_registers:
            pins = patched.cells[name][1]
            file.write("  {%s %s}\n" % (tcl_word(name), tcl_word(net_name(pins["D"]) or "")))
        file.write("}\n")

    print("cones: %d new registers, %d changed registers, %d gates, %d boundary nets"
          % (len(new_registers), len(changed_registers), len(gates), len(boundary)))


if __name__ == "__main__":
    main()
