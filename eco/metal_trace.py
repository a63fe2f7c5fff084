#!/usr/bin/env python3
"""Traces each net of a metal change whose pins or wires differ from the start DEF to its cause."""
import argparse
import re
import sys

VIA_TOP = {'Via1': 'Metal2', 'Via2': 'Metal3', 'Via3': 'Metal4', 'Via4': 'Metal5', 'TopVia1': 'TopMetal1',
           'TopVia2': 'TopMetal2'}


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
    segments = set()
    if start >= 0:
        for segment in re.split(r'\+ ROUTED|\bNEW\b', text[start:]):
            segment = segment.strip().rstrip(';').strip()
            if segment:
                segments.add(segment)
    return pins, segments


def segment_layers(segment):
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        match = re.match(r'(TopVia\d|Via\d)', word)
        if match:
            layers.add(match.group(1))
            layers.add(VIA_TOP[match.group(1)])
    return layers


def read_table(path, width):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, width - 1)
            if words:
                rows[words[0]] = [word.strip() for word in words[1:]]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start', help='DEF of the final revision')
    parser.add_argument('final', help='DEF of the metal change')
    parser.add_argument('work', help='folder of the ECO stage')
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    # Output nets of taken spare flops carry their registers' names
    with open(f'{args.work}/renamed_nets.txt') as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2 or words[0] not in start:
                sys.exit(f'{args.work}/renamed_nets.txt: unread line: {line.strip()}')
            start[words[1]] = start.pop(words[0])
            print(f'{words[1]}: output net {words[0]} of a taken spare flop, renamed')
    rerouted = read_table(f'{args.work}/rerouted_nets.txt', 2)
    gates = read_table(f'{args.work}/spare_gates.txt', 2)
    changes = {}
    with open(f'{args.work}/net_changes.txt') as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                sys.exit(f'{args.work}/net_changes.txt: unread line: {line.strip()}')
            changes[fields[0]] = (fields[1].split(), fields[2].split())

    layer_gone = {}
    layer_new = {}
    untraced = 0
    counts = {'new': 0, 'pins': 0, 'neighbour': 0}
    for name in sorted(set(start) | set(final)):
        if name not in final:
            print(f'{name}: removed, UNTRACED')
            untraced += 1
            continue
        final_pins, final_segments = split(final[name])
        start_pins, start_segments = split(start[name]) if name in start else (set(), set())
        gone = start_segments - final_segments
        new = final_segments - start_segments
        if start_pins == final_pins and not gone and not new:
            continue
        for segment in gone:
            for layer in segment_layers(segment):
                layer_gone[layer] = layer_gone.get(layer, 0) + 1
        for segment in new:
            for layer in segment_layers(segment):
                layer_new[layer] = layer_new.get(layer, 0) + 1
        wires = f'{len(gone)} segments gone, {len(new)} new'
        if name not in start:
            drivers = [f'{inst} ({gates[inst][0] if inst in gates else "no gate"})'
                       for inst, pin in sorted(final_pins) if inst in gates]
            print(f'{name}: new net of the change, spares {", ".join(drivers) or "none"}; {wires}')
            counts['new'] += 1
        elif start_pins != final_pins:
            lost, gained = changes.get(name, ([], []))
            if name not in changes:
                print(f'{name}: pins differ with no change recorded, UNTRACED; {wires}')
                untraced += 1
                continue
            print(f'{name}: gains {" ".join(gained) or "nothing"}; loses {" ".join(lost) or "nothing"}; {wires}')
            counts['pins'] += 1
        elif name in rerouted and rerouted[name][0] == 'neighbour':
            print(f'{name}: neighbour that made way for the changed nets; {wires}')
            counts['neighbour'] += 1
        else:
            print(f'{name}: wires differ with no cause, UNTRACED; {wires}')
            untraced += 1

    print(f'{counts["new"]} new nets, {counts["pins"]} nets with changed pins, {counts["neighbour"]} neighbours, '
          f'{untraced} untraced')
    for layer in sorted(set(layer_gone) | set(layer_new)):
        print(f'layer {layer}: {layer_gone.get(layer, 0)} segments gone, {layer_new.get(layer, 0)} new')
    return 1 if untraced else 0


if __name__ == '__main__':
    sys.exit(main())
