#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re


# Split a DEF into the lines before a section, its entries and the lines after it
def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf'\s*{name}\s+\d+\s*;', line))
    end = next(i for i in range(start, len(lines)) if re.match(rf'\s*END\s+{name}\b', lines[i]))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if not line.strip():
                continue
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(';'):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit(f'splice: {name} ends inside an entry')
    return start, end, entries


def entry_name(entry):
    return entry[0].split()[1]


# Give the statements of a net's wiring that lie above Metal4: Metal5 wires and Via4 vias
def top_statements(entry):
    text = ' '.join(line.strip() for line in entry).rstrip(';').strip()
    routed = re.search(r'\+\s*ROUTED\b(.*)', text)
    if not routed:
        return []
    kept = []
    for statement in re.split(r'\bNEW\b', routed.group(1)):
        words = statement.split()
        if not words:
            continue
        if words[0] == 'Metal5' or re.match(r'(Via4|via4_5)', words[-1]):
            kept.append(' '.join(words))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='DEF whose nets and shapes are kept')
    parser.add_argument('--routed', required=True, help='DEF with the routed nets')
    parser.add_argument('--nets', required=True, help='report whose "net NAME" lines name the nets to take')
    parser.add_argument('--original', required=True, help='DEF of the start, whose wires above Metal4 the kept nets take')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    wanted = set()
    top = set()
    for line in open(args.nets):
        words = line.split()
        if len(words) == 2 and words[0] == 'net':
            wanted.add(words[1])
        if len(words) == 2 and words[0] == 'top':
            top.add(words[1])
    original = open(args.original).read().split('\n')
    _, _, original_nets = section(original, 'NETS')
    original_by_name = {entry_name(e): e for e in original_nets}
    base = open(args.base).read().split('\n')
    routed = open(args.routed).read().split('\n')
    print(f'splice: {len(wanted)} nets from {args.routed} into {args.base}', flush=True)

    # Take the routed nets
    _, _, routed_nets = section(routed, 'NETS')
    routed_by_name = {entry_name(e): e for e in routed_nets}
    start, end, base_nets = section(base, 'NETS')
    spliced = []
    taken = 0
    for entry in base_nets:
        name = entry_name(entry)
        if name in wanted:
            if name not in routed_by_name:
                raise SystemExit(f'splice: net {name} is not in {args.routed}')
            entry = list(routed_by_name[name])
            if name in top:
                kept = top_statements(original_by_name[name])
                if not kept:
                    raise SystemExit(f'splice: net {name} has no wires above Metal4 in {args.original}')
                last = entry[-1].rstrip()
                entry[-1] = last[:-1].rstrip()
                joiner = 'NEW' if any('+ ROUTED' in line for line in entry) else '+ ROUTED'
                for statement in kept:
                    entry.append(f'      {joiner} {statement}')
                    joiner = 'NEW'
                entry[-1] += ' ;'
                print(f'splice: {name} keeps {len(kept)} wires and vias above Metal4', flush=True)
            spliced.append(entry)
            taken += 1
        else:
            spliced.append(entry)
    missing = wanted - {entry_name(e) for e in base_nets}
    if missing:
        raise SystemExit(f'splice: nets {sorted(missing)[:5]} are not in {args.base}')
    nets_lines = [line for entry in spliced for line in entry]
    base = base[:start + 1] + nets_lines + base[end:]

    # Add the vias that the routed nets use and the base lacks
    used = set()
    for name in wanted:
        for line in routed_by_name[name]:
            used.update(re.findall(r'\)\s+(\w+)', line))
    added = 0
    if any(re.match(r'\s*VIAS\s+\d+\s*;', line) for line in routed):
        _, _, routed_vias = section(routed, 'VIAS')
        start, end, base_vias = section(base, 'VIAS')
        have = {entry_name(e) for e in base_vias}
        extra = [e for e in routed_vias if entry_name(e) in used and entry_name(e) not in have]
        if extra:
            vias = base_vias + extra
            base = base[:start] + [f'VIAS {len(vias)} ;'] + [line for e in vias for line in e] + base[end:]
            added = len(extra)
    open(args.out, 'w').write('\n'.join(base))
    print(f'splice: {taken} nets taken, {added} vias added, wrote {args.out}', flush=True)


if __name__ == '__main__':
    main()
