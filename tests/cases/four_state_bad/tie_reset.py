#!/usr/bin/env python3
# Reset fault for the four-state check's bad-input case

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--register", default="u_ingress.open")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # Find the register's flop, whose name carries the cell type after a dollar sign
    target = None
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name.split("$")[0] == arguments.register and ".RESET_B(" in match.group(3):
            target = match
            break
    if target is None:
        sys.exit(f"break: no flop with a reset holds {arguments.register}")

    # Tie its reset inactive
    start, end = target.span()
    body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end], count=1)
    with open(arguments.broken, "w") as broken:
        broken.write(text[:start] + body + text[end:])
    print(f"break: reset of {target.group(2).strip()} ({target.group(1)}) tied off")


if __name__ == "__main__":
    main()
