#!/usr/bin/env python3
# Scan chain faults for the scan shift check's bad-input case

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK"}


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append({"cell": match.group(1), "name": match.group(2).strip(), "pins": pins,
                          "span": match.span()})
    return instances


def trace_chain(chain, drivers):
    # Walk back from the chain's output through buffers and inverters to its input
    net = f"scan_out[{chain}]"
    flops = []
    while net != f"scan_in[{chain}]":
        if net not in drivers or len(flops) > 100000:
            sys.exit(f"break: chain {chain} has no driver for net {net}")
        instance = drivers[net]
        if instance["cell"].startswith("sg13g2_sdf"):
            flops.append(instance)
            net = instance["pins"]["SCD"]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", instance["cell"]):
            net = instance["pins"]["A"]
        else:
            sys.exit(f"break: chain {chain} passes through {instance['cell']} {instance['name']}")
    flops.reverse()
    return flops


def set_scan_input(text, instance, net):
    # Keep the space that ends an escaped name
    if net.startswith("\\"):
        net += " "
    start, end = instance["span"]
    body = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--fault", choices=["cut", "swap", "skip"], required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    instances = read_instances(text)
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUTS and net:
                drivers[net] = instance

    # Change the middle flops, latest in the file first so that the spans stay valid
    changes = []
    if arguments.fault == "cut":
        chain = trace_chain(2, drivers)
        flop = chain[len(chain) // 2]
        changes.append((flop, ""))
        print(f"break: scan input of {flop['name']} in chain 2 left open")
    elif arguments.fault == "swap":
        first = trace_chain(4, drivers)
        second = trace_chain(5, drivers)
        one = first[len(first) // 2]
        other = second[len(second) // 2]
        changes.append((one, other["pins"]["SCD"]))
        changes.append((other, one["pins"]["SCD"]))
        print(f"break: scan inputs of {one['name']} in chain 4 and {other['name']} in chain 5 swapped")
    else:
        chain = trace_chain(6, drivers)
        middle = len(chain) // 2
        changes.append((chain[middle + 1], chain[middle]["pins"]["SCD"]))
        print(f"break: {chain[middle]['name']} left out of chain 6")
    for instance, net in sorted(changes, key=lambda change: -change[0]["span"][0]):
        text = set_scan_input(text, instance, net)

    with open(arguments.broken, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
