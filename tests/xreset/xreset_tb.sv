// Four-state reset check
`timescale 1ns / 1ps

module xreset_tb;

  localparam int RESET_PERIODS = 4;
  localparam int JUDGE_EDGES = 2;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT = 200;
  localparam int PRINT_LIMIT = 10;
  localparam logic [7:0] ADDR_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
  localparam logic [7:0] ADDR_NT_DATA = 8'h14;
  localparam logic [7:0] ADDR_UNUSED = 8'h40;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;

  // Data inputs are unknown whenever their valid or request is low
  logic        cur_tvalid = 1'b0;
  logic [9:0]  cur_tdata = 'x;
  logic        cur_tlast = 1'bx;
  logic        cur_tuser = 1'bx;
  logic        ref_tvalid = 1'b0;
  logic [63:0] ref_tdata = 'x;
  logic        ref_tlast = 1'bx;
  logic        ref_tuser = 1'bx;
  logic        ref_tready;
  logic        mv_valid = 1'b0;
  logic [15:0] mv_data = 'x;
  logic        mv_ready;
  logic        out_tvalid;
  logic [9:0]  out_tdata;
  logic        out_tlast;
  logic        out_tuser;
  logic        out_underrun;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  real period_ns = 1.0;

  // Split the clk period into whole picoseconds, so that a period such as 0.833 ns is kept exactly
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = int'(period_ns * 1000.0);
    $display("xreset: clk period %0.3f ns", period_ps / 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  always #2.5 cfg_clk = ~cfg_clk;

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

  int errors = 0;
  int unknown_count = 0;
  int clk_checks = 0;
  int cfg_checks = 0;
  int clk_edges_high = 0;
  int cfg_edges_high = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("xreset: error at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic check_known(input string name, input logic [7:0] value, input string clock, input int edge_number);
    if ($isunknown(value)) begin
      unknown_count++;
      fail($sformatf("%s is %b at %s edge E%0d", name, value, clock, edge_number));
    end
  endtask

  // Count edges since each reset rose
  always @(posedge clk)
    clk_edges_high <= rst_n ? clk_edges_high + 1 : 0;

  always @(posedge cfg_clk)
    cfg_edges_high <= cfg_rst_n ? cfg_edges_high + 1 : 0;

  // Check the clk-side outputs taken at E3 and every edge after it
  // Sampling on the falling edge after E2 gives the values that a receiver
  // takes at E3, without a race against the design's own rising edge.
  // Leave scan_out out because in a netlist it is the last flop of a chain,
  // a data register without reset, and it is defined only in shift mode.
  always @(negedge clk) begin
    if (clk_edges_high >= JUDGE_EDGES) begin
      clk_checks++;
      check_known("ref_tready", ref_tready, "clk", clk_edges_high + 1);
      check_known("mv_ready", mv_ready, "clk", clk_edges_high + 1);
      check_known("out_tvalid", out_tvalid, "clk", clk_edges_high + 1);
      check_known("out_tuser", out_tuser, "clk", clk_edges_high + 1);
      check_known("out_tlast", out_tlast, "clk", clk_edges_high + 1);
      check_known("out_underrun", out_underrun, "clk", clk_edges_high + 1);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges_high >= JUDGE_EDGES) begin
      cfg_checks++;
      check_known("reg_ack", reg_ack, "cfg_clk", cfg_edges_high + 1);
      check_known("reg_err", reg_err, "cfg_clk", cfg_edges_high + 1);
    end
  end

  // Register access with a request held until its acknowledge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int waited = 0;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d cfg_clk cycles for address %02h", ACK_TIMEOUT, address));
    rdata     = reg_rdata;
    err       = reg_err;
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    @(negedge cfg_clk);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic expect_err);
    logic [31:0] rdata;
    logic err;
    $display("xreset: write %08h to %02h", data, address);
    reg_access(1'b1, address, data, rdata, err);
    if (err !== expect_err)
      fail($sformatf("write to %02h ends with reg_err %b, expected %b", address, err, expect_err));
  endtask

  task automatic reg_read(input logic [7:0] address, input logic expect_err, output logic [31:0] rdata);
    logic err;
    reg_access(1'b0, address, 'x, rdata, err);
    $display("xreset: read %02h gives %08h", address, rdata);
    if (err !== expect_err)
      fail($sformatf("read of %02h ends with reg_err %b, expected %b", address, err, expect_err));
    if (!expect_err && $isunknown(rdata))
      fail($sformatf("read of %02h returns unknown bits %08h", address, rdata));
  endtask

  // Pulse each reset for its shortest legal length, rising after a falling edge
  task automatic pulse_clk_reset();
    rst_n = 1'b0;
    repeat (RESET_PERIODS) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xreset: rst_n high at %0.1f ns", $realtime);
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    repeat (RESET_PERIODS) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("xreset: cfg_rst_n high at %0.1f ns", $realtime);
  endtask

  initial begin
    logic [31:0] rdata;
    logic [27:0] entry;

    // Apply both resets, or none for the negative run
    if ($test$plusargs("noreset")) begin
      $display("xreset: both resets held high from the start");
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end else begin
      fork
        pulse_clk_reset();
        pulse_cfg_reset();
      join
    end

    // Idle after the resets
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xreset: %0d idle cycles checked", IDLE_CYCLES);

    // Write and read back a register
    reg_write(ADDR_ROWS, 32'd32, 1'b0);
    reg_read(ADDR_ROWS, 1'b0, rdata);
    if (rdata[12:0] !== 13'd32)
      fail($sformatf("ROWS reads %08h after a write of 32", rdata));
    reg_read(ADDR_STATUS, 1'b0, rdata);
    reg_read(ADDR_UNUSED, 1'b1, rdata);

    // Write and read one noise-table entry across the clock domains
    entry = 28'h5A5_1234;
    reg_write(ADDR_NT_INDEX, 32'd9, 1'b0);
    reg_write(ADDR_NT_DATA, {4'b0, entry}, 1'b0);
    reg_read(ADDR_NT_DATA, 1'b0, rdata);
    if (rdata[27:0] !== entry)
      fail($sformatf("NT_DATA reads %08h, expected %07h", rdata, entry));

    // Idle after the accesses
    repeat (IDLE_CYCLES) @(negedge clk);

    // Report the counts
    $display("xreset: %0d clk and %0d cfg_clk samples checked, %0d unknown outputs", clk_checks, cfg_checks,
             unknown_count);
    if (clk_checks == 0 || cfg_checks == 0)
      fail("no output was checked");
    if (errors == 0) begin
      $display("PASS xreset");
    end else begin
      $display("FAIL xreset: %0d errors", errors);
      $error("xreset failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FAIL xreset: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
