#!/usr/bin/env python3
"""Power split of a signed-off layout: by class, by unit and by load-enable group.

Reads what sign-off's power check wrote (power/instances.tsv, each instance's internal,
switching and leakage power, and activity/activity.tcl, the activity of every pin over the
workload run) and the final netlist, which gives the connections. Nothing is estimated here
but the split itself: the classes sum to sign-off's total, and the gap is printed.

Classes: macro (the SRAMs), clock network (every cell that drives a clock net: tree buffers,
clock gates, the clock muxes and the macro clock buffers), register (flip-flops and the
synchronizers), combinational (the rest). A register lies on a free leaf when no clock gate
stands between it and its clock port, else behind a gate.

A load-enable group is the set of registers whose data pin comes from a two-input multiplexer
that takes the register's own output on one side (a recirculating multiplexer), grouped by the
multiplexer's select net and side. Its load fraction is the share of the run in which the
select loads, read off the activity of the select pins.

With --gated, the register record of a synthesis with inferred clock gates gives the bits that
each new gate takes, and the split estimates the saving: each gated register saves its own power
and its share of the leaf clock wires in the cycles that its group does not load, each new gate
costs the mean power of the RTL's clock gates, and each recirculating multiplexer that goes saves
its own power.

usage: power_split.py SIGNOFF_OUT NETLIST REPORT [--gated REGISTERS.tsv]
"""
import collections
import json
import re
import sys

CELL = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)')
FLOP = re.compile(r'^sg13g2_s?df\w+$')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_\d$')


def name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def fail(message):
    print(f'power split: FAILED: {message}')
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, inst, body in CELL.findall(text):
        pins = {pin: name(net) for pin, net in PIN.findall(body) if net}
        cells[name(inst)] = (master, pins)
    if len(cells) < 1000:
        fail(f'{path} holds only {len(cells)} cells')
    return cells


def read_power(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip('\n').split('\t')
        if head != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path}: unexpected header {head}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{path}:{number}: {len(fields)} fields')
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = open(path).read().split('\n')
    # the table, then the loop that applies it, which starts with the first line that sets nothing
    end = next((number for number, line in enumerate(lines) if not line.startswith('set ')), None)
    if end is None or not lines[end].startswith('foreach {objects setter}'):
        fail(f'{path}: no loop after the table')
    for number, line in enumerate(lines[:end], 1):
        match = pattern.match(line)
        if not match:
            fail(f'{path}:{number}: unparsed line')
        key = match.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\$', '$').replace('\\\\', '\\')
        activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def unit_of(inst):
    first = inst.split('.')[0]
    return first if first.startswith('u_') else '(top: tree, ports, repair)'


def estimate(record, power, cells, groups, gate_of, clock_cells, activity, figures):
    """Saving of the gates that the register record names, on the 1.1 layout's figures."""
    gate_by_register = {}
    with open(record) as table:
        for line in table:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                fail(f'{record}: unparsed line {line.strip()}')
            detail = fields[5]
            if detail.startswith('behind the clock gate ') and 'u_clock_gate' not in detail \
                    and '_gate.u_gate' not in detail:
                gate_by_register[fields[2]] = detail[len('behind the clock gate '):]
    if not gate_by_register:
        fail(f'{record}: no register behind an inferred clock gate')
    # load fraction and multiplexer of each register in a free-leaf group
    member_of = {}
    for (select, level, gated), members in groups.items():
        if gated:
            continue
        for inst, mux in members:
            duty = activity[f'{mux}.S'][1]
            loads_high = cells[mux][1].get('A0') == cells[inst][1].get('Q')
            member_of[inst] = (duty if loads_high else 1.0 - duty, mux)
    # leaf clock wires: switching of the tree's last buffers, shared by their sinks
    leaf_switching = 0.0
    leaf_sinks = 0
    for inst in clock_cells:
        if 'clkbuf_leaf' in inst and inst in power:
            leaf_switching += power[inst][2]
    leaf_sinks = sum(1 for inst in gate_of if gate_of[inst] is None) + len(
        [inst for inst in clock_cells if cells[inst][0].startswith('sg13g2_slgcp')])
    per_sink = leaf_switching / leaf_sinks
    rtl_gates = [inst for inst in clock_cells if cells[inst][0].startswith('sg13g2_slgcp')]
    gate_cost = sum(power[inst][4] for inst in rtl_gates) / len(rtl_gates)
    saving = 0.0
    missing = 0
    units = collections.Counter()
    for register, gate in gate_by_register.items():
        if register not in member_of:
            missing += 1
            continue
        fraction, mux = member_of[register]
        saved = (power[register][4] + per_sink) * (1.0 - fraction) + power[mux][4]
        saving += saved
        units[register.split('.')[0]] += saved
    gates = len(set(gate_by_register.values()))
    cost = gates * gate_cost
    lines = ['estimate of clock gating from ' + record]
    lines.append(f'{len(gate_by_register)} registers behind {gates} inferred gates; {missing} of them have no '
                 f'recirculating multiplexer on 1.1 and are not counted')
    lines.append(f'leaf clock switching {leaf_switching * 1e3:.3f} mW over {leaf_sinks} sinks, '
                 f'{per_sink * 1e6:.3f} uW a sink; mean RTL gate {gate_cost * 1e6:.3f} uW')
    lines.append(f'saving of the gated registers {saving * 1e3:.3f} mW, cost of the gates {cost * 1e3:.3f} mW, '
                 f'net {(saving - cost) * 1e3:.3f} mW')
    lines.append('by unit: ' + ', '.join(f'{unit} {mw * 1e3:.3f}' for unit, mw in units.most_common()))
    lines.append(f'estimate after gating {figures["power_mw"] - (saving - cost) * 1e3:.3f} mW')
    return lines


