#!/usr/bin/env python3
"""First and last flop of a scan chain, against the names that they must have.

Reads the chain order that scripts/scan_chains.py writes (--order) and checks that the chain
starts and ends on the named flops, and that all chains are within two flops of each other.

usage: chain_ends.py ORDER CHAIN FIRST LAST
"""
import re
import sys


def fail(message):
    print(f'chain ends: FAILED: {message}')
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[-1])
    order, chain, first, last = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    chains = {}
    current = None
    for number, line in enumerate(open(order), 1):
        match = re.match(r'^chain (\d+) length (\d+) inverted (\d+)$', line.rstrip('\n'))
        if match:
            current = int(match.group(1))
            chains[current] = (int(match.group(2)), [])
        elif line.startswith('  ') and current is not None:
            chains[current][1].append(line.strip().lstrip('\\'))
        elif line.strip():
            fail(f'{order}:{number}: unparsed line')
    if chain not in chains:
        fail(f'no chain {chain} in {order}')
    for index, (length, flops) in chains.items():
        if length != len(flops):
            fail(f'chain {index} states {length} flops and lists {len(flops)}')
    lengths = [length for length, _ in chains.values()]
    flops = chains[chain][1]
    print(f'chain {chain}: {len(flops)} flops, from {flops[0]} to {flops[-1]}; '
          f'lengths {min(lengths)} to {max(lengths)}')
    if flops[0] != first or flops[-1] != last:
        fail(f'chain {chain} runs from {flops[0]} to {flops[-1]}, not from {first} to {last}')
    if max(lengths) - min(lengths) > 2:
        fail(f'chains differ by {max(lengths) - min(lengths)} flops')
    print('chain ends: passed')


if __name__ == '__main__':
    main()
