// Causeway-TNR top-level testbench
`timescale 1ns / 1ps

module tnr_tb;

  // Stripe geometry at LANES = 2
  localparam int PACE = 2;
  localparam int ROW_SAMPLES = 272;
  localparam int OUT_COLUMNS = 256;
  localparam int REF_BEATS = 46;
  localparam int BLOCKS_PER_ROW = 65;
  localparam int LEAD_ROWS = 12;
  localparam int SPEC_LATENCY = 3;
  localparam int ROW_CYCLES = ROW_SAMPLES * PACE;
  localparam int NUMBERS = 16;
  localparam int HEADER_WORDS = 5;

  // Register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_ROWS = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_UNDERRUNS = 8'h0C;
  localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
  localparam logic [7:0] ADDR_NT_DATA = 8'h14;
  localparam int ROWS_DEFAULT = 2160;

  // Case file limits
  localparam int MAX_STRIPES = 32;
  localparam int MAX_CUR = 1 << 18;
  localparam int MAX_REF = 1 << 16;
  localparam int MAX_MV = 1 << 14;
  localparam int MAX_OUT = 1 << 18;

  // Source pacing
  localparam int REF_LEAD_ROWS = 7;
  localparam int LATE_VECTOR_DELAY = 3200;
  localparam int MARK_WAIT = 64;
  localparam int SHORT_REFERENCE_PAUSE = 32;
  localparam int POWERUP_SKIPPED = 15;
  localparam int TABLE_RETRIES = 50;
  localparam int STALL_LIMIT = 40000;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int ERROR_STOP_LIMIT = 1000;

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
  real clk_period = 1.0;
  real cfg_period = 5.0;
  real cfg_phase = 1.37;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Run selection
  string test_name = "workload";
  string case_name = "";
  string cases_root = "tests/cases";
  string case_dir = "";
  int seed = 1;
  bit cur_gaps = 1'b0;
  bit stripe_gaps = 1'b0;
  bit ref_eager = 1'b1;
  bit ref_gaps = 1'b0;
  bit mv_gaps = 1'b0;
  bit mv_late_pairs = 1'b0;
  bit idle_between = 1'b0;
  bit back_to_back = 1'b0;
  bit readback_tables = 1'b0;
  bit random_numbers = 1'b0;
  bit table_retry = 1'b0;
  int first_number = 0;
  bit known_test = 1'b0;

  // Errors and verdict
  int errors = 0;
  bit finished = 1'b0;
  string first_mismatch = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("tnr_tb: further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    slot_timing_summary();
    if (first_mismatch != "") $display("tnr_tb: first mismatch: %s", first_mismatch);
    if (errors == 0) begin
      $display("tnr_tb: %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("tnr_tb: %s has %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (errors >= ERROR_STOP_LIMIT && !finished) begin
      $display("tnr_tb: stopping after %0d errors", errors);
      finish_run();
    end
  end

  // Case contents
  logic [31:0] stripe_words [0:HEADER_WORDS * MAX_STRIPES];
  logic [31:0] underrun_mem [0:MAX_STRIPES - 1];
  logic [27:0] table_mem [0:63];
  logic [27:0] table2_mem [0:63];
  logic [9:0] cur_mem [0:MAX_CUR - 1];
  logic [63:0] ref_mem [0:MAX_REF - 1];
  logic [15:0] mv_mem [0:MAX_MV - 1];
  logic [10:0] out_mem [0:MAX_OUT - 1];

  int case_stripes = 0;
  int case_cur_base [MAX_STRIPES + 1];
  int case_ref_base [MAX_STRIPES + 1];
  int case_mv_base [MAX_STRIPES + 1];
  int case_out_base [MAX_STRIPES + 1];

  // Stripes of the run, each taken from a case stripe
  int stripe_count = 0;
  int case_stripe_of [MAX_STRIPES];
  int rows_of [MAX_STRIPES];
  int ref_rows_of [MAX_STRIPES];
  int mv_in_time_of [MAX_STRIPES];
  int mv_total_of [MAX_STRIPES];
  bit enabled_of [MAX_STRIPES];
  bit paired_of [MAX_STRIPES];
  bit lost_of [MAX_STRIPES];
  int number_of [MAX_STRIPES + 1];
  int time_base [MAX_STRIPES + 1];
  int cur_count = 0;
  int ref_count = 0;
  int mv_count = 0;
  int out_count = 0;

  // Stripe progress
  longint cur_time [0:MAX_CUR - 1];
  bit stripe_started [MAX_STRIPES];
  bit stripe_input_done [MAX_STRIPES];
  bit stripe_output_done [MAX_STRIPES];
  bit stripe_abandoned [MAX_STRIPES];
  longint stripe_start_cycle [MAX_STRIPES];
  longint stripe_last_cycle [MAX_STRIPES];
  longint vectors_done_cycle [MAX_STRIPES];
  realtime stripe_start_ns [MAX_STRIPES];
  realtime stripe_last_ns [MAX_STRIPES];
  int stripes_released = 0;
  longint cfg_reset_cycle = -1;

  function automatic int cur_address(int s, int row, int column);
    return case_cur_base[case_stripe_of[s]] + row * ROW_SAMPLES + column;
  endfunction

  function automatic int ref_address(int s, int row, int beat);
    return case_ref_base[case_stripe_of[s]] + row * REF_BEATS + beat;
  endfunction

  function automatic int mv_address(int s, int block);
    return case_mv_base[case_stripe_of[s]] + block;
  endfunction

  function automatic int out_address(int s, int row, int column);
    return case_out_base[case_stripe_of[s]] + row * OUT_COLUMNS + column;
  endfunction

  // Add a stripe of the case to the run
  task automatic plan_stripe(int case_stripe, bit enable);
    int s;
    if (stripe_count == MAX_STRIPES) begin
      fail("run has more stripes than the testbench holds");
      finish_run();
    end
    s = stripe_count;
    stripe_count++;
    case_stripe_of[s] = case_stripe;
    rows_of[s] = int'(stripe_words[1 + HEADER_WORDS * case_stripe]);
    ref_rows_of[s] = int'(stripe_words[2 + HEADER_WORDS * case_stripe]);
    mv_in_time_of[s] = int'(stripe_words[3 + HEADER_WORDS * case_stripe]);
    paired_of[s] = stripe_words[5 + HEADER_WORDS * case_stripe][0];
    mv_total_of[s] = BLOCKS_PER_ROW * (rows_of[s] / 4 - 1);
    enabled_of[s] = enable;
    lost_of[s] = 1'b0;
    number_of[s] = (first_number + s) % NUMBERS;
    number_of[s + 1] = (first_number + s + 1) % NUMBERS;
    time_base[s + 1] = time_base[s] + rows_of[s] * ROW_SAMPLES;
    cur_count += rows_of[s] * ROW_SAMPLES;
    ref_count += ref_rows_of[s] * REF_BEATS;
    mv_count += mv_total_of[s];
    if (enable) out_count += rows_of[s] * OUT_COLUMNS;
  endtask

  task automatic load_case();
    int fd;
    int rows;

    if (!$value$plusargs("test=%s", test_name)) begin
      string names [12] = '{"workload", "gaps", "refshort", "refskip", "latemv", "clamp", "regs", "heights",
                            "rowschange", "powerup", "rstclk", "rstcfg"};
      foreach (names[i]) if ($test$plusargs(names[i])) test_name = names[i];
    end
    case_name = (test_name == "rstclk" || test_name == "rstcfg") ? "reset" : test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_dir = {cases_root, "/", case_name};

    // Choose the stimulus of the run
    known_test = 1'b1;
    case (test_name)
      "workload": begin
        ref_eager = 1'b0;
        first_number = 14;
      end
      "gaps": begin
        cur_gaps = 1'b1;
        stripe_gaps = 1'b1;
        ref_eager = 1'b0;
        ref_gaps = 1'b1;
        mv_gaps = 1'b1;
        random_numbers = 1'b1;
        first_number = 9;
      end
      "refskip": first_number = 14;
      "powerup": begin
        back_to_back = 1'b1;
        table_retry = 1'b1;
        readback_tables = 1'b1;
      end
      "regs": begin
        idle_between = 1'b1;
        readback_tables = 1'b1;
      end
      "rstclk", "rstcfg": readback_tables = 1'b1;
      "rowschange": back_to_back = 1'b1;
      "latemv": mv_late_pairs = 1'b1;
      "refshort", "clamp", "heights": ;
      default: known_test = 1'b0;
    endcase
    if (!known_test) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    void'($value$plusargs("first_number=%d", first_number));
    first_number = first_number % NUMBERS;

    // Refuse a missing case rather than run on empty memories
    fd = $fopen({case_dir, "/stripes.mem"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s not found", case_dir));
      finish_run();
    end
    $fclose(fd);

    $readmemh({case_dir, "/stripes.mem"}, stripe_words);
    case_stripes = int'(stripe_words[0]);
    if (case_stripes < 1 || case_stripes > MAX_STRIPES / 2) begin
      fail($sformatf("stripes.mem gives %0d stripes", case_stripes));
      finish_run();
    end
    case_cur_base[0] = 0;
    case_ref_base[0] = 0;
    case_mv_base[0] = 0;
    case_out_base[0] = 0;
    for (int c = 0; c < case_stripes; c++) begin
      int ref_rows;
      int mv_in_time;
      rows = int'(stripe_words[1 + HEADER_WORDS * c]);
      ref_rows = int'(stripe_words[2 + HEADER_WORDS * c]);
      mv_in_time = int'(stripe_words[3 + HEADER_WORDS * c]);
      if (rows % 4 != 0 || rows < 16 || rows > 4096) begin
        fail($sformatf("case stripe %0d has %0d rows", c, rows));
        finish_run();
      end
      if (ref_rows < 0 || ref_rows > rows) fail($sformatf("case stripe %0d sends %0d reference rows", c, ref_rows));
      if (mv_in_time > BLOCKS_PER_ROW * (rows / 4 - 1))
        fail($sformatf("case stripe %0d sends %0d vectors in time", c, mv_in_time));
      case_cur_base[c + 1] = case_cur_base[c] + rows * ROW_SAMPLES;
      case_ref_base[c + 1] = case_ref_base[c] + ref_rows * REF_BEATS;
      case_mv_base[c + 1] = case_mv_base[c] + BLOCKS_PER_ROW * (rows / 4 - 1);
      case_out_base[c + 1] = case_out_base[c] + (stripe_words[4 + HEADER_WORDS * c][0] ? rows * OUT_COLUMNS : 0);
    end
    if (case_cur_base[case_stripes] > MAX_CUR || case_ref_base[case_stripes] > MAX_REF ||
        case_mv_base[case_stripes] > MAX_MV || case_out_base[case_stripes] > MAX_OUT) begin
      fail("case is larger than the testbench memories");
      finish_run();
    end

    $readmemh({case_dir, "/tables.mem"}, table_mem);
    if (test_name == "regs") $readmemh({case_dir, "/tables2.mem"}, table2_mem);
    $readmemh({case_dir, "/cur.mem"}, cur_mem, 0, case_cur_base[case_stripes] - 1);
    $readmemh({case_dir, "/ref.mem"}, ref_mem, 0, case_ref_base[case_stripes] - 1);
    $readmemh({case_dir, "/mv.mem"}, mv_mem, 0, case_mv_base[case_stripes] - 1);
    if (case_out_base[case_stripes] > 0)
      $readmemh({case_dir, "/out.mem"}, out_mem, 0, case_out_base[case_stripes] - 1);
    $readmemh({case_dir, "/underruns.mem"}, underrun_mem, 0, case_stripes - 1);

    // Run the case stripes in order. A stripe depends on nothing but its own streams, so heights
    // sends each of its stripes three times back to back to reach the slot reuse across stripes.
    // rstcfg sends its second stripe once while the reset values leave the block disabled, then
    // again, and rowschange does the same back to back so that ENABLE changes along with ROWS.
    // powerup sends its first case stripe once inside the power-up reset and then skipped.
    time_base[0] = 0;
    for (int c = 0; c < case_stripes; c++) begin
      bit enable;
      enable = stripe_words[4 + HEADER_WORDS * c][0];
      if ((test_name == "rstcfg" || test_name == "rowschange") && c == 1) plan_stripe(c, 1'b0);
      if (test_name == "powerup" && c == 0) begin
        plan_stripe(c, 1'b0);
        lost_of[0] = 1'b1;
        repeat (POWERUP_SKIPPED - 1) plan_stripe(c, 1'b0);
      end
      plan_stripe(c, enable);
      if (test_name == "heights") begin
        plan_stripe(c, enable);
        plan_stripe(c, enable);
      end
    end
    if (cur_count > MAX_CUR) begin
      fail("run is longer than the testbench memories");
      finish_run();
    end

    for (int i = 0; i < cur_count; i++) cur_time[i] = -1;
    for (int s = 0; s < stripe_count; s++) begin
      stripe_started[s] = 1'b0;
      stripe_input_done[s] = 1'b0;
      stripe_output_done[s] = !enabled_of[s];
      stripe_abandoned[s] = 1'b0;
      stripe_mismatches[s] = 0;
      stripe_start_cycle[s] = -1;
      stripe_last_cycle[s] = -1;
    end
    expect_stripe(0);

    $display("tnr_tb: test %s, case %s, %0d stripes, %0d input samples, %0d output samples, seed %0d",
             test_name, case_dir, stripe_count, cur_count, out_count, seed);
    for (int s = 0; s < stripe_count; s++) begin
      string notes;
      notes = "";
      if (!paired_of[s]) notes = {notes, ", reference not paired"};
      if (lost_of[s]) notes = {notes, ", lost in reset"};
      $display("tnr_tb: stripe %0d (case stripe %0d, number %0d): %0d rows, %0d reference rows, %0d of %0d vectors in time, enable %0d%s",
               s, case_stripe_of[s], number_of[s], rows_of[s], ref_rows_of[s], mv_in_time_of[s], mv_total_of[s],
               enabled_of[s], notes);
    end
  endtask

  // Reset observation
  // Outputs are judged only once a reset has acted, because gate-level runs start from random states.
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit clk_judge = 1'b0;
  bit clk_reset_window = 1'b0;

  // Run this at the start of the output checker, because a process of its own would race with
  // the checker at the same edge.
  task automatic observe_reset();
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
      if (rst_low_edges >= 4) clk_judge = 1'b1;
    end else begin
      rst_high_edges++;
      if (rst_high_edges > 2) rst_low_edges = 0;
    end

    // Check that the clk domain holds its ports from the fourth low edge through E2
    clk_reset_window = (!rst_n && rst_low_edges >= 4) || (rst_n && rst_low_edges >= 4 && rst_high_edges <= 2);
    if (clk_reset_window) begin
      if (ref_tready !== 1'b0) fail("ref_tready is high while the clk domain is in reset");
      if (mv_ready !== 1'b0) fail("mv_ready is high while the clk domain is in reset");
      if (out_tvalid !== 1'b0) fail("out_tvalid is high while the clk domain is in reset");
    end
  endtask

  // cur_ source
  int cur_stripe = 0;
  int cur_row = 0;
  int cur_column = 0;
  int cur_hold = 0;
  bit cur_row_burst = 1'b1;
  int reset_step = 0;
  bit pulse_active = 1'b0;
  bit cur_in_reset = 1'b0;

  // Give a beat the stripe number, or a random one off the mark where the run asks for it
  function automatic logic [3:0] beat_number(int s, bit mark);
    if (random_numbers && !mark) return 4'($urandom_range(NUMBERS - 1, 0));
    return 4'(number_of[s]);
  endfunction

  function automatic int cur_gap();
    int draw;
    if (!cur_gaps || cur_row_burst) return 0;
    draw = $urandom_range(99, 0);
    if (draw < 70) return 0;
    if (draw < 88) return $urandom_range(3, 1);
    if (draw < 97) return $urandom_range(16, 4);
    return $urandom_range(150, 17);
  endfunction

  // Hold a stripe back until the bench releases it and the late vectors of the one before are taken.
  // The wait after the late vectors leaves the next stripe's mark on the port with no stripe to take it.
  function automatic bit cur_may_start();
    if (cur_stripe >= stripe_count || cur_stripe >= stripes_released) return 1'b0;
    if (cur_row != 0 || cur_column != 0 || cur_stripe == 0) return 1'b1;
    if (mv_in_time_of[cur_stripe - 1] == mv_total_of[cur_stripe - 1]) return 1'b1;
    return mv_stripe >= cur_stripe && cycle >= vectors_done_cycle[cur_stripe - 1] + MARK_WAIT;
  endfunction

  task automatic send_cur_beat();
    cur_tvalid <= 1'b1;
    cur_tdata <= cur_mem[cur_address(cur_stripe, cur_row, cur_column)];
    cur_tuser <= {beat_number(cur_stripe, cur_row == 0 && cur_column == 0), cur_row == 0 && cur_column == 0};
    cur_tlast <= (cur_column == ROW_SAMPLES - 1);
    cur_time[time_base[cur_stripe] + cur_row * ROW_SAMPLES + cur_column] = cycle + 1;
    if (cur_row == 0 && cur_column == 0) begin
      stripe_started[cur_stripe] = 1'b1;
      stripe_start_cycle[cur_stripe] = cycle + 1;
      stripe_start_ns[cur_stripe] = $realtime + clk_period;
      if (rst_n) $display("tnr_tb: stripe %0d (number %0d) starts at cycle %0d", cur_stripe, number_of[cur_stripe], cycle + 1);
      else $display("tnr_tb: stripe %0d (number %0d) starts at cycle %0d with rst_n low", cur_stripe, number_of[cur_stripe],
                    cycle + 1);
    end
    cur_hold = PACE - 1 + cur_gap();
    cur_column++;
    if (cur_column == ROW_SAMPLES) begin
      cur_column = 0;
      cur_row++;
      cur_row_burst = ($urandom_range(1, 0) == 1);
      if (cur_row == rows_of[cur_stripe]) begin
        stripe_input_done[cur_stripe] = 1'b1;
        stripe_last_cycle[cur_stripe] = cycle + 1;
        stripe_last_ns[cur_stripe] = $realtime + clk_period;
        cur_row = 0;
        cur_stripe++;
        if (stripe_gaps && $urandom_range(2, 0) != 0) cur_hold += $urandom_range(2500, 1);
      end
    end
  endtask

  // Abandon the stripe in progress and move to the next one
  task automatic abandon_cur_stripe();
    stripe_abandoned[cur_stripe] = 1'b1;
    stripe_input_done[cur_stripe] = 1'b1;
    stripe_last_cycle[cur_stripe] = cycle;
    $display("tnr_tb: stripe %0d abandoned at row %0d column %0d", cur_stripe, cur_row, cur_column);
    cur_stripe++;
    cur_row = 0;
    cur_column = 0;
  endtask

  // The rst_n pulse is exactly four periods and rises mid-cycle, so the first low edge P1 fixes
  // E1 = P5 and E3 = P7. A stale beat (P3) and a stripe mark (E1) are offered while the domain is
  // still in reset, and the next stripe starts at E3, the first edge that may take it. The mark at
  // E1 carries the number of that next stripe, so that taking it would shift the stripe.
  always @(posedge clk) begin
    cur_tvalid <= 1'b0;
    cur_tuser <= '0;
    cur_tlast <= 1'b0;
    if (reset_step > 0) begin
      bit in_progress;
      in_progress = (cur_row != 0 || cur_column != 0);
      reset_step++;
      case (reset_step)
        2: begin
          cur_tvalid <= 1'b1;
          cur_tdata <= cur_mem[cur_address(cur_stripe, cur_row, cur_column)];
          cur_tuser <= {4'(number_of[cur_stripe]), 1'b0};
        end
        4: begin
          if (rst_n) fail("rst_n rose before the fourth low edge");
          cur_tvalid <= 1'b1;
          cur_tuser <= {4'(number_of[in_progress ? cur_stripe + 1 : cur_stripe]), 1'b1};
          cur_tdata <= ~cur_mem[cur_address(cur_stripe, cur_row, cur_column)];
        end
        5: if (!rst_n) fail("rst_n still low at E1");
        6: begin
          if (in_progress) abandon_cur_stripe();
          if (cur_may_start()) send_cur_beat();
          else fail("no stripe ready to start at E3");
          reset_step = 0;
          pulse_active = 1'b0;
        end
        default: ;
      endcase
    end else if (pulse_active && !rst_n && clk_judge && cur_stripe < stripe_count) begin
      reset_step = 1;
    end else if (cur_hold > 0) begin
      cur_hold--;
    end else if ((rst_n || cur_in_reset) && cur_may_start()) begin
      send_cur_beat();
    end
  end

  // ref_ source
  int ref_index = 0;
  int ref_stripe = 0;
  int ref_row = 0;
  int ref_beat = 0;
  int ref_hold = 0;
  bit early_ref_mark [MAX_STRIPES];

  // Pass over the stripes that the source skips on ref_
  task automatic skip_empty_reference();
    while (ref_stripe < stripe_count && ref_rows_of[ref_stripe] == 0) begin
      $display("tnr_tb: reference source skips stripe %0d", ref_stripe);
      ref_stripe++;
    end
  endtask

  // A mark may be taken one beat early where the block was still taking beats of the stream's
  // previous stripe for nothing: after a short reference stripe, after a stripe whose beats it drops
  // (skipped, lost in reset, abandoned or never paired), and after late vectors.
  function automatic bit ref_mark_may_be_early(int t);
    int p;
    p = t - 1;
    while (p >= 0 && ref_rows_of[p] == 0) p--;
    if (p < 0) return 1'b0;
    return ref_rows_of[p] < rows_of[p] || !enabled_of[p] || lost_of[p] || stripe_abandoned[p] || !paired_of[p];
  endfunction

  function automatic bit mv_mark_may_be_early(int t);
    int p;
    p = t - 1;
    if (p < 0) return 1'b0;
    return mv_in_time_of[p] < mv_total_of[p] || !enabled_of[p] || lost_of[p] || stripe_abandoned[p];
  endfunction

  function automatic bit ref_allowed();
    if (ref_stripe >= stripe_count) return 1'b0;
    if (ref_eager) return 1'b1;
    if (cur_stripe > ref_stripe) return 1'b1;
    return cur_stripe == ref_stripe && stripe_started[ref_stripe] && cur_row + REF_LEAD_ROWS >= ref_row;
  endfunction

  always @(posedge clk) begin
    bit presented;
    bit short_stripe;
    presented = ref_tvalid;
    short_stripe = 1'b0;
    if (ref_tvalid && ref_tready && clk_judge) begin
      if (!(stripe_started[ref_stripe] && stripe_start_cycle[ref_stripe] < cycle)) begin
        if (ref_row == 0 && ref_beat == 0 && ref_mark_may_be_early(ref_stripe)) begin
          early_ref_mark[ref_stripe] = 1'b1;
          $display("tnr_tb: reference mark of stripe %0d taken early at cycle %0d", ref_stripe, cycle);
        end else begin
          fail($sformatf("reference row %0d beat %0d of stripe %0d taken before its cur_tuser",
                         ref_row, ref_beat, ref_stripe));
        end
      end
      ref_index++;
      ref_beat++;
      if (ref_beat == REF_BEATS) begin
        ref_beat = 0;
        ref_row++;
        if (ref_row == ref_rows_of[ref_stripe]) begin
          short_stripe = ref_rows_of[ref_stripe] < rows_of[ref_stripe];
          ref_row = 0;
          ref_stripe++;
          skip_empty_reference();
        end
      end
      presented = 1'b0;
      ref_tvalid <= 1'b0;
      if (ref_gaps && $urandom_range(9, 0) < 3) ref_hold = $urandom_range(6, 1);

      // Pause after a short stripe so that the write queue drains and ref_tready is high for the
      // data beat still due when the next mark comes. A mark that meets ready low waits at the port.
      if (short_stripe) ref_hold = SHORT_REFERENCE_PAUSE;
    end
    if (!presented && clk_judge) begin
      if (ref_index == 0) skip_empty_reference();
      if (ref_hold > 0) ref_hold--;
      else if (ref_allowed()) begin
        ref_tvalid <= 1'b1;
        ref_tdata <= ref_mem[ref_address(ref_stripe, ref_row, ref_beat)];
        ref_tuser <= {beat_number(ref_stripe, ref_row == 0 && ref_beat == 0), ref_row == 0 && ref_beat == 0};
        ref_tlast <= (ref_beat == REF_BEATS - 1);
      end
    end
  end

  // mv_ source
  // Late vectors wait for the last output beat of their stripe, so that none can still reach a
  // block of the last block row in time.
  int mv_index = 0;
  int mv_stripe = 0;
  int mv_block = 0;
  int mv_hold = 0;

  function automatic bit mv_allowed();
    if (mv_stripe >= stripe_count) return 1'b0;
    if (mv_block == 0 && mv_mark_waits(mv_stripe)) return 1'b0;
    if (mv_block < mv_in_time_of[mv_stripe]) return !mv_gaps || stripe_started[mv_stripe];
    return stripe_input_done[mv_stripe] && stripe_output_done[mv_stripe];
  endfunction

  always @(posedge clk) begin
    bit presented;
    presented = mv_valid;
    if (mv_valid && mv_ready && clk_judge) begin
      if (mv_block == 0 && !(stripe_started[mv_stripe] && stripe_start_cycle[mv_stripe] < cycle)) begin
        if (mv_mark_may_be_early(mv_stripe))
          $display("tnr_tb: first vector of stripe %0d taken early at cycle %0d", mv_stripe, cycle);
        else
          fail($sformatf("first vector of stripe %0d taken before its cur_tuser", mv_stripe));
      end
      if (mv_block == 1 && !(stripe_started[mv_stripe] && stripe_start_cycle[mv_stripe] < cycle))
        fail($sformatf("second vector of stripe %0d taken before its cur_tuser", mv_stripe));
      if (mv_block == mv_in_time_of[mv_stripe] && mv_block < mv_total_of[mv_stripe])
        $display("tnr_tb: stripe %0d late vectors start at cycle %0d", mv_stripe, cycle);
      mv_index++;
      mv_block++;

      // Send late vectors in pairs, and the stripe's last three back to back. The last one is then taken
      // in the cycle after the one before it, and the next stripe's mark is offered in the cycle after that.
      if (mv_late_pairs && mv_block > mv_in_time_of[mv_stripe] && mv_block < mv_total_of[mv_stripe] &&
          late_vector_pause(mv_total_of[mv_stripe] - mv_block))
        mv_hold = 3;
      if (mv_block == mv_total_of[mv_stripe]) begin
        vectors_done_cycle[mv_stripe] = cycle;
        mv_block = 0;
        mv_stripe++;
      end
      presented = 1'b0;
      mv_valid <= 1'b0;
      if (mv_gaps && $urandom_range(1, 0) == 1) mv_hold = $urandom_range(10, 1);
    end
    if (!presented && clk_judge) begin
      if (mv_hold > 0) mv_hold--;
      else if (mv_allowed()) begin
        mv_valid <= 1'b1;
        mv_data <= mv_mem[mv_address(mv_stripe, mv_block)] | {1'b0, beat_number(mv_stripe, mv_block == 0), 11'b0};
      end
    end
  end

  // out_ checker
  int out_stripe = 0;
  int out_row = 0;
  int out_column = 0;
  int out_checked = 0;
  int out_mismatches = 0;
  int stripe_mismatches [MAX_STRIPES];
  int latency_errors = 0;
  bit latency_known = 1'b0;
  longint latency = 0;
  longint last_progress = 0;

  // Point the checker at the first enabled stripe from s on
  task automatic expect_stripe(int s);
    while (s < stripe_count && !enabled_of[s]) s++;
    out_stripe = s;
    out_row = 0;
    out_column = 0;
  endtask

  function automatic longint input_cycle(int s, int r, int j);
    int rows;
    rows = rows_of[s];
    if (r + LEAD_ROWS < rows) return cur_time[time_base[s] + (r + LEAD_ROWS) * ROW_SAMPLES + j];
    if (!stripe_input_done[s] || stripe_abandoned[s]) return -1;
    return stripe_last_cycle[s] + PACE * ((r + LEAD_ROWS - rows) * ROW_SAMPLES + j + 1);
  endfunction

  always @(posedge clk) begin
    logic [10:0] expected;
    longint source;
    longint measured;

    observe_reset();

    // Drop the rest of a stripe that rst_n has abandoned
    if (clk_judge && !rst_n && rst_low_edges == 4) begin
      int next_stripe;
      next_stripe = 0;
      while (next_stripe < stripe_count && stripe_started[next_stripe]) next_stripe++;
      if (out_stripe < next_stripe) begin
        $display("tnr_tb: rst_n drops stripe %0d output at row %0d column %0d", out_stripe, out_row, out_column);
        for (int s = out_stripe; s < next_stripe; s++) stripe_output_done[s] = 1'b1;
        expect_stripe(next_stripe);
      end
    end

    if (clk_judge && out_tvalid === 1'b1 && !clk_reset_window) begin
      last_progress = cycle;
      if (out_stripe >= stripe_count) begin
        fail($sformatf("unexpected output beat (value %03h, underrun %0d, tuser %02h, tlast %0d)",
                       out_tdata, out_underrun, out_tuser, out_tlast));
      end else begin
        logic [4:0] expected_user;
        expected = out_mem[out_address(out_stripe, out_row, out_column)];
        expected_user = {4'(number_of[out_stripe]), out_row == 0 && out_column == 0};
        if ({out_underrun, out_tdata} !== expected || out_tuser !== expected_user ||
            out_tlast !== (out_column == OUT_COLUMNS - 1)) begin
          string message;
          message = $sformatf("stripe %0d row %0d column %0d: expected value %03h underrun %0d tuser %02h tlast %0d, got value %03h underrun %0d tuser %02h tlast %0d",
                              out_stripe, out_row, out_column, expected[9:0], expected[10],
                              expected_user, out_column == OUT_COLUMNS - 1,
                              out_tdata, out_underrun, out_tuser, out_tlast);
          if (out_mismatches == 0) first_mismatch = message;
          out_mismatches++;
          stripe_mismatches[out_stripe]++;
          fail(message);
        end

        // Check that every sample has the latency of the first
        source = input_cycle(out_stripe, out_row, out_column);
        measured = (source < 0) ? -1 : cycle - source;
        if (!latency_known && measured > 0) begin
          latency_known = 1'b1;
          latency = measured;
          $display("tnr_tb: sample latency d = %0d cycles (%0.2f stripe rows)", latency,
                   real'(latency) / ROW_CYCLES + LEAD_ROWS);
          if (latency != SPEC_LATENCY)
            fail($sformatf("sample latency d is %0d cycles, the specification gives %0d", latency, SPEC_LATENCY));
        end
        if (measured != latency) begin
          latency_errors++;
          if (measured <= 0)
            fail($sformatf("stripe %0d row %0d column %0d leaves before the input that releases it",
                           out_stripe, out_row, out_column));
          else if (out_row + LEAD_ROWS >= rows_of[out_stripe])
            fail($sformatf("stripe %0d row %0d column %0d leaves %0d cycles after its place on the tail timer, not %0d",
                           out_stripe, out_row, out_column, measured, latency));
          else
            fail($sformatf("stripe %0d row %0d column %0d leaves %0d cycles after its input, not %0d",
                           out_stripe, out_row, out_column, measured, latency));
        end

        out_checked++;
        out_column++;
        if (out_column == OUT_COLUMNS) begin
          out_column = 0;
          out_row++;
          if (out_row == rows_of[out_stripe]) begin
            stripe_output_done[out_stripe] = 1'b1;
            $display("tnr_tb: stripe %0d output complete at cycle %0d, %0d of %0d samples wrong", out_stripe,
                     cycle, stripe_mismatches[out_stripe], rows_of[out_stripe] * OUT_COLUMNS);
            expect_stripe(out_stripe + 1);
          end
        end
      end
    end
  end

  // Watchdog
  longint cycle_limit = 0;

  always @(posedge clk) begin
    if (ref_tvalid && ref_tready) last_progress = cycle;
    if (mv_valid && mv_ready) last_progress = cycle;
    if (cur_tvalid) last_progress = cycle;
    if (clk_judge && cycle - last_progress > STALL_LIMIT && !finished) begin
      fail($sformatf("watchdog: no progress for %0d cycles (input stripe %0d row %0d, reference beat %0d of %0d, vector %0d of %0d, output %0d of %0d)",
                     STALL_LIMIT, cur_stripe, cur_row, ref_index, ref_count, mv_index, mv_count,
                     out_checked, out_count));
      finish_run();
    end
    if (cycle_limit > 0 && cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Register port
  int cfg_low_edges = 0;
  bit cfg_judge = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      if (cfg_low_edges >= 4) cfg_judge = 1'b1;
    end else begin
      cfg_low_edges = 0;
    end
    if (reg_ack === 1'b1) last_progress = cycle;
    if (cfg_judge && reg_ack === 1'b1 && reg_req !== 1'b1)
      fail("reg_ack without a pending request");
    if (cfg_judge && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack is unknown");
  end

  // Register master
  // Accesses run through this registered master rather than from the calling task, because a
  // task resumed by a clock edge may see the values after that edge in the simulator.
  bit command_valid = 1'b0;
  bit command_write = 1'b0;
  logic [7:0] command_address = '0;
  logic [31:0] command_data = '0;
  bit command_done = 1'b0;
  bit command_err = 1'b0;
  logic [31:0] command_rdata = '0;
  int command_wait = 0;

  always @(posedge cfg_clk) begin
    if (reg_req) begin
      command_wait++;
      if (reg_ack === 1'b1 || command_wait > 400) begin
        if (reg_ack !== 1'b1) begin
          fail($sformatf("no reg_ack for the %s of address %02h", reg_we ? "write" : "read", reg_addr));
          command_err = 1'b1;
        end else begin
          command_err = reg_err;
        end
        command_rdata = reg_rdata;
        command_valid = 1'b0;
        command_done = 1'b1;
        reg_req <= 1'b0;
        reg_we <= 1'b0;
      end
    end else if (command_valid && !command_done) begin
      reg_req <= 1'b1;
      reg_we <= command_write;
      reg_addr <= command_address;
      reg_wdata <= command_data;
      command_wait = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit err);
    command_write = write;
    command_address = address;
    command_data = data;
    command_done = 1'b0;
    command_valid = 1'b1;
    wait (command_done);
    rdata = command_rdata;
    err = command_err;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    bit err;
    reg_access(1'b1, address, data, rdata, err);
    if (err != expect_err)
      fail($sformatf("write of %08h to address %02h: reg_err %0d, expected %0d", data, address, err, expect_err));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, input bit expect_err = 1'b0);
    bit err;
    reg_access(1'b0, address, '0, data, err);
    if (err != expect_err)
      fail($sformatf("read of address %02h: reg_err %0d, expected %0d", address, err, expect_err));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("address %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // Noise table sets: 0 is a poisoned copy of tables.mem, 1 is tables.mem, 2 is tables2.mem
  int loaded_table = 1;

  function automatic logic [27:0] table_entry(int set, int index);
    case (set)
      0: return ~table_mem[index];
      2: return table2_mem[index];
      default: return table_mem[index];
    endcase
  endfunction

  // Access NT_DATA once, or until granted where the run sends stripes while the tables load. Those
  // accesses may meet a pending snapshot, which the interface answers with reg_err.
  task automatic table_data_access(input bit write, input logic [27:0] entry, output logic [31:0] rdata,
                                   input bit expect_err);
    bit err;
    int tries;
    tries = 0;
    do begin
      if (tries > 0) repeat (4) @(posedge cfg_clk);
      reg_access(write, ADDR_NT_DATA, {4'b0, entry}, rdata, err);
      tries++;
    end while (table_retry && err && !expect_err && tries < TABLE_RETRIES);
    if (tries > 1) $display("tnr_tb: table %s granted after %0d tries at cycle %0d", write ? "write" : "read", tries, cycle);
    if (err != expect_err)
      fail($sformatf("table %s: reg_err %0d, expected %0d", write ? "write" : "read", err, expect_err));
  endtask

  task automatic write_table_entry(int index, logic [27:0] entry, bit expect_err);
    logic [31:0] rdata;
    reg_write(ADDR_NT_INDEX, 32'(index));
    table_data_access(1'b1, entry, rdata, expect_err);
  endtask

  task automatic write_tables(int set);
    for (int i = 0; i < 64; i++) write_table_entry(i, table_entry(set, i), 1'b0);
    loaded_table = set;
    $display("tnr_tb: noise table set %0d written at cycle %0d", set, cycle);
  endtask

  task automatic check_tables(int set);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 64; i++) begin
      reg_write(ADDR_NT_INDEX, 32'(i));
      table_data_access(1'b0, '0, data, 1'b0);
      if (data !== {4'b0, table_entry(set, i)}) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("noise table entry %0d reads %08h, expected %08h", i, data, {4'b0, table_entry(set, i)}));
      end
    end
    $display("tnr_tb: noise table set %0d read back, %0d of 64 entries wrong", set, wrong);
  endtask

  // Poll with table reads until the clk side grants one, which it does only while idle
  task automatic wait_idle(string where);
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    int polls;
    polls = 0;
    do begin
      repeat (8) @(posedge cfg_clk);
      reg_access(1'b0, ADDR_NT_DATA, '0, rdata, err);
      polls++;
    end while (err && polls < 2000);
    if (err) fail($sformatf("table access still refused %s", where));
    reg_read(ADDR_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS reads IDLE %0d BUSY %0d %s, expected idle", data[0], data[1], where));
    if (data[31:16] !== '0 || data[7:2] !== '0)
      fail($sformatf("STATUS reads %08h, with bits set outside its fields", data));
    $display("tnr_tb: idle %s at cycle %0d after %0d polls", where, cycle, polls);
  endtask

  // Snapshot tracking
  int snap_expected = 0;

  task automatic read_snap_count(output int count);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    count = int'(data[15:8]);
  endtask

  task automatic wait_snapshot(int s);
    int count;
    int polls;
    wait (stripe_started[s]);
    snap_expected = (snap_expected + 1) % 256;
    polls = 0;
    do begin
      read_snap_count(count);
      polls++;
      if (count != snap_expected) repeat (4) @(posedge cfg_clk);
    end while (count != snap_expected && polls < 2000);
    if (count != snap_expected)
      fail($sformatf("SNAP_COUNT stays at %0d after stripe %0d starts, expected %0d", count, s, snap_expected));
    else
      $display("tnr_tb: stripe %0d snapshot seen at cycle %0d", s, cycle);
  endtask

  task automatic program_stripe(int s);
    reg_write(ADDR_ROWS, 32'(rows_of[s]));
    reg_write(ADDR_CTRL, {31'b0, enabled_of[s]});
  endtask

  // Find the next stripe that follows a skipped one, which waits for the idle check
  function automatic int release_limit(int from);
    if (back_to_back) return stripe_count;
    for (int t = from + 1; t < stripe_count; t++) if (!enabled_of[t - 1]) return t;
    return stripe_count;
  endfunction

  // Register checks of the regs run
  task automatic check_register_map();
    logic [31:0] data;
    int refused;
    int bad_rows [8] = '{0, 4, 12, 15, 18, 4097, 4100, 8000};
    int good_rows [3] = '{16, 4096, 20};

    $display("tnr_tb: checking the register map");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_UNDERRUNS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);

    // Unmapped addresses, every byte address outside the six registers
    refused = 0;
    for (int address = 0; address < 256; address++) begin
      if (address % 4 == 0 && address <= int'(ADDR_NT_DATA)) continue;
      reg_read(8'(address), data, 1'b1);
      reg_write(8'(address), 32'h0000_0001, 1'b1);
      refused++;
    end
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
    $display("tnr_tb: %0d unmapped addresses read and written at cycle %0d", refused, cycle);

    // Read-only registers
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(ADDR_UNDERRUNS, 32'h0000_1234, 1'b1);
    reg_expect(ADDR_UNDERRUNS, 32'hFFFF_FFFF, 32'h0);

    // Stripe heights
    foreach (bad_rows[i]) begin
      reg_write(ADDR_ROWS, 32'(bad_rows[i]), 1'b1);
      reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
    end
    foreach (good_rows[i]) begin
      reg_write(ADDR_ROWS, 32'(good_rows[i]));
      reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, 32'(good_rows[i]));
    end

    // Unlisted bits read as 0
    reg_write(ADDR_NT_INDEX, 32'hFFFF_FFEA);
    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h2A);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);

    // Table accesses while enabled
    reg_write(ADDR_NT_DATA, 32'h0ABC_DEF0, 1'b1);
    reg_read(ADDR_NT_DATA, data, 1'b1);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);

    // Poisoned gains first, so that the stripe shows the real ones replaced them
    write_tables(0);
    check_tables(0);
  endtask

  // Idle gap of the regs run, where the second table replaces the first
  task automatic idle_between_stripes(int s);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_ROWS, 32'(rows_of[s + 1]));
    reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 0)}, 1'b1);
    wait (stripe_output_done[s]);
    wait_idle($sformatf("after stripe %0d", s));
    write_tables(0);
    check_tables(0);
    write_tables(2);
    check_tables(2);
    reg_write(ADDR_CTRL, {31'b0, enabled_of[s + 1]});
    stripes_released = s + 2;
  endtask

  // Check that a skipped stripe leaves the block idle, then program the next one
  task automatic idle_in_skipped_stripe(int s);
    if (s > 0) wait (stripe_output_done[s - 1]);
    wait_idle($sformatf("in skipped stripe %0d", s));
    program_stripe(s + 1);
    stripes_released = release_limit(s + 1);
  endtask

  // Pulse rst_n for exactly four periods, rising mid-cycle
  task automatic pulse_rst_n();
    @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b0;
    pulse_active = 1'b1;
    $display("tnr_tb: rst_n low at cycle %0d", cycle);
    #(4.0 * clk_period);
    rst_n = 1'b1;
    $display("tnr_tb: rst_n high at cycle %0d", cycle);
  endtask

  // Send a table write and pulse rst_n once the port has taken it
  task automatic table_write_across_rst_n(logic [27:0] entry, output bit err);
    logic [31:0] rdata;
    fork
      reg_access(1'b1, ADDR_NT_DATA, {4'b0, entry}, rdata, err);
      begin
        wait (reg_req === 1'b1);
        @(posedge cfg_clk);
        pulse_rst_n();
      end
    join
    $display("tnr_tb: table write across rst_n acknowledged with reg_err %0d", err);
  endtask

  // rst_n alone in mid-traffic, with a table write in flight that the enable refuses anyway
  task automatic reset_clk_domain();
    bit err;
    wait (cur_stripe == 0 && cur_row >= rows_of[0] - 2 && cur_column >= 100);
    table_write_across_rst_n(table_entry(0, 63), err);
    if (!err) fail("table write across rst_n in mid-traffic completed without reg_err");
    reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, 32'(rows_of[1]));
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, {31'b0, enabled_of[1]});
  endtask

  // rst_n alone while idle, meeting a table write that would be granted
  task automatic reset_idle_table_write();
    bit err;
    reg_write(ADDR_NT_INDEX, 32'd5);
    table_write_across_rst_n(table_entry(0, 5), err);
    repeat (20) @(posedge cfg_clk);

    // Repeat the write, because the one that met the reset may or may not have landed
    write_table_entry(5, table_entry(loaded_table, 5), 1'b0);
  endtask

  // rst_n alone after a short reference stripe, whose following mark the block has taken early
  task automatic reset_after_short_reference();
    wait (stripe_output_done[0]);
    if (!early_ref_mark[1])
      fail("the reference mark after the short stripe was not taken, so rst_n has no mark to clear");

    // Release stripe 1 only once rst_n is low, so that its cur_tuser comes at E3
    fork
      pulse_rst_n();
      begin
        wait (!rst_n);
        stripes_released = stripe_count;
      end
    join
  endtask

  // Send the first stripe with its cur_tuser inside the power-up reset
  task automatic start_inside_reset();
    wait (clk_judge);
    stripes_released = stripe_count;
    cur_in_reset = 1'b1;
    wait (stripe_started[0] && cur_column >= 40);
  endtask

  // Load and read back the tables while the stripes after the lost one are skipped
  task automatic load_while_skipping(int s);
    if (s == 1) write_tables(1);
    if (s == 2) check_tables(1);
    if (s == 3) wait_idle($sformatf("in skipped stripe %0d", s));
  endtask

  // Sum the underrun blocks that UNDERRUNS must count. A stripe abandoned by rst_n or running
  // across cfg_rst_n may or may not be counted, so the case must give it none.
  task automatic check_underrun_count(logic [31:0] seen);
    longint expected;
    expected = 0;
    for (int s = 0; s < stripe_count; s++) begin
      if (!enabled_of[s]) continue;
      if (stripe_abandoned[s] || (cfg_reset_cycle >= 0 && stripe_start_cycle[s] < cfg_reset_cycle)) begin
        if (underrun_mem[case_stripe_of[s]] != 0)
          fail($sformatf("stripe %0d has underruns that UNDERRUNS may or may not count", s));
      end else begin
        expected += underrun_mem[case_stripe_of[s]];
      end
    end
    $display("tnr_tb: UNDERRUNS reads %0d, the model gives %0d", seen, expected);
    if (longint'(seen) != expected) fail($sformatf("UNDERRUNS reads %0d, expected %0d", seen, expected));
  endtask

  // cfg_rst_n alone in mid-traffic, with the first access at the first legal edge
  task automatic reset_cfg_domain();
    wait (cur_stripe == 0 && cur_row >= rows_of[0] - 4);
    @(posedge cfg_clk);
    #(cfg_period / 2.0);
    cfg_rst_n = 1'b0;
    $display("tnr_tb: cfg_rst_n low at cycle %0d", cycle);
    #(4.0 * cfg_period);
    cfg_rst_n = 1'b1;
    cfg_reset_cycle = cycle;
    $display("tnr_tb: cfg_rst_n high at cycle %0d", cycle);

    // Wait for E1 so that the master drives the request at E2 and the port takes it at E3
    @(posedge cfg_clk);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
    reg_expect(ADDR_UNDERRUNS, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
    snap_expected = 0;
  endtask

  // Main sequence
  initial begin : main
    int count;
    logic [31:0] data;

    load_case();
    cycle_limit = longint'(cur_count) * PACE * (cur_gaps ? 6 : 3) + 300000;

    // Hold both resets, release cfg_rst_n first and rst_n mid-cycle
    repeat (10) @(posedge cfg_clk);
    #(cfg_period / 4.0);
    cfg_rst_n = 1'b1;
    if (test_name == "powerup") start_inside_reset();
    repeat (3) @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b1;
    $display("tnr_tb: resets released at cycle %0d", cycle);
    repeat (2) @(posedge cfg_clk);

    // Defaults and the noise tables
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
    if (test_name == "regs") check_register_map();
    if (test_name == "powerup") begin
      program_stripe(1);
    end else begin
      write_tables(1);
      if (readback_tables) check_tables(1);
      wait_idle("before the first stripe");
      program_stripe(0);
    end

    // First stripe
    read_snap_count(count);
    snap_expected = count;
    if (test_name == "refshort") stripes_released = 1;
    else if (test_name != "powerup") stripes_released = idle_between ? 1 : release_limit(0);
    $display("tnr_tb: registers programmed at cycle %0d", cycle);

    for (int s = 0; s < stripe_count; s++) begin
      if (lost_of[s]) continue;
      wait_snapshot(s);
      if (test_name == "powerup") load_while_skipping(s);

      // Try the table while a stripe is in progress
      if (test_name == "regs" && s == 0) begin
        reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 1)}, 1'b1);
        reg_read(ADDR_NT_DATA, data, 1'b1);
      end

      // Disable during the last stripe, which must still finish, and try the table again
      if (test_name == "regs" && s == stripe_count - 1) begin
        reg_write(ADDR_CTRL, 32'h0);
        reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 2)}, 1'b1);
      end

      if (s + 1 < stripe_count) begin
        if (idle_between) idle_between_stripes(s);
        else if (!enabled_of[s] && !back_to_back) idle_in_skipped_stripe(s);
        else program_stripe(s + 1);
      end
      if (s == 0 && test_name == "rstclk") reset_clk_domain();
      if (s == 0 && test_name == "rstcfg") reset_cfg_domain();
      if (s == 0 && test_name == "refshort") reset_after_short_reference();
    end

    // Drain
    wait (cur_stripe >= stripe_count && ref_stripe >= stripe_count && mv_stripe >= stripe_count &&
          out_stripe >= stripe_count);
    $display("tnr_tb: all streams complete at cycle %0d", cycle);
    reg_write(ADDR_CTRL, 32'h0);
    repeat (2000) @(posedge clk);
    wait_idle("after the last stripe");
    if (test_name == "rstclk") reset_idle_table_write();

    // Underrun count
    reg_read(ADDR_UNDERRUNS, data);
    check_underrun_count(data);
    if (readback_tables) check_tables(loaded_table);

    // Summary and figures
    $display("tnr_tb: %0d output samples checked, %0d mismatches, %0d latency errors",
             out_checked, out_mismatches, latency_errors);
    if (out_checked == 0) fail("no output sample was checked");
    if (latency_known) $display("tnr_tb: latency %0d cycles", latency);
    if (test_name == "workload") begin
      longint span;
      span = stripe_last_cycle[stripe_count - 1] - stripe_start_cycle[0];
      if (span > 0) $display("FIGURE samples_per_kcycle %0d", longint'(cur_count - 1) * 1000 / span);
      if (latency_known) begin
        $display("FIGURE latency_rows %0.2f", real'(latency) / ROW_CYCLES + LEAD_ROWS);
        $display("FIGURE latency_cycles %0d", latency);
      end
      $display("FIGURE power_from_ns %0d", longint'(stripe_start_ns[stripe_count > 1 ? 1 : 0]));
      $display("FIGURE power_to_ns %0d", longint'(stripe_last_ns[stripe_count - 1]));
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // ------------------------------------------------------------------------------------------------
  // Reference slot release
  // ------------------------------------------------------------------------------------------------

  // Block row y frees the slots of stripe rows 0 to y - 1, and the last block row those of the whole
  // stripe. A beat held off only by its slot must be taken exactly SLOT_RELEASE_EDGES edges after
  // the edge that takes the last beat of current row y + 7. An rst_n pulse restarts the block's row
  // count, which the model does not follow, so the check ends at the first pulse after power-up.
  localparam int SLOT_RELEASE_EDGES = 2101;
  localparam int SLOT_ROWS = 20;
  localparam int SLOT_STALL_EDGES = 32;
  localparam int REF_QUEUE_WORDS = 4;

  bit slot_rst_high = 1'b0;
  bit slot_timing = 1'b1;
  int slot_free = 0;
  int slot_stripe = 0;
  int slot_y = 0;
  int slot_stall = 0;
  int slot_stall_row = -1;
  int slot_checked = 0;

  // Runs whose reference must wait for a slot before any rst_n pulse
  function automatic bit slot_wait_run(string name);
    return name == "workload" || name == "heights";
  endfunction

  function automatic int slot_row_base(int s);
    int base;
    base = 0;
    for (int t = 0; t < s; t++) if (enabled_of[t]) base += rows_of[t];
    return base;
  endfunction

  // Sample at the falling edge, where the port holds what the next rising edge takes
  always @(negedge clk) begin
    int row;
    int free_before;
    longint last_beat;
    bit released;

    if (clk_judge && rst_n) slot_rst_high = 1'b1;
    if (slot_timing && slot_rst_high && !rst_n) begin
      slot_timing = 1'b0;
      $display("tnr_tb: the slot release check ends at the rst_n pulse at cycle %0d", cycle);
    end

    if (slot_timing && clk_judge && !finished) begin
      // Step the model of the freed rows up to the coming edge
      free_before = slot_free;
      released = 1'b0;
      while (slot_stripe < stripe_count) begin
        if (!enabled_of[slot_stripe]) begin
          slot_stripe++;
          continue;
        end
        last_beat = cur_time[time_base[slot_stripe] + (slot_y + 7) * ROW_SAMPLES + ROW_SAMPLES - 1];
        if (last_beat < 0 || last_beat + SLOT_RELEASE_EDGES > cycle) break;
        if (last_beat + SLOT_RELEASE_EDGES == cycle) released = 1'b1;
        slot_free = slot_row_base(slot_stripe) + ((slot_y == rows_of[slot_stripe] - 8) ? rows_of[slot_stripe] : slot_y);
        slot_y += 4;
        if (slot_y > rows_of[slot_stripe] - 8) begin
          slot_y = 0;
          slot_stripe++;
        end
      end

      // Find the reference row that holds the port, if the queue holds only its words
      row = -1;
      if (ref_tvalid && ref_stripe < stripe_count && ref_beat >= REF_QUEUE_WORDS)
        row = slot_row_base(ref_stripe) + ref_row;

      // Judge a long wait at the edge that frees its row, and any edge that ends one
      if (slot_stall >= SLOT_STALL_EDGES && slot_stall_row >= 0) begin
        if (released && slot_stall_row - free_before >= SLOT_ROWS && slot_stall_row - slot_free < SLOT_ROWS) begin
          slot_checked++;
          if (ref_tready !== 1'b1)
            fail($sformatf("ref_tready is low %0d edges after the last beat of current row y + 7, which frees reference row %0d",
                           SLOT_RELEASE_EDGES, slot_stall_row));
          else
            $display("tnr_tb: reference row %0d taken at cycle %0d after a wait of %0d cycles for its slot",
                     slot_stall_row, cycle, slot_stall);
        end else if (ref_tready === 1'b1) begin
          fail($sformatf("ref_tready rises after %0d cycles on reference row %0d, which is not freed at this edge",
                         slot_stall, slot_stall_row));
        end
      end

      // Count the cycles that the beat waits
      if (ref_tvalid && ref_tready === 1'b0) begin
        if (row != slot_stall_row) slot_stall = 0;
        slot_stall++;
        slot_stall_row = row;
      end else begin
        slot_stall = 0;
        slot_stall_row = -1;
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // Ready between stripes
  // ------------------------------------------------------------------------------------------------

  // After the last beat or vector of a stripe that the block takes whole, ref_tready and mv_ready stay
  // low up to the next stripe's cur_tuser, whether or not the source offers a beat. Stripes after which
  // a mark may be taken early open no gap, and the check ends at the first rst_n pulse after power-up.
  int ready_ref_seen = 0;
  int ready_mv_seen = 0;
  int ready_ref_next = -1;
  int ready_mv_next = -1;
  int ready_gaps_checked = 0;
  bit ready_ref_failed = 1'b0;
  bit ready_mv_failed = 1'b0;

  // Pause after a late vector that leaves this many, so that the last three come back to back
  function automatic bit late_vector_pause(int left);
    return (left % 2 == 0 && left != 2) || left == 3;
  endfunction

  // Hold the first vector of each stripe of regs until its cur_tuser, so that mv_valid is low between
  // stripes
  function automatic bit mv_mark_waits(int t);
    return test_name == "regs" && !(stripe_started[t] && stripe_start_cycle[t] < cycle);
  endfunction

  // Take the last three late vectors of a stripe at consecutive edges, since the block discards late
  // vectors at the full rate
  int late_run_block = -1;
  longint late_run_edge = -1;

  always @(negedge clk) begin
    if (mv_late_pairs && clk_judge && !finished && mv_valid && mv_stripe < stripe_count &&
        mv_block >= mv_in_time_of[mv_stripe] && mv_total_of[mv_stripe] - mv_block <= 2) begin
      if (mv_block == late_run_block + 1 && cycle == late_run_edge + 1 && mv_ready !== 1'b1)
        fail($sformatf("mv_ready is low for late vector %0d of stripe %0d, offered right after the one before",
                       mv_block, mv_stripe));
    end
    if (mv_valid && mv_ready === 1'b1) begin
      late_run_block = mv_block;
      late_run_edge = cycle;
    end
  end

  function automatic bit gap_open(int next);
    return next >= 0 && next < stripe_count && !(stripe_started[next] && stripe_start_cycle[next] < cycle);
  endfunction

  bit ready_rst_high = 1'b0;
  bit ready_timing = 1'b1;

  always @(negedge clk) begin
    if (clk_judge && rst_n) ready_rst_high = 1'b1;
    if (ready_rst_high && !rst_n) ready_timing = 1'b0;
    if (!ready_timing) begin
      ready_ref_next = -1;
      ready_mv_next = -1;
    end

    // Open a gap when a stream moves past a stripe that it sent whole
    if (ready_timing && clk_judge && !finished && ref_stripe != ready_ref_seen) begin
      ready_ref_next = (ref_stripe < stripe_count && !ref_mark_may_be_early(ref_stripe)) ? ref_stripe : -1;
      ready_ref_failed = 1'b0;
      if (gap_open(ready_ref_next)) ready_gaps_checked++;
    end
    if (ready_timing && clk_judge && !finished && mv_stripe != ready_mv_seen) begin
      ready_mv_next = (mv_stripe < stripe_count && !mv_mark_may_be_early(mv_stripe)) ? mv_stripe : -1;
      ready_mv_failed = 1'b0;
      if (gap_open(ready_mv_next)) ready_gaps_checked++;
    end
    ready_ref_seen = ref_stripe;
    ready_mv_seen = mv_stripe;

    // Judge every edge of an open gap, up to the one that takes the next cur_tuser
    if (gap_open(ready_ref_next) && ref_tready !== 1'b0 && !ready_ref_failed) begin
      ready_ref_failed = 1'b1;
      fail($sformatf("ref_tready is high between stripes, before the cur_tuser of stripe %0d", ready_ref_next));
    end
    if (gap_open(ready_mv_next) && mv_ready !== 1'b0 && !ready_mv_failed) begin
      ready_mv_failed = 1'b1;
      fail($sformatf("mv_ready is high between stripes, before the cur_tuser of stripe %0d", ready_mv_next));
    end
  end

  task automatic slot_timing_summary();
    $display("tnr_tb: %0d reference slot releases checked, ready low checked in %0d gaps between stripes",
             slot_checked, ready_gaps_checked);
    if (slot_wait_run(test_name) && slot_checked == 0)
      fail("no reference beat waited for its slot, so the slot release was not checked");
  endtask

endmodule
