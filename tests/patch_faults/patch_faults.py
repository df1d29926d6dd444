#!/usr/bin/env python3
"""Faults planted in the lines that a release's patches add.

    patch_faults.py [--copy NAME] LISTS DESIGN_JSON STACK OUT SIMULATOR [ARGS...]

LISTS are the JSON files of faults, DESIGN_JSON is the patched copy's design.json, STACK the
folders of patches that made the copy in their order, OUT the work folder and SIMULATOR the
simulator's command with the placeholders {files}, {top}, {seed} and {args}. LISTS and STACK are
separated by spaces. ARGS are plusargs added to every testbench run. NAME picks each entry's
"on_copy" settings for this copy. PATCH_FAULTS_JOBS (4), PATCH_FAULTS_ONLY (names, comma
separated) and SBY (sby) are read from the environment.
"""

import concurrent.futures
import difflib
import json
import os
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
UNITS = HERE / "proof_units.json"
SIMULATION_TIMEOUT_S = 600
PROOF_TIMEOUT_S = 900
VERDICTS = ("runs", "power_only", "survives")


def patch_section(patch, name):
    """The part of a unified diff that changes one file, or None."""
    lines = Path(patch).read_text().splitlines(keepends=True)
    for i, line in enumerate(lines):
        if line.startswith("--- ") and i + 1 < len(lines) and lines[i + 1].startswith("+++ "):
            target = lines[i + 1][4:].split("\t")[0].strip()
            if target in (name, "b/" + name):
                end = i + 2
                while end < len(lines) and not lines[end].startswith(("diff ", "--- ")):
                    end += 1
                return "".join(lines[i:end])
    return None


def stack_patches(stack):
    """Patches of the stack's folders in the order that the copy applied them."""
    return [path.as_posix() for folder in stack for path in sorted(Path(folder).glob("*.patch"))]


def line_origins(name, stack, scratch):
    """Text of a file of the copy, rebuilt from the checkout's file through the stack's patches, with
    the patch that added each line (None for a released line), or a problem."""
    text = Path(name).read_text()
    origins = [None] * len(text.splitlines())
    scratch.mkdir(parents=True, exist_ok=True)
    for patch in stack_patches(stack):
        section = patch_section(patch, name)
        if section is None:
            continue
        (scratch / name).parent.mkdir(parents=True, exist_ok=True)
        (scratch / name).write_text(text)
        (scratch / "section.patch").write_text(section)
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(scratch), "-i", "section.patch"], capture_output=True, text=True)
        if result.returncode != 0:
            return None, None, f"{patch} does not apply to {name} in the stack's order"
        after = (scratch / name).read_text()
        carried = []
        matcher = difflib.SequenceMatcher(None, text.splitlines(), after.splitlines(), autojunk=False)
        for kind, first_before, last_before, first, last in matcher.get_opcodes():
            if kind == "equal":
                carried += origins[first_before:last_before]
            else:
                carried += [patch] * (last - first)
        text, origins = after, carried
    return text, origins, None


def changed_line_numbers(text, old, new):
    """Numbers of the lines of text that the replacement of old by new touches."""
    position = text.index(old)
    prefix = 0
    while prefix < min(len(old), len(new)) and old[prefix] == new[prefix]:
        prefix += 1
    suffix = 0
    while suffix < min(len(old), len(new)) - prefix and old[-1 - suffix] == new[-1 - suffix]:
        suffix += 1
    start = position + prefix
    end = max(start, position + len(old) - suffix - 1)
    return range(text.count("\n", 0, start), text.count("\n", 0, end) + 1)


