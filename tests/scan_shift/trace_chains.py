#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

CHAINS = 8

# Spare flops carry this prefix. Their clock is tied low, so they sit on no chain and are left
# out of the chains' membership, and a chain that reaches one would not shift.
SPARE_PREFIX = "spare_"

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire)\b")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "SN", "CON"}


def split_statements(text):
    """Split a netlist at semicolons, keeping escaped names whole."""
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    return statements, tail


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements, tail = split_statements(text)
    if tail != "endmodule":
        sys.exit(f"trace: {path} does not end with a single endmodule")

    instances = {}
    loads = {}
    drivers = {}
    for statement in statements:
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"trace: cannot read the statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if not pins and body.strip():
            sys.exit(f"trace: cannot read the connections of {name}")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, loads, drivers


def kind_of(master):
    if master.startswith("SDF"):
        return "flop"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return None


def next_links(net, instances, loads):
    """Follow a net through buffers and inverters to SI pins and scan_out ports."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            kind = kind_of(master)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], inversions + (kind == "inverter")))
    return found


def clock_root(net, instances, drivers):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    for _ in range(64):
        if net not in drivers:
            return net
        name, _ = drivers[net]
        master, pins = instances[name]
        source = "CLK" if master.startswith("ICG") else "A"
        if kind_of(master) not in ("buffer", "inverter") and not master.startswith("ICG"):
            raise ValueError(f"clock net {net} is driven by {master} {name}")
        net = pins[source]
    raise ValueError(f"clock net {net} is more than 64 cells deep")


def trace(chain, instances, loads):
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        links = next_links(net, instances, loads)
        if len(links) != 1:
            shown = ", ".join(f"{kind} {name}" for kind, name, _ in links) or "nothing"
            raise ValueError(f"chain {chain} after {length} flops: net {net} reaches {shown}")
        kind, name, through = links[0]
        inversions += through
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends on {name}")
            return length, inversions, visited
        if name in visited:
            raise ValueError(f"chain {chain} meets {name} twice")
        if name.startswith(SPARE_PREFIX):
            raise ValueError(f"chain {chain} after {length} flops reaches spare flop {name}")
        visited.add(name)
        length += 1
        inversions += 1
        net = instances[name][1].get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("output", help="chain, length and polarity, one chain a line")
    args = parser.parse_args()

    print(f"trace: reading {args.netlist}")
    instances, loads, drivers = read_netlist(args.netlist)
    flops = {name for name, (master, _) in instances.items() if kind_of(master) == "flop"}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    flops -= spares
    print(f"trace: {len(instances)} instances, {len(flops)} scan flops")
    if spares:
        print(f"trace: {len(spares)} spare flops left out of the chains")

    # Walk each chain from scan_in to scan_out
    lines = []
    chained = set()
    errors = []
    for chain in range(CHAINS):
        try:
            length, inversions, members = trace(chain, instances, loads)
        except ValueError as error:
            errors.append(str(error))
            continue
        chained |= members
        try:
            clocks = {clock_root(instances[name][1]["CLK"], instances, drivers) for name in members}
        except ValueError as error:
            errors.append(f"chain {chain}: {error}")
            continue
        if len(clocks) != 1 or not clocks <= {"clk", "cfg_clk"}:
            errors.append(f"chain {chain} is clocked by {', '.join(sorted(clocks))}")
            continue
        clock = clocks.pop()
        inverted = inversions % 2
        lines.append(f"{chain} {length} {inverted} {clock}")
        polarity = "inverted" if inverted else "not inverted"
        print(f"trace: chain {chain} on {clock}, {length} flops, {inversions} inversions, {polarity}")

    # Every scan flop must sit in a chain
    outside = sorted(flops - chained)
    if outside and not errors:
        errors.append(f"{len(outside)} scan flops in no chain, first {outside[0]}")
    for error in errors:
        print(f"trace: error, {error}")
    if errors:
        sys.exit(1)

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"trace: {len(chained)} flops in {CHAINS} chains, written to {args.output}")


if __name__ == "__main__":
    main()
