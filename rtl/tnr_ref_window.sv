// Reference window

module tnr_ref_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               queue_valid,
  input  logic               queue_free,
  input  logic [59:0]        queue_data,
  input  logic [4:0]         queue_slot,
  input  logic [5:0]         queue_word,
  input  logic               queue_row_end,
  input  logic               queue_parity,
  output logic               queue_pop,

  input  logic               stripe_start,
  input  logic               stripe_parity,
  output logic [1:0][12:0]   rows_arrived,

  input  logic               fetch_valid,
  input  logic               fetch_top,
  input  logic [3:0]         fetch_room,
  input  logic [4:0]         fetch_slot,
  input  logic [5:0]         fetch_x_sixth,
  input  logic [2:0]         fetch_x_rest,
  input  logic signed [4:0]  fetch_mx,
  input  logic signed [3:0]  fetch_my,
  input  logic [2:0]         fetch_i,
  output logic [7:0][9:0]    segment
);

  localparam logic [8:0] LAST_COL = 9'd271;

  // Fetch stage 1
  logic               s1_valid_q;
  logic signed [4:0]  s1_delta_q;
  logic [4:0]         s1_slot_q;
  logic [5:0]         s1_word_q;
  logic signed [4:0]  s1_start_q;

  // Fetch stage 2
  logic               s2_valid_q;
  logic [4:0]         s2_slot_q;
  logic [5:0]         s2_word_q;
  logic signed [4:0]  s2_start_q;

  // Macro ports and select pipeline
  logic [3:0]         ce_q;
  logic [3:0]         we_q;
  logic [3:0][7:0]    addr_q;
  logic [63:0]        wdata_q;
  logic [3:0][63:0]   rdata;
  logic [3:0][63:0]   rdata_q;
  logic [3:0][7:0][9:0] bank_sample;
  logic               rdata_clk;
  logic               segment_clk;
  logic [2:0]         read_pipe_q;
  logic signed [4:0]  s3_base_q;
  logic [8:0]         s3_limit_q;
  logic [1:0]         s3_word_q;
  logic [1:0][7:0][1:0] bank_pipe_q;
  logic [1:0][7:0][2:0] pos_pipe_q;

  logic signed [4:0]  row_step;
  logic               row_under;
  logic               row_over;
  logic signed [4:0]  delta;
  logic signed [4:0]  col_rest;
  logic signed [2:0]  col_carry;
  logic               col_left;
  logic [5:0]         col_word;
  logic signed [4:0]  col_start;

  logic signed [6:0]  slot_sum;
  logic [4:0]         slot_wrapped;
  logic [8:0]         col_limit;
  logic [7:0][3:0]    offset;
  logic [7:0][1:0]    bank;
  logic [7:0][2:0]    pos;
  logic [3:0][7:0]    fetch_addr;

  logic [7:0]         write_addr;

  // Clamp the row into the stripe and find its slot offset
  assign row_step  = fetch_my + $signed({2'b00, fetch_i});
  assign row_under = fetch_top && (row_step < 0);
  assign row_over  = row_step > $signed({1'b0, fetch_room});
  assign delta     = row_under ? 5'sd0 : (row_over ? $signed({1'b0, fetch_room}) : row_step);

  // Find the first word of the segment from the block column in sixths
  assign col_rest  = $signed({2'b00, fetch_x_rest}) + fetch_mx;
  assign col_carry = (col_rest < -5'sd6) ? -3'sd2 : ((col_rest < 5'sd0) ? -3'sd1
                   : ((col_rest < 5'sd6) ? 3'sd0 : ((col_rest < 5'sd12) ? 3'sd1 : 3'sd2)));
  assign col_left  = (fetch_x_sixth == 6'd0) && (col_rest < 5'sd0);
  assign col_word  = col_left ? 6'd0 : 6'($signed({1'b0, fetch_x_sixth}) + col_carry);
  assign col_start = col_left ? col_rest
                   : 5'(col_rest - $signed({col_carry, 2'b00}) - $signed({col_carry, 1'b0}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= fetch_valid;
    end
    s1_delta_q <= delta;
    s1_slot_q  <= fetch_slot;
    s1_word_q  <= col_word;
    s1_start_q <= col_start;
  end

  // Wrap the slot
  assign slot_sum     = $signed({2'b00, s1_slot_q}) + s1_delta_q;
  assign slot_wrapped = (slot_sum < 0) ? 5'(slot_sum + 7'sd20)
                      : ((slot_sum >= 7'sd20) ? 5'(slot_sum - 7'sd20) : 5'(slot_sum));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
    s2_slot_q  <= slot_wrapped;
    s2_word_q  <= s1_word_q;
    s2_start_q <= s1_start_q;
  end

  // Place each sample in the three words, repeating the edge columns
  assign col_limit = LAST_COL - {s2_word_q, 2'b00} - {1'b0, s2_word_q, 1'b0};

  always_ff @(posedge clk) begin
    s3_base_q  <= s2_start_q;
    s3_limit_q <= col_limit;
    s3_word_q  <= s2_word_q[1:0];
  end

  for (genvar j = 0; j < 8; j++) begin : g_offset
    logic signed [9:0] wanted;
    logic [3:0]        word_in_window;

    assign wanted = s3_base_q + $signed(10'(j));
    assign offset[j] = (wanted < 0) ? 4'd0
                     : ((wanted > $signed({1'b0, s3_limit_q})) ? s3_limit_q[3:0] : wanted[3:0]);
    assign word_in_window = (offset[j] >= 4'd12) ? 4'd2 : ((offset[j] >= 4'd6) ? 4'd1 : 4'd0);
    assign bank[j] = s3_word_q + word_in_window[1:0];
    assign pos[j]  = 3'(offset[j] - {word_in_window[1:0], 2'b00} - {1'b0, word_in_window[1:0], 1'b0});
  end

  // Read word base + k from bank (base + k) mod 4
  for (genvar b = 0; b < 4; b++) begin : g_addr
    logic [1:0] step;
    logic [5:0] word;

    assign step          = 2'(b) - s2_word_q[1:0];
    assign word          = s2_word_q + {4'd0, step};
    assign fetch_addr[b] = {s2_slot_q, 3'b000} + {1'b0, s2_slot_q, 2'b00} + {4'd0, word[5:2]};
  end

  // Write a queued word once its row slot is free and the fetch leaves the port
  assign queue_pop    = queue_valid && queue_free && !s2_valid_q;
  assign write_addr   = {queue_slot, 3'b000} + {1'b0, queue_slot, 2'b00} + {4'd0, queue_word[5:2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else if (s2_valid_q) begin
      ce_q <= 4'b1111;
      we_q <= 4'b0000;
    end else if (queue_pop) begin
      ce_q <= 4'b0001 << queue_word[1:0];
      we_q <= 4'b0001 << queue_word[1:0];
    end else begin
      ce_q <= '0;
      we_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      addr_q <= fetch_addr;
    end else if (queue_pop) begin
      addr_q  <= {4{write_addr}};
      wdata_q <= {4'd0, queue_data};
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tnr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce_q[b]),
      .we    (we_q[b]),
      .addr  (addr_q[b]),
      .wdata (wdata_q),
      .rdata (rdata[b])
    );
  end

  // Count rows whose last word is in the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_arrived <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (stripe_start && stripe_parity == p[0]) begin
          rows_arrived[p] <= '0;
        end else if (queue_pop && queue_row_end && queue_parity == p[0]) begin
          rows_arrived[p] <= rows_arrived[p] + 13'd1;
        end
      end
    end
  end

  // Follow the fetch to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[1:0], s2_valid_q};
    end
    bank_pipe_q <= {bank_pipe_q[0], bank};
    pos_pipe_q  <= {pos_pipe_q[0], pos};
  end

  // Register the macro outputs before any logic
  tnr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pipe_q[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata;
  end

  for (genvar b = 0; b < 4; b++) begin : g_sample
    for (genvar k = 0; k < 8; k++) begin : g_position
      assign bank_sample[b][k] = (k < 6) ? rdata_q[b][10*(k%6) +: 10] : 10'd0;
    end
  end

  tnr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (read_pipe_q[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    for (int j = 0; j < 8; j++) begin
      segment[j] <= bank_sample[bank_pipe_q[1][j]][pos_pipe_q[1][j]];
    end
  end

endmodule
