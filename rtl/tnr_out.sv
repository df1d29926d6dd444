// Output stream

module tnr_out #(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          event_valid,
  input  logic          event_col_first,
  input  logic          event_col_last_out,
  input  logic          event_col_after_out,
  input  logic          event_col_out,
  input  logic          event_col_last,
  input  logic          event_row_eleven,
  input  logic          event_row_late,
  input  logic          event_row_last,
  input  logic [12:0]   stripe_rows,
  input  logic          stripe_band,
  input  logic [3:0]    stripe_number,

  output logic          read_req,
  output logic [2:0]    read_row,
  output logic [4:0]    read_word,
  input  logic          read_ack,
  input  logic          read_valid,
  input  logic [122:0]  read_data,

  output logic          out_tvalid,
  output logic [9:0]    out_tdata,
  output logic          out_tlast,
  output logic [4:0]    out_tuser,
  output logic          out_underrun,

  output logic          band_left,
  output logic          active
);

  localparam int LAST_COL  = 271;
  localparam int TAIL_ROWS = 12;
  localparam int PACE      = 4 / LANES;

  // Timer for the rows after the stripe's last input
  logic             tail_q;
  logic [1:0]       pace_q;
  logic             tick_q;
  logic [3:0]       tail_row_q;
  logic [8:0]       tail_col_q;

  // Output stripe and position
  logic             band_q;
  logic [12:0]      rows_left_q;
  logic             first_row_q;
  logic [12:0]      fetch_row_q;
  logic [1:0]       out_row_q;
  logic             out_band_q;
  logic [3:0]       number_q;
  logic [3:0]       pos_q;
  logic [4:0]       word_q;
  logic [122:0]     current_q;
  logic [122:0]     next_q;
  logic             next_clk;
  logic             current_clk;

  logic             real_event;
  logic             step;
  logic             col_first;
  logic             col_last_out;
  logic             col_after_out;
  logic             col_out;
  logic             begin_stripe;
  logic             last_input;
  logic             emit;
  logic             row_end;
  logic             prefetch_row;
  logic             prefetch_word;
  logic [3:0]       position;
  logic [4:0]       word;
  logic             new_word;
  logic [122:0]     source;
  logic [15:0][9:0] source_sample;
  logic [3:0]       source_flag;

  // Take input events of this stripe, or timer ticks after its last input
  assign real_event   = event_valid && !tail_q;
  assign step         = real_event || tick_q;
  assign col_first     = tick_q ? (tail_col_q == 9'd0) : event_col_first;
  assign col_last_out  = tick_q ? (tail_col_q == 9'd255) : event_col_last_out;
  assign col_after_out = tick_q ? (tail_col_q == 9'd256) : event_col_after_out;
  assign col_out       = tick_q ? !tail_col_q[8] : event_col_out;
  assign begin_stripe  = real_event && !active && event_row_eleven && event_col_after_out;
  assign last_input    = real_event && active && event_row_last && event_col_last;
  assign emit          = step && active && (tick_q || event_row_late) && col_out;
  assign row_end       = emit && col_last_out;

  // Run the timer at the rated pace from the stripe's last input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q     <= 1'b0;
      pace_q     <= '0;
      tick_q     <= 1'b0;
      tail_row_q <= '0;
      tail_col_q <= '0;
    end else begin
      if (last_input) begin
        tail_q     <= 1'b1;
        pace_q     <= '0;
        tail_row_q <= '0;
        tail_col_q <= '0;
      end else if (tail_q) begin
        tick_q <= (pace_q == 2'd0);
        pace_q <= (pace_q == 2'd0) ? 2'(PACE - 1) : pace_q - 2'd1;
        if (tick_q) begin
          if (tail_col_q == 9'(LAST_COL)) begin
            tail_col_q <= '0;
            tail_row_q <= tail_row_q + 4'd1;
          end else begin
            tail_col_q <= tail_col_q + 9'd1;
          end
        end
        if (row_end && rows_left_q == 13'd1) begin
          tail_q <= 1'b0;
          tick_q <= 1'b0;
        end
      end
    end
  end

  // Count the stripe's output rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (begin_stripe) begin
      active <= 1'b1;
    end else if (row_end && rows_left_q == 13'd1) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_stripe) begin
      band_q      <= stripe_band;
      out_band_q  <= stripe_band;
      number_q    <= stripe_number;
      rows_left_q <= stripe_rows;
      first_row_q <= 1'b1;
      out_row_q   <= '0;
    end else if (row_end) begin
      rows_left_q <= rows_left_q - 13'd1;
      first_row_q <= 1'b0;
      out_row_q   <= out_row_q + 2'd1;
      if (out_row_q == 2'd3) begin
        out_band_q <= !out_band_q;
      end
    end
  end

  // Track the sample within its word
  assign position = col_first ? 4'd0 : pos_q;
  assign word     = col_first ? 5'd0 : word_q;
  assign new_word = (position == 4'd0);

  always_ff @(posedge clk) begin
    if (emit) begin
      pos_q  <= (position == 4'd11) ? 4'd0 : position + 4'd1;
      word_q <= (position == 4'd11) ? word + 5'd1 : word;
    end
  end

  // Fetch a row's first word 16 samples ahead, and each next word at the start of the one before
  assign prefetch_row  = begin_stripe
                      || (step && active && col_after_out && (tick_q ? (tail_row_q < 4'(TAIL_ROWS - 1)) : event_row_late));
  assign prefetch_word = emit && new_word && (word < 5'd21);

  always_ff @(posedge clk) begin
    if (begin_stripe) begin
      fetch_row_q <= 13'd1;
    end else if (prefetch_row) begin
      fetch_row_q <= fetch_row_q + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
    end else if (prefetch_row || prefetch_word) begin
      read_req <= 1'b1;
    end else if (read_ack) begin
      read_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_stripe) begin
      read_row  <= {stripe_band, 2'd0};
      read_word <= 5'd0;
    end else if (prefetch_row) begin
      read_row  <= {band_q ^ fetch_row_q[2], fetch_row_q[1:0]};
      read_word <= 5'd0;
    end else if (prefetch_word) begin
      read_row  <= {out_band_q, out_row_q};
      read_word <= word + 5'd1;
    end
  end

  tnr_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (read_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_q <= read_data;
  end

  // Drive the sample from its word, taking the prefetched one at a word start
  assign source = new_word ? next_q : current_q;

  for (genvar k = 0; k < 16; k++) begin : g_sample
    assign source_sample[k] = (k < 12) ? source[10*(k%12) +: 10] : 10'd0;
  end

  assign source_flag = {1'b0, source[122:120]};

  tnr_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((emit && new_word) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= next_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tvalid   <= 1'b0;
      out_tlast    <= 1'b0;
      out_tuser    <= '0;
      out_underrun <= 1'b0;
      band_left    <= 1'b0;
    end else begin
      out_tvalid   <= emit;
      out_tlast    <= emit && col_last_out;
      out_tuser    <= {emit ? number_q : 4'd0, emit && col_first && first_row_q};
      out_underrun <= emit && source_flag[position[3:2]];
      band_left    <= row_end && (rows_left_q == 13'd9);
    end
    out_tdata <= source_sample[position];
  end

endmodule
