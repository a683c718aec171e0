#!/usr/bin/env python3
# Split samples of asynchronous signals

import argparse
import json
import sys

# Single-bit gates and the pins they read
GATES = {
    "$_BUF_": ("A",),
    "$_NOT_": ("A",),
    "$_AND_": ("A", "B"),
    "$_NAND_": ("A", "B"),
    "$_OR_": ("A", "B"),
    "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"),
    "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"),
    "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
    "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"),
    "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"),
    "$_OAI4_": ("A", "B", "C", "D"),
}

# Cells whose outputs end an input cone
SOURCES = ("$_FF_", "$anyseq", "$anyconst", "$initstate")

# Flip-flops with an edge clock, and the pins that clear or set them
CLOCKED = {
    "$_DFF_P_": (),
    "$_DFF_N_": (),
}
for clock in "PN":
    for reset in "PN":
        for value in "01":
            CLOCKED[f"$_DFF_{clock}{reset}{value}_"] = ("R",)
        for clear in "PN":
            CLOCKED[f"$_DFFSR_{clock}{reset}{clear}_"] = ("S", "R")


def fail(message):
    print(f"split_samples: ERROR: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Give every register of one clock its own sample of "
                                                 "the signals that change asynchronously to that clock.")
    parser.add_argument("design", help="flattened single-bit netlist written by write_json")
    parser.add_argument("output", help="netlist to write")
    parser.add_argument("--clock", required=True, help="clock net of the sampling registers")
    parser.add_argument("--reset", required=True,
                        help="reset input whose registers on the clock change asynchronously to it")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    with open(args.design) as handle:
        netlist = json.load(handle)
    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("expected one flattened top module")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    netnames = module["netnames"]

    # Name every bit after its first public net
    bit_name = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def one_bit(name):
        if name not in netnames or len(netnames[name]["bits"]) != 1:
            fail(f"no single-bit net {name}")
        return netnames[name]["bits"][0]

    clock_bit = one_bit(args.clock)
    reset_bit = one_bit(args.reset)

    # Find the driver of every bit
    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
    for cell in cells.values():
        if cell["type"].startswith(("$_DFFE", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_")) or \
                cell["type"] in ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$mem_v2"):
            fail(f"cell type {cell['type']} is not mapped to single-bit flip-flops without enable")

    # Collect the leaves of a bit's combinational cone
    def support(bit, cache):
        if not isinstance(bit, int):
            return frozenset()
        if bit in cache:
            return cache[bit]
        cache[bit] = frozenset()
        name = driver.get(bit)
        if name is not None and cells[name]["type"] in GATES:
            leaves = set()
            for port in GATES[cells[name]["type"]]:
                leaves |= support(cells[name]["connections"][port][0], cache)
            cache[bit] = frozenset(leaves)
        elif name is None or cells[name]["type"] in CLOCKED or cells[name]["type"] in SOURCES:
            cache[bit] = frozenset([bit])
        else:
            fail(f"cell {name} of type {cells[name]['type']} inside an input cone")
        return cache[bit]

    # Find the registers on the clock and the bits that change asynchronously to it
    cache = {}
    sampling = []
    sources = set()
    for name, cell in sorted(cells.items()):
        if cell["type"] not in CLOCKED:
            continue
        clock = cell["connections"]["C"][0]
        if clock == clock_bit:
            sampling.append(name)
            cleared = set()
            for pin in CLOCKED[cell["type"]]:
                cleared |= support(cell["connections"][pin][0], cache)
            if reset_bit in cleared:
                sources.add(cell["connections"]["Q"][0])
        else:
            sources.add(cell["connections"]["Q"][0])
    sources.add(reset_bit)

    print(f"split_samples: {len(sampling)} registers on {args.clock}, "
          f"{len(sources)} bits that change asynchronously to it")

    # Add a one-step-delayed copy of each source bit, a choice input per register and source,
    # and a copy of the register's input cone that reads the chosen value
    next_bit = max([bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int)] +
                   [bit for cell in cells.values() for bits in cell["connections"].values()
                    for bit in bits if isinstance(bit, int)]) + 1
    new_cells = {}
    delayed = {}

    def new_net(name, hidden):
        nonlocal next_bit
        bit = next_bit
        next_bit += 1
        netnames[name] = {"hide_name": 1 if hidden else 0, "bits": [bit], "attributes": {}}
        return bit

    def add_cell(kind, connections):
        name = f"$split${len(new_cells)}"
        ports = {port: "output" if port in ("Y", "Q") else "input" for port in connections}
        new_cells[name] = {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                           "port_directions": ports,
                           "connections": {port: [bit] for port, bit in connections.items()}}

    def readable(name):
        return name.replace("[", "_").replace("]", "")

    def delayed_bit(source):
        if source not in delayed:
            bit = new_net(readable(f"split_delayed.{bit_name.get(source, source)}"), False)
            add_cell("$_FF_", {"D": source, "Q": bit})
            delayed[source] = bit
        return delayed[source]

    # Copy each affected register's cone onto the chosen values
    split = 0
    for name in sampling:
        cell = cells[name]
        data = cell["connections"]["D"][0]
        reached = sorted(support(data, cache) & sources, key=lambda bit: bit_name.get(bit, str(bit)))
        if not reached:
            continue
        register = bit_name.get(cell["connections"]["Q"][0], name)
        chosen = {}
        for source in reached:
            choice_name = readable(f"split_choice.{register}.{bit_name.get(source, source)}")
            choice = new_net(choice_name, False)
            module["ports"][choice_name] = {"direction": "input", "bits": [choice]}
            chosen[source] = new_net(f"$split_sample{next_bit}", True)
            add_cell("$_MUX_", {"A": source, "B": delayed_bit(source), "S": choice, "Y": chosen[source]})

        copies = dict(chosen)

        def copy(bit):
            if not isinstance(bit, int) or not (support(bit, cache) & set(reached)):
                return bit
            if bit in copies:
                return copies[bit]
            gate = cells[driver[bit]]
            inputs = {port: copy(gate["connections"][port][0]) for port in GATES[gate["type"]]}
            copies[bit] = new_net(f"$split_cone{next_bit}", True)
            add_cell(gate["type"], {**inputs, "Y": copies[bit]})
            return copies[bit]

        cell["connections"]["D"] = [copy(data)]
        split += 1
        print(f"split_samples: {register} samples " +
              ", ".join(bit_name.get(source, str(source)) for source in reached))

    # Write the netlist with the new cells
    cells.update(new_cells)
    print(f"split_samples: {split} registers sample on their own, {len(new_cells)} cells added")
    with open(args.output, "w") as handle:
        json.dump(netlist, handle, indent=1)


if __name__ == "__main__":
    main()
