import json
import sys

# state that the mutation may change, checked by the relations of the miter
EXCEPTIONS = {
    'group.u_group.member',
    'group.u_group.gtab_wr_data',
    'u_group_table.u_ram.macro_wdata',
    'u_group_table.u_ram.rdata',
    'u_tri.entry',
    'banks[0].u_bank.a_macro_addr',
    'banks[1].u_bank.a_macro_addr',
    'banks[2].u_bank.a_macro_addr',
    'banks[3].u_bank.a_macro_addr',
}

STATE_CELLS = {'$dff', '$adff', '$aldff', '$dffe', '$adffe', '$aldffe', '$sdff', '$sdffe', '$dlatch', '$adlatch'}


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main(design_path, top, out_path):
    module = json.load(open(design_path))['modules'][top]
    state_bits = set()
    memories = []
    for cell in module['cells'].values():
        if cell['type'] in STATE_CELLS:
            state_bits.update(bit for bit in cell['connections']['Q'] if isinstance(bit, int))
        elif cell['type'] == '$mem_v2':
            name = cell['parameters']['MEMID'].lstrip('\\')
            if not name.startswith('$'):
                offset = number(cell['parameters']['OFFSET'])
                size = number(cell['parameters']['SIZE'])
                memories.append((name, offset, size))
    excepted = set()
    for name in EXCEPTIONS:
        excepted.update(module['netnames'][name]['bits'])
    names = sorted(name for name, net in module['netnames'].items()
                   if not net['hide_name'] and not excepted.intersection(net['bits'])
                   and all(isinstance(bit, int) and bit in state_bits for bit in net['bits']))
    covered = set(excepted)
    for name in names:
        covered.update(module['netnames'][name]['bits'])
    missing = state_bits - covered
    if missing:
        sys.exit(f'registers.py: {len(missing)} state bits have no public name')
    refs = [name for name in names]
    for name, offset, size in sorted(memories):
        refs += [f'{name}[{index}]' for index in range(offset, offset + size)]
    with open(out_path, 'w') as out:
        for ref in refs:
            out.write(f'`SAME({ref})\n')
    print(f'{len(names)} registers and latches, {len(memories)} memories, {len(refs)} comparisons')


if __name__ == '__main__':
    main(*sys.argv[1:4])
