// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  // cfg_clk is asynchronous to clk, so its edges are set apart from clk's.
  localparam real CFG_CLK_OFFSET_NS = 2.3;
  localparam int ALTERNATING_BITS = 32;
  localparam int MARKER_BITS = 32;
  localparam int PATTERN_BITS = ALTERNATING_BITS + MARKER_BITS;
  localparam int TAIL_BITS = 16;
  localparam int MAX_EDGES = 8192;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic ref_tready;
  logic mv_ready;
  logic out_tvalid;
  logic [9:0] out_tdata;
  logic out_tlast;
  logic out_tuser;
  logic out_underrun;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;

  // Shift clk at the shift mode's period unless +period_ns gives another, cfg_clk at the shift period
  // The clk period is split into whole picoseconds, so that a period such as 0.833 ns is kept exactly.
  real period_ns = SHIFT_PERIOD_NS;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = SHIFT_PERIOD_NS;
    period_ps = int'(period_ns * 1000.0);
    $display("scan_shift: clk period %0.3f ns, cfg_clk period %0.3f ns", period_ps / 1000.0, SHIFT_PERIOD_NS);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_CLK_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Shift mode with both resets released and every other input low
  tnr dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .cur_tvalid   (1'b0),
    .cur_tdata    (10'd0),
    .cur_tlast    (1'b0),
    .cur_tuser    (1'b0),
    .ref_tvalid   (1'b0),
    .ref_tdata    (64'd0),
    .ref_tlast    (1'b0),
    .ref_tuser    (1'b0),
    .ref_tready   (ref_tready),
    .mv_valid     (1'b0),
    .mv_data      (16'd0),
    .mv_ready     (mv_ready),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_underrun (out_underrun),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int expected_length [CHAINS];
  bit expected_inverted [CHAINS];
  bit on_cfg_clk [CHAINS];
  int edges;
  logic sampled [CHAINS][MAX_EDGES];

  // Pattern bit at a position: alternating bits, then zeros with one marker a chain
  // The marker's place differs between chains, so that crossed chains fail too.
  function automatic logic pattern_bit(int chain, int position);
    if (position < ALTERNATING_BITS)
      return position % 2 == 0;
    return position == ALTERNATING_BITS + 8 + 2 * chain;
  endfunction

  // Read the expected chains
  task automatic read_chains();
    string path;
    string clock_name;
    int file;
    int chain;
    int length;
    int inverted;
    int count;
    count = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %s", chain, length, inverted, clock_name) == 4) begin
      if (chain < 0 || chain >= CHAINS || length < 1)
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
      expected_length[chain] = length;
      expected_inverted[chain] = inverted != 0;
      on_cfg_clk[chain] = clock_name == "cfg_clk";
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan_shift: %s gives %0d chains, not %0d", path, count, CHAINS);
  endtask

  // Shift the chains of one clock, sampling scan_out on the falling edge after each rising edge
  task automatic shift(input bit cfg_side);
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_cfg_clk[chain] == cfg_side)
        scan_in[chain] = pattern_bit(chain, 0);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (cfg_side)
        @(negedge cfg_clk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_cfg_clk[chain] == cfg_side) begin
          sampled[chain][edge_number] = scan_out[chain];
          scan_in[chain] = pattern_bit(chain, edge_number);
        end
      end
      if (!cfg_side && edge_number % 500 == 0)
        $display("scan_shift: %0d of %0d bits shifted", edge_number, edges);
    end
  endtask

  // Tell whether scan_out repeats the pattern from one edge count on
  function automatic bit pattern_seen(int chain, int length, bit inverted);
    for (int edge_number = length; edge_number <= edges; edge_number++)
      if (sampled[chain][edge_number] !== (pattern_bit(chain, edge_number - length) ^ inverted))
        return 0;
    return 1;
  endfunction

  initial begin
    int longest;
    int failures;
    string found;
    int matched;
    int measured;
    bit measured_inverted;
    longest = 0;
    failures = 0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++)
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    edges = longest + PATTERN_BITS + TAIL_BITS;
    if (edges >= MAX_EDGES)
      $fatal(1, "scan_shift: %0d edges exceed the bench's %0d", edges, MAX_EDGES);
    $display("scan_shift: shifting %0d bits through %0d chains, longest %0d flops", edges, CHAINS, longest);

    fork
      shift(0);
      shift(1);
    join

    // Find each chain's length and polarity, and compare with the netlist's
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = "";
      matched = 0;
      measured = 0;
      measured_inverted = 0;
      for (int length = 1; length <= edges - PATTERN_BITS; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (pattern_seen(chain, length, inverted)) begin
            matched++;
            measured = length;
            measured_inverted = inverted;
            found = {found, $sformatf(" %0d%s", length, inverted ? " inverted" : "")};
          end
        end
      end
      if (matched == 1 && measured == expected_length[chain] && measured_inverted == expected_inverted[chain]) begin
        $display("scan_shift: chain %0d on %s, %0d flops%s, PASS", chain, on_cfg_clk[chain] ? "cfg_clk" : "clk",
                 measured, measured_inverted ? ", inverted" : "");
      end else begin
        failures++;
        $display("scan_shift: chain %0d on %s, expected %0d flops%s, pattern seen after%s, FAIL", chain,
                 on_cfg_clk[chain] ? "cfg_clk" : "clk", expected_length[chain],
                 expected_inverted[chain] ? " inverted" : "", matched == 0 ? " no edge count" : found);
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift %0d chains", CHAINS);
      $finish;
    end
    $display("FAIL scan_shift %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan_shift: failed");
  end

  // Stop a run that hangs
  initial begin
    #(1ms);
    $fatal(1, "scan_shift: timed out");
  end

endmodule
