#!/usr/bin/env python3
# Register names after layout

import argparse
import os
import re
import sys

# Flip-flop masters of the kit, plain and scan
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*$")

# A clone keeps its original's whole name and adds a suffix, as repair names it
CLONE_SUFFIX = re.compile(r"^[_.]\w*$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)

# Spare flops carry this prefix and have no synthesized register. They are left out only while
# their clock pin is tied low, because a spare that a stage has clocked is logic that the
# synthesized netlist does not hold.
SPARE_PREFIX = "spare_"
TIE_LOW_MASTER = re.compile(r"^TIELO\w*$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def registers(path):
    with open(path) as netlist:
        text = netlist.read()
    found = set()
    for master, name in INSTANCE.findall(text):
        if FLOP_MASTER.match(master):
            found.add(name[1:] if name.startswith("\\") else name)
    return found


def spare_clocks(path, names):
    """Tell each spare flop's clock net, and whether a tie-low cell drives it."""
    with open(path) as netlist:
        text = netlist.read()
    tied_low = {"1'b0"}
    clocks = {}
    for master, name, body in STATEMENT.findall(text):
        name = name[1:] if name.startswith("\\") else name
        pins = dict(CONNECTION.findall(body))
        if TIE_LOW_MASTER.match(master) and pins.get("L"):
            tied_low.add(pins["L"])
        if name in names:
            clocks[name] = pins.get("CLK", "")
    return {name: (clocks.get(name) or "nothing", clocks.get(name) in tied_low) for name in names}


def original_of(name, synthesized):
    best = None
    for end in range(len(name) - 1, 0, -1):
        if name[:end] in synthesized and CLONE_SUFFIX.match(name[end:]):
            best = name[:end]
            break
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("routed")
    args = parser.parse_args()

    # Read both netlists
    for path in (args.synthesized, args.routed):
        if not os.path.isfile(path):
            print(f"clones: FAIL, {path} is missing")
            return 1
    synthesized = registers(args.synthesized)
    routed = registers(args.routed)
    print(f"clones: {len(synthesized)} registers in {args.synthesized}")
    print(f"clones: {len(routed)} registers in {args.routed}")
    if not synthesized or not routed:
        print("clones: FAIL, a netlist has no registers")
        return 1

    # Leave out the spare flops whose clock is tied low
    spare_names = {name for name in routed - synthesized if name.startswith(SPARE_PREFIX)}
    spares = spare_clocks(args.routed, spare_names) if spare_names else {}
    clocked = sorted(name for name, (net, tied) in spares.items() if not tied)
    if spares:
        print(f"clones: {len(spares) - len(clocked)} spare flops left out with the clock tied low, "
              f"{len(clocked)} with the clock not tied low")
        for name in clocked:
            print(f"clones: spare {name} has its clock on {spares[name][0]}")

    # Trace every new name to the register it came from
    new = sorted(routed - synthesized - (set(spares) - set(clocked)))
    originals = {name: original_of(name, synthesized) for name in new}
    untraced = [name for name in new if originals[name] is None]
    print(f"{'Register after layout':<60}  Original")
    for name in new:
        print(f"{name:<60}  {originals[name] or 'none'}")
    if not new:
        print("(none)")

    # Count registers that layout removed
    removed = synthesized - routed
    removed_cloned = removed & set(originals.values())
    print(f"clones: {len(new)} new names, {len(new) - len(untraced)} traced, "
          f"{len(removed)} synthesized registers gone ({len(removed_cloned)} of them replaced by clones)")

    if untraced:
        print(f"clones: FAIL, {len(untraced)} registers carry no synthesized register's name")
        return 1
    print("clones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
