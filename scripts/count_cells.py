#!/usr/bin/env python3
"""Cell counts of a synthesized netlist."""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


def main():
    netlist = open(sys.argv[1]).read()
    counts = collections.Counter(cell for cell, _ in INSTANCE.findall(netlist) if cell not in KEYWORDS)
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_"))
    cells = sum(counts.values()) - macros
    buffers = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_buf_"))
    ties = sum(n for cell, n in counts.items() if cell.startswith("sg13g2_tie"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?df", cell))
    gates = sum(n for cell, n in counts.items() if "gcp" in cell)
    print(f"cells {cells}")
    print(f"cells_without_buffers_and_ties {cells - buffers - ties}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    print(f"macros {macros}")


if __name__ == "__main__":
    main()
