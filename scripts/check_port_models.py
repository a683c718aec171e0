#!/usr/bin/env python3
# Port path comparison of the timing models with the layout

import fnmatch
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Interfaces by mode
# The scan ports are compared in shift mode only, since the functional mode holds scan_en low.
INTERFACES = (
    ("func", "error ingress", ("err_*",)),
    ("func", "estimate egress", ("est_*",)),
    ("func", "AHB-Lite", ("ahb_*", "hresetn")),
    ("func", "BIST", ("bist_*",)),
    ("shift", "scan", ("scan_in*", "scan_out*")),
)
CHECKS = {
    "setup": "input setup",
    "hold": "input hold",
    "max": "clock to output, max",
    "min": "clock to output, min",
}

# Tolerance of the input checks: 20 ps or 2% of the layout's figure, whichever is larger
# The model's tables give a port path within a few picoseconds where the first gate sits at the
# pin, and a model written with another corner's parasitics is 20 ps or more off on most ports.
# 20 ps is under half of the 50 ps hold uncertainty.
FLOOR_NS = 0.020
SHARE = 0.02

# Tolerance of clock to output: 10 ps at every corner, whatever the figure
# The models come within 9 ps of the layout timed on its own extraction of the DEF, and a model
# written on the platform's via resistance, a tenth of the technology LEF's, is 43 ps or more
# early on every one of these paths.
OUTPUT_NS = 0.010
OUTPUT_CHECKS = ("max", "min")
COLUMNS = ["port", "direction", "check", "slack_ns", "figure_ns", "clock", "far_end"]


def tolerance(check, figure):
    if check in OUTPUT_CHECKS:
        return OUTPUT_NS
    return max(FLOOR_NS, SHARE * abs(figure))


def read_table(path, role, corner):
    """Source and rows of one session's table; an unparsed line stops the check."""
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# {role} {corner}: "):
        raise ValueError(f"{path}: no line naming what the {role} session read at the {corner} corner")
    source = lines[0][2:]
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[2] not in CHECKS:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        for key in ("slack_ns", "figure_ns"):
            row[key] = None if row[key] == "-" else float(row[key])
        rows[(row["port"], row["check"])] = row
    if not rows:
        raise ValueError(f"{path}: no ports")
    return source, rows


