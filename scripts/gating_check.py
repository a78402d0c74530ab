#!/usr/bin/env python3
"""Clock gates of a netlist: no gate behind another gate, and each test enable on scan_en.

Every clock gate's clock input is traced back through buffers and inverters; it must come
from a clock mux or a clock port, never from the gated output of another gate, so that no
branch passes two gates. With --synthesis the test enables are only counted (synthesis ties
those of the gates that it infers, and the scan stage joins them); otherwise each must trace
back through buffers to the port scan_en. Gates whose name ends in u_gate are the RTL's.

usage: gating_check.py NETLIST [--synthesis]
"""
import sys

from power_split import read_netlist


def fail(message):
    print(f'gating check: FAILED: {message}')
    sys.exit(1)


def main():
    args = sys.argv[1:]
    if not args or len(args) > 2 or (len(args) == 2 and args[1] != '--synthesis'):
        fail(__doc__.strip().splitlines()[-1])
    synthesis = len(args) == 2
    cells = read_netlist(args[0])
    driver = {}
    for inst, (master, pins) in cells.items():
        for pin in ('X', 'Y', 'Q', 'GCLK', 'L_LO', 'L_HI'):
            if pin in pins:
                driver[pins[pin]] = (inst, master)

    def source(net):
        """The first driver behind buffers and inverters, or the net itself if a port drives it."""
        for _ in range(256):
            found = driver.get(net)
            if not found:
                return ('port', net)
            inst, master = found
            if master.startswith(('sg13g2_buf', 'sg13g2_inv')):
                net = cells[inst][1]['A']
                continue
            return (master, inst)
        fail(f'no source for {net} within 256 buffers')

    gates = [inst for inst, (master, _) in cells.items() if master.startswith('sg13g2_slgcp')]
    if not gates:
        fail('no clock gate in the netlist')
    inferred = [gate for gate in gates if not gate.endswith('u_gate')]
    faults = []
    tied = 0
    for gate in gates:
        pins = cells[gate][1]
        kind, where = source(pins['CLK'])
        if kind.startswith('sg13g2_slgcp'):
            faults.append(f'{gate} is clocked behind the gate {where}')
        elif not (kind.startswith('sg13g2_mux2') or kind == 'port'):
            faults.append(f'{gate} is clocked from {kind} {where}')
        kind, where = source(pins['SCE'])
        if kind != 'port' or where != 'scan_en':
            if synthesis:
                tied += 1
            else:
                faults.append(f'{gate} has its test enable on {kind} {where}, not on scan_en')
    for fault in faults[:20]:
        print(f'FAULT {fault}')
    if faults:
        fail(f'{len(faults)} faults')
    print(f'gating check: passed, {len(gates)} clock gates ({len(gates) - len(inferred)} of the RTL, '
          f'{len(inferred)} inferred), none behind another gate; '
          + (f'{tied} test enables left to the scan stage' if synthesis else 'every test enable on scan_en'))


if __name__ == '__main__':
    main()
