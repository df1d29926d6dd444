#!/usr/bin/env python3
"""Read-capture assertions of a design copy whose macro clocks are gated.

A macro whose clock is stopped holds its last read data, so a read of stale data would not show
as unknown in simulation. Each register that captures macro read data states, by an assertion,
that its macro was accessed on the edge before. This check runs the held testbench on the copy in
the four-state simulator and then plants one changed line for each assertion in a copy of the
RTL, which must make that assertion fail.

    read_capture.py runs DESIGN_JSON OUT SIMULATOR [ARGS...]
    read_capture.py faults DESIGN_JSON OUT SIMULATOR [ARGS...]

SIMULATOR is the simulator's command with the placeholders {files}, {top}, {seed} and {args}.
'runs' runs every plusargs entry of the design's bench with ARGS added and fails on a run that
does not end in BENCH PASS, that exits non-zero, or that prints an assertion failure. 'faults'
applies each fault of faults.json (beside this script) to a fresh copy of the RTL, runs its bench
run, and fails unless the simulator names the fault's assertion by its instance and label. A
fault whose text is not found exactly once in its file fails too.
"""

import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
# The labels of the read-capture assertions all hold this, and a failure names its label
MARK = "taken_without"


def sources(design, rtl_from=None, rtl_to=None):
    files = list(design["files"])
    files += [m["model"] for m in design["macros"]]
    models = Path(design["macros"][0]["model"]).parent
    files.append(str(models / "ICGx1_ASAP7_75t_L.v"))
    files += design["bench"]["files"]
    if rtl_from is not None:
        files = [str(rtl_to / Path(f).relative_to(rtl_from)) if Path(f).is_relative_to(rtl_from) else f
                 for f in files]
    return files


def simulate(command, files, out, run, args):
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join(files) + "\n")
    plus = " ".join(["+" + run.lstrip("+")] + args)
    line = command.format(files=listing, top="tnr_tb", seed=1, args=plus)
    log = out / (run.lstrip("+") + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(line), stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode, log.read_text(errors="replace")


def runs(design, out, command, args):
    failed = 0
    for run in design["bench"]["plusargs"]:
        code, text = simulate(command, sources(design), out, run, args)
        lines = text.strip().splitlines()
        errors = [l for l in lines if l.startswith("ERROR")]
        marks = [l for l in lines if MARK in l]
        verdict = "PASS"
        if not lines or lines[-1].strip() != "BENCH PASS" or code != 0 or errors or marks:
            verdict = "FAIL"
            failed += 1
        print(f"read-capture: {verdict} {run.lstrip('+')} (exit {code}, {len(marks)} lines naming a read-capture assertion)")
        for line in (marks or errors)[:3]:
            print("    " + line)
    print(f"read-capture: {failed} of {len(design['bench']['plusargs'])} runs failed")
    return failed == 0


def faults(design, out, command, args):
    rtl = Path(design["files"][0]).parent
    entries = json.loads((HERE / "faults.json").read_text())
    failed = 0
    for entry in entries:
        name = entry["name"]
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(rtl, folder / "rtl")
        path = folder / "rtl" / entry["file"]
        text = path.read_text()
        count = text.count(entry["old"])
        if count != 1:
            print(f"read-capture-faults: FAIL {name}: its text is found {count} times in {entry['file']}")
            failed += 1
            continue
        path.write_text(text.replace(entry["old"], entry["new"]))
        code, log = simulate(command, sources(design, rtl, folder / "rtl"), folder, entry["run"], args)
        seen = [l for l in log.splitlines() if entry["says"] in l]
        if seen:
            print(f"read-capture-faults: PASS {name}: {len(seen)} failures of '{entry['says']}' (exit {code})")
        else:
            print(f"read-capture-faults: FAIL {name}: '{entry['says']}' not printed (exit {code})")
            failed += 1
    print(f"read-capture-faults: {failed} of {len(entries)} faults not caught")
    return failed == 0


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("runs", "faults"):
        sys.exit(__doc__)
    mode, design_json, out, command = sys.argv[1:5]
    design = json.load(open(design_json))
    args = sys.argv[5:]
    ok = (runs if mode == "runs" else faults)(design, Path(out), command, args)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
