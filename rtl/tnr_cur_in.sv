// Current sample input

module tnr_cur_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cur_tvalid,
  input  logic [9:0]   cur_tdata,
  input  logic [4:0]   cur_tuser,

  input  logic         grant_valid,
  input  logic         grant_enable,
  input  logic [12:0]  grant_rows,

  output logic         stripe_start,
  output logic [3:0]   start_number,
  output logic [3:0]   start_slot,
  output logic         active,
  output logic         pending,
  output logic [12:0]  rows_done,

  output logic         event_valid,
  output logic         event_col_first,
  output logic         event_col_last_out,
  output logic         event_col_after_out,
  output logic         event_col_out,
  output logic         event_col_last,
  output logic         event_row_eleven,
  output logic         event_row_late,
  output logic         event_row_last,

  output logic         write_req,
  output logic [3:0]   write_slot,
  output logic [4:0]   write_word,
  output logic [119:0] write_data,
  input  logic         write_ack
);

  localparam int LAST_COL = 271;

  logic        beat_valid_q;
  logic [9:0]  beat_data_q;
  logic [4:0]  beat_user_q;

  logic [12:0] height_q;
  logic [8:0]  col_q;
  logic [3:0]  slot_q;
  logic [3:0]  pos_q;
  logic [4:0]  word_q;
  logic [9:0]  buffer_q [12];

  logic        start;
  logic        take;
  logic        row_end;
  logic        word_end;
  logic        last_sample;
  logic [3:0]  slot_next;

  // Register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= cur_tvalid;
    end
    beat_data_q <= cur_tdata;
    beat_user_q <= cur_tuser;
  end

  // Classify the registered beat
  assign start       = beat_valid_q && beat_user_q[0] && !active;
  assign take        = beat_valid_q && (active || start);
  assign row_end     = take && !start && (col_q == LAST_COL[8:0]);
  assign word_end    = take && (row_end || (pos_q == 4'd11 && !start));
  assign last_sample = row_end && !pending && (rows_done == height_q - 13'd1);
  assign slot_next   = (slot_q == 4'd11) ? 4'd0 : slot_q + 4'd1;

  // Track the stripe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      pending      <= 1'b0;
      rows_done    <= '0;
      slot_q       <= '0;
      start_slot   <= '0;
      height_q     <= '0;
      stripe_start <= 1'b0;
    end else begin
      stripe_start <= start;

      if (start) begin
        active     <= 1'b1;
        pending    <= 1'b1;
        rows_done  <= '0;
        start_slot <= slot_q;
      end else if (row_end) begin
        rows_done <= rows_done + 13'd1;
        slot_q    <= slot_next;
        if (last_sample) begin
          active <= 1'b0;
        end
      end

      // A disabled stripe gives its row slots back
      if (grant_valid && pending) begin
        pending  <= 1'b0;
        height_q <= grant_rows;
        if (!grant_enable) begin
          active <= 1'b0;
          slot_q <= start_slot;
        end
      end
    end
  end

  // Keep the stripe's number
  always_ff @(posedge clk) begin
    if (start) begin
      start_number <= beat_user_q[4:1];
    end
  end

  // Count columns and words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_q  <= '0;
      pos_q  <= '0;
      word_q <= '0;
    end else if (take) begin
      if (start || row_end) begin
        col_q  <= start ? 9'd1 : 9'd0;
        pos_q  <= start ? 4'd1 : 4'd0;
        word_q <= '0;
      end else begin
        col_q <= col_q + 9'd1;
        if (word_end) begin
          pos_q  <= '0;
          word_q <= word_q + 5'd1;
        end else begin
          pos_q <= pos_q + 4'd1;
        end
      end
    end
  end

  // Pack samples into a word
  always_ff @(posedge clk) begin
    if (take) begin
      buffer_q[start ? 4'd0 : pos_q] <= beat_data_q;
    end
  end

  for (genvar k = 0; k < 12; k++) begin : g_pack
    assign write_data[10*k +: 10] = buffer_q[k];
  end

  // Request the word write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req <= 1'b0;
    end else if (word_end) begin
      write_req <= 1'b1;
    end else if (write_ack) begin
      write_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      write_slot <= slot_q;
      write_word <= word_q;
    end
  end

  // Report every sample taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= take;
    end
    event_col_first     <= start || (col_q == 9'd0);
    event_col_last_out  <= !start && (col_q == 9'd255);
    event_col_after_out <= !start && (col_q == 9'd256);
    event_col_out       <= start || !col_q[8];
    event_col_last      <= !start && (col_q == LAST_COL[8:0]);
    event_row_eleven <= !start && (rows_done == 13'd11);
    event_row_late   <= !start && (rows_done >= 13'd12);
    event_row_last   <= !start && !pending && (rows_done == height_q - 13'd1);
  end

endmodule