def plant(entry, copy_root, stack, folder):
    """Write the faulted copy of rtl/, or say why the fault can't be planted."""
    path = copy_root / entry["file"]
    if not entry["file"].startswith("rtl/") or not path.exists():
        return f"{entry['file']} is not a file of the copy's rtl/"
    if not Path(entry["patch"]).is_file():
        return f"{entry['patch']} is missing"
    if Path(entry["patch"]).as_posix() not in stack_patches(stack):
        return f"{entry['patch']} is not a patch of the copy's folders {' '.join(stack)}"
    text = path.read_text()
    count = text.count(entry["old"])
    if count != 1:
        return f"its text is found {count} times in {entry['file']}"
    if entry["old"] == entry["new"]:
        return "its replacement equals its text"

    # The changed lines must be lines that the fault's patch adds and that no later patch changes
    if folder.exists():
        shutil.rmtree(folder)
    rebuilt, origins, problem = line_origins(entry["file"], stack, folder / "history")
    if problem:
        return problem
    if rebuilt != text:
        return f"the copy's {entry['file']} is not the checkout's with the patches of {' '.join(stack)}"
    lines = text.splitlines()
    outside = [lines[n].strip() for n in changed_line_numbers(text, entry["old"], entry["new"])
               if origins[n] != Path(entry["patch"]).as_posix()]
    if outside:
        return f"the line '{outside[0]}' is not one that {entry['patch']} adds to {entry['file']}"

    shutil.copytree(copy_root / "rtl", folder / "rtl")
    (folder / entry["file"]).write_text(text.replace(entry["old"], entry["new"]))
    return None


def bench_sources(design, copy_root, fault_root):
    """Simulation files of the copy, with its rtl/ taken from the faulted folder."""
    files = list(design["files"])
    files += [m["model"] for m in design["macros"]]
    files.append(str(Path(design["macros"][0]["model"]).parent / "ICGx1_ASAP7_75t_L.v"))
    files += design["bench"]["files"]
    rtl = copy_root / "rtl"
    return [str(fault_root / "rtl" / Path(f).relative_to(rtl)) if Path(f).is_relative_to(rtl) else f
            for f in files]


