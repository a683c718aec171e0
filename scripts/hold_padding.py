#!/usr/bin/env python3
"""Hold buffers of a final layout by where they stand and what they pad."""
import argparse
import re
import sys
from collections import Counter, defaultdict

SRAM_SIZE = (784.48, 191.34)


def read_def(path):
    units = None
    die = None
    places = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            start = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if start:
                component = start.group(1)
                masters[component] = start.group(2)
            placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if placed:
                places[component] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
        elif section == "nets":
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                nets[net].append((inst, pin))
    if units is None or die is None or not masters or not nets:
        sys.exit(f"hold_padding: {path} has no UNITS, DIEAREA, COMPONENTS or NETS")
    return die, places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    args = parser.parse_args()

    die, places, masters, nets = read_def(args.def_path)
    srams = [(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1]) for name, (x, y) in places.items()
             if masters[name].startswith("RM_")]
    if len(srams) != 8:
        sys.exit(f"hold_padding: {len(srams)} SRAMs, expected 8")
    holds = [name for name in masters if re.match(rf"{args.prefix}\d+$", name)]
    if not holds:
        sys.exit(f"hold_padding: no cell named {args.prefix}N")

    # Index each hold buffer's output net, and each net's loads
    output_net = {}
    loads = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in masters and pin in ("X", "Y"):
                output_net[inst] = net
            elif inst == "PIN":
                loads[net].append(("port", pin))
            else:
                loads[net].append((inst, pin))

    # Name the place of a buffer: a channel, the north band, or the middle column
    west_x1 = max(box[2] for box in srams if box[0] < die[2] / 2)
    east_x0 = min(box[0] for box in srams if box[0] >= die[2] / 2)
    stack_top = max(box[3] for box in srams)

    def place(name):
        x, y = places[name]
        if west_x1 <= x < east_x0:
            return "middle column"
        if y >= stack_top:
            return "north band"
        return "channels"

    # Follow a buffer's output through further hold buffers to the pins it pads
    def ends(name, depth=0):
        found = []
        for inst, pin in loads.get(output_net.get(name, ""), []):
            if inst in holds and depth < 64:
                found.extend(ends(inst, depth + 1))
            elif inst == "port":
                found.append("output port")
            elif masters.get(inst, "").startswith("RM_"):
                found.append("SRAM input")
            elif pin == "SCD":
                found.append("scan input")
            else:
                found.append("register or gate input")
        return found

    places_count = Counter(place(name) for name in holds)
    kinds = Counter()
    for name in holds:
        kinds[min(set(ends(name)) or {"none"}, key=["SRAM input", "scan input", "register or gate input",
                                                        "output port", "none"].index)] += 1
    print(f"hold_padding: {args.def_path}: {len(holds)} hold buffers")
    for name, count in sorted(places_count.items()):
        print(f"hold_padding: place {name}: {count}")
    for name, count in kinds.most_common():
        print(f"hold_padding: pads {name}: {count}")
    print("hold_padding: masters " + ", ".join(f"{m} {c}" for m, c in Counter(masters[n] for n in holds).most_common()))


main()
