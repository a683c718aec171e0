#!/usr/bin/env python3
# Spare flop clocking check of a final DEF

import argparse
import collections
import re
import sys

BUFFER = re.compile(r'^sg13g2_buf_\d+$')
GATE = 'sg13g2_slgcp_1'


def fail(message):
    print(f'spare_clock: error: {message}')
    sys.exit(1)


# Read the components with their places, and the pins of every net
def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    components = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS', text, re.S)
    nets = re.search(r'\nNETS\s+\d+\s*;(.*?)\nEND NETS', text, re.S)
    if not units or not components or not nets:
        fail(f'{path} has no units, components or nets')
    units = int(units.group(1))
    cells = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+'
                             r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', components.group(1)):
        cells[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / units,
                                                   int(match.group(4)) / units)
    pins = {}
    net_pins = collections.defaultdict(list)
    for match in re.finditer(r'-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)', nets.group(1)):
        net = match.group(1).replace('\\', '')
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2)):
            inst = inst.replace('\\', '')
            net_pins[net].append((inst, pin))
            pins[(inst, pin)] = net
    if not cells or not net_pins:
        fail(f'no components or nets read from {path}')
    return cells, pins, net_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--reach', type=float, default=20.0, help='largest distance in um from an enable register to its tie-high cell')
    args = parser.parse_args()

    print(f'spare_clock: reading {args.def_file}', flush=True)
    cells, pins, net_pins = read_def(args.def_file)
    outputs = {'X', 'Y', 'Q', 'GCLK', 'L_HI', 'L_LO'}
    driver = {}
    for net, members in net_pins.items():
        for inst, pin in members:
            if inst == 'PIN' or pin in outputs:
                driver[net] = (inst, pin)

    # Follow a net back through buffers to the first other driver
    def source(net):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == 'PIN' or not BUFFER.match(cells.get(inst, ('',))[0]):
                return inst, pin, net
            net = pins.get((inst, 'A'))
        return None, None, net

    # Tell whether a load leads, through buffers and delay cells alone, to scan inputs and scan outputs
    def chain_only(member, depth=0):
        inst, pin = member
        if pin == 'SCD' or (inst == 'PIN' and pin.startswith('scan_out')):
            return True
        master = cells.get(inst, ('',))[0]
        if depth > 16 or pin != 'A' or not re.match(r'^sg13g2_(buf_\d+|dlygate\w+)$', master):
            return False
        out = pins.get((inst, 'X'))
        loads = [m for m in net_pins.get(out, []) if m != (inst, 'X')]
        return bool(loads) and all(chain_only(m, depth + 1) for m in loads)

    failures = 0

    def fault(message):
        nonlocal failures
        failures += 1
        print(f'spare_clock: FAIL, {message}')

    # Check every spare flop's clock path
    flops = sorted(name for name, (master, _, _) in cells.items()
                   if re.match(r'spare\d+_', name) and master.startswith('sg13g2_sdf'))
    if not flops:
        fail('no spare flops')
    behind = collections.defaultdict(list)
    for flop in flops:
        inst, pin, _ = source(pins.get((flop, 'CLK')))
        if inst is None or cells.get(inst, ('',))[0] != GATE or not re.match(r'spare_gate\d+$', inst):
            fault(f'{flop} is clocked from {inst}/{pin}, not through a spare clock gate')
            continue
        behind[inst].append(flop)
    print(f'spare_clock: {len(flops)} spare flops behind {len(behind)} gates', flush=True)

    # Check each gate: clk_core in, scan_en on SCE, its enable register loading a tie-low alone,
    # a free tie-high beside that register
    for gate in sorted(name for name, (master, _, _) in cells.items() if re.match(r'spare_gate\d+$', name)):
        inst, pin, _ = source(pins.get((gate, 'CLK')))
        if (inst, pin) != ('PIN', 'clk_core'):
            fault(f'{gate} CLK comes from {inst}/{pin}, not from clk_core through buffers')
        inst, pin, _ = source(pins.get((gate, 'SCE')))
        if (inst, pin) != ('PIN', 'scan_en'):
            fault(f'{gate} SCE comes from {inst}/{pin}, not from scan_en through buffers')
        flop = f'{gate}_enable_flop'
        enable = pins.get((gate, 'GATE'))
        if not cells.get(flop, ('',))[0].startswith('sg13g2_sdf') or driver.get(enable) != (flop, 'Q'):
            fault(f'{gate} GATE is not driven by its enable register {flop}')
        elif [m for m in net_pins.get(enable, []) if m != (flop, 'Q') and not chain_only(m)] != [(gate, 'GATE')]:
            fault(f'{gate} enable net {enable} has loads other than the gate and the scan chain: {net_pins.get(enable)}')
        else:
            inst, pin, _ = source(pins.get((flop, 'CLK')))
            if (inst, pin) != ('PIN', 'clk_core'):
                fault(f'{flop} CLK comes from {inst}/{pin}, not from clk_core through buffers')
            held = pins.get((flop, 'D'))
            members = net_pins.get(held, [])
            ties = [inst for inst, pin in members if cells.get(inst, ('',))[0] == 'sg13g2_tielo']
            loads = [(inst, pin) for inst, pin in members if inst not in ties]
            if len(ties) != 1 or loads != [(flop, 'D')]:
                fault(f'{flop} D net {held} is not one tie-low cell driving the register alone: {members}')
        high = f'{gate}_tie_high'
        if cells.get(high, ('',))[0] != 'sg13g2_tiehi':
            fault(f'{gate} has no tie-high cell {high}')
        elif (high, 'L_HI') in pins:
            fault(f'{high} output is taken by net {pins[(high, "L_HI")]}')
        elif flop in cells:
            _, fx, fy = cells[flop]
            _, hx, hy = cells[high]
            distance = abs(fx - hx) + abs(fy - hy)
            if distance > args.reach:
                fault(f'{high} stands {distance:.1f} um from {flop}, beyond {args.reach} um')

        # The gated branch feeds spare flops and its own buffers alone
        sinks = []
        pending = [pins.get((gate, 'GCLK'))]
        while pending:
            net = pending.pop()
            for inst, pin in net_pins.get(net, []):
                if inst == gate or pin in outputs:
                    continue
                if BUFFER.match(cells.get(inst, ('',))[0]) and pin == 'A':
                    pending.append(pins.get((inst, 'X')))
                else:
                    sinks.append((inst, pin))
        others = [f'{inst}/{pin}' for inst, pin in sinks if not (re.match(r'spare\d+_', inst) and pin == 'CLK')]
        if others:
            fault(f'{gate} also clocks {", ".join(others[:4])}')
        print(f'spare_clock: {gate} clocks {len(sinks)} spare flops; moving {flop}/D from its tie-low to '
              f'{high} clocks them', flush=True)

    if not behind:
        fault('no spare clock gate')
    if failures:
        print(f'spare_clock: FAIL, {failures} failures')
        sys.exit(1)
    print('spare_clock: PASS')


if __name__ == '__main__':
    main()
