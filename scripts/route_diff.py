#!/usr/bin/env python3
"""Lists the signal nets whose pins or routes differ between two DEF files of one block, or the
changed wire pieces of each mask."""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('NETS '):
                inside = True
                continue
            if text.startswith('END NETS'):
                return nets
            if not inside:
                continue
            if text.startswith('- '):
                name = text.split()[1]
                lines = []
            if name is None:
                sys.exit(f'{path}: line outside a net: {text}')
            lines.append(text)
            if text.endswith(';'):
                nets[name] = lines
                name = None
    sys.exit(f'{path}: no END NETS')


def split(lines):
    text = '\n'.join(lines)
    start = text.find('+ ROUTED')
    head = text if start < 0 else text[:start]
    pins = set(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
    wires = set() if start < 0 else set(text[start:].split('\n'))
    return pins, wires


VIA_LAYERS = re.compile(r'\b(Via[1-4]|TopVia[12])\w*')


def layer_wires(nets):
    """Wire pieces of every net, whatever its name, by the layer and via that they use."""
    pieces = {}
    for lines in nets.values():
        for wire in split(lines)[1]:
            wire = re.sub(r'^\s*(\+ ROUTED|NEW)\s+', '', wire).rstrip(';').strip()
            if not wire:
                continue
            for layer in {wire.split()[0]} | set(VIA_LAYERS.findall(wire)):
                pieces.setdefault(layer, set()).add(wire)
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--layers', action='store_true', help='count the changed wire pieces of each mask instead')
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)

    if args.layers:
        start_pieces = layer_wires(start)
        final_pieces = layer_wires(final)
        for layer in sorted(set(start_pieces) | set(final_pieces)):
            before = start_pieces.get(layer, set())
            after = final_pieces.get(layer, set())
            state = 'changed' if before != after else 'unchanged'
            print(f'{layer}: {len(before - after)} pieces gone, {len(after - before)} new, {state}')
        return

    changed = 0
    for name in sorted(final):
        if name not in start:
            print(f'new {name}')
            changed += 1
            continue
        start_pins, start_wires = split(start[name])
        final_pins, final_wires = split(final[name])
        if start_pins != final_pins:
            print(f'pins {name}: {len(start_wires - final_wires)} segments gone, {len(final_wires - start_wires)} new')
            changed += 1
        elif start_wires != final_wires:
            print(f'wires {name}: {len(start_wires - final_wires)} segments gone, {len(final_wires - start_wires)} new')
            changed += 1
    for name in sorted(set(start) - set(final)):
        print(f'removed {name}')
        changed += 1
    print(f'{changed} of {len(final)} nets differ')


if __name__ == '__main__':
    main()
