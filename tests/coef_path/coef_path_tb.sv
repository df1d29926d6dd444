// Coefficient path depth
`timescale 1ns / 1ps

module coef_path_tb;

  localparam int LANES = 2;
  localparam int BEAT_CYCLES = 8 / LANES;
  localparam int BLOCKS = 6;
  localparam int COEF_CYCLES = 64 / LANES;
  localparam int MAX_CYCLES = 1024;
  localparam int SEARCH_MAX = 40;
  localparam int DEFAULT_LIMIT = 18;
  localparam int WATCHDOG_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                 in_valid = 1'b0;
  logic                 in_first = 1'b0;
  logic                 in_last = 1'b0;
  logic [7:0][9:0]      in_cur = '0;
  logic [7:0][9:0]      in_ref = '0;
  logic                 in_ref_missing = 1'b0;
  logic [6:0]           in_bx = '0;
  logic                 in_top = 1'b0;
  logic                 in_bottom = 1'b0;
  logic [7:0]           in_tag = '0;

  logic                 out_valid;
  logic                 out_first;
  logic                 out_last;
  logic [2:0]           out_row;
  logic [2:0]           out_col;
  logic [LANES-1:0][15:0] out_v;
  logic [6:0]           out_bx;
  logic                 out_top;
  logic                 out_bottom;
  logic                 out_underrun;
  logic [7:0]           out_tag;

  logic                 nt_we = 1'b0;
  logic                 nt_re = 1'b0;
  logic [5:0]           nt_index = '0;
  logic                 nt_select = 1'b0;
  logic                 nt_single = 1'b0;
  logic [27:0]          nt_wdata = '0;
  logic [27:0]          nt_rdata;
  logic                 nt_rvalid;

  real                  period_ns = 1.0;
  bit                   tables_apart = 1'b0;

  // Split the period into whole picoseconds, so that a period such as 0.833 ns is kept exactly
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  tnr_block_pipe #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_cur         (in_cur),
    .in_ref         (in_ref),
    .in_ref_missing (in_ref_missing),
    .in_bx          (in_bx),
    .in_top         (in_top),
    .in_bottom      (in_bottom),
    .in_tag         (in_tag),
    .out_valid      (out_valid),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_row        (out_row),
    .out_col        (out_col),
    .out_v          (out_v),
    .out_bx         (out_bx),
    .out_top        (out_top),
    .out_bottom     (out_bottom),
    .out_underrun   (out_underrun),
    .out_tag        (out_tag),
    .nt_we          (nt_we),
    .nt_re          (nt_re),
    .nt_index       (nt_index),
`ifdef TABLE_SELECT
    .nt_select      (nt_select),
    .nt_single      (nt_single),
