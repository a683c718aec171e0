#!/usr/bin/env python3
# Cells added after synthesis

import argparse
import collections
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")

# Origins in the order of the table
ORIGINS = [
    "clock trees",
    "SRAM clock buffers",
    "port buffers",
    "scan_en tree",
    "core reset trees",
    "read capture delays",
    "design repair",
    "setup repair",
    "hold padding",
    "antenna diodes",
    "other",
]

# Name prefixes of the flow's steps, as their stage databases show them
DESIGN_PREFIXES = ("fanout", "load_slew", "max_cap", "max_length", "wire")
SETUP_PREFIXES = ("split", "clone", "remap")


def fail(message):
    print(f"count_added_cells: error: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Read the output pins of every cell and the names of the macros from the LEF files
def read_lefs(paths):
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not outputs:
        fail("no output pins in the LEF files")
    return outputs, blocks


# Read the instance names of the synthesized netlist
def read_netlist(path):
    names = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names[unescape(match.group(2))] = match.group(1)
    if not names:
        fail(f"no instances in {path}")
    return names


# Read the components and the connections of a DEF
def read_def(path, with_nets=True):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and line[0] != " ":
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "NETS" or (words[1] == "COMPONENTS" and not with_nets):
                    break
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    words = words[2:]
                elif words[0] in ("+", "NEW"):
                    continue
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    nets[net].append((unescape(match.group(1)), match.group(2)))
    if not components:
        fail(f"no components in {path}")
    if with_nets and not nets:
        fail(f"no nets in {path}")
    return components, nets


def prefix(name):
    leaf = re.split(r"[./]", name)[-1]
    return re.sub(r"\d+", "#", leaf)


# Leave out fill and macros, and find the cells that synthesis did not make
def select_cells(components, synthesized, blocks):
    cells = {name: master for name, master in components.items() if not FILL.match(master) and master not in blocks}
    added = {name: master for name, master in cells.items() if name not in synthesized}
    return cells, added


# Find each net's driver and each instance's input nets
def connect(components, nets, outputs):
    driver = {}
    inputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if net not in driver:
                    driver[net] = ("PIN", pin)
            elif inst in components and pin in outputs.get(components[inst], ()):
                driver[net] = (inst, pin)
            elif inst in components:
                inputs[inst].append(net)
                loads[net].append((inst, pin))
    return driver, inputs, loads


# Trace a buffer back through buffers and inverters to the net they were put on
# Repair reuses some synthesized buffers inside its trees, so these are passed through too.
def root_tracer(cells, driver, inputs):
    root_of = {}

    def root(inst):
        if inst in root_of:
            return root_of[inst]
        seen = []
        current = inst
        while True:
            if current in root_of:
                found = root_of[current]
                break
            nets_in = inputs.get(current, [])
            if not nets_in:
                found = f"({current})"
                break
            net = nets_in[0]
            source = driver.get(net, (None, None))[0]
            if source in cells and BUFFER.match(cells[source]) and source not in seen:
                seen.append(current)
                current = source
                continue
            found = net
            break
        for name in seen + [current]:
            root_of[name] = found
        return found

    return root


# Classify every added cell
def classify(added, root, placed_names):
    origin_of = {}
    detail_of = {}
    for name, master in sorted(added.items()):
        label = prefix(name)
        if master == "sg13g2_antennanp":
            origin = "antenna diodes"
        elif name.endswith("_sram_clock_buffer"):
            origin = "SRAM clock buffers"
        elif label.startswith(("clkbuf_", "clkload", "clkinv")):
            origin = "clock trees"
        elif label in ("input#", "output#", "scan_out_buffer#") or name.endswith("_pin_buffer"):
            origin = "port buffers"
        elif label.startswith("hold"):
            origin = "hold padding"
        elif BUFFER.match(master) and root(name) == "scan_en":
            origin = "scan_en tree"
        elif name.startswith("core_reset_tree"):
            origin = "core reset trees"
        elif "_capture_delay_" in name:
            origin = "read capture delays"
        elif master.startswith("sg13g2_tie"):
            origin = "design repair"
            label = "tie cells"
        elif label.startswith(DESIGN_PREFIXES):
            origin = "design repair"
        elif label.startswith("rebuffer"):
            if placed_names is not None and name in placed_names:
                origin = "design repair"
                label = "rebuffer# (placement)"
            else:
                origin = "setup repair"
        elif label.startswith(SETUP_PREFIXES):
            origin = "setup repair"
        else:
            origin = "other"
        origin_of[name] = origin
        detail_of[name] = label
    return origin_of, detail_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed-def", help="the placement stage's DEF, to tell its repairs from later ones")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    print(f"count_added_cells: reading {args.def_file}")
    outputs, blocks = read_lefs(args.lef)
    synthesized = {name for name, master in read_netlist(args.netlist).items() if master not in blocks}
    components, nets = read_def(args.def_file)
    placed_names = None
    if args.placed_def:
        print(f"count_added_cells: reading {args.placed_def}")
        placed_names = set(read_def(args.placed_def, with_nets=False)[0])

    cells, added = select_cells(components, synthesized, blocks)
    removed = len([name for name in synthesized if name not in components])
    print(f"count_added_cells: {len(synthesized)} synthesized cells, {len(cells)} placed without fill and macros, "
          f"{len(added)} added, {removed} synthesized cells removed")

    driver, inputs, loads = connect(components, nets, outputs)
    root = root_tracer(cells, driver, inputs)
    origin_of, detail_of = classify(added, root, placed_names)

    # Table of origins with the prefixes under each
    print()
    print(f"{'Origin':<22} {'Cells':>7}  Prefixes (cells)")
    by_origin = collections.Counter(origin_of.values())
    for origin in ORIGINS:
        labels = collections.Counter(detail_of[name] for name in origin_of if origin_of[name] == origin)
        text = ", ".join(f"{label} {count}" for label, count in labels.most_common(6))
        if len(labels) > 6:
            text += f", {len(labels) - 6} more"
        print(f"{origin:<22} {by_origin[origin]:>7}  {text}")
    print(f"{'added':<22} {len(added):>7}")
    for name in sorted(name for name in origin_of if origin_of[name] == "other"):
        print(f"count_added_cells: other: {name} {added[name]}")

    # Sums that must close
    total = sum(by_origin.values())
    if total != len(added):
        fail(f"origins add up to {total}, not {len(added)}")
    synthesized_kept = len(cells) - len(added)
    if synthesized_kept + removed != len(synthesized):
        fail(f"{synthesized_kept} kept and {removed} removed synthesized cells, not {len(synthesized)}")
    print(f"{'synthesized, kept':<22} {synthesized_kept:>7}")
    print(f"{'synthesized, removed':<22} {removed:>7}")
    print(f"{'placed':<22} {len(cells):>7}")

    # Nets that took the most added cells
    per_root = collections.defaultdict(collections.Counter)
    for name, origin in origin_of.items():
        if BUFFER.match(added[name]) or name.endswith("_sram_clock_buffer"):
            per_root[root(name)][origin] += 1
    print()
    print(f"{'Root net':<48} {'Cells':>6}  Origins")
    ranked = sorted(per_root.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    for net, counts in ranked[: args.top]:
        text = ", ".join(f"{origin} {count}" for origin, count in counts.most_common())
        print(f"{net:<48} {sum(counts.values()):>6}  {text}")

    # Depth and loads of the scan_en tree
    tree = {name for name, master in cells.items() if BUFFER.match(master) and root(name) == "scan_en"}
    if tree:
        depth = {}
        for name in sorted(tree):
            chain = []
            current = name
            while current in tree and current not in depth:
                chain.append(current)
                current = driver.get(inputs[current][0], (None, None))[0]
            base = depth.get(current, 0)
            for step, inst in enumerate(reversed(chain), 1):
                depth[inst] = base + step
        sinks = 0
        leaves = 0
        widest = 0
        for net, net_loads in loads.items():
            source = driver.get(net, (None, None))[0]
            if source not in tree and net != "scan_en":
                continue
            reached = [inst for inst, pin in net_loads if inst not in tree]
            sinks += len(reached)
            leaves += 1 if reached else 0
            widest = max(widest, len(net_loads))
        print()
        kept = len([name for name in tree if name not in added])
        print(f"count_added_cells: scan_en tree: {len(tree)} cells ({kept} synthesized), depth {max(depth.values())}, "
              f"{sinks} loads on {leaves} nets, widest net {widest} loads")

if __name__ == "__main__":
    main()
