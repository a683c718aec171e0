#!/usr/bin/env python3
"""Write the side-by-side figures of the 120 MHz base and the 150 MHz grade as reStructuredText.

Reads, from a build folder: each configuration's sign-off report (signoff/NAME/report.json), the
clock insertion check's logs (eco_checks/NAME/clock_latency_CORNER.log), the added-cell counts
(NAME/final/added_cells.txt) and the clock stage's log (NAME/clock/clock.log). A missing or
unparsed input stops the script.
"""
import argparse
import json
import pathlib
import re
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
GRADES = [("vce", "120 MHz base"), ("vce_150", "150 MHz grade")]


def fail(message):
    sys.exit(f"grade_figures: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def figure(report, name):
    if name not in report["figures"]:
        fail(f"the report has no figure {name}")
    return report["figures"][name]


def check_items(report, check):
    if check not in report["checks"]:
        fail(f"the report has no check {check}")
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


def latency(build, name, corner):
    text = read(build / "eco_checks" / name / f"clock_latency_{corner}.log")
    insertion = re.search(r"clk_core insertion: ([\d.]+) to ([\d.]+) ns, register mean ([\d.]+) ns", text)
    skew = re.search(r"clk_core register skew ([\d.]+) ns \(([\d.]+) to ([\d.]+) ns\)", text)
    leads = [float(x) for x in re.findall(r"u_macro/A_CLK at [\d.]+ ns, ([-\d.]+) ns ahead", text)]
    if not insertion or not skew or len(leads) != 8:
        fail(f"clock_latency_{corner}.log of {name} has no insertion, skew or eight SRAM leads")
    return {"registers": (float(skew.group(2)), float(skew.group(3))), "mean": float(insertion.group(3)),
            "skew": float(skew.group(1)), "leads": (min(leads), max(leads))}


def capture_leads(build, name):
    text = read(build / name / "clock" / "clock.log")
    leads = {}
    for corner, value in re.findall(r"clock: u_bank\d (slow|fast) .* read capture lead ([-\d.]+) ns", text):
        leads.setdefault(corner, []).append(float(value))
    return leads


def added(build, name):
    text = read(build / name / "final" / "added_cells.txt")
    rows = {}
    for line in text.splitlines():
        if line.startswith("Root net"):
            break
        match = re.match(r"^([a-zA-Z_ ,]+?)\s{2,}(\d+)(\s|$)", line)
        if match:
            rows[match.group(1).strip()] = int(match.group(2))
    for key in ("hold padding", "added", "placed"):
        if key not in rows:
            fail(f"added_cells.txt of {name} has no row '{key}'")
    return rows


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder of the run")
    parser.add_argument("--run", required=True, help="name of the run that made the reports")
    args = parser.parse_args()

    reports = {name: json.loads(read(args.build / "signoff" / name / "report.json")) for name, _ in GRADES}
    rows = [["Figure"] + [label for _, label in GRADES]]

    def add(label, values):
        rows.append([label] + values)

    add("clk_core period", [f"{figure(reports[name], 'period_clk_core_ns'):.3f} ns" for name, _ in GRADES])
    add("Verdict", [f"{reports[name]['verdict']}" for name, _ in GRADES])
    for mode in ("func", "shift"):
        for corner, lib in CORNERS:
            add(f"Setup, {mode}, {corner}",
                [f"{figure(reports[name], f'setup_slack_{mode}_{lib}_ns'):+.3f} ns" for name, _ in GRADES])
    for mode in ("func", "shift"):
        for corner, lib in CORNERS:
            add(f"Hold, {mode}, {corner}",
                [f"{figure(reports[name], f'hold_slack_{mode}_{lib}_ns'):+.3f} ns" for name, _ in GRADES])
    for corner, _ in CORNERS:
        values = [latency(args.build, name, corner) for name, _ in GRADES]
        add(f"SRAM lead over bank registers, {corner}", [f"{v['leads'][0]:.3f} to {v['leads'][1]:.3f} ns" for v in values])
        add(f"clk_core insertion, {corner}",
            [f"{v['registers'][0]:.3f} to {v['registers'][1]:.3f} ns" for v in values])
        add(f"clk_core register skew, {corner}", [f"{v['skew']:.3f} ns" for v in values])
    captures = {name: capture_leads(args.build, name) for name, _ in GRADES}
    for corner in ("slow", "fast"):
        add(f"read_data lead over the SRAM, {corner}",
            [f"{min(captures[name][corner]):.3f} to {max(captures[name][corner]):.3f} ns" if captures[name].get(corner)
             else "not reported" for name, _ in GRADES])
    counts = {name: added(args.build, name) for name, _ in GRADES}
    origins = [key for key in counts["vce_150"] if key not in ("added", "placed", "synthesized, kept",
                                                                "synthesized, removed", "other")]
    for origin in origins:
        add(f"Added cells, {origin}", [str(counts[name].get(origin, 0)) for name, _ in GRADES])
    add("Added cells, all", [str(counts[name]["added"]) for name, _ in GRADES])
    add("Placed cells", [str(counts[name]["placed"]) for name, _ in GRADES])
    add("Cell area", [f"{figure(reports[name], 'cell_area_um2'):,.0f} um2" for name, _ in GRADES])
    add("Utilization", [f"{figure(reports[name], 'utilisation_pct'):.2f}%" for name, _ in GRADES])
    add("Power on the workload", [f"{figure(reports[name], 'power_mw'):.1f} mW" for name, _ in GRADES])
    add("Energy of the workload run", [f"{figure(reports[name], 'workload_energy_nj'):,.0f} nJ" for name, _ in GRADES])
    add("Workload length", [f"{figure(reports[name], 'workload_ns'):,.0f} ns" for name, _ in GRADES])
    for rail in ("VDD", "VSS"):
        values = []
        for name, _ in GRADES:
            text = check_items(reports[name], "ir").get(f"drop/{rail}")
            match = re.match(r"([\d.]+) %", text or "")
            if not match:
                fail(f"the ir check of {name} has no drop for {rail}")
            values.append(f"{float(match.group(1)):.3f}%")
        add(f"Static IR drop, {rail}", values)

    print(f".. Generated by scripts/grade_figures.py from the reports of run {args.run}; do not edit.\n")
    print(table(rows))


if __name__ == "__main__":
    main()
