#!/usr/bin/env python3
# Lockstep pair of the design and one mutant

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

MODULE_NAME = re.compile(r"\btnr(_[a-z0-9_]+)?\b")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")

# Design signals that show how often each mutant's condition occurs
MONITORS = """
  // Conditions of the mutants, counted on the design
  longint clk_cycles = 0;
  longint fdct_ref_closed = 0;
  longint rest_held = 0;
  longint drain_waits = 0;
  longint band_left_cycle = -1;
  longint drain_margin = -1;
  longint read_waiting = 0;
  longint read_wait_longest = 0;
  longint row_end_in_wait = 0;

  always @(posedge clk) begin
    if (compare_clk) begin
      clk_cycles++;
      if (!u_design.u_block_pipe.u_fdct_ref.gate_enable) fdct_ref_closed++;
      if (!u_design.u_sequencer.row_start && !(u_design.u_sequencer.beat && u_design.u_sequencer.beat_index == 3'd7))
        rest_held++;

      if (u_design.u_out.band_left) band_left_cycle = clk_cycles;
      if (u_design.u_overlap_add.armed_q && !u_design.u_overlap_add.left_q && !u_design.u_overlap_add.drain_q)
        drain_waits++;
      if (u_design.u_overlap_add.bottom_done && band_left_cycle >= 0)
        if (drain_margin < 0 || clk_cycles - band_left_cycle < drain_margin) drain_margin = clk_cycles - band_left_cycle;

      if (u_design.u_out.read_req && !u_design.u_out.read_ack) begin
        read_waiting++;
        if (read_waiting > read_wait_longest) read_wait_longest = read_waiting;
        if (u_design.u_out.row_end) row_end_in_wait++;
      end else begin
        read_waiting = 0;
      end
    end
  end

  final begin
    $display("lockstep: %0d clk cycles compared, %0d outputs differed", clk_cycles, differences);
    $display("lockstep: mutant 29 condition, the reference transform's gate closed in %0d cycles", fdct_ref_closed);
    $display("lockstep: mutant 91 condition, rest_q held in %0d cycles", rest_held);
    $display("lockstep: mutant 3 condition, %0d cycles of a drain waiting for band_left, shortest lead of band_left %0d cycles",
             drain_waits, drain_margin);
    $display("lockstep: mutant 108 condition, longest output read wait %0d cycles, %0d row ends during a wait",
             read_wait_longest, row_end_in_wait);
  end
"""


def rename(text, prefix):
    return MODULE_NAME.sub(lambda match: prefix + match.group(0), text)


def copy_sources(files, destination, prefix, patch=None):
    work = destination / "src"
    shutil.rmtree(destination, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy(name, work / "rtl" / Path(name).name)

    # Apply the mutant to the copy, never to rtl/
    if patch is not None:
        result = subprocess.run(["patch", "-p1", "-s", "-i", str(patch.resolve())], cwd=work)
        if result.returncode != 0:
            sys.exit(f"make_lockstep: {patch} does not apply")

    written = []
    for name in files:
        target = destination / Path(name).name
        target.write_text(rename((work / "rtl" / Path(name).name).read_text(), prefix))
        written.append(target)
    return written


def read_ports(top_file):
    ports = []
    header = top_file.read_text().split(");", 1)[0]
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
    if not ports:
        sys.exit(f"make_lockstep: no ports found in {top_file}")
    return ports


def write_top(ports, path):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["// Lockstep pair of the design and one mutant", "", "module tnr ("]
    lines += [f"  {direction} logic {width} {name}," for direction, width, name in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    lines += [f"  logic {width} mutant_{name};" for width, name in outputs]
    lines += ["", "  design_tnr u_design (.*);", "", "  mutant_tnr u_mutant ("]
    connections = []
    for direction, width, name in ports:
        connections.append(f"    .{name} ({'mutant_' + name if direction == 'output' else name})")
    lines += [",\n".join(connections), "  );", ""]
    lines += [
        "  // Compare once both resets have acted",
        "  bit rst_seen = 1'b0;",
        "  bit cfg_rst_seen = 1'b0;",
        "  bit compare_clk = 1'b0;",
        "  bit compare_cfg = 1'b0;",
        "  longint differences = 0;",
        "",
        "  always @(posedge clk) begin",
        "    if (!rst_n) rst_seen = 1'b1;",
        "    compare_clk = rst_seen && cfg_rst_seen && rst_n;",
        "  end",
        "",
        "  always @(posedge cfg_clk) begin",
        "    if (!cfg_rst_n) cfg_rst_seen = 1'b1;",
        "    compare_cfg = rst_seen && cfg_rst_seen && cfg_rst_n;",
        "  end",
        "",
    ]
    for clock, flag in (("clk", "compare_clk"), ("cfg_clk", "compare_cfg")):
        lines += [f"  always @(negedge {clock}) begin", f"    if ({flag}) begin"]
        for width, name in outputs:
            lines += [
                f"      if (mutant_{name} !== {name}) begin",
                "        differences++;",
                "        if (differences <= 10)",
                f'          $error("lockstep: {name} is %h on the design and %h on the mutant at %0t", {name}, mutant_{name}, $realtime);',
                "      end",
            ]
        lines += ["    end", "  end", ""]
    lines.append(MONITORS.strip("\n"))
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", default=Path("design.json"), type=Path)
    args = parser.parse_args()

    # Take the RTL that the design names, released or a patched copy
    design = json.loads(args.design.read_text())
    files = [name for name in design["files"] if Path(name).parent.name == "rtl"]
    tops = [Path(name) for name in files if Path(name).name == f"{design['top']}.sv"]
    if len(tops) != 1:
        sys.exit(f"make_lockstep: {args.design} names no single {design['top']}.sv")
    top_file = tops[0]

    print(f"make_lockstep: design and {args.patch.name} into {args.out}")
    sources = copy_sources(files, args.out / "design", "design_")
    sources += copy_sources(files, args.out / "mutant", "mutant_", args.patch)
    write_top(read_ports(top_file), args.out / "lockstep_top.sv")
    (args.out / "sources.f").write_text("\n".join(str(path) for path in sources + [args.out / "lockstep_top.sv"]) + "\n")


if __name__ == "__main__":
    main()
