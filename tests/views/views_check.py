#!/usr/bin/env python3
# Timing views against the sign-off

import argparse
import json
import os
import subprocess
import sys
import tomllib

# Ports timed through the model may differ from the sign-off's by this much (ps). The model is a
# table of the routed block, taken at its own extraction with the flow's RC rules and at table slews,
# while the sign-off extracts the block itself, so a few picoseconds apart are expected.
PORT_TOLERANCE = 10.0

# The latest clock insertion may differ by this much (ps). The views start at an ideal clock edge and
# carry the late derate, while the sign-off's arrivals lie midway between early and late and include
# the BUFx4 that drives the clock port.
INSERTION_TOLERANCE = 25.0

RESETS = {"rst_n", "cfg_rst_n"}
CORNERS = {"ss": "SS", "ff": "FF"}


def fail(message):
    print(f"views-check: FAIL, {message}")
    sys.exit(1)


def read_signoff(signoff_dir, tag):
    report_file = os.path.join(signoff_dir, "report.json")
    tsv_file = os.path.join(signoff_dir, "timing", "func", tag, "sta.tsv")
    for path in (report_file, tsv_file):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_file) as report:
        figures = json.load(report)["figures"]

    # Take the worst endpoint slack of each kind from the sign-off's own table
    found = {}
    arrivals = {"clk": [], "cfg_clk": []}
    with open(tsv_file) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and fields[1] in arrivals:
                arrivals[fields[1]].append(float(fields[3]) * 1000)
            if fields[0] != "slack":
                continue
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            if kind in ("setup", "hold"):
                if "/" in startpoint or startpoint in RESETS:
                    continue
                figure = f"input_{kind}"
                port = startpoint
            elif kind in ("output setup", "output hold"):
                figure = kind.replace(" ", "_")
                port = endpoint
            else:
                continue
            if figure not in found or slack < found[figure][0]:
                found[figure] = (slack, port)

    for clock, times in arrivals.items():
        if not times:
            fail(f"{tsv_file} gives no register arrival for {clock}")
        found[f"insertion_late_{clock}"] = (max(times), clock)
        found[f"insertion_early_{clock}"] = (min(times), clock)
    for clock in ("clk", "cfg_clk"):
        key = f"clock_arrival_{clock}_func_{tag}_ns"
        if key not in figures:
            fail(f"{report_file} has no {key}")
        found[f"mean_{clock}"] = (figures[key] * 1000, clock)
    return found


def read_constraints(config_path, config):
    """Functional clocks and port budgets of the configuration and its limits, in ps."""
    tables = [config]
    if "include" in config:
        if not os.path.isfile(config["include"]):
            fail(f"{config['include']}, included by {config_path}, is missing")
        with open(config["include"], "rb") as limits_file:
            tables.append(tomllib.load(limits_file))
    clocks = {}
    ports = {}
    for table in tables:
        timing = table.get("timing", {})
        for clock in timing.get("clock", []):
            if "func" in clock.get("modes", []):
                clocks[clock["name"]] = clock
        for port in timing.get("port", []):
            if "func" in port.get("modes", []):
                ports.setdefault(port["name"], {}).update(port)

    # Name each budget after the wrapper's port group that it bounds
    # An uncertainty pair gives hold first, then setup.
    found = {}
    for clock, prefix in (("clk", "CLK"), ("cfg_clk", "CFG_CLK")):
        if clock not in clocks or "period_ns" not in clocks[clock] or len(clocks[clock].get("uncertainty_ns", [])) != 2:
            fail(f"{config_path} gives no functional period and uncertainties for {clock}")
        hold, setup = clocks[clock]["uncertainty_ns"]
        found[f"VIEW_{prefix}_PERIOD"] = clocks[clock]["period_ns"]
        found[f"VIEW_{prefix}_SETUP_UNCERTAINTY"] = setup
        found[f"VIEW_{prefix}_HOLD_UNCERTAINTY"] = hold
    for name, group, key in (("cur_*", "STREAM_INPUT", "input_ns"), ("ref_*", "REFERENCE_INPUT", "input_ns"),
                             ("out_*", "STREAM_OUTPUT", "output_ns"), ("reg_*", "REGISTER_INPUT", "input_ns"),
                             ("reg_*", "REGISTER_OUTPUT", "output_ns")):
        if len(ports.get(name, {}).get(key, [])) != 2:
            fail(f"{config_path} gives no functional {key} for {name}")
        found[f"VIEW_{group}"] = ports[name][key][1]

    # Check that the ports folded into a group share its budget
    for name, key, group in (("mv_*", "input_ns", "STREAM_INPUT"), ("mv_*", "output_ns", "STREAM_OUTPUT"),
                             ("ref_*", "output_ns", "STREAM_OUTPUT")):
        if ports.get(name, {}).get(key, [None, None])[1] != found[f"VIEW_{group}"]:
            fail(f"{config_path} gives {name} a {key} budget other than the wrapper's group {group.lower()}")
    return {variable: f"{1000 * value:.3f}" for variable, value in found.items()}


