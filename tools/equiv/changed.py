#!/usr/bin/env python3
"""Registers that differ between two netlists."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


def fail(message, status=5):
    print(f"changed: FAIL, {message}")
    sys.exit(status)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def sequential_cells(liberty):
    """Registers, latches and clock gates of a Liberty file, with their output pins."""
    text = read(liberty)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if not re.search(r"\b(ff|latch)\s*\(|clock_gating_integrated_cell", body):
            continue
        pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*\"?(\w+)", body)
        cells[name] = {pin for pin, direction in pins if direction == "output"}
    return cells


def registers(text, cells):
    """Register instances of a flat netlist by name, with the text of each."""
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS or cell not in cells:
            continue
        found[name.lstrip("\\")] = (cell, body)
    return found


def natural(name):
    """Sort key that orders bit indices by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def data_net(body):
    """The net on a register's data pin, or a dash for a clock gate."""
    match = re.search(r"\.D\(([^()]*)\)", body)
    return match.group(1).strip() if match else "-"


def register_name(instance):
    """The RTL name of a register instance, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", instance)


def add_standins(text, names, source, cells):
    """Add registers of the other netlist that read nothing and drive nothing."""
    lines = []
    for number, name in enumerate(sorted(names)):
        cell, body = source[name]
        connections = []
        for pin, _ in PIN.findall(body):
            if pin in cells[cell]:
                net = f"standin_{number}_{pin}"
                lines.append(f"  wire {net};")
                connections.append(f".{pin}({net})")
            else:
                connections.append(f".{pin}(1'b0)")
        lines.append(f"  {cell} \\{name} ({', '.join(connections)});")
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Registers whose next state differs between two netlists")
    parser.add_argument("--base", required=True, help="the netlist before the change")
    parser.add_argument("--netlist", required=True, help="the netlist after the change")
    parser.add_argument("--out", required=True, help="the job's folder")
    parser.add_argument("--top", default="vce")
    parser.add_argument("--changed", default="", help="registers expected to differ")
    parser.add_argument("--new", default="", help="registers expected to be new")
    parser.add_argument("--budget", type=int, default=1800)
    options = parser.parse_args()

    # Kit views
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref")
    liberty = [f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
               f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"]
    cells = sequential_cells(liberty[0])
    if not cells:
        fail(f"no sequential cells in {liberty[0]}")

    # List the registers of both netlists
    base_text = read(options.base)
    new_text = read(options.netlist)
    base = registers(base_text, cells)
    new = registers(new_text, cells)
    added = set(new) - set(base)
    gone = set(base) - set(new)
    print(f"changed: {len(base)} registers in {options.base}, {len(new)} in {options.netlist}")
    print(f"changed: {len(added)} new, {len(gone)} gone")

    # Prepare a real folder with the inputs one level below it
    # The checker refuses paths through links and inputs in its own folder, and build/ is a link.
    os.makedirs(options.out, exist_ok=True)
    work = os.path.realpath(options.out)
    shutil.rmtree(os.path.join(work, "in"), ignore_errors=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "eqcheck.out", "changed.txt"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(os.path.join(work, "in"))

    # Give each side a stand-in for every register that only the other has
    # A stand-in reads constants and drives nothing, so it leaves its netlist's function as it
    # was, and pairing by name then compares a new register's own inputs with constants.
    with open(os.path.join(work, "in/base.v"), "w") as handle:
        handle.write(add_standins(base_text, added, new, cells) if added else base_text)
    with open(os.path.join(work, "in/new.v"), "w") as handle:
        handle.write(add_standins(new_text, gone, base, cells) if gone else new_text)

    # Write the job
    # Registers are paired by name, so every compare point is one register pin, one output or
    # one macro pin, each as a function of the paired registers and the inputs.
    job = [
        "input_paths: ['in/base.v', 'in/new.v']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: ['{liberty[0]}', '{liberty[1]}']",
        "registers: paired",
        "clock: ['clk_core', 'hclk']",
        "control_rule: off",
        "max_reported_differences: 10000",
        f"budget_wall_s: {options.budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Compare
    print(f"changed: comparing the registers' next-state functions in {work}")
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdict = [line.strip() for line in open(os.path.join(work, "eqcheck.out")) if "Verdict" in line]
    print("\n".join(verdict) if verdict else "changed: the checker gave no verdict")
    if status not in (0, 1):
        fail(f"the checker ended with {status} (2 no answer, 3 to 5 refused or not run)")
    report = json.load(open(os.path.join(work, "report.json")))
    comparison = report.get("comparison", {})
    if comparison.get("differences_truncated"):
        fail("the checker's list of differences is cut short")
    if comparison.get("compare_points_compared", 0) != comparison.get("compare_points_comparable", -1):
        fail("not every compare point was compared")
    if (status == 1) != bool(comparison.get("differences")):
        fail(f"the checker ended with {status} but lists {len(comparison.get('differences', []))} differences")

    # Sort the points that differ into registers and other points
    differing = {}
    others = []
    for difference in comparison.get("differences", []):
        point = difference.get("candidate") or difference.get("golden")
        instance, _, pin = point.rpartition(":")
        if instance in new or instance in base:
            differing.setdefault(register_name(instance), []).append(pin)
        else:
            others.append(point)
    added_names = {register_name(name) for name in added}
    changed = sorted(set(differing) - added_names - {register_name(name) for name in gone}, key=natural)
    instances = {register_name(name): name for name in new}

    # Report
    lines = [f"registers whose next state differs ({len(changed)}):"]
    lines += [f"  {name} ({', '.join(differing[name])}), D {data_net(new[instances[name]][1])}" for name in changed]
    lines.append(f"new registers ({len(added)}):")
    lines += [f"  {register_name(name)} ({name}, {new[name][0]}), D {data_net(new[name][1])}"
              for name in sorted(added, key=natural)]
    lines.append(f"registers gone ({len(gone)}):")
    lines += [f"  {register_name(name)} ({name})" for name in sorted(gone, key=natural)]
    lines.append(f"other points that differ ({len(others)}):")
    lines += [f"  {point}" for point in others]
    with open(os.path.join(work, "changed.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"changed: {line}")

    # Hold the result to the expected registers
    expected_changed = set(options.changed.split())
    expected_new = set(options.new.split())
    problems = []
    problems += [f"{name} differs, not expected" for name in changed if name not in expected_changed]
    problems += [f"{name} does not differ, expected" for name in sorted(expected_changed - set(changed))]
    problems += [f"{name} is new, not expected" for name in sorted(added_names - expected_new)]
    problems += [f"{name} is not new, expected" for name in sorted(expected_new - added_names)]
    problems += [f"{register_name(name)} is gone" for name in sorted(gone)]
    problems += [f"{point} differs" for point in others]
    if problems:
        for problem in problems:
            print(f"changed: {problem}")
        print(f"changed: FAIL, {len(problems)} differences from the expected registers")
        sys.exit(1)
    print(f"changed: PASS, {len(changed)} registers differ and {len(added)} are new, as expected")


if __name__ == "__main__":
    main()
