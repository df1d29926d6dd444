#!/usr/bin/env python3
"""Power of a sign-off run by group, by unit and by macro, with the macros' clock and enable rates.

Reads the sign-off's report.json, its per-instance power table (power/instances.tsv) and the
activity that the power was computed with (activity/activity.tcl), and writes reStructuredText
tables. With a second folder, every table gives both runs side by side (before, after).

    power_table.py [--group NAME=REGEX ...] SIGNOFF_FOLDER [SIGNOFF_FOLDER_AFTER]

Groups are the sign-off's own figures. A unit is the first level of an instance's name; cells
that synthesis or layout named at the top are shown by kind: clock tree buffers, SRAM clock
leaves, repair buffers and unnamed logic. Each --group sums the instances whose names match its
regular expression, in a table of its own with their count. A missing file or an unparsed line
stops the script, and so does a group that matches nothing in any run.
"""

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = [("macro", "macro_power_mw"), ("sequential", "sequential_power_mw"),
          ("clock network", "clock_power_mw"), ("combinational", "combinational_power_mw"),
          ("total", "power_mw"), ("of which leakage", "leakage_power_mw")]
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")
CLOCK_PINS = ("clk", "rclk", "wclk")


def top_kind(name, cell):
    """The row of a cell named at the top of the hierarchy"""
    if name.startswith("clkbuf") or name.startswith("clkinv"):
        return "(top) clock tree buffers"
    if name.startswith("sram_clock_leaf"):
        return "(top) SRAM clock leaves"
    if name.startswith("sram_clock_feed"):
        return "(top) SRAM clock gate feeds"
    if re.match(r"^(rebuffer|hold|remap|input|output|load_slew|split|wire|max_cap|max_length)", name):
        return "(top) repair and port buffers"
    if name.startswith("_") or re.match(r"^[A-Za-z]+\d*_\d+$", name) is None:
        return "(top) unnamed logic"
    return "(top) other"


def read_run(folder, groups):
    folder = Path(folder)
    named = {name: [0, 0.0] for name, _ in groups}
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    units = defaultdict(float)
    kinds = defaultdict(float)
    macros = {}
    with open(folder / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: unexpected header in {folder}/power/instances.tsv: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: line {number} of instances.tsv has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            total = float(fields[5]) * 1000.0
            if name.startswith("u_"):
                unit = name.split(".", 1)[0]
            else:
                unit = top_kind(name, cell)
            units[unit] += total
            for group, pattern in groups:
                if pattern.search(name):
                    named[group][0] += 1
                    named[group][1] += total
            if cell.startswith("fake"):
                kinds["macros (kit models)"] += total
                macros[name] = [cell, total]
            elif re.match(r"^(SDF|DFF|DHL|DLL)", cell):
                kinds["registers"] += total
            elif cell.startswith("ICG"):
                kinds["clock gates"] += total
            else:
                kinds["other cells"] += total
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(folder / "activity" / "activity.tcl") as source:
        for number, line in enumerate(source, 1):
            # The values end where the script that applies them begins
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power_table: line {number} of activity.tcl not parsed: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    clock_rate = activity["clk"][0]
    for name, entry in macros.items():
        enables = {pin: activity.get(f"{name}.{pin}") for pin in ENABLE_PINS if f"{name}.{pin}" in activity}
        clocks = {pin: activity.get(f"{name}.{pin}") for pin in CLOCK_PINS if f"{name}.{pin}" in activity}
        if not enables or not clocks:
            sys.exit(f"power_table: no enable or clock activity for {name}")
        entry.append({pin: value[1] for pin, value in enables.items()})
        entry.append({pin: value[0] / clock_rate for pin, value in clocks.items()})
    return figures, units, kinds, macros, named


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [title, "", rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def main():
    args = sys.argv[1:]
    groups = []
    while args and args[0] == "--group":
        if len(args) < 2 or "=" not in args[1]:
            sys.exit(__doc__)
        name, pattern = args[1].split("=", 1)
        groups.append((name, re.compile(pattern)))
        args = args[2:]
    if len(args) not in (1, 2):
        sys.exit(__doc__)
    runs = [read_run(folder, groups) for folder in args]
    for group, _ in groups:
        if all(run[4][group][0] == 0 for run in runs):
            sys.exit(f"power_table: group {group} matches no instance in any run")
    names = ["mW"] if len(runs) == 1 else ["before, mW", "after, mW", "change, mW"]

    def cells(values, digits=1):
        out = [f"{v:.{digits}f}" for v in values]
        if len(values) == 2:
            out.append(f"{values[1] - values[0]:+.{digits}f}")
        return out

    rows = [[label] + cells([run[0][key] for run in runs]) for label, key in GROUPS]
    table("Power by group (the sign-off's figures, TT, workload)", ["group"] + names, rows)

    rows = []
    for kind in ["macros (kit models)", "registers", "clock gates", "other cells"]:
        rows.append([kind] + cells([run[2].get(kind, 0.0) for run in runs]))
    table("Instance power by kind (kit models only; the stated macro powers come on top)", ["kind"] + names, rows)

    units = sorted(set().union(*[run[1] for run in runs]), key=lambda u: -runs[-1][1].get(u, 0.0))
    rows = [[unit] + cells([run[1].get(unit, 0.0) for run in runs]) for unit in units]
    table("Instance power by unit (kit models only)", ["unit"] + names, rows)

    if groups:
        rows = []
        for group, _ in groups:
            row = [group]
            for run in runs:
                row.append(str(run[4][group][0]))
            row += cells([run[4][group][1] for run in runs], 3)
            rows.append(row)
        counts = ["cells"] if len(runs) == 1 else ["cells before", "cells after"]
        table("Named groups of instances (kit models only)", ["group"] + counts + names, rows)

    rows = []
    for name in sorted(runs[0][3]):
        row = [name, runs[0][3][name][0]]
        for run in runs:
            cell, total, enables, clocks = run[3][name]
            row.append(f"{total:.2f}")
            row.append(" ".join(f"{p} {v:.1%}" for p, v in sorted(enables.items())))
            row.append(" ".join(f"{p} {v:.1%}" for p, v in sorted(clocks.items())))
        rows.append(row)
    header = ["macro", "master"]
    for label in (["", ] if len(runs) == 1 else ["before ", "after "]):
        header += [label + "mW", label + "enabled", label + "clock edges"]
    table("Macros: kit-model power, enable duty and clock edges per clk cycle", header, rows)


if __name__ == "__main__":
    main()
