// Coefficient path depth at the ports
`timescale 1ns / 1ps

module coef_path_top_tb;

  localparam int LANES = 2;
  localparam int ROW_SAMPLES = 272;
  localparam int BLOCKS = 8;
  localparam int COEF_CYCLES = 64 / LANES;
  localparam int MAX_CYCLES = 1024;
  localparam int SEARCH_MAX = 40;
  localparam int DEFAULT_LIMIT = 18;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_SAMPLES = 1 << 18;
  // The testbench rounds each half period to the picosecond.
  localparam real PERIOD_TOLERANCE_NS = 0.0015;

  // The top-level testbench drives every port of tnr
  tnr_tb bench ();

  // Stage registers of the netlist, found by their kept names
  wire                    coef_valid;
  wire [1:0]              coef_pair;
  wire [2:0]              coef_col;
  wire [LANES-1:0][15:0]  coef_cur;
  wire [LANES-1:0][15:0]  coef_ref;
  wire [15:0]             lane0_z;
  wire [15:0]             lane1_z;

`include "registers.svh"

  logic [27:0]        table_entry [64];
  logic [9:0]         cur_sample [MAX_SAMPLES];
  int unsigned        block_sum [BLOCKS];

  bit                 coef_seen [MAX_CYCLES];
  logic signed [15:0] coef_expected [LANES][MAX_CYCLES];
  logic signed [15:0] lane_z [LANES][MAX_CYCLES];
  int                 cycle = 0;
  int                 first_cycle = -1;
  int                 coef_count = 0;
  int                 partial_gains = 0;

  // Blend one coefficient as the reference model does
  function automatic logic signed [15:0] blend(input logic signed [15:0] c, input logic signed [15:0] r,
                                               input logic [27:0] entry, input int unsigned sum);
    longint d;
    longint d2;
    longint noise;
    longint quotient;
    longint gain;
    longint z;
    d = longint'(c) - longint'(r);
    d2 = d * d;
    noise = longint'(entry[15:0]) + ((longint'(entry[27:16]) * longint'(sum) + 512) >>> 10);
    if (d == 0) begin
      gain = 0;
    end else begin
      quotient = (d2 <<< 13) / (d2 + noise);
      gain = (quotient + 1) >>> 1;
      if (gain > 4095)
        gain = 4095;
    end
    if (gain > 0 && gain < 4095)
      partial_gains++;
    z = longint'(r) + ((gain * d + 2048) >>> 12);
    if (z > 32767)
      z = 32767;
    if (z < -32768)
      z = -32768;
    return 16'(z);
  endfunction

  // Read the case and sum the first blocks of block row 0
  // Block bx covers stripe rows 0 to 7 and stripe columns 4 (bx + 1) to 4 (bx + 1) + 7.
  task automatic read_case(input string case_dir);
    $readmemh({case_dir, "/tables.mem"}, table_entry);
    $readmemh({case_dir, "/cur.mem"}, cur_sample);
    for (int b = 0; b < BLOCKS; b++) begin
      block_sum[b] = 0;
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 8; j++)
          block_sum[b] += cur_sample[i * ROW_SAMPLES + 4 * (b + 1) + j];
    end
  endtask

  // Count cycles at the rising edge
  always @(posedge bench.clk)
    cycle <= cycle + 1;

  // Time the first two rising edges, to check the period that the testbench runs at
  realtime            edge_time [2];
  int                 edges_timed = 0;

  always @(posedge bench.clk)
    if (edges_timed < 2) begin
      edge_time[edges_timed] = $realtime;
      edges_timed++;
    end

  // Record both ends of the path between the edges
  always @(negedge bench.clk) begin
    int block;
    int t;
    logic [5:0] index;
    if (coef_valid === 1'b1 && first_cycle < 0) begin
      first_cycle = cycle;
      $display("coef_path: first coefficient at cycle %0d", cycle);
    end
    t = cycle - first_cycle;
    if (first_cycle >= 0 && t < MAX_CYCLES) begin
      if (coef_valid === 1'b1 && coef_count < BLOCKS * COEF_CYCLES) begin
        block = coef_count / COEF_CYCLES;
        coef_seen[t] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          index = {coef_pair, 1'(lane), coef_col};
          coef_expected[lane][t] = blend(coef_cur[lane], coef_ref[lane], table_entry[index], block_sum[block]);
        end
        coef_count++;
      end
      lane_z[0][t] = lane0_z;
      lane_z[1][t] = lane1_z;
    end
  end

  // Find every delay at which both lanes repeat the expected values
  function automatic int count_mismatches(input int delay);
    int mismatches = 0;
    for (int t = 0; t + delay < MAX_CYCLES; t++)
      if (coef_seen[t])
        for (int lane = 0; lane < LANES; lane++)
          if (lane_z[lane][t + delay] !== coef_expected[lane][t])
            mismatches++;
    return mismatches;
  endfunction

  initial begin
    string case_dir;
    int limit;
    int expected_depth;
    int depth;
    int match_count;
    int mismatches;
    int best_mismatches;
    real period_ns;
    real measured_ns;

    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases/workload";
    if (!$value$plusargs("limit=%d", limit))
      limit = DEFAULT_LIMIT;
    if (!$value$plusargs("depth=%d", expected_depth))
      expected_depth = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    read_case(case_dir);
    $display("coef_path: case %s, first %0d blocks of stripe 0", case_dir, BLOCKS);

    // Check the clk period against the one asked for
    wait (edges_timed == 2);
    measured_ns = edge_time[1] - edge_time[0];
    $display("coef_path: clk period %0.3f ns, %0.3f ns asked", measured_ns, period_ns);
    if (measured_ns < period_ns - PERIOD_TOLERANCE_NS || measured_ns > period_ns + PERIOD_TOLERANCE_NS) begin
      $display("FAIL coef_path_top: clk runs at %0.3f ns, not the %0.3f ns asked", measured_ns, period_ns);
      $fatal(1, "clock period");
    end

    // Wait for the blocks and let the last one leave the lanes
    wait (coef_count == BLOCKS * COEF_CYCLES);
    repeat (SEARCH_MAX + 8) @(negedge bench.clk);
    $display("coef_path: %0d coefficient cycles recorded, %0d of %0d gains strictly between 0 and 1",
             coef_count, partial_gains, LANES * coef_count);
    $display("coef_path: searching delays 1 to %0d", SEARCH_MAX);

    // Search every delay
    depth = -1;
    match_count = 0;
    best_mismatches = -1;
    for (int delay = 1; delay <= SEARCH_MAX; delay++) begin
      mismatches = count_mismatches(delay);
      if (best_mismatches < 0 || mismatches < best_mismatches)
        best_mismatches = mismatches;
      if (mismatches == 0) begin
        depth = delay;
        match_count++;
      end
    end

    // Judge the match, the limit and the expected depth
    if (match_count != 1) begin
      $display("FAIL coef_path_top: %0d delays match, the closest has %0d mismatching values", match_count, best_mismatches);
      $fatal(1, "no unique delay");
    end
    $display("FIGURE coef_path_netlist_cycles %0d", depth);
    if (depth > limit) begin
      $display("FAIL coef_path_top: %0d cycles exceeds the limit of %0d", depth, limit);
      $fatal(1, "coefficient path too deep");
    end
    if (expected_depth >= 0 && depth != expected_depth) begin
      $display("FAIL coef_path_top: %0d cycles, expected %0d", depth, expected_depth);
      $fatal(1, "coefficient path depth differs");
    end
    $display("PASS coef_path_top: %0d cycles, limit %0d", depth, limit);
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge bench.clk);
    $display("FAIL coef_path_top: watchdog after %0d cycles, %0d coefficient cycles seen", WATCHDOG_CYCLES, coef_count);
    $fatal(1, "watchdog");
  end

endmodule
