#!/usr/bin/env python3
# Workload power by group, unit and origin

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_added_cells as origins  # noqa: E402

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

SPARE = re.compile(r"^spare\d+_")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_")
TREE_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
ENABLE_FLOP = re.compile(r"\$_(?:S|AL)?DFF(?:SR)?C?E_")

SRAM_CLOCK = "A_CLK"
SRAM_ENABLE = "A_MEN"
SRAM_WRITE = "A_WEN"
SRAM_READ = "A_REN"

# Nominal clock-pin slew for the flop estimate, since the run's slews are not written out
FLOP_SLEW_NS = 0.1

TOTAL_TOLERANCE_MW = 0.05
AREA_TOLERANCE_UM2 = 1.0

# Names of the repair steps' prefixes in the group table
REPAIR_LABELS = {
    "tie cells": "tie cells",
    "load_slew#": "slew",
    "fanout#": "fanout",
    "max_cap#": "capacitance",
    "max_length#": "wire length",
    "wire#": "wire",
    "rebuffer# (placement)": "placement rebuffers",
}

ORIGIN_GROUPS = {
    "setup repair": "setup repair",
    "hold padding": "hold buffers",
    "port buffers": "port buffers",
    "scan_en tree": "scan_en tree",
    "core reset trees": "core reset trees",
    "read capture delays": "read capture delays",
    "antenna diodes": "antenna diodes",
    "other": "other",
}