`endif
    .nt_wdata       (nt_wdata),
    .nt_rdata       (nt_rdata),
    .nt_rvalid      (nt_rvalid)
  );

  // Keep the stimulus and both ends of the path
  // Table 0 is the even table, which lane 0 reads, and table 1 the odd one.
  logic [27:0]     table_entry [2][64];
  logic [9:0]      cur_sample [BLOCKS][8][8];
  logic [9:0]      ref_sample [BLOCKS][8][8];
  bit              block_missing [BLOCKS];
  int unsigned     block_sum [BLOCKS];

  bit              coef_seen [MAX_CYCLES];
  logic signed [15:0] coef_expected [LANES][MAX_CYCLES];
  logic signed [15:0] lane_z [LANES][MAX_CYCLES];
  int              cycle = 0;
  int              coef_count = 0;
  int              partial_gains = 0;

  // Blend one coefficient as the reference model does
  function automatic logic signed [15:0] blend(input logic signed [15:0] c, input logic signed [15:0] r,
                                               input logic [27:0] entry, input int unsigned sum,
                                               input bit missing);
    longint d;
    longint d2;
    longint noise;
    longint quotient;
    longint gain;
    longint z;
    if (missing)
      r = c;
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

  function automatic logic [9:0] clip10(input int value);
    return (value < 0) ? 10'd0 : (value > 1023) ? 10'd1023 : 10'(value);
  endfunction

  // Draw the blocks and the tables
  // Block 2 has an identical reference and block 3 a missing one, so both
  // D = 0 cases pass the lanes between blocks with small and large differences.
  // The odd table is drawn after the blocks, so that the run with equal tables
  // keeps the stimulus of the run before the tables could be loaded apart.
  task automatic make_stimulus();
    int spread;
    for (int q = 0; q < 64; q++)
      table_entry[0][q] = {12'($urandom_range(4095)), 16'($urandom_range(65535))};
    for (int b = 0; b < BLOCKS; b++) begin
      spread = (b == 4) ? 400 : 24;
      block_missing[b] = (b == 3);
      block_sum[b] = 0;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          cur_sample[b][i][j] = 10'($urandom_range(1023));
          if (b == 2)
            ref_sample[b][i][j] = cur_sample[b][i][j];
          else
            ref_sample[b][i][j] = clip10(int'(cur_sample[b][i][j]) + $urandom_range(2 * spread) - spread);
          block_sum[b] += cur_sample[b][i][j];
        end
      end
    end
    for (int q = 0; q < 64; q++) begin
      table_entry[1][q] = table_entry[0][q];
      if (tables_apart) begin
        table_entry[1][q] = {12'($urandom_range(4095)), 16'($urandom_range(65535))};
        if (table_entry[1][q] == table_entry[0][q])
          table_entry[1][q] = ~table_entry[0][q];
      end
    end
  endtask

  // Load both noise tables through the register port, together or one at a time
  // Apart, the even table is written first, so that a write that reaches both
  // tables or the wrong one leaves the odd table's entries in the even table.
  task automatic write_tables();
    for (int t = 0; t < (tables_apart ? 2 : 1); t++) begin
      for (int q = 0; q < 64; q++) begin
        @(negedge clk);
        nt_we     = 1'b1;
        nt_single = tables_apart;
        nt_select = 1'(t);
        nt_index  = 6'(q);
        nt_wdata  = table_entry[t][q];
      end
    end
    @(negedge clk);
    nt_we     = 1'b0;
    nt_single = 1'b0;
    nt_select = 1'b0;
  endtask

  // Read every entry of both tables back through the register port
  // Each read is judged at the falling edge after its access, before the
  // memory's word goes unknown again.
  task automatic read_tables(output int mismatches);
    mismatches = 0;
    for (int t = 0; t < 2; t++) begin
      for (int q = 0; q < 64; q++) begin
        @(negedge clk);
        nt_re     = 1'b1;
        nt_select = 1'(t);
        nt_index  = 6'(q);
        @(negedge clk);
        if (nt_rvalid !== 1'b1 || nt_rdata !== table_entry[t][q]) begin
          if (mismatches < 4)
            $display("coef_path: table %0d entry %0d reads %h valid %b, expected %h", t, q, nt_rdata, nt_rvalid,
                     table_entry[t][q]);
          mismatches++;
        end
        nt_re = 1'b0;
      end
    end
    nt_select = 1'b0;
  endtask

  // Send the blocks back to back, one row every BEAT_CYCLES cycles
  task automatic send_blocks();
    for (int b = 0; b < BLOCKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        @(negedge clk);
        in_valid       = 1'b1;
        in_first       = (i == 0);
        in_last        = (i == 7);
        // Flag the missing reference on one row only, which must still cover the whole block
        in_ref_missing = block_missing[b] && i == 4;
        in_bx          = 7'(b);
        in_top         = 1'b0;
        in_bottom      = 1'b0;
        in_tag         = 8'(b);
        for (int j = 0; j < 8; j++) begin
          in_cur[j] = cur_sample[b][i][j];
          in_ref[j] = ref_sample[b][i][j];
        end
        repeat (BEAT_CYCLES - 1) begin
          @(negedge clk);
          in_valid = 1'b0;
        end
      end
      $display("coef_path: block %0d sent", b);
    end
  endtask

  // Count cycles at the rising edge
  always @(posedge clk)
    cycle <= cycle + 1;

  // Record both ends of the path between the edges
  // The expected blend is computed where the coefficient leaves the forward
  // transform, so a lane that reads the wrong table entry or mean also fails.
  always @(negedge clk) begin
    int block;
    logic [5:0] index;
    if (rst_n && cycle < MAX_CYCLES) begin
      if (dut.u_fdct_cur.coef_valid_q) begin
        block = coef_count / COEF_CYCLES;
        coef_seen[cycle] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          index = {dut.u_fdct_cur.coef_pair_q, 1'(lane), dut.u_fdct_cur.coef_col_q};
          coef_expected[lane][cycle] = blend(dut.u_fdct_cur.coef_q[lane], dut.u_fdct_ref.coef_q[lane],
                                             table_entry[lane][index], block_sum[block], block_missing[block]);
        end
        coef_count++;
      end
      lane_z[0][cycle] = dut.u_lane0.st15_z_q;
      lane_z[1][cycle] = dut.u_lane1.st15_z_q;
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
    int limit;
    int depth;
    int match_count;
    int mismatches;
    int best_mismatches;
    int read_mismatches;
    int seed;
    string loading;

    if (!$value$plusargs("limit=%d", limit))
      limit = DEFAULT_LIMIT;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tables_apart = $test$plusargs("tables_apart");
    loading = tables_apart ? "apart" : "together";

    // Refuse tables apart on a pipeline without the table select
`ifndef TABLE_SELECT
    if (tables_apart) begin
      $display("FAIL coef_path: +tables_apart needs the bench built with TABLE_SELECT on a pipeline with nt_select");
      $fatal(1, "no table select");
    end
`endif

    // Reset and load the tables
    make_stimulus();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("coef_path: reset released, clk period %0.3f ns, loading the noise tables %s", period_ns, loading);
    write_tables();

    // Check that each table holds its own entries
    if (tables_apart) begin
      read_tables(read_mismatches);
      $display("coef_path: both tables read back, %0d of 128 entries wrong", read_mismatches);
      if (read_mismatches != 0) begin
        $display("FAIL coef_path: %0d table entries read back wrong", read_mismatches);
        $fatal(1, "tables not apart");
      end
    end

    // Run the blocks through and let the last one leave the lanes
    repeat (8) @(negedge clk);
    send_blocks();
    @(negedge clk);
    in_valid = 1'b0;
    repeat (200) @(negedge clk);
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

    // Judge the count, the match and the limit
    if (coef_count != BLOCKS * COEF_CYCLES) begin
      $display("FAIL coef_path: %0d coefficient cycles seen, %0d expected", coef_count, BLOCKS * COEF_CYCLES);
      $fatal(1, "coefficient count");
    end
    if (match_count != 1) begin
      $display("FAIL coef_path: %0d delays match, the closest has %0d mismatching values", match_count, best_mismatches);
      $fatal(1, "no unique delay");
    end
    $display("FIGURE coef_path_cycles %0d", depth);
    if (depth > limit) begin
      $display("FAIL coef_path: %0d cycles exceeds the limit of %0d", depth, limit);
      $fatal(1, "coefficient path too deep");
    end
    $display("PASS coef_path: %0d cycles, limit %0d", depth, limit);
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL coef_path: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog");
  end

endmodule