def simulate(command, design, files, folder, run, args):
    """Run one testbench run and give its verdict (pass, fail, no start or time-out), a line and seconds."""
    listing = folder / "files.f"
    listing.write_text("\n".join(files) + "\n")
    top = design["bench"]["top"]
    line = command.format(files=listing, top=top, seed=1, args=" ".join(["+" + run] + args))
    log = folder / (run + ".log")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(shlex.split(line), stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return "time-out", f"no end after {SIMULATION_TIMEOUT_S} s", time.monotonic() - start
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").strip().splitlines()

    # A faulted copy that does not compile never reaches the testbench, and so proves nothing
    if not any(l.startswith(top + ":") for l in lines):
        return "no start", (lines[-1] if lines else "no output") + f" (exit {code})", seconds
    errors = [l for l in lines if l.startswith("ERROR") or "Assertion" in l or "BENCH FAIL" in l]
    if lines[-1].strip() == "BENCH PASS" and code == 0 and not errors:
        return "pass", "BENCH PASS", seconds
    return "fail", (errors[0] if errors else lines[-1]).strip()[:160] + f" (exit {code})", seconds


def port_list(yosys, files, top, folder):
    """Ports of a unit as (direction, name, width)."""
    script = folder / "ports.ys"
    script.write_text(f"read_slang --empty-blackboxes --ignore-assertions --top {top} "
                      + " ".join(str(f) for f in files) + "\n"
                      + f"write_json {folder / 'ports.json'}\n")
    result = subprocess.run([yosys, "-m", "slang", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{top} does not elaborate: {result.stderr.strip()[-300:]}")
    ports = json.loads((folder / "ports.json").read_text())["modules"][top]["ports"]
    return [(p["direction"], name, len(p["bits"])) for name, p in ports.items()]


def observer(unit, ports):
    """One side of the proof: the unit, with each observed output counted only after its access."""
    observe = unit.get("observe", {})
    declarations = []
    connections = []
    body = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {'input ' if direction == 'input' else 'output'} logic {vector}{name}")
        if name in observe:
            body += [f"  logic {vector}{name}_unit;",
                     f"  logic {name}_access_q;",
                     "",
                     f"  always_ff @(posedge {unit['clock']})",
                     f"    {name}_access_q <= {observe[name]};",
                     "",
                     f"  assign {name} = {name}_access_q ? {name}_unit : '0;",
                     ""]
            connections.append(f"    .{name} ({name}_unit)")
        else:
            connections.append(f"    .{name} ({name})")
    return ("// Proof side\n\nmodule patch_fault_side (\n" + ",\n".join(declarations) + "\n);\n\n"
            + "\n".join(body) + f"\n  {unit['top']} u_unit (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def side_script(side, files, unit):
    """Yosys commands that read one side, compare its registers and stash it."""
    lines = [f"read_slang --empty-blackboxes --ignore-assertions --top patch_fault_side {' '.join(files)}",
             "hierarchy -top patch_fault_side",
             "proc",
             "chformal -remove",
             "# Take each unknown of the models as any value, chosen apart on the two sides",
             "setundef -anyseq",
             "flatten",
             "memory -nomap",
             "opt",
             f"select -assert-count {len(unit.get('memories', []))} t:$mem_v2"]

    # Cut macros out: their outputs become inputs that both sides share, and their inputs are compared
    for stub in unit.get("cut", []):
        shared = " ".join(f"w:u_unit.{w}" for w in stub["shared"])
        lines += [f"expose t:{stub['module']} %co w:* %i {shared} %d",
                  f"expose -cut {shared}",
                  f"delete t:{stub['module']}",
                  "delete -port " + " ".join(f"o:u_unit.{w}" for w in stub["shared"])]

    free = "".join(f" w:u_unit.{w} %d" for w in unit.get("free", []))
    lines += [f"expose -dff w:*{free}",
              "zinit -all",
              f"rename patch_fault_side {side}",
              f"design -stash {side}"]
    return lines


def run_sby(folder):
    """Run the proof in a process group of its own, so that a time-out ends its solvers too."""
    # One engine step at a time, so that each fault holds one of the jobs and no more
    process = subprocess.Popen([os.environ.get("SBY", "sby"), "-j", "1", "-f", "proof.sby"], cwd=folder, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=PROOF_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        log = f"no answer after {PROOF_TIMEOUT_S} s"
    (folder / "proof.log").write_text(log)
    return log


def prove(unit, copy_root, fault_root, folder):
    """Prove by k-induction that the fault changes no register, memory or compared output of its unit."""
    yosys = shutil.which("yosys") or "yosys"
    folder.mkdir(parents=True, exist_ok=True)

    # Lay out both sides' sources, and a stub of each macro that is cut out
    names = {"gold": [], "gate": []}
    for side, root in (("gold", copy_root), ("gate", fault_root)):
        (folder / side).mkdir(exist_ok=True)
        for source in unit["files"]:
            origin = root if source.startswith("rtl/") else copy_root
            shutil.copyfile(origin / source, folder / side / Path(source).name)
            names[side].append(f"{side}/{Path(source).name}")
    stubs = []
    for stub in unit.get("cut", []):
        text = (copy_root / stub["file"]).read_text()
        start = text.index(f"module {stub['module']}")
        (folder / f"stub_{stub['module']}.sv").write_text(text[start:text.index(");", start) + 2] + "\nendmodule\n")
        stubs.append(f"stub_{stub['module']}.sv")
    ports = port_list(yosys, [folder / n for n in names["gold"] + stubs], unit["top"], folder)
    (folder / "observer.sv").write_text(observer(unit, ports))

    # Both sides start from zeros with equal memories, and every register, memory and compared
    # output must stay equal
    script = []
    for side in ("gold", "gate"):
        script += side_script(side, names[side] + stubs + ["observer.sv"], unit)
    script += ["design -copy-from gold -as gold gold",
               "design -copy-from gate -as gate gate",
               "miter -equiv -make_assert gold gate miter",
               "hierarchy -top miter"]
    (folder / "proof.ys").write_text("\n".join(script) + "\n")
    # Compare the macros' memories whole, as arrays, which keeps the proof small
    memories = [f"u_unit.{m}" for m in unit.get("memories", [])]
    (folder / "memories.smtc").write_text(
        "initial\n" + "".join(f"assume (= [gold.{m}] [gate.{m}])\n" for m in memories)
        + "always\n" + "".join(f"assert (= [gold.{m}] [gate.{m}])\n" for m in memories))
    files = ["proof.ys", "memories.smtc", "observer.sv"] + stubs + [f"{n} {n}" for n in names["gold"] + names["gate"]]
    (folder / "proof.sby").write_text(
        f"[options]\nmode prove\ndepth {unit.get('depth', 4)}\nmulticlock on\nsmtc memories.smtc\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\nplugin -i slang\nscript proof.ys\n\n"
        "[files]\n" + "\n".join(files) + "\n")
    start = time.monotonic()
    log = run_sby(folder)
    seconds = time.monotonic() - start
    if "DONE (PASS" in log and "successful proof by k-induction" in log:
        return True, seconds, "proved"
    if "returned FAIL for basecase" in log:
        return False, seconds, "a counterexample from the start of zeros"
    if "returned FAIL for induction" in log:
        return False, seconds, f"undecided, the induction fails at depth {unit.get('depth', 4)}"
    last = [l for l in log.strip().splitlines() if "ERROR" in l or "DONE" in l or "no answer" in l]
    return False, seconds, "no result: " + (last[-1].strip() if last else "no output")[:200]


def on_copy(entry, copy):
    """The entry with its verdict for this copy: the settings under on_copy[copy] take the place of
    its own runs, survives and power_only."""
    override = entry.get("on_copy", {}).get(copy)
    if override is None:
        return entry
    settled = {k: v for k, v in entry.items() if k not in VERDICTS}
    settled.update(override)
    return settled


def judge(entry, design, copy_root, stack, out, command, args, units):
    """Plant one fault and find the run that fails on it, the proof that clears it, or see that it
    survives every run as its entry says. Gives caught, proved, listed or failed, a line and the time."""
    name = entry["name"]
    kinds = [k for k in VERDICTS if k in entry]
    if len(kinds) != 1:
        return "failed", f"FAIL {name}: it must have exactly one of {', '.join(VERDICTS)}, not {kinds}", ""
    if "survives" in entry and not (isinstance(entry["survives"], str) and entry["survives"].strip()):
        return "failed", f"FAIL {name}: it is listed as a survivor without a reason", ""
    folder = out / name
    problem = plant(entry, copy_root, stack, folder)
    if problem:
        return "failed", f"FAIL {name}: {problem}", ""

    if "power_only" in entry:
        unit = units.get(entry["power_only"]["unit"])
        if unit is None:
            return "failed", f"FAIL {name}: no proof unit {entry['power_only']['unit']}", ""
        if entry["file"] not in unit["files"]:
            return "failed", f"FAIL {name}: {entry['file']} is not a source of the proof unit {unit['top']}", ""
        try:
            proved, seconds, result = prove(unit, copy_root, folder, folder / "proof")
        except (OSError, RuntimeError, ValueError, KeyError) as error:
            return "failed", f"FAIL {name}: the proof could not be set up: {error}", ""
        if proved:
            return "proved", f"PASS {name}: power-only, proved by k-induction on {unit['top']} in {seconds:.0f} s", \
                f"{seconds:.0f} s"
        return "failed", f"FAIL {name}: listed as power-only, but the proof on {unit['top']} gives {result}", \
            f"{seconds:.0f} s"

    runs = [r.lstrip("+") for r in design["bench"]["plusargs"]]
    listed = entry.get("runs", [])
    if "runs" in entry and (not listed or [r for r in listed if r not in runs]):
        return "failed", f"FAIL {name}: its runs {listed} are not runs of the copy's testbench", ""
    sources = bench_sources(design, copy_root, folder)
    spent = 0.0
    for run in listed:
        verdict, line, seconds = simulate(command, design, sources, folder, run, args)
        spent += seconds
        if verdict == "fail":
            return "caught", f"PASS {name}: {run} fails in {seconds:.1f} s: {line}", f"{spent:.1f} s"
        if verdict != "pass":
            return "failed", f"FAIL {name}: {run} gives {verdict}: {line}", f"{spent:.1f} s"

    # The listed runs missed it, or it is listed as a survivor, so try every other run
    for run in [r for r in runs if r not in listed]:
        verdict, line, seconds = simulate(command, design, sources, folder, run, args)
        spent += seconds
        if verdict == "fail" and "survives" in entry:
            return "failed", f"FAIL {name}: listed as a survivor, but {run} fails, so list that run instead: {line}", \
                f"{spent:.1f} s"
        if verdict == "fail":
            return "failed", f"FAIL {name}: not caught by its runs {listed}, but {run} fails, so list that run: {line}", \
                f"{spent:.1f} s"
        if verdict != "pass":
            return "failed", f"FAIL {name}: {run} gives {verdict}: {line}", f"{spent:.1f} s"
    if "survives" in entry:
        return "listed", f"MISS {name}: survives all {len(runs)} runs, as its entry lists", f"{spent:.1f} s"
    return "failed", f"FAIL {name}: survives every run of the testbench, and its entry does not list it as a survivor", \
        f"{spent:.1f} s"


def main():
    arguments = sys.argv[1:]
    copy = ""
    if arguments[:1] == ["--copy"] and len(arguments) > 1:
        copy = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 5:
        sys.exit(__doc__)
    lists, design_json, stack, out, command = arguments[:5]
    args = arguments[5:]
    design = json.loads(Path(design_json).read_text())
    copy_root = Path(design_json).parent
    stack = stack.split()
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    entries = []
    for faults_json in lists.split():
        entries += [on_copy(e, copy) for e in json.loads(Path(faults_json).read_text())]
    units = json.loads(UNITS.read_text())
    only = [n for n in os.environ.get("PATCH_FAULTS_ONLY", "").split(",") if n]
    unknown = [n for n in only if n not in [e["name"] for e in entries]]
    if unknown:
        sys.exit(f"patch-faults: FAIL, no fault {unknown[0]} in {lists}")
    if only:
        entries = [e for e in entries if e["name"] in only]
    names = [e["name"] for e in entries]
    if not entries or len(set(names)) != len(names):
        sys.exit(f"patch-faults: FAIL, no faults or repeated names in {lists}")
    if not stack:
        sys.exit("patch-faults: FAIL, no folders of patches for the copy")

    # Plant and judge the faults side by side
    jobs = int(os.environ.get("PATCH_FAULTS_JOBS", "4"))
    print(f"patch-faults: {len(entries)} faults of {lists} in {copy_root}, {jobs} at a time", flush=True)
    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(judge, e, design, copy_root, stack, out, command, args, units): e["name"]
                   for e in entries}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except Exception as error:
                results[name] = ("failed", f"FAIL {name}: {type(error).__name__}: {error}", "")
            print("patch-faults: " + results[name][1], flush=True)

    table = [{"name": n, "verdict": results[n][0], "result": results[n][1], "time": results[n][2]} for n in names]
    (out / "results.json").write_text(json.dumps(table, indent=2) + "\n")
    count = {v: [n for n in names if results[n][0] == v] for v in ("caught", "proved", "listed", "failed")}
    print(f"patch-faults: {len(count['caught'])} caught, {len(count['proved'])} proved power-only, "
          f"{len(count['listed'])} listed survivors and {len(count['failed'])} failed of {len(names)} faults "
          f"in {time.monotonic() - start:.0f} s")

    # Every listed survivor is a miss of the testbench, so name each with its reason
    by_name = {e["name"]: e for e in entries}
    for name in count["listed"]:
        print(f"patch-faults: listed miss {name}: {by_name[name]['survives']}")
    if count["failed"]:
        print("patch-faults: FAIL " + ", ".join(count["failed"]))
    sys.exit(1 if count["failed"] else 0)


if __name__ == "__main__":
    main()
