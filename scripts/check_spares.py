#!/usr/bin/env python3
# Spare cell check of a final DEF

import argparse
import re
import sys


# Read the cell sizes of LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Read the spare cluster of the flow settings
def read_cluster(path):
    text = open(path).read()
    match = re.search(r'set spare_cluster \{(.*?)\}', text, re.S)
    reach = re.search(r'set spare_reach ([0-9.]+)', text)
    words = match.group(1).split()
    return {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--settings', required=True, help='flow settings with spare_cluster')
    parser.add_argument('--reach', type=float, required=True, help='largest distance in um to a spare of each kind')
    parser.add_argument('--tie-fanout', type=int, default=8)
    parser.add_argument('--used', help='the ECO report of spares taken, which are then not checked as tied')
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cluster = read_cluster(args.settings)
    text = open(args.def_file).read()
    units = int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text).group(1))
    components = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    nets = re.search(r'\nNETS\s+\d+\s*;(.*?)\nEND NETS', text, re.S).group(1)
    print(f'spares: reading {args.def_file}', flush=True)

    # Sort the placed cells into spares and the rest
    spares = {}
    cells = []
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master not in sizes:
            continue
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        spare = re.match(r'spare(\d+)_', name)
        if spare:
            spares[name] = (int(spare.group(1)), master, centre)
        elif not master.startswith('sg13g2_fill') and not master.startswith('RM_'):
            cells.append((name, master, centre))
    failures = 0

    # Check that every cluster is complete
    by_cluster = {}
    for name, (index, master, centre) in spares.items():
        by_cluster.setdefault(index, {}).setdefault(master, []).append(name)
    for index in sorted(by_cluster):
        for master, count in cluster.items():
            found = len(by_cluster[index].get(master, []))
            if found != count:
                print(f'spares: FAIL, cluster {index} has {found} {master}, not {count}')
                failures += 1
    kinds = sorted(cluster)
    total_area = sum(sizes[m][0] * sizes[m][1] for _, m, _ in spares.values())
    print(f'spares: {len(by_cluster)} clusters, {len(spares)} cells, {total_area:.2f} um2', flush=True)

    # Check the reach of every kind from every placed cell
    bucket = args.reach
    grids = {kind: {} for kind in kinds}
    for name, (index, master, (x, y)) in spares.items():
        if master in grids:
            grids[master].setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    worst = {kind: (0.0, '') for kind in kinds}
    for name, master, (x, y) in cells:
        gx, gy = int(x // bucket), int(y // bucket)
        for kind in kinds:
            best = float('inf')
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for sx, sy in grids[kind].get((gx + dx, gy + dy), []):
                        best = min(best, abs(sx - x) + abs(sy - y))
            if best > worst[kind][0]:
                worst[kind] = (best, name)
    for kind in kinds:
        distance, name = worst[kind]
        verdict = 'FAIL, ' if distance > args.reach else ''
        print(f'spares: {verdict}farthest {kind} is {distance:.1f} um from {name}')
        if distance > args.reach:
            failures += 1

    # Check that the unused spares are tied, at most the tie fanout to a tie
    used = set()
    if args.used:
        for line in open(args.used):
            words = line.split()
            if words and words[0] == 'spare':
                used.add(words[1])
    tied = {}
    connected = {}
    for match in re.finditer(r'-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', nets):
        net = match.group(1)
        pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2))
        for instance, pin in pins:
            connected.setdefault(instance, {})[pin] = net
        if re.match(r'spare\d+_tie_\d+_net$', net):
            loads = [p for p in pins if not re.match(r'spare\d+_tie_\d+$', p[0])]
            if len(loads) > args.tie_fanout:
                print(f'spares: FAIL, tie net {net} has {len(loads)} loads')
                failures += 1
    untied = 0
    for name, (index, master, centre) in spares.items():
        if master.startswith('sg13g2_tie') or name in used:
            continue
        pins = connected.get(name, {})
        if master.startswith('sg13g2_sdf'):
            loose = [] if re.match(r'spare\d+_tie_\d+_net$', pins.get('D', '')) else ['D']
        else:
            loose = [pin for pin, net in pins.items() if not re.match(r'spare\d+_tie_\d+_net$', net)]
            if not pins:
                loose = ['every input']
        if loose:
            print(f'spares: FAIL, {name} has {", ".join(loose)} off its ties')
            untied += 1
    failures += untied
    print(f'spares: {len(used)} spares used by a change')

    if failures:
        print(f'spares: FAIL, {failures} failures')
        sys.exit(1)
    print('spares: PASS')


if __name__ == '__main__':
    main()
