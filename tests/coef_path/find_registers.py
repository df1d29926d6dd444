#!/usr/bin/env python3
"""Coefficient path registers in a netlist"""

import argparse
import re
import sys

# Bench signal, register of the RTL below tnr, and its bit dimensions
REGISTERS = [
    ("coef_valid", "u_block_pipe.u_fdct_cur.coef_valid_q", ()),
    ("coef_pair", "u_block_pipe.u_fdct_cur.coef_pair_q", (2,)),
    ("coef_col", "u_block_pipe.u_fdct_cur.coef_col_q", (3,)),
    ("coef_cur", "u_block_pipe.u_fdct_cur.coef_q", (2, 16)),
    ("coef_ref", "u_block_pipe.u_fdct_ref.coef_q", (2, 16)),
    ("lane0_z", "u_block_pipe.u_lane0.st15_z_q", (16,)),
    ("lane1_z", "u_block_pipe.u_lane1.st15_z_q", (16,)),
]

# Synthesis appends the cell type of the register, such as $_DFF_P_ or
# $_DFFE_PP_. Clones made by the router add a number after it and are skipped.
INSTANCE = re.compile(r"^\s*(\w+)\s+\\(\S+?)(\$_[A-Z][A-Z0-9_]*_)\s+\(")
PIN = re.compile(r"\.(Q|QN)\(")


def read_instances(path):
    """Map each kept register name to its cell and output pin."""
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                current = match.group(2)
                instances.setdefault(current, []).append([match.group(1), None, current + match.group(3)])
            if current is not None:
                pin = PIN.search(line)
                if pin:
                    instances[current][-1][1] = pin.group(1)
                if ");" in line:
                    current = None
    return instances


def bit_names(register, dimensions):
    """List every bit of a register with its netlist suffix."""
    if not dimensions:
        return [("", register)]
    names = [("", register)]
    for size in dimensions:
        names = [(index + f"[{i}]", name + f"[{i}]") for index, name in names for i in range(size)]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="bench.dut")
    args = parser.parse_args()

    instances = read_instances(args.netlist)
    print(f"coef-path: {len(instances)} kept register names in {args.netlist}")

    # Find every bit and its output polarity
    lines = []
    missing = []
    for signal, register, dimensions in REGISTERS:
        found = 0
        for index, name in bit_names(register, dimensions):
            cells = instances.get(name, [])
            if len(cells) != 1 or cells[0][1] is None:
                missing.append(f"{name} ({len(cells)} cells)")
                continue
            cell, pin, instance = cells[0]
            invert = "~" if pin == "QN" else ""
            lines.append(f"assign {signal}{index} = {invert}{args.scope}.\\{instance} .{pin};")
            found += 1
        print(f"coef-path: {signal} from {register}, {found} bits")

    if missing:
        for name in missing:
            print(f"coef-path: register bit not found: {name}")
        print(f"FAIL coef_path_top: {len(missing)} register bits not found")
        return 1

    # Write the assignments with the exact instance names
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
