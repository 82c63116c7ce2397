#!/usr/bin/env python3
"""Copy a slice netlist with one scan flop's SI moved past its predecessor, so the chain loses a flop."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
BUFFERS = re.compile(r'(BUF|HB)\w*_ASAP7_75t_\w+$')


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire'):
            continue
        pins = dict(PIN.findall(body))
        instances.append({'cell': cell, 'name': name, 'pins': pins,
                          'start': match.start(3), 'end': match.end(3)})
    return instances


def trace_chain(instances, chain):
    """Return the scan flops of one chain in shift order and the net on each flop's SI."""
    loads = {}
    for instance in instances:
        for pin, net in instance['pins'].items():
            loads.setdefault(net, []).append((instance, pin))

    def next_flop(net):
        # Follow buffers from a net to the one SI pin it feeds.
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance['cell'].startswith('SDFH') and pin == 'SI':
                    return instance
                if BUFFERS.match(instance['cell']) and pin == 'A':
                    pending.append(instance['pins']['Y'])
        return None

    flops = []
    net = f'scan_in[{chain}]'
    while True:
        flop = next_flop(net)
        if flop is None or flop in flops:
            break
        flops.append(flop)
        net = flop['pins']['QN']
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--chain', type=int, default=2)
    parser.add_argument('--expect', required=True, help='file for a pattern of the line that the bench must print')
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    flops = trace_chain(read_instances(text), arguments.chain)
    if len(flops) < 3:
        print(f'break_chain: chain {arguments.chain} has {len(flops)} flops')
        return 1

    # The flop in the middle takes the SI net of its predecessor, which drops that flop from the chain.
    position = len(flops) // 2
    flop = flops[position]
    skipped = flops[position - 1]
    new_net = skipped['pins']['SI']
    old_net = flop['pins']['SI']
    body = text[flop['start']:flop['end']]
    new_body, count = re.subn(r'\.SI\(\s*' + re.escape(old_net) + r'\s*\)', f'.SI({new_net})', body)
    if count != 1:
        print(f'break_chain: cannot rewrite SI of {flop["name"]}')
        return 1

    with open(arguments.output, 'w') as stream:
        stream.write(text[:flop['start']] + new_body + text[flop['end']:])

    length = len(flops) - 1
    parity = 'inverted' if length % 2 else 'true'
    with open(arguments.expect, 'w') as stream:
        stream.write(f'^scan_shift chain {arguments.chain}: .*follows the pattern at {length} flops, {parity}, FAIL$\n')
    print(f'break_chain: chain {arguments.chain} of {len(flops)} flops, SI of {flop["name"]} '
          f'(flop {position}) moved from {old_net} to {new_net}, skipping {skipped["name"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
