#!/usr/bin/env python3
"""Check that the grade's synthesis lead is its layout lead plus the derate allowance."""
import argparse
import re
import sys

ALLOWANCE_NS = 0.3


def read_value(path, pattern, what):
    with open(path) as handle:
        found = re.findall(pattern, handle.read(), flags=re.M)
    if len(found) != 1:
        sys.exit(f"check_grade_lead: FAIL {path} has {len(found)} lines for {what}, expected one")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/grade_150.tcl")
    parser.add_argument("--synthesis", default="constraints/vce_150_synth.sdc")
    args = parser.parse_args()
    lead = read_value(args.settings, r"^set sram_clock_lead ([0-9.]+)\s*$", "sram_clock_lead")
    latency = read_value(args.synthesis, r"^set_clock_latency (-?[0-9.]+) \[get_pins", "the SRAM clock latency")
    wanted = -(lead + ALLOWANCE_NS)
    ok = abs(latency - wanted) < 1e-6
    print(f"check_grade_lead: {'pass' if ok else 'FAIL'} synthesis latency {latency:.3f} ns, layout lead "
          f"{lead:.3f} ns, expected {wanted:.3f} ns (lead plus {ALLOWANCE_NS} ns for derate)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