def member(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def compare(corner, mode, name, patterns, layout, model, details, outputs):
    """Print one interface's table and return its failures."""
    failures = []
    ports = sorted({port for port, _ in layout if member(port, patterns)} |
                   {port for port, _ in model if member(port, patterns)})
    print(f"\ncheck_port_models: {corner} corner, {name}, {mode} mode, {len(ports)} ports")
    print(f"  {'Check':<22}{'Paths':>6}  {'Worst layout':>12}  {'Model there':>11}  "
          f"{'Largest difference':<30}{'Tolerance':>10}  Result")
    unpaired = []
    compared = 0
    for check, label in CHECKS.items():
        pairs = []
        for port in ports:
            flat = layout.get((port, check))
            cell = model.get((port, check))
            if flat is None and cell is None:
                continue
            if flat is None or cell is None:
                failures.append(f"{port} {check} is timed in only one of the two sessions")
                continue
            if flat["slack_ns"] is None and cell["slack_ns"] is None:
                unpaired.append(port)
                continue
            if flat["slack_ns"] is None or cell["slack_ns"] is None:
                side = "layout" if cell["slack_ns"] is None else "model"
                failures.append(f"{port} {check} has a path in the {side} only")
                continue
            difference = cell["slack_ns"] - flat["slack_ns"]
            allowed = tolerance(check, flat["figure_ns"])
            pairs.append((port, flat, cell, difference, allowed))
            details.append(f"{corner}\t{mode}\t{name}\t{port}\t{check}\t{flat['slack_ns']:.4f}\t"
                           f"{cell['slack_ns']:.4f}\t{flat['figure_ns']:.4f}\t{cell['figure_ns']:.4f}\t"
                           f"{difference * 1000:+.1f}\t{allowed * 1000:.1f}")
        if not pairs:
            continue
        compared += len(pairs)
        worst = max(pairs, key=lambda pair: pair[1]["figure_ns"] if check != "min" else -pair[1]["figure_ns"])
        largest = max(pairs, key=lambda pair: abs(pair[3]))
        misses = [pair for pair in pairs if abs(pair[3]) > pair[4]]
        for port, flat, cell, difference, allowed in misses:
            failures.append(f"{label} at {port} differs by {difference * 1000:+.1f} ps, "
                            f"more than {allowed * 1000:.0f} ps")
        port, flat, cell, difference, allowed = largest
        if check in OUTPUT_CHECKS:
            outputs.setdefault((corner, check), []).append((abs(difference), difference, port, len(pairs)))
        print(f"  {label:<22}{len(pairs):>6}  {worst[1]['figure_ns']:>9.3f} ns  {worst[2]['figure_ns']:>8.3f} ns  "
              f"{difference * 1000:>+7.1f} ps at {port:<16}{allowed * 1000:>7.0f} ps  "
              f"{'FAIL' if misses else 'pass'}")
    if unpaired:
        print(f"  no path in either session: {' '.join(sorted(set(unpaired)))}")
    if not compared:
        failures.append("no port path was compared")
    for failure in failures[:8]:
        print(f"check_port_models: FAIL {corner} {name}: {failure}")
    if len(failures) > 8:
        print(f"check_port_models: FAIL {corner} {name}: {len(failures) - 8} more")
    return failures


def main():
    folder = Path(sys.argv[1])
    failures = 0
    details = ["corner\tmode\tinterface\tport\tcheck\tlayout_slack_ns\tmodel_slack_ns\t"
               "layout_figure_ns\tmodel_figure_ns\tdifference_ps\ttolerance_ps"]
    outputs = {}
    print(f"check_port_models: slack of the model minus slack of the layout, positive where the "
          f"model is optimistic; tolerance {OUTPUT_NS * 1000:.0f} ps on clock to output, "
          f"{FLOOR_NS * 1000:.0f} ps or {SHARE:.0%} of the figure on input setup and hold")
    for corner in CORNERS:
        for mode in sorted({mode for mode, _, _ in INTERFACES}):
            try:
                source, layout = read_table(folder / f"{corner}_{mode}_layout.tsv", "layout", corner)
                print(f"check_port_models: {mode} mode, {source}")
                source, model = read_table(folder / f"{corner}_{mode}_model.tsv", "model", corner)
                print(f"check_port_models: {mode} mode, {source}")
            except (OSError, ValueError) as error:
                print(f"check_port_models: FAIL {corner} {mode}: {error}")
                failures += 1
                continue
            for interface_mode, name, patterns in INTERFACES:
                if interface_mode == mode:
                    failures += len(compare(corner, mode, name, patterns, layout, model, details, outputs))
    (folder / "comparison.tsv").write_text("\n".join(details) + "\n")
    print(f"\ncheck_port_models: every compared path is in {folder / 'comparison.tsv'}")

    # Give the largest clock-to-output difference of each corner, which must exist at all three
    for corner in CORNERS:
        for check in OUTPUT_CHECKS:
            results = outputs.get((corner, check))
            if not results:
                print(f"check_port_models: FAIL {corner} {CHECKS[check]}: no path compared")
                failures += 1
                continue
            _, difference, port, _ = max(results)
            paths = sum(result[3] for result in results)
            print(f"check_port_models: {corner} {CHECKS[check]}, {paths} paths, largest difference "
                  f"{difference * 1000:+.1f} ps at {port}, tolerance {OUTPUT_NS * 1000:.0f} ps")

    if failures:
        print(f"check_port_models: {failures} comparisons failed")
        sys.exit(1)
    print("check_port_models: every port path of the models agrees with the layout")


if __name__ == "__main__":
    main()