def read_views(figures_file):
    if not os.path.isfile(figures_file):
        fail(f"{figures_file} is missing")
    found = {}
    with open(figures_file) as table:
        for line in table:
            name, value, where, timed, total = line.rstrip("\n").split("\t")
            if value == "":
                fail(f"{figures_file} gives no value for {name}")
            found[name] = (float(value), where, int(timed), int(total))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--config", default="signoff/tnr.toml")
    args = parser.parse_args()

    # Take the inputs that the design does not read from the sign-off configuration
    with open(args.config, "rb") as config_file:
        config = tomllib.load(config_file)
    unread = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            unread.update(entry["names"])
    constraints = read_constraints(args.config, config)
    print(f"views-check: clk period {constraints['VIEW_CLK_PERIOD']} ps, stream inputs {constraints['VIEW_STREAM_INPUT']} ps, "
          f"reference inputs {constraints['VIEW_REFERENCE_INPUT']} ps, outputs {constraints['VIEW_STREAM_OUTPUT']} ps "
          f"from {args.config}")

    # Check the hand-off files
    for name in ("tnr.lef", "tnr_ss.lib", "tnr_ff.lib"):
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    rows = []
    failures = []
    for corner, tag in CORNERS.items():
        signoff = read_signoff(args.signoff, tag)

        # Time the wrapper in a session of this corner alone
        figures_file = os.path.join(args.work, f"{corner}.tsv")
        if os.path.exists(figures_file):
            os.remove(figures_file)
        environment = dict(os.environ, VIEW_CORNER=corner, HANDOFF_DIR=args.handoff, VIEW_FIGURES=figures_file,
                           ARRIVAL_CLK=str(signoff["mean_clk"][0]), ARRIVAL_CFG_CLK=str(signoff["mean_cfg_clk"][0]),
                           **constraints)
        print(f"views-check: timing the wrapper at {tag}")
        log_file = os.path.join(args.work, f"{corner}.log")
        with open(log_file, "w") as log:
            status = subprocess.run([args.openroad, "-exit", "-no_init", "tests/views/views_check.tcl"],
                                    env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_file) as log:
            for line in log:
                if line.startswith("views-check"):
                    print(line, end="")
        if status != 0:
            fail(f"the {tag} session ended with {status}, see {log_file}")
        views = read_views(figures_file)

        # Hold the pin counts to each other
        if views["lef_pins"][0] != views["model_pins"][0]:
            failures.append(f"{tag}: {views['lef_pins'][0]:.0f} LEF pins against {views['model_pins'][0]:.0f} model pins")

        # Compare the ports
        for figure in ("input_setup", "input_hold", "output_setup", "output_hold"):
            if figure not in signoff:
                fail(f"the sign-off gives no {figure} at {tag}")
            if figure not in views:
                fail(f"the views give no {figure} at {tag}")
            own, own_port = signoff[figure]
            model, model_port, timed, total = views[figure]
            if figure.startswith("input") and timed + len(unread) != total:
                failures.append(f"{tag} {figure}: {timed} of {total} inputs timed, {len(unread)} are unread")
            if figure.startswith("output") and timed != total:
                failures.append(f"{tag} {figure}: {timed} of {total} outputs timed")
            difference = model - own
            verdict = "ok" if abs(difference) <= PORT_TOLERANCE else "over"
            rows.append((tag, figure, own, own_port, model, model_port, difference, verdict))
            if verdict != "ok":
                failures.append(f"{tag} {figure}: views {model:.1f} ps, sign-off {own:.1f} ps")

        # Compare the latest clock insertion, and list the earliest
        for clock in ("clk", "cfg_clk"):
            own = signoff[f"insertion_late_{clock}"][0]
            model = views[f"insertion_late_{clock}"][0]
            difference = model - own
            verdict = "ok" if abs(difference) <= INSERTION_TOLERANCE else "over"
            rows.append((tag, f"insertion_late_{clock}", own, "latest register", model, "clock pin", difference, verdict))
            if verdict != "ok":
                failures.append(f"{tag} {clock} insertion: views {model:.1f} ps, sign-off {own:.1f} ps")
            own = signoff[f"insertion_early_{clock}"][0]
            model = views[f"insertion_early_{clock}"][0]
            rows.append((tag, f"insertion_early_{clock}", own, "earliest register", model, "clock pin",
                         model - own, "listed"))

    # Print the comparison
    print()
    print(f"{'Corner':<6}  {'Figure':<22}  {'Sign-off':>8}  {'at':<24}  {'Views':>8}  {'at':<24}  {'Diff':>6}  Result")
    for tag, figure, own, own_port, model, model_port, difference, verdict in rows:
        print(f"{tag:<6}  {figure:<22}  {own:8.1f}  {own_port:<24}  {model:8.1f}  {model_port:<24}  {difference:6.1f}  {verdict}")
    print()
    if failures:
        for failure in failures:
            print(f"views-check: {failure}")
        fail(f"{len(failures)} figures beyond tolerance ({PORT_TOLERANCE:.0f} ps on ports, "
             f"{INSERTION_TOLERANCE:.0f} ps on insertion)")
    print(f"views-check: PASS, ports within {PORT_TOLERANCE:.0f} ps and insertion within {INSERTION_TOLERANCE:.0f} ps")


if __name__ == "__main__":
    main()
