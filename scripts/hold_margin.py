#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint."""

import argparse
import csv
import pathlib
import statistics
import sys


def signoff_slacks(timing_dir, mode, corner):
    """Read the worst hold slack of each endpoint from a sign-off run, in ps, with its start."""
    slacks = {}
    facts = pathlib.Path(timing_dir) / mode / corner / "sta.tsv"
    with open(facts) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if len(row) < 6 or row[0] != "slack" or row[1] != "min" or row[2] != "hold":
                continue
            slack = float(row[4]) * 1000.0
            pin = row[5]
            start = row[6] if len(row) > 6 else ""
            if pin not in slacks or slack < slacks[pin][0]:
                slacks[pin] = (slack, start)
    return slacks


def flow_slacks(path):
    """Read the flow's hold slack of each endpoint at SS and FF, in ps."""
    slacks = {"SS": {}, "FF": {}}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            for corner, value in zip(("SS", "FF"), row[1:3]):
                if value:
                    slacks[corner][row[0]] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="endpoint slacks written by flow/hold_buffers.tcl")
    parser.add_argument("signoff", help="timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--within", type=float, default=50.0,
                        help="compare endpoints whose flow slack is under this, in ps")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    flow = flow_slacks(arguments.flow)
    worst = None
    for corner in ("SS", "FF"):
        signoff = signoff_slacks(arguments.signoff, arguments.mode, corner)
        groups = {"registers": [], "input ports": []}
        for pin, slack in flow[corner].items():
            if slack >= arguments.within or pin not in signoff:
                continue
            signoff_slack, start = signoff[pin]
            group = "registers" if "/" in start else "input ports"
            groups[group].append(signoff_slack - slack)
        for group, differences in groups.items():
            if not differences:
                continue
            differences.sort()
            count = len(differences)
            low = differences[0]
            print(f"hold-margin: {arguments.label} {corner} {group}, {count} endpoints under "
                  f"{arguments.within:.0f} ps, sign-off minus flow: least {low:+.2f}, "
                  f"0.1% {differences[count // 1000]:+.2f}, median {statistics.median(differences):+.2f}, "
                  f"most {differences[-1]:+.2f} ps")
            worst = low if worst is None else min(worst, low)
    if worst is None:
        print(f"hold-margin: no endpoint under {arguments.within} ps in both")
        sys.exit(1)
    print(f"hold-margin: {arguments.label} sign-off reads at most {max(0.0, -worst):.2f} ps less than the flow")


if __name__ == "__main__":
    main()
