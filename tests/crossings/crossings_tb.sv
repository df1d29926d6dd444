// Crossing counts at the ports
`timescale 1ns / 1ps

module crossings_tb;

  localparam real CFG_PERIOD = 5.0;
  localparam int SHORT_PULSE_PERIODS = 4;
  localparam int HELD_RESET_PERIODS = 40;
  localparam int RISE_WINDOW_PERIODS = 40;
  localparam int CROSSED_EDGE = 4;
  localparam int RESET_FRACTIONS = 3;
  localparam int RESET_PASSES = 4;
  localparam int SETTLE_CYCLES = 120;
  localparam int TABLE_GAP = 6;
  localparam int SNAPSHOT_READS = 7;
  localparam int ACK_TIMEOUT = 64;
  localparam int GRANT_POLLS = 40;
  localparam int PRINT_LIMIT = 20;
  localparam int RING = 1024;
  localparam int RESET_LENGTHS [2] = '{HELD_RESET_PERIODS, SHORT_PULSE_PERIODS};

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_UNDERRUNS = 8'h0C;
  localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
  localparam logic [7:0] ADDR_NT_DATA = 8'h14;
  localparam logic [7:0] ADDR_UNUSED = 8'h40;
  // A gap in the map of every release: 0x18 is NT_LOCK from release 1.4 on
  localparam logic [7:0] ADDR_GAP = 8'h1C;

  // Counts, named as in the access latency table
  localparam int SNAPSHOT = 0;
  localparam int PLAIN = 1;
  localparam int BAD_ACCESS = 2;
  localparam int BAD_ROWS = 3;
  localparam int ENABLED = 4;
  localparam int RESET_EARLY = 5;
  localparam int RESET_HELD = 6;
  localparam int RESET_FIRST = 7;
  localparam int RESET_SECOND = 8;
  localparam int RESET_AFTER = 9;
  localparam int REFUSED = 10;
  localparam int GRANTED = 11;
  localparam int COUNTS = 12;

  string count_key [COUNTS] = '{"snapshot", "plain", "bad_access", "bad_rows", "enabled", "reset_early",
                                "reset_held", "reset_first", "reset_second", "reset_after", "refused", "granted"};
  string count_row [COUNTS] = '{
    "snapshot taken after its cur_tuser is accepted",
    "CTRL, ROWS, STATUS, UNDERRUNS, NT_INDEX",
    "bad address, write to a read-only register",
    "bad ROWS value",
    "NT_DATA while ENABLE = 1",
    "NT_DATA at the first three cfg_clk edges after rst_n falls",
    "NT_DATA later while rst_n is asserted",
    "NT_DATA at the first cfg_clk edge after a short rst_n pulse",
    "NT_DATA at the second cfg_clk edge after a short rst_n pulse",
    "NT_DATA later, within 40 clk cycles after rst_n rises",
    "NT_DATA refused by the clk domain",
    "NT_DATA granted"};
  bit count_err [COUNTS] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cur_tvalid = 1'b0;
  logic [9:0]  cur_tdata = '0;
  logic        cur_tlast = 1'b0;
  logic [4:0]  cur_tuser = '0;
  logic        ref_tvalid = 1'b0;
  logic [63:0] ref_tdata = '0;
  logic        ref_tlast = 1'b0;
  logic [4:0]  ref_tuser = '0;
  logic        ref_tready;
  logic        mv_valid = 1'b0;
  logic [15:0] mv_data = '0;
  logic        mv_ready;
  logic        out_tvalid;
  logic [9:0]  out_tdata;
  logic        out_tlast;
  logic [4:0]  out_tuser;
  logic        out_underrun;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tnr dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .cur_tvalid   (cur_tvalid),
    .cur_tdata    (cur_tdata),
    .cur_tlast    (cur_tlast),
    .cur_tuser    (cur_tuser),
    .ref_tvalid   (ref_tvalid),
    .ref_tdata    (ref_tdata),
    .ref_tlast    (ref_tlast),
    .ref_tuser    (ref_tuser),
    .ref_tready   (ref_tready),
    .mv_valid     (mv_valid),
    .mv_data      (mv_data),
    .mv_ready     (mv_ready),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_underrun (out_underrun),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Settings
  real clk_period = 1.0;
  int phases = 20;
  bit trace = 1'b0;

  // Drive clk
  // The high and low times are whole picoseconds that add up to the period, so that the edges do not
  // drift at 0.833 ns.
  real clk_high;
  real clk_low;
  realtime clk_rise_time = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_low = clk_period - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  always @(posedge clk) clk_rise_time = $realtime;

  // Drive cfg_clk, with a low phase that can be stretched once to move its edges against clk
  real cfg_stretch = 0.0;
  longint cfg_edges = 0;
  realtime cfg_time [RING];

  initial begin
    #(1.37);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0 + cfg_stretch);
      cfg_stretch = 0.0;
    end
  end

  // Number the cfg_clk edges
  always @(posedge cfg_clk) begin
    cfg_edges = cfg_edges + 1;
    cfg_time[int'(cfg_edges % RING)] = $realtime;
  end

  // Results
  int errors = 0;
  int count_min [COUNTS];
  int count_max [COUNTS];
  int count_samples [COUNTS];
  int range_low [COUNTS];
  int range_high [COUNTS];
  bit range_given [COUNTS];
  real snapshot_ns_min = 1.0e9;
  real snapshot_ns_max = 0.0;
  int stripe_number = 0;
  real current_phase = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("crossings: error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void record(int count, int value, logic err, string detail);
    if (err !== count_err[count])
      fail($sformatf("%s ends with reg_err %b, expected %b (%s)", count_row[count], err, count_err[count], detail));
    if (count_samples[count] == 0 || value < count_min[count]) count_min[count] = value;
    if (count_samples[count] == 0 || value > count_max[count]) count_max[count] = value;
    count_samples[count]++;
    if (trace)
      $display("crossings: %s = %0d, reg_err %b, phase %0.3f ns, %s", count_key[count], value, err,
               current_phase, detail);
  endfunction

  // Phases are set in whole picoseconds, so that every trial of a phase sees the same edges.
  function automatic longint picoseconds(real time_ns);
    return longint'($floor(time_ns * 1000.0 + 0.5));
  endfunction

  // Move the next cfg_clk rising edge to the given phase after a clk rising edge
  task automatic align_cfg_clk(input real phase, output longint edge_number, output realtime edge_time);
    longint period;
    longint offset;
    longint stretch;
    @(posedge cfg_clk);
    #(0.1);
    period = picoseconds(clk_period);
    offset = (picoseconds($realtime - 0.1 + CFG_PERIOD) - picoseconds(clk_rise_time)) % period;
    stretch = (picoseconds(phase) - offset + period) % period;
    cfg_stretch = stretch / 1000.0;
    @(posedge cfg_clk);
    #(0.1);
    edge_number = cfg_edges;
    edge_time = cfg_time[int'(edge_number % RING)];
  endtask

  // Raise a request for the given cfg_clk edge, or the next one, and wait for its acknowledge
  // Outputs are read at falling edges, where they hold what the requester takes at the next rising
  // edge. The count runs from the edge that takes the request to the edge that sees reg_ack.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input longint at_edge, output int cycles, output logic err, output logic [31:0] rdata,
                        output longint take_edge);
    int waited;
    if (at_edge > 0) begin
      wait (cfg_edges >= at_edge - 1 && cfg_clk === 1'b0);
      if (cfg_edges != at_edge - 1)
        fail($sformatf("request for cfg_clk edge %0d raised after edge %0d", at_edge, cfg_edges));
    end else begin
      @(negedge cfg_clk);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    take_edge = cfg_edges + 1;

    // Wait for reg_ack
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d cfg_clk cycles for the %s of %02h", ACK_TIMEOUT,
                     write ? "write" : "read", address));

    // Take the answer and drop the request
    cycles = (reg_ack === 1'b1) ? int'(cfg_edges + 1 - take_edge) : -1;
    err = reg_err;
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Access once and record the count
  task automatic measure(input int count, input bit write, input logic [7:0] address, input logic [31:0] data);
    int cycles;
    logic err;
    logic [31:0] rdata;
    longint take_edge;
    access(write, address, data, 0, cycles, err, rdata, take_edge);
    record(count, cycles, err, $sformatf("%s of %02h", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int cycles;
    logic err;
    logic [31:0] rdata;
    longint take_edge;
    access(1'b1, address, data, 0, cycles, err, rdata, take_edge);
    if (err !== 1'b0) fail($sformatf("write of %08h to %02h ends with reg_err %b", data, address, err));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    int cycles;
    logic err;
    longint take_edge;
    access(1'b0, address, '0, 0, cycles, err, rdata, take_edge);
    if (err !== 1'b0) fail($sformatf("read of %02h ends with reg_err %b", address, err));
  endtask

  // Measure the accesses answered in the cfg_clk domain
  task automatic plain_accesses();
    measure(PLAIN, 1'b0, ADDR_CTRL, '0);
    measure(PLAIN, 1'b1, ADDR_CTRL, 32'h0);
    measure(PLAIN, 1'b0, ADDR_ROWS, '0);
    measure(PLAIN, 1'b1, ADDR_ROWS, 32'd2160);
    measure(PLAIN, 1'b0, ADDR_STATUS, '0);
    measure(PLAIN, 1'b0, ADDR_UNDERRUNS, '0);
    measure(PLAIN, 1'b1, ADDR_NT_INDEX, 32'd7);
    measure(PLAIN, 1'b0, ADDR_NT_INDEX, '0);

    // Measure the refused ones
    measure(BAD_ACCESS, 1'b0, ADDR_UNUSED, '0);
    measure(BAD_ACCESS, 1'b1, ADDR_GAP, 32'h1);
    measure(BAD_ACCESS, 1'b1, ADDR_STATUS, 32'h1);
    measure(BAD_ACCESS, 1'b1, ADDR_UNDERRUNS, 32'h1);
    measure(BAD_ROWS, 1'b1, ADDR_ROWS, 32'd18);
    measure(BAD_ROWS, 1'b1, ADDR_ROWS, 32'd12);
    measure(BAD_ROWS, 1'b1, ADDR_ROWS, 32'd4100);
  endtask

  // Measure table accesses while the block is idle, then while it is enabled
  // Each table access waits a few cycles first, so that the previous acknowledge has fallen and the
  // extra cycle of the access rules stays out of the counts.
  task automatic table_accesses(input int phase_index);
    int cycles;
    logic err;
    logic [31:0] rdata;
    longint take_edge;
    logic [27:0] entry;
    entry = 28'h5A0_0000 | 28'(phase_index);
    reg_write(ADDR_NT_INDEX, 32'(phase_index % 64));
    repeat (TABLE_GAP) @(posedge cfg_clk);
    measure(GRANTED, 1'b1, ADDR_NT_DATA, {4'b0, entry});
    repeat (TABLE_GAP) @(posedge cfg_clk);
    access(1'b0, ADDR_NT_DATA, '0, 0, cycles, err, rdata, take_edge);
    record(GRANTED, cycles, err, "read of 14");
    if (err === 1'b0 && rdata !== {4'b0, entry})
      fail($sformatf("NT_DATA reads %08h after a write of %07h", rdata, entry));

    // Refuse at once while enabled
    reg_write(ADDR_CTRL, 32'h1);
    repeat (TABLE_GAP) @(posedge cfg_clk);
    measure(ENABLED, 1'b1, ADDR_NT_DATA, {4'b0, entry});
    repeat (TABLE_GAP) @(posedge cfg_clk);
    measure(ENABLED, 1'b0, ADDR_NT_DATA, '0);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Send one beat with a stripe mark, taken at the clk edge after the given number of falling edges
  task automatic send_mark(input int falling_edges, output realtime accept_time);
    repeat (falling_edges) @(negedge clk);
    cur_tvalid = 1'b1;
    cur_tuser = {4'(stripe_number), 1'b1};
    @(posedge clk);
    accept_time = $realtime;
    @(negedge clk);
    cur_tvalid = 1'b0;
    cur_tuser = '0;
    stripe_number = (stripe_number + 1) % 16;
  endtask

  function automatic logic [7:0] snap_count(logic [31:0] status);
    return status[15:8];
  endfunction

  // Find the cfg_clk edge at which SNAP_COUNT increments, from STATUS reads at every edge
  // A read every second edge is the fastest that the port allows, so the stripe is sent twice with
  // the same phases, and the second run reads at the edges that the first one left out. The stripes
  // are skipped, because ENABLE is 0, so that each next cur_tuser is honoured.
  task automatic snapshot_trial(input int offset);
    logic [31:0] status;
    logic [7:0] count_before;
    longint base_edge;
    realtime base_time;
    realtime accept_time;
    real accept_offset [2];
    int last_old;
    int first_new;
    real delay;
    int cycles;
    last_old = -1;
    first_new = 1000;
    for (int pass = 0; pass < 2; pass++) begin
      reg_read(ADDR_STATUS, status);
      count_before = snap_count(status);
      align_cfg_clk(current_phase, base_edge, base_time);
      fork
        send_mark(offset + 1, accept_time);
        for (int k = 0; k < SNAPSHOT_READS; k++) begin
          int read_cycles;
          logic err;
          longint take_edge;
          int relative;
          access(1'b0, ADDR_STATUS, '0, base_edge + 1 + pass + 2 * k, read_cycles, err, status, take_edge);
          relative = int'(take_edge - base_edge);
          if (err !== 1'b0) fail("STATUS read ends with reg_err");
          if (snap_count(status) === count_before) begin
            if (relative > last_old) last_old = relative;
          end else if (snap_count(status) === count_before + 8'd1) begin
            if (relative < first_new) first_new = relative;
          end else begin
            fail($sformatf("SNAP_COUNT reads %0d, expected %0d or %0d", snap_count(status), count_before, count_before + 8'd1));
          end
        end
      join
      accept_offset[pass] = accept_time - base_time;
      repeat (SETTLE_CYCLES) @(posedge clk);
    end

    // Check that both runs saw the same edges
    if (picoseconds(accept_offset[0]) != picoseconds(accept_offset[1]))
      fail($sformatf("the two runs of a snapshot trial accept cur_tuser at %0.3f and %0.3f ns", accept_offset[0],
                     accept_offset[1]));
    if (first_new == 1000 || last_old < 0 || first_new != last_old + 1) begin
      fail($sformatf("SNAP_COUNT increment not bracketed: last old read at edge %0d, first new at %0d", last_old,
                     first_new));
      return;
    end

    // Count the clk cycles up to the first clk edge at or after the increment
    delay = last_old * CFG_PERIOD - accept_offset[0];
    cycles = int'($ceil(delay / clk_period - 1.0e-6));
    if (delay < snapshot_ns_min) snapshot_ns_min = delay;
    if (delay > snapshot_ns_max) snapshot_ns_max = delay;
    record(SNAPSHOT, cycles, 1'b0, $sformatf("cur_tuser %0.3f ns after cfg_clk, SNAP_COUNT at edge %0d, %0.3f ns later",
                                             accept_offset[0], last_old, delay));
  endtask

  // Start an enabled stripe and measure the refusal of the clk domain
  // The stripe gets no samples and stays in progress until the next rst_n.
  task automatic refused_accesses();
    logic [31:0] status;
    logic [7:0] count_before;
    realtime accept_time;
    int polls;
    reg_read(ADDR_STATUS, status);
    count_before = snap_count(status);
    reg_write(ADDR_CTRL, 32'h1);
    send_mark(1, accept_time);
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (snap_count(status) === count_before && polls < GRANT_POLLS);
    if (snap_count(status) === count_before) fail("no snapshot for the enabled stripe");

    // Disable, so that only the clk domain refuses
    reg_write(ADDR_CTRL, 32'h0);
    repeat (TABLE_GAP) @(posedge cfg_clk);
    measure(REFUSED, 1'b1, ADDR_NT_DATA, 32'h0);
    repeat (TABLE_GAP) @(posedge cfg_clk);
    measure(REFUSED, 1'b0, ADDR_NT_DATA, '0);
  endtask

  // Pulse rst_n and send table requests from a chosen cfg_clk edge on
  // The first request of a short pulse comes at the first edge after rst_n rises, and that of a held
  // reset at the first edge after it falls, each moved on by the pass. Requests then follow one
  // another up to 40 clk cycles after the rise.
  task automatic reset_trial(input int low_periods, input int offset, input real fraction, input int pass);
    longint base_edge;
    realtime base_time;
    realtime fall_time;
    realtime rise_time;
    longint fall_edges;
    longint rise_edges;
    longint next_edge;
    bit pulse_done;
    bit short_pulse;
    short_pulse = low_periods == SHORT_PULSE_PERIODS;
    pulse_done = 1'b0;
    align_cfg_clk(current_phase, base_edge, base_time);

    // Drop rst_n a fraction of a period after a clk edge
    repeat (offset + 1) @(posedge clk);
    #(fraction * clk_period);
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edges = cfg_edges;
    rise_time = fall_time + low_periods * clk_period;

    // Number the last cfg_clk edge before the rise, from the edge times since none is stretched
    rise_edges = fall_edges + longint'($floor((rise_time - cfg_time[int'(fall_edges % RING)]) / CFG_PERIOD));
    next_edge = (short_pulse ? rise_edges : fall_edges) + 1 + pass;
    fork
      begin
        #(low_periods * clk_period);
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
      begin
        longint at_edge;
        at_edge = next_edge;
        forever begin
          int cycles;
          logic err;
          logic [31:0] rdata;
          longint take_edge;
          realtime take_time;
          int after_fall;
          int after_rise;
          string detail;
          access(1'b0, ADDR_NT_DATA, '0, at_edge, cycles, err, rdata, take_edge);
          at_edge = 0;

          // Record the request in every row that it belongs to
          take_time = cfg_time[int'(take_edge % RING)];
          if (take_time > rise_time + RISE_WINDOW_PERIODS * clk_period) break;
          after_fall = int'(take_edge - fall_edges);
          after_rise = int'(take_edge - rise_edges);
          detail = $sformatf("pulse of %0d periods, %0.3f ns after a clk edge, request at edge %0d after the fall, %0d after the rise",
                             low_periods, fraction * clk_period, after_fall, after_rise);
          if (after_fall < CROSSED_EDGE) record(RESET_EARLY, cycles, err, detail);
          if (after_fall >= CROSSED_EDGE && after_rise < 1) record(RESET_HELD, cycles, err, detail);
          if (short_pulse && after_rise == 1) record(RESET_FIRST, cycles, err, detail);
          if (short_pulse && after_rise == 2) record(RESET_SECOND, cycles, err, detail);
          if (after_rise >= (short_pulse ? 3 : 1)) record(RESET_AFTER, cycles, err, detail);
        end
      end
    join
    repeat (SETTLE_CYCLES) @(posedge clk);
  endtask

  // Read a range from a plusarg such as +range_snapshot=15:19
  task automatic read_ranges();
    string text;
    for (int c = 0; c < COUNTS; c++) begin
      range_given[c] = 1'b0;
      if ($value$plusargs({"range_", count_key[c], "=%s"}, text)) begin
        if ($sscanf(text, "%d:%d", range_low[c], range_high[c]) == 2)
          range_given[c] = 1'b1;
        else
          fail($sformatf("range %s of %s is not LOW:HIGH", text, count_key[c]));
      end
    end
  endtask

  // Pad a column of the report
  function automatic string pad(string text, int width, bit right = 1'b0);
    string fill;
    fill = "";
    for (int i = text.len(); i < width; i++) fill = {fill, " "};
    return right ? {fill, text} : {text, fill};
  endfunction

  // Compare each count with its range
  task automatic report();
    int failed;
    failed = 0;
    $display("crossings: %s %s %s %s %s %s", pad("count", 66), pad("unit", 7), pad("min", 4, 1), pad("max", 4, 1),
             pad("samples", 7, 1), pad("range", 9, 1));
    for (int c = 0; c < COUNTS; c++) begin
      string verdict;
      string documented;
      documented = range_given[c] ? $sformatf("%0d to %0d", range_low[c], range_high[c]) : "none";
      if (count_samples[c] == 0) begin
        verdict = "FAIL, not measured";
      end else if (!range_given[c]) begin
        verdict = "FAIL, no range given";
      end else if (count_min[c] < range_low[c] || count_max[c] > range_high[c]) begin
        verdict = "FAIL, outside the range";
      end else begin
        verdict = "PASS";
      end
      if (verdict != "PASS") failed++;
      $display("crossings: %s %s %s %s %s %s %s", pad(count_row[c], 66), pad(c == SNAPSHOT ? "clk" : "cfg_clk", 7),
               pad(count_samples[c] > 0 ? $sformatf("%0d", count_min[c]) : "-", 4, 1),
               pad(count_samples[c] > 0 ? $sformatf("%0d", count_max[c]) : "-", 4, 1),
               pad($sformatf("%0d", count_samples[c]), 7, 1), pad(documented, 9, 1), verdict);
    end
    if (count_samples[SNAPSHOT] > 0)
      $display("crossings: SNAP_COUNT increments %0.3f to %0.3f ns after the clk edge that accepts cur_tuser",
               snapshot_ns_min, snapshot_ns_max);
    if (failed > 0 || errors > 0) begin
      $display("FAIL crossings: %0d counts outside their range or not measured, %0d errors", failed, errors);
      $error("crossings failed");
    end else begin
      $display("PASS crossings: %0d counts within their range", COUNTS);
    end
  endtask

  initial begin : main
    int offsets;
    longint aligned_edge;
    realtime aligned_time;
    if (!$value$plusargs("phases=%d", phases)) phases = 20;
    trace = $test$plusargs("trace");
    read_ranges();
    #(0.01);
    offsets = int'($ceil(CFG_PERIOD / clk_period - 1.0e-6));
    if (phases < 4 || phases % 4 != 0) begin
      fail($sformatf("+phases=%0d is not a multiple of 4, so phases could meet the rst_n fractions", phases));
      phases = 4;
    end
    $display("crossings: clk period %0.3f ns, cfg_clk period %0.3f ns, %0d phases, %0d clk offsets", clk_period,
             CFG_PERIOD, phases, offsets);

    // Reset both domains
    repeat (8) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Measure every count at each phase
    for (int p = 0; p < phases; p++) begin
      current_phase = picoseconds((p + 0.5) * clk_period / phases) / 1000.0;
      align_cfg_clk(current_phase, aligned_edge, aligned_time);
      plain_accesses();
      table_accesses(p);
      for (int o = 0; o < offsets; o++) snapshot_trial(o);
      refused_accesses();
      foreach (RESET_LENGTHS[r])
        for (int o = 0; o < offsets; o++)
          for (int f = 0; f < RESET_FRACTIONS; f++)
            for (int pass = 0; pass < RESET_PASSES; pass++)
              reset_trial(RESET_LENGTHS[r], o, real'(f + 1) / (RESET_FRACTIONS + 1), pass);
      $display("crossings: phase %0d of %0d (cfg_clk %0.3f ns after clk) done at %0.1f ns, %0d errors", p + 1, phases,
               current_phase, $realtime, errors);
    end
    report();
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL crossings: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
