#!/usr/bin/env python3
"""Feed points of the chip's TopMetal2 straps on the block's TopMetal1 pins."""
import re
import sys

PAIR_PITCH = 151.2
FIRST_Y = {"VDD": 37.8, "VSS": 113.4}


def stripes(def_path):
    # Collect the vertical TopMetal1 stripes of each supply net
    found = {"VDD": [], "VSS": []}
    net = None
    units = 1000.0
    in_special = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        match = re.search(r"TopMetal1 \d+ .*?\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", line)
        if match and net in found:
            x = float(match.group(1)) / units
            low = float(match.group(2)) / units
            high = float(match.group(4)) / units if match.group(4) != "*" else low
            if match.group(3) in ("*", match.group(1)):
                found[net].append((x, min(low, high), max(low, high)))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py FINAL.def")
    found = stripes(sys.argv[1])
    print("# Feed points where the chip's TopMetal2 straps cross the TopMetal1 pins,")
    print("# a VDD and VSS pair every 151.2 um (written by scripts/power_sources.py)")
    print("[power]")
    print('mode = "func"')
    for net in ("VDD", "VSS"):
        if not found[net]:
            sys.exit(f"power_sources: no TopMetal1 stripe on {net}")
        points = []
        for x, low, high in sorted(found[net]):
            y = FIRST_Y[net]
            while y <= high:
                if y >= low:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += PAIR_PITCH
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {net}: {len(found[net])} stripes, {len(points)} feed points", file=sys.stderr)


main()
