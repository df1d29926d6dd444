// Stripe and block sequencer

module tnr_sequencer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  output logic                snap_req,
  input  logic                snap_valid,
  input  logic                snap_enable,
  input  logic [12:0]         snap_rows,

  output logic                idle,
  output logic                busy,
  output logic                underrun_inc,

  input  logic                nt_req,
  input  logic                nt_we,
  input  logic [5:0]          nt_index,
  input  logic [27:0]         nt_wdata,
  output logic                nt_done,
  output logic                nt_err,
  output logic [27:0]         nt_rdata,

  output logic                pipe_nt_we,
  output logic                pipe_nt_re,
  output logic [5:0]          pipe_nt_index,
  output logic [27:0]         pipe_nt_wdata,
  input  logic [27:0]         pipe_nt_rdata,
  input  logic                pipe_nt_rvalid,

  input  logic                cur_stripe_start,
  input  logic [3:0]          cur_start_slot,
  input  logic [3:0]          cur_start_number,
  input  logic                cur_active,
  input  logic                cur_pending,
  input  logic [12:0]         cur_rows_done,
  output logic                grant_valid,
  output logic                grant_enable,
  output logic [12:0]         grant_rows,

  output logic [1:0]          granted,
  output logic [1:0]          table_enable,
  output logic [1:0][12:0]    table_rows,
  output logic [1:0][16:0]    table_blocks,
  output logic [1:0][13:0]    table_row_base,
  output logic [1:0][4:0]     table_slot_base,
  output logic [1:0][3:0]     table_number,
  output logic [12:0]         out_rows,
  output logic                out_band,
  output logic [3:0]          out_number,

  input  logic [1:0]          ref_stripe,
  input  logic [1:0][12:0]    rows_arrived,
  output logic [13:0]         free_row,

  output logic [1:0]          block_stripe,
  output logic                block_idle,
  output logic [16:0]         block_next,
  output logic                block_prep,
  output logic                lookup_valid,
  output logic [1:0]          lookup_stripe,
  output logic [16:0]         lookup_block,
  input  logic                found,
  input  logic signed [4:0]   found_mx,
  input  logic signed [3:0]   found_my,

  output logic                fetch_valid,
  output logic [3:0]          fetch_cur_slot,
  output logic [4:0]          fetch_word,
  output logic [1:0]          fetch_offset,
  output logic                fetch_top,
  output logic [3:0]          fetch_room,
  output logic [4:0]          fetch_ref_slot,
  output logic [5:0]          fetch_x_sixth,
  output logic [2:0]          fetch_x_rest,
  output logic signed [4:0]   fetch_mx,
  output logic signed [3:0]   fetch_my,
  output logic [2:0]          fetch_i,

  output logic                in_valid,
  output logic                in_first,
  output logic                in_last,
  output logic                in_ref_missing,
  output logic [6:0]          in_bx,
  output logic                in_top,
  output logic                in_bottom,
  output logic [7:0]          in_tag,

  input  logic                out_active,
  input  logic                drain_busy
);

  // Cycles from a beat to its segments at the block pipe
  localparam int FETCH_LATENCY = 7;
  localparam int BLOCK_CYCLES  = 64 / LANES;
  localparam int BEAT_CYCLES   = 8 / LANES;
  localparam int BLOCKS        = 65;
  // Prepare a block just after the last beat of the one before, three cycles ahead of its first beat
  localparam int PREP_CYCLE    = BEAT_CYCLES + 1;
  localparam int FIRST_BEAT    = PREP_CYCLE + 3;
  localparam int ROW_CYCLES    = (BLOCKS - 1) * BLOCK_CYCLES + FIRST_BEAT + 7 * BEAT_CYCLES + 1;

  // Snapshot and stripe table
  logic               snap_pending_q;
  logic [3:0]         start_slot_q;
  logic [3:0]         start_number_q;
  logic [1:0]         cur_stripe_q;
  logic [13:0]        next_row_base_q;
  logic [4:0]         next_slot_base_q;
  logic               next_band_q;
  logic [1:0]         table_band;
  logic [1:0][3:0]    table_cur_slot;
  logic [10:0]        snap_block_rows;

  logic [1:0]         advance_q;
  logic [12:0]        advance_rows_q;
  logic [2:0]         advance_mod5_q;
  logic [3:0]         rows_digit_sum;
  logic [5:0]         rows_sum;
  logic [2:0]         rows_fifth;
  logic [2:0]         rows_mod5;
  logic [5:0]         slot_advance;
  logic [4:0]         slot_advanced;

  // Block engine
  logic [1:0]         new_stripe;
  logic               row_busy_q;
  logic [11:0]        cycle_q;
  logic [12:0]        y_q;
  logic [12:0]        rows_q;
  logic [13:0]        row_base_q;
  logic [3:0]         cur_slot_q;
  logic [4:0]         ref_slot_q;
  logic               band_q;
  logic               last_row;
  logic [12:0]        y_next;
  logic [12:0]        room_next;
  logic [3:0]         room_q;
  logic               rows_ready;
  logic               row_start;
  logic               row_finish;

  logic [11:0]        beat_cycle;
  logic               prep;
  logic               beat;
  logic [6:0]         beat_block;
  logic [2:0]         beat_index;
  logic [4:0]         word_q;
  logic [1:0]         offset_q;
  logic [5:0]         sixth_q;
  logic [2:0]         rest_q;

  logic               hit_q;
  logic signed [4:0]  hit_mx_q;
  logic signed [3:0]  hit_my_q;
  logic               check_q;
  logic               missing_q;
  logic signed [4:0]  block_mx_q;
  logic signed [3:0]  block_my_q;
  logic [12:0]        arrived;
  logic [1:0]         ref_ahead;
  logic signed [14:0] need_row;
  logic signed [14:0] need_row_q;
  logic [12:0]        arrived_q;
  logic               need_missing;

  logic [3:0]         fetch_cur_slot_next;
  logic [FETCH_LATENCY-1:0] side_valid_q;
  logic [FETCH_LATENCY-1:0][12:0] side_q;
  logic [12:0]        side_now;

  logic               free_wait_q;
  logic [3:0]         free_count_q;
  logic [13:0]        free_value_q;

  logic               nt_busy_q;

  // Take a snapshot at every stripe start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req       <= 1'b0;
      snap_pending_q <= 1'b0;
      cur_stripe_q   <= '0;
    end else begin
      snap_req <= cur_stripe_start;
      if (cur_stripe_start) begin
        snap_pending_q <= 1'b1;
        cur_stripe_q   <= granted + 2'd1;
      end else if (snap_valid) begin
        snap_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_stripe_start) begin
      start_slot_q   <= cur_start_slot;
      start_number_q <= cur_start_number;
    end
  end

  // Advance the reference slot base by rows mod 20, two cycles after the grant. Since 16 = 1 mod 5,
  // (rows / 4) mod 5 is the sum of the hex digits of rows / 4, mod 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= '0;
    end else begin
      advance_q <= {advance_q[0], snap_valid && snap_pending_q && snap_enable};
    end
    if (snap_valid && snap_pending_q) begin
      advance_rows_q <= snap_rows;
    end
    advance_mod5_q <= rows_mod5;
  end

  assign rows_digit_sum = 4'(advance_rows_q[12:10]);
  assign rows_sum       = {2'b00, advance_rows_q[5:2]} + {2'b00, advance_rows_q[9:6]} + {2'b00, rows_digit_sum};
  assign rows_fifth     = 3'(({4'd0, rows_sum} * 10'd13) >> 6);
  assign rows_mod5      = 3'(rows_sum - {rows_fifth, 2'b00} - {3'b000, rows_fifth});
  assign slot_advance   = {1'b0, next_slot_base_q} + {1'b0, advance_mod5_q, 2'b00};
  assign slot_advanced  = (slot_advance >= 6'd20) ? 5'(slot_advance - 6'd20) : slot_advance[4:0];

  // Grant the stripe and fill its table entry, with 65 blocks for each block row
  assign snap_block_rows = snap_rows[12:2] - 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted          <= '0;
      grant_valid      <= 1'b0;
      next_row_base_q  <= '0;
      next_slot_base_q <= '0;
      next_band_q      <= 1'b0;
      table_enable     <= '0;
    end else begin
      grant_valid <= snap_valid && snap_pending_q;
      if (snap_valid && snap_pending_q) begin
        granted                          <= granted + 2'd1;
        table_enable[cur_stripe_q[0]]    <= snap_enable;
        if (snap_enable) begin
          next_row_base_q <= next_row_base_q + {1'b0, snap_rows};
          next_band_q     <= next_band_q ^ snap_rows[2];
        end
      end
      if (advance_q[1]) begin
        next_slot_base_q <= slot_advanced;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_valid && snap_pending_q) begin
      grant_enable                    <= snap_enable;
      grant_rows                      <= snap_rows;
      table_rows[cur_stripe_q[0]]      <= snap_rows;
      table_blocks[cur_stripe_q[0]]    <= {snap_block_rows, 6'd0} + {6'd0, snap_block_rows};
      table_row_base[cur_stripe_q[0]]  <= next_row_base_q;
      table_slot_base[cur_stripe_q[0]] <= next_slot_base_q;
      table_band[cur_stripe_q[0]]      <= next_band_q;
      table_cur_slot[cur_stripe_q[0]]  <= start_slot_q;
      table_number[cur_stripe_q[0]]    <= start_number_q;
    end
  end

  assign out_rows = table_rows[cur_stripe_q[0]];
  assign out_band = table_band[cur_stripe_q[0]];
  assign out_number = table_number[cur_stripe_q[0]];

  // Move the block engine to the next granted stripe, skipping disabled ones
  assign new_stripe = block_stripe + 2'd1;
  assign rows_ready = (cur_stripe_q != block_stripe) || (cur_rows_done >= y_q + 13'd8);
  assign row_start  = !block_idle && !row_busy_q && rows_ready;
  assign row_finish = row_busy_q && (cycle_q == 12'(ROW_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_stripe <= '0;
      block_idle   <= 1'b1;
      row_busy_q   <= 1'b0;
      cycle_q      <= '0;
      block_next   <= '0;
    end else begin
      if (block_idle && (granted != block_stripe)) begin
        block_stripe <= new_stripe;
        block_idle   <= !table_enable[new_stripe[0]];
        block_next   <= '0;
      end else if (row_finish && last_row) begin
        block_idle <= 1'b1;
      end

      if (row_start) begin
        row_busy_q <= 1'b1;
        cycle_q    <= '0;
      end else if (row_finish) begin
        row_busy_q <= 1'b0;
      end else if (row_busy_q) begin
        cycle_q <= cycle_q + 12'd1;
      end

      if (prep) begin
        block_next <= block_next + 17'd1;
      end
    end
  end

  // Load the stripe's bases, then step them a block row at a time. The room is the count of rows below
  // the block row's top, up to 15, which is all that the reference clamp needs.
  assign y_next    = y_q + 13'd4;
  assign room_next = rows_q - y_next - 13'd1;

  always_ff @(posedge clk) begin
    if (block_idle && (granted != block_stripe)) begin
      y_q        <= '0;
      last_row   <= 1'b0;
      room_q     <= 4'd15;
      rows_q     <= table_rows[new_stripe[0]];
      row_base_q <= table_row_base[new_stripe[0]];
      cur_slot_q <= table_cur_slot[new_stripe[0]];
      ref_slot_q <= table_slot_base[new_stripe[0]];
      band_q     <= table_band[new_stripe[0]];
    end else if (row_finish) begin
      y_q        <= y_next;
      last_row   <= (y_next == rows_q - 13'd8);
      room_q     <= (room_next > 13'd15) ? 4'd15 : room_next[3:0];
      cur_slot_q <= (cur_slot_q >= 4'd8) ? cur_slot_q - 4'd8 : cur_slot_q + 4'd4;
      ref_slot_q <= (ref_slot_q >= 5'd16) ? ref_slot_q - 5'd16 : ref_slot_q + 5'd4;
      band_q     <= !band_q;
    end
  end

  // Time the block preparation and the beats within the block row
  assign beat_cycle = cycle_q - 12'(FIRST_BEAT);
  assign block_prep = prep;
  assign prep       = row_busy_q && (cycle_q[4:0] == 5'(PREP_CYCLE)) && (cycle_q[11:5] < 7'(BLOCKS));
  assign beat       = row_busy_q && (cycle_q >= 12'(FIRST_BEAT)) && (beat_cycle[1:0] == 2'd0);
  assign beat_block = beat_cycle[11:5];
  assign beat_index = beat_cycle[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      check_q      <= 1'b0;
    end else begin
      lookup_valid <= prep;
      check_q      <= lookup_valid;
    end
    lookup_stripe <= block_stripe;
    lookup_block  <= block_next;
    hit_q         <= found;
    hit_mx_q      <= found ? found_mx : 5'sd0;
    hit_my_q      <= found ? found_my : 4'sd0;
  end

  // Flag a block whose vector or last reference row is missing
  assign ref_ahead    = ref_stripe - block_stripe;
  assign arrived      = (ref_ahead == 2'd0 || ref_ahead == 2'd1) ? rows_arrived[block_stripe[0]] : 13'd0;
  assign need_row     = $signed({2'b00, y_q}) + found_my + 15'sd7;
  assign need_missing = ($signed({2'b00, rows_q}) <= need_row_q) ? (rows_q > arrived_q) : ($signed({2'b00, arrived_q}) <= need_row_q);

  always_ff @(posedge clk) begin
    arrived_q  <= arrived;
    need_row_q <= need_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_inc <= 1'b0;
    end else begin
      underrun_inc <= check_q && (!hit_q || need_missing);
    end
    if (check_q) begin
      missing_q  <= !hit_q || need_missing;
      block_mx_q <= hit_mx_q;
      block_my_q <= hit_my_q;
    end
  end

  // Step the block column as twelfths for the current window and sixths for the reference window
  always_ff @(posedge clk) begin
    if (row_start) begin
      word_q   <= '0;
      offset_q <= 2'd1;
      sixth_q  <= '0;
      rest_q   <= 3'd4;
    end else if (beat && beat_index == 3'd7) begin
      if (offset_q == 2'd2) begin
        offset_q <= '0;
        word_q   <= word_q + 5'd1;
      end else begin
        offset_q <= offset_q + 2'd1;
      end
      if (rest_q >= 3'd2) begin
        rest_q  <= rest_q - 3'd2;
        sixth_q <= sixth_q + 6'd1;
      end else begin
        rest_q <= rest_q + 3'd4;
      end
    end
  end

  // Issue one row segment a beat to both windows
  assign fetch_cur_slot_next = cur_slot_q + {1'b0, beat_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= beat;
    end
    fetch_cur_slot <= (fetch_cur_slot_next >= 4'd12) ? fetch_cur_slot_next - 4'd12 : fetch_cur_slot_next;
    fetch_word     <= word_q;
    fetch_offset   <= offset_q;
    fetch_top      <= (y_q == 13'd0);
    fetch_room     <= room_q;
    fetch_ref_slot <= ref_slot_q;
    fetch_x_sixth  <= sixth_q;
    fetch_x_rest   <= rest_q;
    fetch_mx       <= block_mx_q;
    fetch_my       <= block_my_q;
    fetch_i        <= beat_index;
  end

  // Carry the block's sideband alongside the fetch
  assign side_now = {beat_index == 3'd0, beat_index == 3'd7, missing_q, beat_block, y_q == 13'd0, last_row, band_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid_q <= '0;
    end else begin
      side_valid_q <= {side_valid_q[FETCH_LATENCY-2:0], beat};
    end
    side_q <= {side_q[FETCH_LATENCY-2:0], side_now};
  end

  assign in_valid       = side_valid_q[FETCH_LATENCY-1];
  assign in_first       = side_q[FETCH_LATENCY-1][12];
  assign in_last        = side_q[FETCH_LATENCY-1][11];
  assign in_ref_missing = side_q[FETCH_LATENCY-1][10];
  assign in_bx          = side_q[FETCH_LATENCY-1][9:3];
  assign in_top         = side_q[FETCH_LATENCY-1][2];
  assign in_bottom      = side_q[FETCH_LATENCY-1][1];
  assign in_tag         = {7'd0, side_q[FETCH_LATENCY-1][0]};

  // Free reference rows above the finished block row once its last fetch has read the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_row     <= '0;
      free_wait_q  <= 1'b0;
      free_count_q <= '0;
    end else if (row_finish) begin
      free_wait_q  <= 1'b1;
      free_count_q <= 4'(FETCH_LATENCY + 2);
      free_value_q <= row_base_q + {1'b0, last_row ? rows_q : y_q};
    end else if (free_wait_q) begin
      free_count_q <= free_count_q - 4'd1;
      if (free_count_q == 4'd0) begin
        free_wait_q <= 1'b0;
        free_row    <= free_value_q;
      end
    end
  end

  // Report status, leaving the ENABLE register to the register side
  assign busy = cur_active || cur_pending || snap_pending_q || !block_idle || out_active || drain_busy
             || (granted != block_stripe);
  assign idle = !busy;

  // Serve table accesses only while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nt_busy_q  <= 1'b0;
      nt_done    <= 1'b0;
      nt_err     <= 1'b0;
      pipe_nt_we <= 1'b0;
      pipe_nt_re <= 1'b0;
    end else begin
      nt_done    <= 1'b0;
      pipe_nt_we <= 1'b0;
      pipe_nt_re <= 1'b0;
      if (nt_req && !nt_busy_q) begin
        if (!idle || cur_stripe_start) begin
          nt_done <= 1'b1;
          nt_err  <= 1'b1;
        end else if (nt_we) begin
          pipe_nt_we <= 1'b1;
          nt_done    <= 1'b1;
          nt_err     <= 1'b0;
        end else begin
          pipe_nt_re <= 1'b1;
          nt_busy_q  <= 1'b1;
        end
      end else if (nt_busy_q && pipe_nt_rvalid) begin
        nt_busy_q <= 1'b0;
        nt_done   <= 1'b1;
        nt_err    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nt_req && !nt_busy_q) begin
      pipe_nt_index <= nt_index;
      pipe_nt_wdata <= nt_wdata;
    end
    if (nt_busy_q && pipe_nt_rvalid) begin
      nt_rdata <= pipe_nt_rdata;
    end
  end

endmodule
