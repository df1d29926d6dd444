// Stripe alignment after rst_n
`timescale 1ns / 1ps

module stripe_align_tb;

  localparam int PACE = 2;
  localparam int ROW_SAMPLES = 272;
  localparam int OUT_COLUMNS = 256;
  localparam int REF_BEATS = 46;
  localparam int BLOCKS_PER_ROW = 65;
  localparam int STRIPES = 4;
  localparam int HEADER_WORDS = 5;
  localparam int ACK_TIMEOUT = 200;
  localparam int DRAIN_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 150000;

  // Stripes of the case
  localparam int A = 0;
  localparam int B = 1;
  localparam int C = 2;
  localparam int D = 3;

  // rst_n falls in this row and column of stripe B, once stripe A's output has left
  localparam int RESET_ROW = 12;
  localparam int RESET_COLUMN = 136;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ROWS = 8'h04;
  localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
  localparam logic [7:0] ADDR_NT_DATA = 8'h14;

  localparam int MAX_CUR = 1 << 16;
  localparam int MAX_REF = 1 << 14;
  localparam int MAX_MV = 1 << 12;
  localparam int MAX_OUT = 1 << 15;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cur_tvalid = 1'b0;
  logic [9:0] cur_tdata = '0;
  logic cur_tlast = 1'b0;
  logic [4:0] cur_tuser = '0;
  logic ref_tvalid = 1'b0;
  logic [63:0] ref_tdata = '0;
  logic ref_tlast = 1'b0;
  logic [4:0] ref_tuser = '0;
  logic ref_tready;
  logic mv_valid = 1'b0;
  logic [15:0] mv_data = '0;
  logic mv_ready;
  logic out_tvalid;
  logic [9:0] out_tdata;
  logic out_tlast;
  logic [4:0] out_tuser;
  logic out_underrun;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tnr dut (.*);

  // Clocks
  // The clk period is split into whole picoseconds, so that a period such as 0.833 ns is kept
  // exactly. high_ns runs from a rising edge to the next falling one.
  real period_ns = 1.0;
  real high_ns = 0.5;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    $display("stripe_align: clk period %0.3f ns", period_ps / 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("stripe_align: error at cycle %0d: %s", cycle, message);
  endfunction

  function automatic string stripe_name(int s);
    return $sformatf("%c", 8'(65 + s));
  endfunction

  // Case contents
  string case_dir = "tests/cases/stripe_align";
  bit restart = 1'b0;
  logic [31:0] stripe_words [0:HEADER_WORDS * STRIPES];
  logic [27:0] table_mem [0:63];
  logic [9:0] cur_mem [0:MAX_CUR - 1];
  logic [63:0] ref_mem [0:MAX_REF - 1];
  logic [15:0] mv_mem [0:MAX_MV - 1];
  logic [10:0] out_mem [0:MAX_OUT - 1];
  logic [10:0] behind_mem [0:MAX_OUT - 1];

  int rows;
  int cur_base [STRIPES + 1];
  int ref_base [STRIPES + 1];
  int mv_base [STRIPES + 1];
  int out_base [STRIPES + 1];

  task automatic load_case();
    int fd;
    void'($value$plusargs("case=%s", case_dir));
    restart = $test$plusargs("restart");
    fd = $fopen({case_dir, "/behind.mem"}, "r");
    if (fd == 0) begin
      $display("FAIL stripe_align: case %s not found", case_dir);
      $fatal(1, "missing case");
    end
    $fclose(fd);

    $readmemh({case_dir, "/stripes.mem"}, stripe_words);
    if (stripe_words[0] != STRIPES) begin
      $display("FAIL stripe_align: stripes.mem gives %0d stripes, expected %0d", stripe_words[0], STRIPES);
      $fatal(1, "wrong case");
    end
    rows = int'(stripe_words[1]);

    // Check that every stripe is whole, enabled and of one height
    cur_base[0] = 0;
    ref_base[0] = 0;
    mv_base[0] = 0;
    out_base[0] = 0;
    for (int s = 0; s < STRIPES; s++) begin
      if (stripe_words[1 + HEADER_WORDS * s] != rows || stripe_words[2 + HEADER_WORDS * s] != rows ||
          stripe_words[3 + HEADER_WORDS * s] != BLOCKS_PER_ROW * (rows / 4 - 1) ||
          stripe_words[4 + HEADER_WORDS * s] != 1 || stripe_words[5 + HEADER_WORDS * s] != 1) begin
        $display("FAIL stripe_align: stripe %s of the case is not a whole enabled stripe of %0d rows",
                 stripe_name(s), rows);
        $fatal(1, "wrong case");
      end
      cur_base[s + 1] = cur_base[s] + rows * ROW_SAMPLES;
      ref_base[s + 1] = ref_base[s] + rows * REF_BEATS;
      mv_base[s + 1] = mv_base[s] + BLOCKS_PER_ROW * (rows / 4 - 1);
      out_base[s + 1] = out_base[s] + rows * OUT_COLUMNS;
    end
    if (RESET_ROW >= rows || cur_base[STRIPES] > MAX_CUR || ref_base[STRIPES] > MAX_REF ||
        mv_base[STRIPES] > MAX_MV || out_base[STRIPES] > MAX_OUT) begin
      $display("FAIL stripe_align: %0d rows do not fit the bench", rows);
      $fatal(1, "wrong case");
    end

    $readmemh({case_dir, "/tables.mem"}, table_mem);
    $readmemh({case_dir, "/cur.mem"}, cur_mem, 0, cur_base[STRIPES] - 1);
    $readmemh({case_dir, "/ref.mem"}, ref_mem, 0, ref_base[STRIPES] - 1);
    $readmemh({case_dir, "/mv.mem"}, mv_mem, 0, mv_base[STRIPES] - 1);
    $readmemh({case_dir, "/out.mem"}, out_mem, 0, out_base[STRIPES] - 1);
    $readmemh({case_dir, "/behind.mem"}, behind_mem, 0, rows * OUT_COLUMNS - 1);
    $display("stripe_align: case %s, %0d stripes of %0d rows%s", case_dir, STRIPES, rows,
             restart ? ", reference and vectors restarted at stripe D" : "");
  endtask

  // Register access with the request held until its acknowledge
  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output bit err);
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    err = (reg_ack !== 1'b1) || (reg_err !== 1'b0);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for the access to %02h", address));
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge cfg_clk);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    bit err;
    reg_access(1'b1, address, data, err);
    if (err) fail($sformatf("write of %08h to %02h ends with reg_err", data, address));
  endtask

  // Repeat a table read until the clk domain grants one
  // The clk reset reaches the register port stretched, so the first table accesses after it are refused.
  task automatic wait_table_grant();
    bit err;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, ADDR_NT_DATA, '0, err);
      polls++;
    end while (err && polls < 100);
    if (err) fail("table access still refused after 100 reads");
    $display("stripe_align: table access granted at cycle %0d after %0d reads", cycle, polls);
  endtask

  // Traffic state
  bit traffic = 1'b0;
  bit cur_done = 1'b0;
  longint start_cycle [STRIPES];
  bit rst_low_seen = 1'b0;
  int rst_high_edges = 0;

  // Stripe number of every beat, A to D numbered 0 to 3
  function automatic logic [3:0] number(int s);
    return 4'(s);
  endfunction

  // cur_ source
  // Stripes A, B and C run back to back whatever rst_n does, because the port has no ready. Stripe D
  // waits for E3, the first edge after the reset at which a beat can be taken.
  int cur_stripe = 0;
  int cur_row = 0;
  int cur_column = 0;
  int cur_hold = 0;

  always @(posedge clk) begin
    rst_high_edges = rst_n ? rst_high_edges + 1 : 0;
    cur_tvalid <= 1'b0;
    cur_tuser <= '0;
    cur_tlast <= 1'b0;
    if (cur_hold > 0) begin
      cur_hold--;
    end else if (traffic && !cur_done && (cur_stripe != D || (rst_low_seen && rst_high_edges >= 2))) begin
      cur_tvalid <= 1'b1;
      cur_tdata <= cur_mem[cur_base[cur_stripe] + cur_row * ROW_SAMPLES + cur_column];
      cur_tuser <= {number(cur_stripe), cur_row == 0 && cur_column == 0};
      cur_tlast <= (cur_column == ROW_SAMPLES - 1);
      if (cur_row == 0 && cur_column == 0) begin
        start_cycle[cur_stripe] = cycle + 1;
        $display("stripe_align: stripe %s cur_tuser at cycle %0d with rst_n %0d", stripe_name(cur_stripe),
                 cycle + 1, rst_n);
      end
      cur_hold = PACE - 1;
      cur_column++;
      if (cur_column == ROW_SAMPLES) begin
        cur_column = 0;
        cur_row++;
        if (cur_row == rows) begin
          $display("stripe_align: stripe %s last current beat at cycle %0d with rst_n %0d",
                   stripe_name(cur_stripe), cycle + 1, rst_n);
          cur_row = 0;
          cur_stripe++;
          if (cur_stripe == STRIPES) cur_done = 1'b1;
        end
      end
    end
  end

  // ref_ source, sending whenever ready allows
  // With +restart it gives up its beats while rst_n is low and starts again at stripe D, as the
  // interface asks of a source after rst_n. Stripe D must then pass.
  int ref_index = 0;
  int ref_count [STRIPES];
  int ref_after_reset [STRIPES];

  always @(posedge clk) begin
    if (ref_tvalid && ref_tready) begin
      int s;
      s = ref_index / (rows * REF_BEATS);
      ref_count[s]++;
      if (rst_low_seen) ref_after_reset[s]++;
      if (ref_tuser[0]) $display("stripe_align: stripe %s reference mark taken at cycle %0d", stripe_name(s), cycle);
      ref_index++;
      ref_tvalid <= 1'b0;
    end
    if (restart && rst_low_seen && !rst_n) begin
      ref_tvalid <= 1'b0;
      ref_index = ref_base[D];
    end else if (traffic && ref_index < ref_base[STRIPES] && !(ref_tvalid && !ref_tready)) begin
      ref_tvalid <= 1'b1;
      ref_tdata <= ref_mem[ref_index];
      ref_tuser <= {number(ref_index / (rows * REF_BEATS)), ref_index % (rows * REF_BEATS) == 0};
      ref_tlast <= (ref_index % REF_BEATS == REF_BEATS - 1);
    end
  end

  // mv_ source, sending whenever ready allows and restarting like the ref_ source
  int mv_index = 0;
  int mv_count [STRIPES];
  int mv_after_reset [STRIPES];

  always @(posedge clk) begin
    if (mv_valid && mv_ready) begin
      int s;
      s = mv_index / mv_base[1];
      mv_count[s]++;
      if (rst_low_seen) mv_after_reset[s]++;
      if (mv_data[15]) $display("stripe_align: stripe %s first vector taken at cycle %0d", stripe_name(s), cycle);
      mv_index++;
      mv_valid <= 1'b0;
    end
    if (restart && rst_low_seen && !rst_n) begin
      mv_valid <= 1'b0;
      mv_index = mv_base[D];
    end else if (traffic && mv_index < mv_base[STRIPES] && !(mv_valid && !mv_ready)) begin
      mv_valid <= 1'b1;
      mv_data <= mv_mem[mv_index] | {1'b0, number(mv_index / mv_base[1]), 11'b0};
    end
  end

  // out_ checker
  // Beats up to the start of stripe D belong to stripes A and B, and every later beat to stripe D.
  int out_stripe = A;
  int out_index = 0;
  int beats_seen [STRIPES];
  int mismatches [STRIPES];
  int behind_matches = 0;
  int extra_beats = 0;
  string first_mismatch [STRIPES];

  always @(posedge clk) begin
    if (out_stripe != D && start_cycle[D] > 0 && cycle >= start_cycle[D]) begin
      out_stripe = D;
      out_index = 0;
    end
    if (traffic && out_tvalid === 1'b1) begin
      logic [10:0] got;
      logic [10:0] expected;
      got = {out_underrun, out_tdata};
      if (out_stripe == STRIPES) begin
        extra_beats++;
        if (extra_beats == 1) fail($sformatf("output beat %03h after stripe D's last", got));
      end else begin
        int row;
        int column;
        row = out_index / OUT_COLUMNS;
        column = out_index % OUT_COLUMNS;
        expected = out_mem[out_base[out_stripe] + out_index];
        beats_seen[out_stripe]++;
        if (got !== expected || out_tuser !== {number(out_stripe), out_index == 0} ||
            out_tlast !== (column == OUT_COLUMNS - 1)) begin
          if (mismatches[out_stripe] == 0)
            first_mismatch[out_stripe] = $sformatf(
                "row %0d column %0d at cycle %0d: expected value %03h underrun %0d tuser %02h, got value %03h underrun %0d tuser %02h tlast %0d",
                row, column, cycle, expected[9:0], expected[10], {number(out_stripe), out_index == 0}, out_tdata,
                out_underrun, out_tuser, out_tlast);
          mismatches[out_stripe]++;
        end
        if (out_stripe == D && got === behind_mem[out_index]) behind_matches++;
        if (out_index == 0)
          $display("stripe_align: stripe %s output starts at cycle %0d", stripe_name(out_stripe), cycle);
        out_index++;
        if (out_index == rows * OUT_COLUMNS) begin
          $display("stripe_align: stripe %s output complete at cycle %0d, %0d of %0d beats wrong",
                   stripe_name(out_stripe), cycle, mismatches[out_stripe], out_index);
          out_stripe = (out_stripe == A) ? B : STRIPES;
          out_index = 0;
        end
      end
    end
  end

  // rst_n across stripe C's cur_tuser
  // It falls and rises half a cycle from clk edges, so that E1 to E3 are exact.
  initial begin : reset_sequence
    wait (traffic && cur_stripe == B && cur_row == RESET_ROW && cur_column >= RESET_COLUMN);
    @(posedge clk);
    #(high_ns);
    if (beats_seen[A] != rows * OUT_COLUMNS)
      fail($sformatf("stripe A has sent %0d of %0d output beats when rst_n falls", beats_seen[A],
                     rows * OUT_COLUMNS));
    rst_n = 1'b0;
    rst_low_seen = 1'b1;
    $display("stripe_align: rst_n low at cycle %0d, stripe B row %0d column %0d, %0d beats of stripe B output seen",
             cycle, cur_row, cur_column, beats_seen[B]);

    // Wait for the last beat of stripe C
    wait (cur_stripe == D);
    @(posedge clk);
    #(high_ns);
    rst_n = 1'b1;
    $display("stripe_align: rst_n high at cycle %0d", cycle);
  end

  // Main sequence
  initial begin : main
    load_case();

    // Release cfg_rst_n first and rst_n mid-cycle
    repeat (10) @(posedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(high_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // Load the noise table, then set the height and enable
    wait_table_grant();
    for (int i = 0; i < 64; i++) begin
      reg_write(ADDR_NT_INDEX, 32'(i));
      reg_write(ADDR_NT_DATA, {4'b0, table_mem[i]});
    end
    reg_write(ADDR_ROWS, 32'(rows));
    reg_write(ADDR_CTRL, 32'h1);
    $display("stripe_align: noise table loaded and block enabled at cycle %0d", cycle);
    traffic = 1'b1;

    // Run until stripe D's output has left and a quiet drain follows
    wait (out_stripe == STRIPES);
    repeat (DRAIN_CYCLES) @(posedge clk);

    // Report the reference and vector streams
    for (int s = 0; s < STRIPES; s++)
      $display("stripe_align: stripe %s: %0d of %0d reference beats and %0d of %0d vectors taken, %0d and %0d after rst_n fell",
               stripe_name(s), ref_count[s], rows * REF_BEATS, mv_count[s], mv_base[1], ref_after_reset[s],
               mv_after_reset[s]);

    // Report the output
    $display("stripe_align: stripe A: %0d of %0d beats wrong", mismatches[A], rows * OUT_COLUMNS);
    $display("stripe_align: stripe B: %0d beats before the reset, %0d wrong", beats_seen[B], mismatches[B]);
    for (int s = A; s <= B; s++)
      if (mismatches[s] > 0) begin
        fail($sformatf("stripe %s output differs from the model", stripe_name(s)));
        $display("stripe_align: stripe %s first mismatch: %s", stripe_name(s), first_mismatch[s]);
      end
    $display("stripe_align: stripe D: %0d of %0d beats wrong", mismatches[D], rows * OUT_COLUMNS);
    if (mismatches[D] > 0) begin
      fail("stripe D is not blended with its own reference and vectors");
      $display("stripe_align: stripe D first mismatch: %s", first_mismatch[D]);
    end
    $display("stripe_align: stripe D equals its blend with stripe C's reference and vectors at %0d of %0d beats",
             behind_matches, rows * OUT_COLUMNS);

    if (errors == 0) begin
      $display("PASS stripe_align: stripe D blended with its own reference and vectors");
      $finish;
    end else begin
      $display("FAIL stripe_align: %0d failed checks", errors);
      $fatal(1, "stripe alignment");
    end
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("stripe_align: watchdog at cycle %0d, output stripe %0d beat %0d", cycle, out_stripe, out_index);
      $display("stripe_align: stripe D: %0d beats seen, %0d wrong, first mismatch: %s", beats_seen[D],
               mismatches[D], first_mismatch[D]);
      $display("FAIL stripe_align: watchdog");
      $fatal(1, "watchdog");
    end
  end

endmodule