def fail(message):
    print(f"power_breakdown: error: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# Read sign-off's power of every instance
def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            fail(f"{path}: header {header} is not {INSTANCE_HEADER}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line cut short: {line[:80]}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"no instances in {path}")
    return power


# Read the toggle rate and duty of every annotated pin and port
# The table ends with the loop that applies it, which is the only other text allowed.
def read_activity(path):
    activity = {}
    depth = 0
    loop_lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            match = ACTIVITY_LINE.match(text) if depth == 0 else None
            if match:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity: {text[:80]}")
                if rate < 0 or not 0 <= duty <= 1:
                    fail(f"{path}:{number}: activity out of range: {text[:80]}")
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
                continue
            if depth == 0 and not text.startswith("foreach "):
                fail(f"{path}:{number}: unparsed line: {text[:80]}")
            depth += text.count("{") - text.count("}")
            loop_lines += 1
            if depth < 0:
                fail(f"{path}:{number}: unbalanced braces")
    if depth != 0:
        fail(f"{path}: the loop that applies the activity is cut short")
    if not activity or not loop_lines:
        fail(f"{path}: no activity table and loop")
    return activity


# Read the figures of a sign-off report
def read_figures(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path}: no figures section")
    return figures


# Read the libraries and parasitics that the power run used
def read_power_script(path):
    libraries = spef = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("set ::so::libs "):
                libraries = re.findall(r'"([^"]+)"', line)
            elif line.startswith("set ::so::spef "):
                spef = re.findall(r'"([^"]*)"', line)
    if not libraries or spef is None:
        fail(f"{path}: no library list or parasitics file")
    return libraries, spef[0] if spef else ""


# Read cell areas from the LEF sizes
def read_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE" and words[2] == "BY":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and words == ["END", macro]:
                    macro = None
    if not areas:
        fail("no cell sizes in the LEF files")
    return areas


# Read a Liberty file into nested groups
# Simple attributes may end at the line end without a semicolon, as in the kit's SRAM files.
LIBERTY_STATEMENT = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?:
        \((?P<arguments>(?:"[^"]*"|[^"()])*)\)\s*(?:(?P<open>\{)|;?)
      | :\s*(?:(?P<quoted>"[^"]*")[ \t]*;?|(?P<value>[^;\n"{}]*?)[ \t]*(?:;|(?=\n)))
      )
    )""", re.X)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments.strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def number(self, key):
        if key not in self.attributes:
            fail(f"no {key} in {self.kind} {self.name()}")
        return float(self.attributes[key].strip('"'))


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    top = Group("file", "")
    stack = [top]
    position = 0
    while position < len(text):
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed Liberty text: {text[position:position + 60].strip()}")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("open"):
            group = Group(match.group("name"), match.group("arguments"))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("arguments") is not None:
            stack[-1].attributes[match.group("name")] = match.group("arguments")
        else:
            value = match.group("quoted") if match.group("quoted") is not None else match.group("value")
            stack[-1].attributes[match.group("name")] = value.strip()
    if len(stack) != 1 or len(top.groups) != 1 or top.groups[0].kind != "library":
        fail(f"{path}: not one complete library group")
    library = top.groups[0]
    if library.attributes.get("capacitive_load_unit", "").replace(" ", "") != "1,pf":
        fail(f"{path}: capacitance unit is not 1 pF")
    if library.attributes.get("voltage_unit", "").strip('"') != "1V":
        fail(f"{path}: voltage unit is not 1 V")
    return library


def cells_of(library):
    return {cell.name(): cell for cell in library.children("cell")}


def expand_pins(arguments):
    names = []
    for word in arguments.replace('"', "").split(","):
        word = word.strip()
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            names += [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        elif word:
            names.append(word)
    return names


# Collect each pin's attributes and internal power groups, bus members included
def pins_of(cell):
    pins = {}

    def add(name, attributes, powers):
        pin = pins.setdefault(name, {"attributes": {}, "powers": []})
        pin["attributes"].update(attributes)
        pin["powers"] += powers

    for group in cell.groups:
        if group.kind == "pin":
            for name in expand_pins(group.arguments):
                add(name, group.attributes, group.children("internal_power"))
        elif group.kind == "bus":
            members = [member for member in group.children("pin")]
            bus_name = group.name()
            bits = set()
            for member in members:
                bits.update(expand_pins(member.arguments))
            for bit in sorted(bits):
                add(bit, group.attributes, group.children("internal_power"))
            for member in sorted(members, key=lambda member: len(expand_pins(member.arguments)), reverse=True):
                for name in expand_pins(member.arguments):
                    if not name.startswith(bus_name + "["):
                        fail(f"pin {name} in bus {bus_name}")
                    add(name, member.attributes, member.children("internal_power"))
    return pins


# Parse a Liberty boolean expression into a tree
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()&*|+^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"unparsed expression {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                fail(f"unbalanced expression {text}")
            take()
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unparsed expression {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f"unparsed expression {text}")
    return tree


def evaluate(node, state):
    kind = node[0]
    if kind == "pin":
        if node[1] not in state:
            fail(f"no value for {node[1]}")
        return bool(state[node[1]])
    if kind == "constant":
        return bool(node[1])
    if kind == "not":
        return not evaluate(node[1], state)
    left, right = evaluate(node[1], state), evaluate(node[2], state)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


# Probability of an expression with its pins taken as independent, as the power tool does
def probability(node, duty):
    kind = node[0]
    if kind == "pin":
        return duty(node[1])
    if kind == "constant":
        return float(node[1])
    if kind == "not":
        return 1.0 - probability(node[1], duty)
    left, right = probability(node[1], duty), probability(node[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


def when_of(power):
    text = power.attributes.get("when")
    return parse_expression(text.strip('"')) if text else None


# Look up an energy table at a slew and load, linear between the index points
def energy(library, table, slew, load):
    numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table.attributes.get("values", ""))]
    template = table.name()
    if template == "scalar" or len(numbers) == 1:
        if len(numbers) != 1:
            fail(f"scalar table with {len(numbers)} values")
        return numbers[0], True
    templates = {group.name(): group for group in library.groups if group.kind == "power_lut_template"}
    if template not in templates:
        fail(f"no power template {template}")
    variables = [templates[template].attributes.get(f"variable_{axis}") for axis in (1, 2)]
    indices = []
    for axis in (1, 2):
        text = table.attributes.get(f"index_{axis}", templates[template].attributes.get(f"index_{axis}"))
        if text is not None:
            indices.append([float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)])
    points = []
    for variable in variables[:len(indices)]:
        if variable == "input_transition_time":
            points.append(slew)
        elif variable == "total_output_net_capacitance":
            points.append(load)
        else:
            fail(f"power table variable {variable}")
    if len(indices) == 1:
        return interpolate(indices[0], numbers, points[0]), False
    rows = [numbers[row * len(indices[1]):(row + 1) * len(indices[1])] for row in range(len(indices[0]))]
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0]), False


def interpolate(index, values, point):
    if len(index) != len(values):
        fail("power table size does not match its index")
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and point > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (point - low) / (high - low)


# Energy of one rise and one fall of a pin in a given state
# With conditional set to True or False, only the groups with or without a `when` count.
def cycle_energy(library, pin, state, slew, load, conditional=None):
    total = 0.0
    groups = 0
    scalar = True
    for power in pin["powers"]:
        when = when_of(power)
        if conditional is not None and conditional != (when is not None):
            continue
        if when is not None and not evaluate(when, state):
            continue
        groups += 1
        for edge in ("rise_power", "fall_power"):
            for table in power.children(edge):
                value, is_scalar = energy(library, table, slew, load)
                total += value
                scalar = scalar and is_scalar
    return total, groups, scalar


# Energy of a flop's clock pin per cycle with D and Q steady, in functional mode
def flop_clock_energy(library, cell, slew):
    flops = cell.children("ff")
    if len(flops) != 1:
        fail(f"{cell.name()} has {len(flops)} ff groups")
    if "clocked_on" not in flops[0].attributes or "next_state" not in flops[0].attributes:
        fail(f"{cell.name()}: no clock or next state in its ff group")
    clock = flops[0].attributes["clocked_on"].strip('"')
    next_state = parse_expression(flops[0].attributes["next_state"].strip('"'))
    internal = [name.strip() for name in flops[0].arguments.split(",")]
    pins = pins_of(cell)
    outputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "output"]
    stored = [name for name in outputs if pins[name]["attributes"].get("function", "").strip('"') == internal[0]]
    if len(stored) != 1:
        fail(f"{cell.name()}: no single output of {internal[0]}")
    energies = []
    for level in (0, 1):
        state = {}
        for name, pin in pins.items():
            if pin["attributes"].get("direction") != "input" or name == clock:
                continue
            state[name] = level if name == "D" else int(name.endswith(("_B", "_N")))
        for name in outputs:
            inverted = "!" in pins[name]["attributes"].get("function", "")
            state[name] = 1 - level if inverted else level
        state[internal[0]] = level
        state[clock] = 0
        if evaluate(next_state, state) != bool(level):
            fail(f"{cell.name()}: the steady state {state} is not steady")
        value, groups, _ = cycle_energy(library, pins[clock], state, slew, 0.0, conditional=True)
        default, defaults, _ = cycle_energy(library, pins[clock], state, slew, 0.0, conditional=False)
        if groups != 1 or defaults > 1:
            fail(f"{cell.name()}: {groups} state groups and {defaults} unconditional groups of clock pin power "
                 f"for the state {state}")
        energies.append((value, default))
    state_energy = sum(value for value, _ in energies) / len(energies)
    default_energy = sum(default for _, default in energies) / len(energies)
    return state_energy, default_energy, clock, stored[0]


def capacitance(pin):
    attributes = pin["attributes"]
    if "capacitance" in attributes:
        return float(attributes["capacitance"].strip('"'))
    if "rise_capacitance" in attributes and "fall_capacitance" in attributes:
        return (float(attributes["rise_capacitance"]) + float(attributes["fall_capacitance"])) / 2
    return None


def corner_of(library, cell_name):
    name = library.name()
    return name[len(cell_name) + 1:] if name.startswith(cell_name + "_") else name


# Tables in reStructuredText and rows for the CSV file
class Report:
    def __init__(self):
        self.rows = []

    def heading(self, text, line="="):
        print()
        print(text)
        print(line * len(text))
        print()

    def table(self, section, headers, rows):
        if not rows:
            print("(none)")
            print()
            return
        cells = [[text(value) for value in row] for row in rows]
        widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
        border = "  ".join("=" * width for width in widths)

        def line(values):
            parts = [values[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
            return "  ".join(parts).rstrip()

        print(border)
        print(line(headers))
        print(border)
        for row in cells:
            print(line(row))
        print(border)
        print()
        for row in rows:
            for header, value in zip(headers[1:], row[1:]):
                if value is not None and value != "":
                    self.rows.append([section, text(row[0]).strip(), header, raw(value)])

    def note(self, message):
        print(message)

    def write_csv(self, path):
        with open(path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["section", "row", "column", "value"])
            writer.writerows(self.rows)


class Milliwatts(float):
    pass


class Area(float):
    pass


class Ratio(float):
    pass


def text(value):
    if value is None:
        return ""
    if isinstance(value, Milliwatts):
        return f"{value:.3f}"
    if isinstance(value, Area):
        return f"{value:,.0f}"
    if isinstance(value, Ratio):
        return f"{value:.4f}"
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def raw(value):
    if isinstance(value, (Milliwatts, Area, Ratio, float)):
        return repr(float(value))
    return str(value)


def milliwatts(watts):
    return Milliwatts(watts * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--power-script", required=True, help="power/power.tcl of the same run")
    parser.add_argument("--report", help="report.json of the same run, when it has one")
    parser.add_argument("--area-report", help="a sign-off report.json with the layout's cell_area_um2")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells at the power run's corner")
    parser.add_argument("--sram-liberty", action="append", required=True, help="the SRAM at each corner")
    parser.add_argument("--clock", action="append", default=None, help="clock ports (default clk_core and hclk)")
    parser.add_argument("--csv")
    arguments = parser.parse_args()
    clock_ports = arguments.clock or ["clk_core", "hclk"]

    paths = [arguments.instances, arguments.activity, arguments.power_script, arguments.def_file,
             arguments.placed_def, arguments.netlist, arguments.liberty] + arguments.lef + arguments.sram_liberty
    paths += [path for path in (arguments.report, arguments.area_report) if path]
    for path in paths:
        need(path)

    # Sign-off's figures
    progress(f"reading {arguments.instances}")
    power = read_instances(arguments.instances)
    progress(f"reading {arguments.activity}")
    activity = read_activity(arguments.activity)
    libraries_used, spef_used = read_power_script(arguments.power_script)
    figures = read_figures(arguments.report) if arguments.report else None
    area_figures = read_figures(arguments.area_report) if arguments.area_report else figures

    # Layout, netlist and origins of the added cells
    progress(f"reading {arguments.def_file}")
    outputs, blocks = origins.read_lefs(arguments.lef)
    areas = read_areas(arguments.lef)
    synthesized = {name for name, master in origins.read_netlist(arguments.netlist).items() if master not in blocks}
    components, nets = origins.read_def(arguments.def_file)
    progress(f"reading {arguments.placed_def}")
    placed = set(origins.read_def(arguments.placed_def, with_nets=False)[0])
    cells, added = origins.select_cells(components, synthesized, blocks)
    driver, inputs, loads = origins.connect(components, nets, outputs)
    root = origins.root_tracer(cells, driver, inputs)
    origin_of, detail_of = origins.classify(added, root, placed)
    driven = collections.defaultdict(list)
    for net, (source, pin) in driver.items():
        driven[source].append(net)
    pin_net = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[instance][pin] = net

    # Every instance of the layout has exactly one power line
    def cells_first(name):
        return name.startswith("FILLER"), name

    missing = sorted(set(components) - set(power), key=cells_first)
    extra = sorted(set(power) - set(components), key=cells_first)
    if missing or extra:
        fail(f"{len(missing)} instances of the DEF have no power line (first {missing[:3]}), "
             f"{len(extra)} power lines name no instance of the DEF (first {extra[:3]})")
    mismatched = [name for name, master in components.items() if power[name][0] != master]
    if mismatched:
        fail(f"{len(mismatched)} instances have another cell in the power lines, first {mismatched[0]}")
    unsized = sorted({master for master in components.values() if master not in areas})
    if unsized:
        fail(f"no LEF size for {unsized[:5]}")
    progress(f"{len(components)} instances match the power lines")

    # Libraries
    progress(f"reading {arguments.liberty}")
    cell_library = read_liberty(arguments.liberty)
    cell_models = cells_of(cell_library)
    voltage = cell_library.number("nom_voltage")
    corner = cell_library.name().split("_stdcell_")[-1]
    sram_masters = sorted({master for master in components.values() if master in blocks})
    if len(sram_masters) != 1:
        fail(f"expected one SRAM macro, found {sram_masters}")
    sram_master = sram_masters[0]
    sram_libraries = {}
    for path in arguments.sram_liberty:
        progress(f"reading {path}")
        library = read_liberty(path)
        if sram_master not in cells_of(library):
            fail(f"{path} has no cell {sram_master}")
        sram_libraries[corner_of(library, sram_master)] = library
    if corner not in sram_libraries:
        fail(f"no SRAM Liberty at the power run's corner {corner}")
    sram_pins = {name: pins_of(cells_of(library)[sram_master]) for name, library in sram_libraries.items()}

    # The run must have read the same standard-cell and SRAM libraries
    used_names = []
    for path in libraries_used:
        if not os.path.isfile(path):
            fail(f"the power run's library {path} is missing")
        with open(path) as handle:
            match = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)", handle.read(200000), re.M)
        used_names.append(match.group(1) if match else "")
    if not any(os.path.samefile(path, arguments.liberty) for path in libraries_used):
        fail(f"the power run did not read {arguments.liberty}")
    if sram_libraries[corner].name() not in used_names:
        fail(f"the power run did not read the library {sram_libraries[corner].name()}")

    def rate(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    def duty(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][1]

    # Clock trees from the clock ports through buffers and clock gates
    progress(f"tracing the clock trees of {', '.join(clock_ports)}")
    tree = {}
    sinks = collections.defaultdict(list)
    stray = []
    seen = set()
    stack = [(port, port, None) for port in clock_ports]
    for port in clock_ports:
        if port not in nets or driver.get(port, (None,))[0] != "PIN":
            fail(f"no clock port {port}")
    while stack:
        net, clock, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, ()):
            master = components[instance]
            if TREE_BUFFER.match(master):
                tree[instance] = (clock, gate)
                following = gate
            elif CLOCK_GATE.match(master) and pin == "CLK":
                tree[instance] = (clock, gate)
                following = instance
            else:
                sinks[instance].append((pin, clock, gate))
                continue
            for output in driven.get(instance, ()):
                stack.append((output, clock, following))
    flop_masters = {master for master in set(components.values())
                    if master in cell_models and cell_models[master].children("ff")}
    for instance, entries in sinks.items():
        master = components[instance]
        if master not in flop_masters and master not in blocks:
            stray.append(instance)
    progress(f"{len(tree)} clock tree cells, {len(sinks)} clock sinks, {len(stray)} other cells on clock nets")

    cone = {}

    def cone_of(instance):
        if instance not in cone:
            found = set()
            for net in driven.get(instance, ()):
                for load, pin in loads.get(net, ()):
                    if load in tree:
                        found |= cone_of(load)
                    elif load in sinks:
                        found.add(load)
            cone[instance] = frozenset(found)
        return cone[instance]

    # Units by instance name, root net or loads
    units = {name.split(".")[0] for name in components if "." in name}

    def unit_by_name(name):
        if SPARE.match(name):
            return "spares"
        if "." in name:
            return name.split(".")[0]
        match = re.match(r"^(u_[a-z]+\d*)_", name)
        if match and match.group(1) in units:
            return match.group(1)
        return None

    def unit_by_loads(instance):
        found = set()
        stack = [instance]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for net in driven.get(current, ()):
                for load, pin in loads.get(net, ()):
                    if origins.BUFFER.match(components[load]) and unit_by_name(load) is None:
                        stack.append(load)
                    else:
                        found.add(unit_by_name(load) or "top")
        return found.pop() if len(found) == 1 else "top"

    def unit_of(name):
        if name in tree:
            found = {unit_by_name(sink) or "top" for sink in cone_of(name)}
            return found.pop() if len(found) == 1 else "clock (shared)"
        named = unit_by_name(name)
        if named:
            return named
        if name in added:
            net = root(name)
            if not net.startswith("("):
                source = driver.get(net, ("PIN",))[0]
                named = unit_by_name(net) or (unit_by_name(source) if source != "PIN" else None)
                if named:
                    return named
            return unit_by_loads(name)
        return "top"

    # Flops, their clocks and the clock part of their internal power
    progress(f"estimating flop clock pins at {FLOP_SLEW_NS} ns")
    flop_energy = {}
    for master in sorted(flop_masters & set(components.values())):
        flop_energy[master] = flop_clock_energy(cell_library, cell_models[master], FLOP_SLEW_NS)
    flops = {}
    for name, master in components.items():
        if master not in flop_energy:
            continue
        state_energy, default_energy, clock_pin, stored = flop_energy[master]
        energy_per_cycle = state_energy + default_energy
        clock_rate = rate(f"{name}.{clock_pin}")
        cycles = clock_rate / 2
        output_rate = rate(f"{name}.{stored}")
        clocking = [entry for entry in sinks.get(name, ()) if entry[0] == clock_pin]
        if not clocking:
            kind = "no clock"
        elif clocking[0][2] is not None:
            kind = "gated"
        else:
            kind = "ungated"
        clock_part = cycles * energy_per_cycle * 1e-12
        flops[name] = {
            "kind": "spare" if SPARE.match(name) else kind,
            "clock": clock_part,
            "cycles": cycles,
            "changes": min(1.0, output_rate / cycles) if cycles > 0 else 0.0,
            "enable": bool(ENABLE_FLOP.search(name)),
            "steady": output_rate == 0 and rate(f"{name}.D") == 0,
        }

    # Group of every instance
    def group_of(name):
        master = components[name]
        if master in blocks:
            return "SRAM"
        if origins.FILL.match(master):
            return "fill"
        if name in tree:
            if name.endswith("_sram_clock_buffer"):
                return "SRAM clock buffers"
            if CLOCK_GATE.match(master):
                return "clock gates"
            if tree[name][1] is not None:
                return "clock tree, gated"
            sink_names = cone_of(name)
            if sink_names and all(SPARE.match(sink) for sink in sink_names):
                return "clock tree, spares only"
            return "clock tree, ungated"
        if name in flops:
            return {"spare": "spare flops", "gated": "flops, gated clock", "ungated": "flops, ungated clock",
                    "no clock": "flops, no clock"}[flops[name]["kind"]]
        if SPARE.match(name):
            if master == "sg13g2_antennanp":
                return "spare antenna diodes"
            if master.startswith("sg13g2_tie"):
                return "spare tie cells"
            return "spare gates"
        if name not in added:
            return "data logic"
        origin = origin_of[name]
        if origin == "design repair":
            return "design repair: " + REPAIR_LABELS.get(detail_of[name], detail_of[name])
        if origin in ("clock trees", "SRAM clock buffers"):
            return "clock cells off the trees"
        return ORIGIN_GROUPS[origin]

    progress("grouping the instances")
    group = {name: group_of(name) for name in components}
    unit = {name: unit_of(name) for name in components if group[name] not in ("fill", "SRAM")}

    def sums(names):
        internal = sum(power[name][1] for name in names)
        switching = sum(power[name][2] for name in names)
        leakage = sum(power[name][3] for name in names)
        total = sum(power[name][4] for name in names)
        return internal, switching, leakage, total

    def area_of(names):
        return Area(sum(areas[components[name]] for name in names if not origins.FILL.match(components[name])))

    def power_row(label, names):
        internal, switching, leakage, total = sums(names)
        cell_count = len([name for name in names if not origins.FILL.match(components[name])])
        return [label, cell_count, area_of(names), milliwatts(internal), milliwatts(switching),
                milliwatts(leakage), milliwatts(total)]

    report = Report()
    headers = ["Group", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW", "Total mW"]
    everything = list(components)
    total_internal, total_switching, total_leakage, total_watts = sums(everything)
    total_mw = total_watts * 1e3

    # Total against sign-off's figure
    report.heading(f"Workload power at {corner}")
    report.note(f"Sign-off power run: {os.path.dirname(os.path.dirname(os.path.abspath(arguments.instances)))}")
    report.note(f"Libraries read by the run: {', '.join(os.path.basename(path) for path in libraries_used)}")
    report.note(f"Parasitics read by the run: {os.path.basename(spef_used) or 'none'}")
    clock_rows = []
    for port in clock_ports:
        clock_rows.append([port, Ratio(rate(port) / 2e6), Ratio(duty(port))])
    report.note("")
    report.table("clocks", ["Clock port", "Cycles MHz", "Duty"], clock_rows)

    report.heading("Total", "-")
    total_rows = [["instance lines", milliwatts(total_internal), milliwatts(total_switching),
                   milliwatts(total_leakage), milliwatts(total_watts)]]
    keys = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]
    if figures is not None and "power_mw" in figures:
        total_rows.append(["report.json figures"] + [Milliwatts(figures[key]) if key in figures else None
                                                     for key in keys])
    report.table("total", ["Source", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], total_rows)
    if figures is not None and "power_mw" in figures:
        for key, value in zip(keys, (total_internal, total_switching, total_leakage, total_watts)):
            if key in figures and abs(figures[key] - value * 1e3) > TOTAL_TOLERANCE_MW:
                fail(f"the instance lines give {value * 1e3:.3f} mW against {key} = {figures[key]:.3f} mW")
        report.note(f"Sign-off's figure is power_mw = {figures['power_mw']:.3f} mW in {arguments.report}. The "
                    f"instance lines add up to {total_mw:.3f} mW, {abs(total_mw - figures['power_mw']):.4f} mW "
                    f"from it, inside the {TOTAL_TOLERANCE_MW} mW allowed.")
    else:
        source = f"{arguments.report} has no power_mw" if arguments.report else "no report of the run was given"
        report.note(f"The figure is the sum of the instance lines, {total_mw:.3f} mW, not checked against "
                    f"sign-off's own, since {source}.")

    # SRAM instances and an estimate from their access rate
    sram_names = sorted(name for name in components if components[name] in blocks)
    report.heading("SRAM macros", "-")
    sram_rows = [power_row(name, [name]) for name in sram_names]
    sram_rows.append(power_row("SRAM total", sram_names))
    report.table("SRAM", ["Instance", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
                 sram_rows)

    states = {
        "read": {SRAM_ENABLE: 1, SRAM_WRITE: 0, SRAM_READ: 1},
        "write": {SRAM_ENABLE: 1, SRAM_WRITE: 1, SRAM_READ: 0},
        "read and write": {SRAM_ENABLE: 1, SRAM_WRITE: 1, SRAM_READ: 1},
    }
    access_energy = {}
    corner_rows = []
    for name, library in sorted(sram_libraries.items()):
        clock = sram_pins[name].get(SRAM_CLOCK)
        if clock is None:
            fail(f"no pin {SRAM_CLOCK} in the SRAM Liberty at {name}")
        values = {}
        scalar = True
        for label, state in states.items():
            value, groups, is_scalar = cycle_energy(library, clock, state, FLOP_SLEW_NS, 0.0)
            if groups != 1:
                fail(f"{groups} clock power groups of the SRAM hold in the {label} state at {name}")
            values[label] = value
            scalar = scalar and is_scalar
        access_energy[name] = values
        condition = "scalar: any slew and load" if scalar else f"{FLOP_SLEW_NS} ns slew, no load"
        operating = library.children("operating_conditions")
        volts = operating[0].number("voltage") if operating else library.number("nom_voltage")
        celsius = operating[0].number("temperature") if operating else library.number("nom_temperature")
        corner_rows.append([name, f"{volts:.2f}", f"{celsius:.0f}", condition, Ratio(values["read"]),
                            Ratio(values["write"]), Ratio(values["read and write"])])

    check_rows = []
    state_rows = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    estimate = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    model_clock = model_pins = 0.0
    for name in sram_names:
        cycles = rate(f"{name}.{SRAM_CLOCK}") / 2
        enable = duty(f"{name}.{SRAM_ENABLE}")
        write = duty(f"{name}.{SRAM_WRITE}")
        read = duty(f"{name}.{SRAM_READ}")
        if abs(write + read - 1) > 0.01:
            fail(f"{name}: {SRAM_WRITE} and {SRAM_READ} are not complementary (duties {write:.4f} and {read:.4f}), "
                 f"so accesses cannot be split into reads and writes")

        # Writes are bounded by how the idle cycles split between the two controls.
        writes = [max(0.0, enable + write - 1), enable * write, min(enable, write)]
        shares = {
            "write": (enable * write * (1 - read), writes[0], writes[2]),
            "read": (enable * (1 - write) * read, enable - writes[2], enable - writes[0]),
            "read and write": (enable * write * read, 0.0, 0.0),
            f"{SRAM_ENABLE} high, neither": (enable * (1 - write) * (1 - read), 0.0, 0.0),
            f"{SRAM_ENABLE} low": (1 - enable, 1 - enable, 1 - enable),
        }
        for label, values in shares.items():
            for position, value in enumerate(values):
                state_rows[label][position] += value / len(sram_names)
        for name_corner, values in access_energy.items():
            for bound, share in enumerate(writes):
                joules = share * values["write"] + (enable - share) * values["read"]
                estimate[name_corner][bound] += cycles * joules * 1e-12
        typical = access_energy[corner]
        joules = writes[1] * typical["write"] + (enable - writes[1]) * typical["read"]
        check_rows.append([name, Ratio(cycles / 1e6), Ratio(enable), Ratio(write), Ratio(read),
                           Ratio(writes[0]), Ratio(writes[2]), milliwatts(cycles * joules * 1e-12),
                           milliwatts(power[name][1])])

        # Sign-off's reading of the same Liberty, with independent pin duties
        library = sram_libraries[corner]
        for pin_name, pin in sram_pins[corner].items():
            if pin["attributes"].get("direction") != "input" or not pin["powers"]:
                continue
            net = pin_net[name].get(pin_name)
            if net is None:
                continue
            density = rate(f"{name}.{pin_name}")
            joules = 0.0
            for group_power in pin["powers"]:
                when = when_of(group_power)
                weight = probability(when, lambda pin_key: duty(f"{name}.{pin_key}")) if when else 1.0
                edges = []
                for edge in ("rise_power", "fall_power"):
                    for table in group_power.children(edge):
                        edges.append(energy(library, table, FLOP_SLEW_NS, 0.0)[0])
                if edges:
                    joules += weight * sum(edges) / len(edges)
            if pin_name == SRAM_CLOCK:
                model_clock += density * joules * 1e-12
            else:
                model_pins += density * joules * 1e-12

    sram_internal = sum(power[name][1] for name in sram_names)
    sram_total = sum(power[name][4] for name in sram_names)
    report.note(f"Access energy of {sram_master} on {SRAM_CLOCK} (pJ per access) from its Liberty "
                f"`when` states:")
    report.note("")
    report.table("SRAM energy", ["Corner", "Volts", "deg C", "Table", "Read pJ", "Write pJ",
                                 "Read and write pJ"], corner_rows)
    report.note(f"Access duty of each bank from the workload: {SRAM_ENABLE} duty is the fraction of cycles "
                f"with an access; {SRAM_WRITE} and {SRAM_READ} are complementary, so every access is a read or "
                f"a write. The write share is bounded by where the idle cycles put {SRAM_WRITE}; the mid value "
                f"takes the writes as {SRAM_ENABLE} x {SRAM_WRITE} duty.")
    report.note("")
    report.table("SRAM duty", ["Instance", "Cycles MHz", "MEN duty", "WEN duty", "REN duty", "Write share min",
                               "Write share max", f"Mid estimate {corner} mW", "Sign-off internal mW"], check_rows)
    report.note(f"Share of cycles in each state of the {SRAM_CLOCK} power groups, mean of the banks: as the power "
                f"tool weights them from independent duties, and as the workload bounds them:")
    report.note("")
    report.table("SRAM states", ["State", "Power tool", "Workload min", "Workload max"],
                 [[label] + [Ratio(value) for value in values] for label, values in state_rows.items()])
    estimate_rows = []
    for name_corner in sorted(estimate):
        low, middle, high = estimate[name_corner]
        estimate_rows.append([name_corner, milliwatts(low), milliwatts(middle), milliwatts(high),
                              milliwatts(sram_total), milliwatts(low - sram_total), milliwatts(high - sram_total)])
    report.table("SRAM estimate", ["Corner", "8 banks low mW", "Mid mW", "High mW", "Sign-off mW",
                                   "Low minus sign-off mW", "High minus sign-off mW"], estimate_rows)
    report.note(f"Sign-off's SRAM lines: {sram_total * 1e3:.3f} mW ({sram_internal * 1e3:.3f} mW internal). "
                f"The power tool weights each `when` state of {SRAM_CLOCK} by the product of independent pin "
                f"duties; that reading of the {corner} Liberty gives {model_clock * 1e3:.3f} mW on "
                f"{SRAM_CLOCK} and {model_pins * 1e3:.3f} mW on the other inputs, "
                f"{(model_clock + model_pins) * 1e3:.3f} mW against the lines' "
                f"{sram_internal * 1e3:.3f} mW internal.")

    # Non-SRAM groups
    clock_groups = ["clock tree, ungated", "clock tree, spares only", "SRAM clock buffers", "clock gates",
                    "clock tree, gated", "clock cells off the trees"]
    flop_groups = ["flops, ungated clock", "flops, gated clock", "spare flops", "flops, no clock"]
    repair_groups = sorted(name for name in set(group.values()) if name.startswith("design repair: "))
    added_groups = repair_groups + ["setup repair", "hold buffers", "port buffers", "scan_en tree",
                                    "core reset trees", "read capture delays", "antenna diodes"]
    spare_groups = ["spare gates", "spare tie cells", "spare antenna diodes"]
    order = [("Clock network", clock_groups), ("Flops", flop_groups), ("Data logic", ["data logic"]),
             ("Added cells", added_groups), ("Spares", spare_groups), ("Other", ["other"])]
    members = collections.defaultdict(list)
    for name, label in group.items():
        members[label].append(name)
    listed = {label for _, labels in order for label in labels} | {"SRAM", "fill"}
    unlisted = sorted(set(members) - listed)
    if unlisted:
        fail(f"groups left out of the table: {unlisted}")

    report.heading("Power by group, without the SRAM macros", "-")
    group_rows = []
    for heading, labels in order:
        names_in = [name for label in labels for name in members.get(label, ())]
        if not names_in:
            continue
        for label in labels:
            if members.get(label):
                group_rows.append(power_row("  " + label, members[label]))
        if len([label for label in labels if members.get(label)]) > 1:
            group_rows.append(power_row(f"{heading} total", names_in))
    non_sram = [name for name in components if group[name] not in ("SRAM", "fill")]
    group_rows.append(power_row("Without the SRAM macros", non_sram))
    group_rows.append(power_row("SRAM macros", sram_names))
    fill_watts = sums(members.get("fill", []))[3]
    if fill_watts:
        group_rows.append(power_row("Fill", members["fill"]))
    group_rows.append(power_row("Total", everything))
    report.table("groups", headers, group_rows)
    if abs(sums(non_sram)[3] + sram_total + fill_watts - total_watts) > 1e-12:
        fail("the groups do not add up to the total")

    # Switching of the clock nets into pin load and wire
    report.note("Switching power of the clock nets, split into the Liberty pin load and the rest (wire):")
    report.note("")

    def pin_load(instance):
        total_pin = 0.0
        for net in driven.get(instance, ()):
            for load, pin in loads.get(net, ()):
                master = components[load]
                models = sram_pins[corner] if master == sram_master else None
                if models is None:
                    if master not in cell_models:
                        fail(f"no Liberty cell {master}")
                    models = pins_of_cached(master)
                if pin not in models or capacitance(models[pin]) is None:
                    fail(f"no capacitance for {master}/{pin}")
                total_pin += capacitance(models[pin])
        return total_pin

    pin_cache = {}

    def pins_of_cached(master):
        if master not in pin_cache:
            pin_cache[master] = pins_of(cell_models[master])
        return pin_cache[master]

    split_rows = []
    for label in clock_groups:
        names_in = members.get(label, ())
        if not names_in:
            continue
        pins_watts = 0.0
        for instance in names_in:
            output_pins = [pin for pin, net in pin_net[instance].items() if driver.get(net, (None,))[0] == instance]
            density = sum(rate(f"{instance}.{pin}") for pin in output_pins)
            pins_watts += 0.5 * pin_load(instance) * 1e-12 * voltage ** 2 * density
        switching = sums(names_in)[1]
        split_rows.append([label, milliwatts(switching), milliwatts(pins_watts), milliwatts(switching - pins_watts)])
    spare_flop_names = [name for name in flops if flops[name]["kind"] == "spare"]
    spare_pins = 0.0
    for name in spare_flop_names:
        clock_pin = flop_energy[components[name]][2]
        spare_pins += 0.5 * capacitance(pins_of_cached(components[name])[clock_pin]) * 1e-12 * voltage ** 2 * \
            rate(f"{name}.{clock_pin}")
    report.table("clock switching", ["Group", "Switching mW", "Pin load mW", "Wire mW"], split_rows)
    report.note(f"Of the clock pin load, the {len(spare_flop_names)} spare flops' clock pins take "
                f"{spare_pins * 1e3:.3f} mW.")

    # Flops: clock part and data part
    report.heading("Flops", "-")
    report.note(f"Clock part per flop: the {corner} Liberty energy of its clock pin for one rise and one fall with "
                f"D and Q steady and scan disabled, at a nominal {FLOP_SLEW_NS} ns clock slew, times the cycles of "
                f"its own clock pin in the workload. The data part is the rest of its internal power plus the "
                f"switching of its outputs. The Liberty gives the clock pin a group for each state and one "
                f"group without a `when`, of about the same energy, and the power tool adds both, so the "
                f"clock part counts both as well.")
    report.note("")
    energy_rows = []
    for master, (state_energy, default_energy, _, _) in sorted(flop_energy.items()):
        steady = [name for name in flops if components[name] == master and flops[name]["steady"]
                  and flops[name]["cycles"] > 0]
        measured = sum(power[name][1] for name in steady) / sum(flops[name]["cycles"] for name in steady) \
            if steady else None
        energy_rows.append([master, Ratio(state_energy), Ratio(default_energy), Ratio(state_energy + default_energy),
                            len(steady), Ratio(measured * 1e12) if measured is not None else None])
    report.table("flop energy", ["Cell", "State group pJ", "No-when group pJ", "Clock part pJ",
                                 "Steady flops", "Sign-off pJ"], energy_rows)
    report.note("Sign-off pJ is the internal power per clock cycle that sign-off gives the flops whose D and Q "
                "never toggle in the workload.")
    report.note("")

    def flop_row(label, names_in):
        internal, switching, leakage, total = sums(names_in)
        clock_part = sum(flops[name]["clock"] for name in names_in)
        return [label, len(names_in), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                milliwatts(clock_part), milliwatts(internal + switching - clock_part), milliwatts(total)]

    flop_headers = ["Flops", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Clock part mW",
                    "Data part mW", "Total mW"]
    rows = [flop_row(label, members[label]) for label in flop_groups if members.get(label)]
    rows.append(flop_row("All flops", [name for label in flop_groups for name in members.get(label, ())]))
    report.table("flops", flop_headers, rows)

    by_unit = collections.defaultdict(list)
    for name in flops:
        by_unit[(unit[name], flops[name]["kind"])].append(name)
    rows = []
    for flop_unit in sorted({key[0] for key in by_unit}):
        for kind in ("ungated", "gated", "spare", "no clock"):
            if by_unit.get((flop_unit, kind)):
                label = flop_unit if kind == "spare" else f"{flop_unit} {kind}"
                rows.append(flop_row(label, by_unit[(flop_unit, kind)]))
    report.table("flops by unit", ["Unit and clock"] + flop_headers[1:], rows)

    # Units
    report.heading("Power by unit, without the SRAM macros", "-")
    report.note("Added cells without a unit in their name take the unit of the net that they buffer, or of its "
                "driver, clock tree cells the unit of all their sinks if it is one, and cells on port nets the "
                "unit of their loads. Anything that reaches several units is top.")
    report.note("")
    unit_members = collections.defaultdict(list)
    for name in non_sram:
        unit_members[unit[name]].append(name)
    rows = [power_row(name, names_in) for name, names_in in unit_members.items()]
    rows.sort(key=lambda row: -row[-1])
    rows.append(power_row("Without the SRAM macros", non_sram))
    report.table("units", ["Unit"] + headers[1:], rows)

    # Cell area by origin
    report.heading("Cell area by origin", "-")
    origin_rows = []
    kept = [name for name in cells if name not in added]
    for label, names_in in (("synthesized: flops", [name for name in kept if name in flops]),
                            ("synthesized: clock gates", [name for name in kept if CLOCK_GATE.match(cells[name])]),
                            ("synthesized: logic", [name for name in kept if name not in flops
                                                    and not CLOCK_GATE.match(cells[name])])):
        origin_rows.append([label, len(names_in), area_of(names_in), 0, Area(0), milliwatts(sums(names_in)[3])])
    for origin in origins.ORIGINS:
        names_in = [name for name in added if origin_of[name] == origin]
        spares_in = [name for name in names_in if SPARE.match(name)]
        origin_rows.append([origin, len(names_in), area_of(names_in), len(spares_in), area_of(spares_in),
                            milliwatts(sums(names_in)[3])])
    cell_area = area_of(list(cells))
    spares_all = [name for name in cells if SPARE.match(name)]
    origin_rows.append(["Standard cells", len(cells), cell_area, len(spares_all), area_of(spares_all),
                        milliwatts(sums(list(cells))[3])])
    report.table("origins", ["Origin", "Cells", "Area um2", "Spares", "Spare area um2", "Total mW"], origin_rows)
    if sum(row[1] for row in origin_rows[:-1]) != len(cells):
        fail("the origins do not add up to the standard cells")
    area_source = arguments.area_report or arguments.report
    if area_figures is not None and "cell_area_um2" in area_figures:
        if abs(area_figures["cell_area_um2"] - cell_area) > AREA_TOLERANCE_UM2:
            fail(f"cell area {cell_area:.1f} um2 against cell_area_um2 = {area_figures['cell_area_um2']:.1f} um2")
        report.note(f"Standard-cell area without fill and macros: {cell_area:,.1f} um2, equal to "
                    f"cell_area_um2 = {area_figures['cell_area_um2']:,.1f} um2 in {area_source}.")
    else:
        source = f"{area_source} has no cell_area_um2" if area_source else "no report was given"
        report.note(f"Standard-cell area without fill and macros: {cell_area:,.1f} um2, not checked against "
                    f"sign-off's figure, since {source}.")

    # Flops clocked every cycle and how often their data changes
    report.heading("Flops on ungated clocks", "-")
    report.note("Changes is the Q toggle rate over the flop's clock cycles, the fraction of cycles in which D "
                "differs from Q. A clock gate with an exact enable would save the clock part in the other cycles, "
                "before the gate's own power. Max is the busiest flop's share, the least that a gate shared by "
                "the row would be open.")
    report.note("")
    ungated = [name for name in flops if flops[name]["kind"] == "ungated"]

    def gating_row(label, names_in):
        count = len(names_in)
        clock_part = sum(flops[name]["clock"] for name in names_in)
        changes = [flops[name]["changes"] for name in names_in]
        saving = sum(flops[name]["clock"] * (1 - flops[name]["changes"]) for name in names_in)
        return [label, count, len([name for name in names_in if flops[name]["enable"]]),
                milliwatts(sums(names_in)[3]), milliwatts(clock_part), Ratio(sum(changes) / count),
                Ratio(max(changes)), milliwatts(saving)]

    gating_headers = ["Unit", "Flops", "With enable", "Total mW", "Clock part mW", "Changes mean", "Changes max",
                      "Exact gating saves mW"]
    groups_by_unit = collections.defaultdict(list)
    for name in ungated:
        groups_by_unit[unit[name]].append(name)
    rows = sorted((gating_row(name, names_in) for name, names_in in groups_by_unit.items()), key=lambda row: -row[4])
    if ungated:
        rows.append(gating_row("All ungated flops", ungated))
    report.table("ungated flops", gating_headers, rows)

    registers = collections.defaultdict(list)
    for name in ungated:
        stem = name.split("$")[0]
        stem = re.sub(r"(\[\d+\])+$", "", stem)
        stem = re.sub(r"\[\d+\]", "[*]", stem)
        stem = re.sub(r"^(u_bank|u_pair|u_column)\d+\.", r"\1*.", stem)
        registers[stem].append(name)
    rows = sorted((gating_row(name, names_in) for name, names_in in registers.items()), key=lambda row: -row[4])
    shown = 40
    if len(rows) > shown:
        rest = [name for row in rows[shown:] for name in registers[row[0]]]
        rows = rows[:shown] + [gating_row(f"{len(rows) - shown} other registers", rest)]
    report.table("ungated registers", ["Register"] + gating_headers[1:], rows)

    if stray:
        report.note(f"Other cells on clock nets: {len(stray)}, first {sorted(stray)[:5]}")
    if arguments.csv:
        report.write_csv(arguments.csv)
        progress(f"wrote {arguments.csv}")
    progress(f"done: {total_mw:.3f} mW in {len(components)} instances")


if __name__ == "__main__":
    main()
