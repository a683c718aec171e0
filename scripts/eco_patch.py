#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import fnmatch
import hashlib
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1

# Signatures with fewer ones or zeros than this are too rare to match by value alone
RARE = 16

# Largest support, in registers and inputs, that is proved by trying every combination
SUPPORT = 22


# Read the cells of Liberty files
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable|memory)\s*\(', body)) or \
                'clock_gating_integrated_cell' in body
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                cursor = pin_start
                while depth and cursor < len(body):
                    if body[cursor] == '{':
                        depth += 1
                    elif body[cursor] == '}':
                        depth -= 1
                    cursor += 1
                pin_body = body[pin_start:cursor]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells[name] = {'sequential': sequential or name.startswith('RM_'), 'pins': pins}
    return cells


# Turn a Liberty function into a Python expression over pin values
def compile_function(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression, '<liberty>', 'eval')


# Give a cell function's truth table over its inputs in the given order
TABLES = {}


def truth_table(function, inputs):
    key = (function, tuple(inputs))
    if key not in TABLES:
        code = compile_function(function)
        rows = []
        for row in range(1 << len(inputs)):
            values = {pin: (row >> (len(inputs) - 1 - k)) & 1 for k, pin in enumerate(inputs)}
            rows.append(eval(code, {}, {'v': values}) & 1)
        TABLES[key] = tuple(rows)
    return TABLES[key]


# Read a flat structural netlist
def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(2)
    ports = {}
    for kind, rest in re.findall(r'\b(input|output|inout)\b([^;]*);', body):
        rest = re.sub(r'\[[^\]]*\]', lambda m: m.group(0), rest)
        width = re.match(r'\s*\[(\d+):(\d+)\]', rest)
        names = re.sub(r'^\s*\[\d+:\d+\]', '', rest)
        for name in [n.strip() for n in names.split(',') if n.strip()]:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
    for master, name, pins in pattern.findall(body):
        if master in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', pins):
            net = net.strip()
            if net:
                connections[pin] = normalize(net)
        instances[normalize(name)] = (master, connections)
    return ports, instances


# Give a net or instance name without its escape
def normalize(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


# Give a random value that depends only on a name
def anchor_value(key):
    digest = b''
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f'{key}/{counter}'.encode()).digest()
        counter += 1
    return int.from_bytes(digest, 'big') & MASK


# Simulate a netlist's logic on random values at ports and register outputs
class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            if master not in cells:
                raise SystemExit(f'patch: {label} cell {master} of {name} is not in the Liberty files')
            for pin, net in connections.items():
                direction = cells[master]['pins'].get(pin, ('input', None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.functions = {}
        self.shapes = {}
        self.inverted = {}
        self.supports = {}

    def anchor_key(self, net):
        if net in self.ports and self.ports[net] == 'input':
            return f'port:{net}'
        driver = self.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        master = self.instances[name][0]
        if self.cells[master]['sequential']:
            return f'inst:{name}/{pin}'
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.anchor_key(current)
            if key is not None:
                self.values[current] = anchor_value(key)
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            function = self.cells[master]['pins'][pin][1]
            if function is None:
                raise SystemExit(f'patch: {self.label} {master}/{pin} has no function')
            inputs = [p for p in self.cells[master]['pins'] if self.cells[master]['pins'][p][0] == 'input']
            missing = [connections[p] for p in inputs if p in connections and connections[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.values.get(connections.get(p), 0) if p in connections else 0 for p in inputs}
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            self.values[current] = eval(self.functions[function], {'MASK': MASK}, {'v': pins}) & MASK
            stack.pop()
        return self.values[net]

    def shape(self, net):
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            key = self.anchor_key(current)
            driver = self.driver.get(current)
            if key is not None or driver is None:
                self.shapes[current] = hash(('anchor', key))
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            function = self.cells[master]['pins'][pin][1]
            inputs = [p for p in self.cells[master]['pins'] if self.cells[master]['pins'][p][0] == 'input']
            nets = [connections.get(p) for p in inputs]
            missing = [n for n in nets if n is not None and n not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            children = [self.shapes[n] if n is not None else hash('open') for n in nets]
            table = truth_table(function, inputs)
            if table == (0, 1):
                self.shapes[current] = children[0]
            elif table == (1, 0):
                inner = self.inverted.get(children[0])
                self.shapes[current] = inner if inner is not None else hash(('not', children[0]))
                self.inverted[self.shapes[current]] = children[0]
            elif not inputs:
                self.shapes[current] = hash(('constant', table))
            else:
                order = sorted(range(len(inputs)), key=lambda k: children[k])
                ordered = [inputs[k] for k in order]
                self.shapes[current] = hash((truth_table(function, ordered), tuple(children[k] for k in order)))
            stack.pop()
        return self.shapes[net]

    def support(self, net, cap):
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.anchor_key(current)
            driver = self.driver.get(current)
            if key is not None:
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            if driver is None:
                self.supports[current] = frozenset()
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            nets = [connections[p] for p in self.cells[master]['pins']
                    if self.cells[master]['pins'][p][0] == 'input' and p in connections]
            missing = [n for n in nets if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            total = frozenset()
            for n in nets:
                if self.supports[n] is None:
                    total = None
                    break
                total = total | self.supports[n]
                if len(total) > cap:
                    total = None
                    break
            self.supports[current] = total
            stack.pop()
        return self.supports[net]

    def exhaustive(self, net, keys):
        cache = {}
        size = 1 << len(keys)
        full = (1 << size) - 1
        anchors = {}
        for index, key in enumerate(keys):
            period = 1 << index
            pattern = ((1 << period) - 1) << period
            length = 2 * period
            while length < size:
                pattern |= pattern << length
                length *= 2
            anchors[key] = pattern & full
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            key = self.anchor_key(current)
            driver = self.driver.get(current)
            if key is not None or driver is None:
                cache[current] = anchors.get(key, 0)
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            inputs = [p for p in self.cells[master]['pins'] if self.cells[master]['pins'][p][0] == 'input']
            missing = [connections[p] for p in inputs if p in connections and connections[p] not in cache]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: cache.get(connections.get(p), 0) for p in inputs}
            function = self.cells[master]['pins'][pin][1]
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            cache[current] = eval(self.functions[function], {}, {'v': pins}) & full
            stack.pop()
        return cache[net], full

    def registers(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if not self.cells[master]['sequential']:
                continue
            data = {pin: net for pin, net in connections.items()
                    if self.cells[master]['pins'].get(pin, ('output',))[0] == 'input'
                    and pin not in ('CLK', 'SCD', 'SCE')}
            found[name] = (master, data)
        return found


# Turn the patch's synthesized netlist into the gate list of the ECO script
def write_gates(mapped, out):
    ports, instances = read_netlist(mapped)
    with open(out, 'w') as patch:
        patch.write(f'# Written by scripts/eco_patch.py from {mapped}\n')
        for name, (master, connections) in sorted(instances.items()):
            pins = ' '.join(f'{p} {{{n}}}' for p, n in sorted(connections.items()))
            patch.write(f'patch_gate {{{name}}} {master} {{{pins}}}\n')
    text = open(mapped).read()
    if re.search(r'\bassign\b', text):
        raise SystemExit(f'patch: {mapped} joins ports by assign, which the ECO script does not take')
    print(f'patch: {len(instances)} gates in {out}', flush=True)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == 'gates':
        write_gates(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--target', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help='input port held at 0 in the base (scan_en)')
    parser.add_argument('--ignore-port', action='append', default=[], help='output port left out of the comparison (scan_out*)')
    parser.add_argument('--changed', action='append', default=[], help='register, by its RTL name, whose data input changes')
    parser.add_argument('--new', action='append', default=[], help='register, by its RTL name, that the target adds')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    print('patch: reading Liberty', flush=True)
    cells = read_liberty(args.lib)
    print(f'patch: reading {args.base} and {args.target}', flush=True)
    base = Netlist(args.base, cells, 'base')
    target = Netlist(args.target, cells, 'target')
    for port in args.hold:
        for netlist in (base, target):
            if port in netlist.ports:
                netlist.values[port] = 0

    # Sort every base net by its value
    print('patch: simulating the base', flush=True)
    by_value = {}
    by_shape = {}
    nets = set(base.driver) | set(base.loads)
    for net in nets:
        by_value.setdefault(base.value(net), []).append(net)
        by_shape.setdefault(base.shape(net), []).append(net)

    # Compare the registers' next states
    print('patch: comparing registers', flush=True)
    base_registers = base.registers()
    target_registers = target.registers()
    changed = []
    new = []
    for name, (master, data) in sorted(target_registers.items()):
        if name not in base_registers:
            new.append(name)
            continue
        base_data = base_registers[name][1]
        for pin, net in data.items():
            if pin == 'RESET_B':
                continue
            base_net = base_data.get(pin)
            if base_net is None or target.value(net) != base.value(base_net):
                changed.append((name, pin))
    # Take the registers that the equivalence check found, which simulation can miss
    def rtl_name(name):
        return name.split('$')[0]
    found = sorted({rtl_name(name) for name, pin in changed})
    for name in args.changed:
        if name not in found:
            print(f'patch: {name} is named as changed, and simulation saw no difference', flush=True)
    for name in found:
        if args.changed and name not in args.changed:
            raise SystemExit(f'patch: simulation finds {name} changed, which the list leaves out')
    if args.changed:
        changed = []
        for name, (master, data) in sorted(target_registers.items()):
            if rtl_name(name) in args.changed:
                if 'D' not in data:
                    raise SystemExit(f'patch: changed register {name} has no D input')
                changed.append((name, 'D'))
    if args.new and sorted(rtl_name(name) for name in new) != sorted(args.new):
        raise SystemExit(f'patch: new registers {new} differ from the list {args.new}')
    removed = sorted(set(base_registers) - set(target_registers))
    changed_ports = []
    for port, kind in sorted(target.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port):
            continue
        if kind == 'output' and port in base.ports and target.value(port) != base.value(port):
            changed_ports.append(port)

    with open(f'{args.out}/changed.txt', 'w') as report:
        report.write(f'# Written by scripts/eco_patch.py from {args.base} and {args.target}\n')
        for name, pin in changed:
            report.write(f'changed {name} {pin}\n')
        for name in new:
            report.write(f'new {name} {target_registers[name][0]}\n')
        for port in changed_ports:
            report.write(f'port {port}\n')
    print(f'patch: {len(changed)} register inputs changed, {len(new)} registers new, '
          f'{len(changed_ports)} outputs changed, {len(removed)} base registers not in the target', flush=True)

    # Walk each changed cone back to nets that the base has
    gates = {}
    inputs = {}
    order = []
    roots = [(target_registers[name][1][pin], f'{name}/{pin}') for name, pin in changed]
    for name in new:
        for pin, net in target_registers[name][1].items():
            roots.append((net, f'{name}/{pin}'))
    roots += [(port, f'port {port}') for port in changed_ports]

    def reach(net):
        if net in inputs or net in gates:
            return
        value = target.value(net)
        key = target.anchor_key(net)
        if key is not None and key.startswith('inst:'):
            instance = key[5:].rsplit('/', 1)[0]
            if instance in new:
                inputs[net] = ('new', [instance])
                return
        support = target.support(net, SUPPORT)
        fresh = support is None or any(k.startswith('inst:') and k[5:].rsplit('/', 1)[0] in new for k in support)
        shape = target.shape(net)
        if not fresh and shape in by_shape:
            inputs[net] = ('same', sorted(by_shape[shape]))
            return
        if not fresh and hash(('not', shape)) in by_shape:
            inputs[net] = ('inverse', sorted(by_shape[hash(('not', shape))]))
            return

        # Prove a match by value over every input combination of a small support
        if not fresh and support:
            keys = sorted(support)
            wanted, full = target.exhaustive(net, keys)
            for kind, signature in (('same', value), ('inverse', MASK ^ value)):
                proved = []
                for candidate in by_value.get(signature, []):
                    candidate_support = base.support(candidate, SUPPORT)
                    if candidate_support is None or not candidate_support <= support:
                        continue
                    got, _ = base.exhaustive(candidate, keys)
                    if (got if kind == 'same' else full ^ got) == wanted:
                        proved.append(candidate)
                if proved:
                    inputs[net] = (kind, sorted(proved))
                    return
        driver = target.driver.get(net)
        if driver is None or key is not None:
            raise SystemExit(f'patch: net {net} of the target has no match in the base and no gate to copy')
        name, pin = driver
        master, connections = target.instances[name]
        gates[net] = (name, master, pin, dict(connections))
        for input_pin, input_net in connections.items():
            if cells[master]['pins'][input_pin][0] == 'input':
                reach(input_net)
        order.append(net)

    sys.setrecursionlimit(10000)
    for net, label in roots:
        reach(net)
    print(f'patch: {len(gates)} gates to copy, {len(inputs)} cut nets', flush=True)

    # Write the patch as logic between numbered ports, for synthesis onto the spare kinds
    names = {}
    for index, net in enumerate(sorted(inputs)):
        names[net] = f'cut{index}'
    for index, net in enumerate(order):
        names[net] = f'node{index}'
    outputs = []
    for name, pin in changed:
        outputs.append((name, pin, target_registers[name][1][pin]))
    for name in new:
        for pin, net in sorted(target_registers[name][1].items()):
            if pin == 'D':
                outputs.append((name, pin, net))
    with open(f'{args.out}/patch.v', 'w') as patch:
        patch.write(f'// Written by scripts/eco_patch.py from {args.base} and {args.target}\n')
        ports = [names[net] for net in sorted(inputs)] + [f'data{k}' for k in range(len(outputs))]
        patch.write(f'module eco_patch ({", ".join(ports)});\n')
        for net in sorted(inputs):
            patch.write(f'  input {names[net]};\n')
        for k in range(len(outputs)):
            patch.write(f'  output data{k};\n')
        for net in order:
            patch.write(f'  wire {names[net]};\n')
        for net in order:
            name, master, pin, connections = gates[net]
            function = cells[master]['pins'][pin][1]
            expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b([A-Za-z_]\w*)\b',
                                lambda m: names.get(connections.get(m.group(1)), "1'b0"), expression)
            patch.write(f'  assign {names[net]} = {expression};\n')
        for k, (name, pin, net) in enumerate(outputs):
            source = names[net]
            kind = inputs.get(net, ('',))[0]
            patch.write(f'  assign data{k} = {source};\n')
        patch.write('endmodule\n')

    # Write what each port stands for
    with open(f'{args.out}/ports.tcl', 'w') as table:
        table.write(f'# Written by scripts/eco_patch.py from {args.base} and {args.target}\n')
        for net in sorted(inputs):
            kind, candidates = inputs[net]
            if kind == 'new':
                candidates = [c.split('$')[0] for c in candidates]
            table.write(f'patch_input {names[net]} {kind} {{{" ".join("{" + c + "}" for c in candidates)}}}\n')
        for k, (name, pin, net) in enumerate(outputs):
            register = name.split('$')[0]
            if name in new:
                table.write(f'patch_new_register data{k} {{{register}}} {target_registers[name][0]} '
                            f'{{{names.get(target_registers[name][1].get("RESET_B"), "")}}}\n')
            else:
                table.write(f'patch_register data{k} {{{name}}} {pin}\n')
    for net in order:
        name, master, pin, connections = gates[net]
        print(f'patch: gate {master} {name} drives {net}', flush=True)
    for net, (kind, candidates) in sorted(inputs.items()):
        print(f'patch: cut {names[net]} ({net}) {kind}, {len(candidates)} base nets, first {candidates[0]}', flush=True)


if __name__ == '__main__':
    main()