def main():
    args = sys.argv[1:]
    if len(args) not in (3, 5) or (len(args) == 5 and args[3] != '--gated'):
        fail(__doc__.strip().splitlines()[-1])
    out, netlist, report = args[:3]
    gated_record = args[4] if len(args) == 5 else None
    power = read_power(f'{out}/power/instances.tsv')
    activity = read_activity(f'{out}/activity/activity.tcl')
    figures = json.load(open(f'{out}/report.json'))['figures']
    cells = read_netlist(netlist)

    # drivers and loads of each net
    driver = {}
    loads = collections.defaultdict(list)
    for inst, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'A_DOUT', 'B_DOUT') or pin.startswith(('A_DOUT', 'B_DOUT')):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    # clock nets: from the clock ports through buffers, inverters, muxes and gates to clock pins
    clock_cells = set()
    gate_of = {}
    frontier = [(port, None) for port in ('clk', 'pclk', 'test_clk')]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            master, pins = cells[inst]
            if FLOP.match(master) and pin == 'CLK':
                gate_of[inst] = gate
            elif CLOCK_GATE.match(master) and pin == 'CLK':
                clock_cells.add(inst)
                frontier.append((pins['GCLK'], inst))
            elif (master.startswith(('sg13g2_buf', 'sg13g2_inv', 'sg13g2_mux2')) and pin in ('A', 'A0', 'A1')):
                clock_cells.add(inst)
                out_net = pins.get('X') or pins.get('Y')
                frontier.append((out_net, gate))
    flops = [inst for inst, (master, _) in cells.items() if FLOP.match(master)]
    if len(gate_of) != len(flops):
        missing = [inst for inst in flops if inst not in gate_of][:5]
        fail(f'{len(flops) - len(gate_of)} registers reached by no clock, such as {missing}')

    # classes and units
    classes = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    unknown = 0
    for inst, (cell, internal, switching, leakage, total) in power.items():
        if cell.startswith('RM_'):
            kind = 'macro'
        elif inst in clock_cells:
            kind = 'clock network'
        elif FLOP.match(cell):
            kind = 'register, free leaf' if gate_of.get(inst) is None else 'register, behind a gate'
        else:
            kind = 'combinational'
            if inst not in cells and not cell.startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')):
                unknown += 1
        classes[kind] += total
        units[unit_of(inst)][kind] += total
    total_w = sum(classes.values())

    # the select's source behind buffers and inverters, and whether it is inverted there
    def source_of(net):
        level = 1
        for _ in range(64):
            found = driver.get(net)
            if not found:
                break
            master, pins = cells[found[0]]
            if master.startswith('sg13g2_buf') and 'A' in pins:
                net = pins['A']
            elif master.startswith('sg13g2_inv') and 'A' in pins:
                net, level = pins['A'], 1 - level
            else:
                break
        return net, level

    # load-enable groups
    groups = collections.defaultdict(list)
    plain = collections.Counter()
    for inst in flops:
        master, pins = cells[inst]
        d_net, q_net = pins.get('D'), pins.get('Q')
        source = driver.get(d_net)
        key = None
        if source:
            mux, mux_pins = cells[source[0]][0], cells[source[0]][1]
            if mux.startswith('sg13g2_mux2'):
                select, level = source_of(mux_pins['S'])
                if mux_pins.get('A0') == q_net:
                    key = (select, level, source[0])
                elif mux_pins.get('A1') == q_net:
                    key = (select, 1 - level, source[0])
        gated = gate_of[inst] is not None
        if key is None:
            plain['behind a gate' if gated else 'free leaf'] += 1
            continue
        groups[(key[0], key[1], gated)].append((inst, key[2]))

    lines = []
    lines.append('power split of the layout, sign-off power run ' + out)
    lines.append(f'sign-off power_mw {figures["power_mw"]:.3f}; sum of the instances {total_w * 1e3:.3f} mW; '
                 f'gap {(total_w * 1e3 - figures["power_mw"]):+.3f} mW '
                 f'({(total_w * 1e3 - figures["power_mw"]) / figures["power_mw"] * 100:+.2f}%)')
    lines.append('sign-off figures: ' + ', '.join(f'{key} {figures[key]:.3f}' for key in (
        'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
        'internal_power_mw', 'switching_power_mw', 'leakage_power_mw')))
    lines.append('')
    lines.append(f'{"class":28s} {"mW":>9s} {"share":>7s} {"cells":>7s}')
    counts = collections.Counter()
    for inst, row in power.items():
        cell = row[0]
        if cell.startswith('RM_'):
            counts['macro'] += 1
        elif inst in clock_cells:
            counts['clock network'] += 1
        elif FLOP.match(cell):
            counts['register, free leaf' if gate_of.get(inst) is None else 'register, behind a gate'] += 1
        else:
            counts['combinational'] += 1
    for kind in ('clock network', 'register, free leaf', 'register, behind a gate', 'combinational', 'macro'):
        lines.append(f'{kind:28s} {classes[kind] * 1e3:9.3f} {classes[kind] / total_w * 100:6.2f}% {counts[kind]:7d}')
    lines.append('')
    lines.append(f'{"unit":28s} {"clock":>8s} {"reg free":>9s} {"reg gated":>9s} {"comb":>8s} {"macro":>8s} {"total mW":>9s}')
    for unit in sorted(units, key=lambda u: -sum(units[u].values())):
        row = units[unit]
        lines.append(f'{unit:28s} {row["clock network"] * 1e3:8.3f} {row["register, free leaf"] * 1e3:9.3f} '
                     f'{row["register, behind a gate"] * 1e3:9.3f} {row["combinational"] * 1e3:8.3f} '
                     f'{row["macro"] * 1e3:8.3f} {sum(row.values()) * 1e3:9.3f}')
    lines.append('')

    # registers of each kind and their mean power
    free = [inst for inst in flops if gate_of[inst] is None]
    lines.append(f'registers: {len(flops)}, {len(free)} on free leaves, {len(flops) - len(free)} behind '
                 f'{len(set(gate_of.values()) - {None})} clock gates')
    lines.append(f'registers without a recirculating multiplexer: {plain["free leaf"]} on free leaves, '
                 f'{plain["behind a gate"]} behind a gate')
    lines.append('')
    lines.append('load-enable groups on free leaves, widest first: select net, loads when, width, load fraction, '
                 'register power mW, multiplexer power mW, first register')
    rows = []
    for (select, level, gated), members in groups.items():
        if gated:
            continue
        muxes = [mux for _, mux in members]
        duties = [activity.get(f'{mux}.S') for mux in muxes]
        if None in duties:
            fail(f'no activity on the select pin of {muxes[duties.index(None)]}')
        # each multiplexer's own select pin, whose sense is that of the source for the level
        fraction = sum(activity[f'{mux}.S'][1] for mux in muxes) / len(muxes)
        if not all(cells[mux][1].get('A0') == cells[inst][1].get('Q') for inst, mux in members):
            fraction = sum((activity[f'{mux}.S'][1] if cells[mux][1].get('A0') == cells[inst][1].get('Q')
                            else 1.0 - activity[f'{mux}.S'][1]) for inst, mux in members) / len(members)
        elif cells[members[0][1]][1].get('A0') != cells[members[0][0]][1].get('Q'):
            fraction = 1.0 - fraction
        reg_w = sum(power[inst][4] for inst, _ in members if inst in power)
        mux_w = sum(power[mux][4] for mux in muxes if mux in power)
        rows.append((len(members), select, 'high' if level else 'low', fraction, reg_w, mux_w, members[0][0]))
    rows.sort(key=lambda row: (-row[0], row[1]))
    widths = collections.Counter()
    for width, select, when, fraction, reg_w, mux_w, first in rows:
        lines.append(f'  {select:32s} {when:4s} {width:5d} {fraction:7.4f} {reg_w * 1e3:8.3f} {mux_w * 1e3:7.3f} {first}')
        widths[min(width, 64)] += width
    lines.append('')
    lines.append('registers in free-leaf groups by group width: ' +
                 ', '.join(f'{width}{"+" if width == 64 else ""}: {count}' for width, count in sorted(widths.items())))
    gated_groups = [members for (s, l, g), members in groups.items() if g]
    lines.append(f'groups behind a gate: {len(gated_groups)} with {sum(map(len, gated_groups))} registers')
    if unknown:
        lines.append(f'{unknown} instances of the power table are not in the netlist')

    if gated_record:
        lines.append('')
        lines.extend(estimate(gated_record, power, cells, groups, gate_of, clock_cells, activity, figures))
    with open(report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:30]))
    print(f'power split: passed, {len(rows)} free-leaf groups, report in {report}')


if __name__ == '__main__':
    main()
