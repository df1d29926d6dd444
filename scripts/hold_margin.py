#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint."""

import argparse
import csv
import pathlib
import statistics
import sys


def signoff_slacks(timing_dir, mode, corner):
    """Read the worst hold slack of each endpoint from a sign-off run, in ps."""
    slacks = {}
    facts = pathlib.Path(timing_dir) / mode / corner / "sta.tsv"
    with open(facts) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if len(row) < 6 or row[0] != "slack" or row[1] != "min" or row[2] != "hold":
                continue
            slack = float(row[4]) * 1000.0
            pin = row[5]
            if pin not in slacks or slack < slacks[pin]:
                slacks[pin] = slack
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
    parser.add_argument("--within", type=float, default=20.0,
                        help="compare endpoints whose flow slack is under this, in ps")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    flow = flow_slacks(arguments.flow)
    worst = None
    for corner in ("SS", "FF"):
        signoff = signoff_slacks(arguments.signoff, arguments.mode, corner)
        differences = sorted(signoff[pin] - slack for pin, slack in flow[corner].items()
                             if slack < arguments.within and pin in signoff)
        if not differences:
            print(f"hold-margin: {corner} has no endpoint under {arguments.within} ps in both")
            continue
        count = len(differences)
        low = differences[0]
        tenth = differences[max(0, count // 1000)]
        print(f"hold-margin: {arguments.label} {corner} {count} endpoints under {arguments.within:.0f} ps, "
              f"sign-off minus flow: least {low:+.2f}, 0.1% {tenth:+.2f}, "
              f"median {statistics.median(differences):+.2f}, most {differences[-1]:+.2f} ps, "
              f"{sum(1 for value in differences if value < 0)} worse at sign-off")
        worst = low if worst is None else min(worst, low)
    if worst is None:
        sys.exit(1)
    print(f"hold-margin: {arguments.label} sign-off reads at most {max(0.0, -worst):.2f} ps less than the flow")


if __name__ == "__main__":
    main()
