// Overlap-add of windowed blocks

module tnr_overlap_add (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pipe_valid,
  input  logic [2:0]           pipe_row,
  input  logic [2:0]           pipe_col,
  input  logic [1:0][15:0]     pipe_v,
  input  logic [6:0]           pipe_bx,
  input  logic                 pipe_top,
  input  logic                 pipe_bottom,
  input  logic                 pipe_underrun,
  input  logic [7:0]           pipe_tag,

  output logic                 band_write_req,
  output logic [2:0]           band_write_row,
  output logic [4:0]           band_write_word,
  output logic [122:0]         band_write_data,
  input  logic                 band_write_ack,

  input  logic                 band_left,
  output logic                 drain_busy
);

  // Pipe beat
  logic                 p_valid_q;
  logic [2:0]           p_row_q;
  logic [2:0]           p_col_q;
  logic [1:0][15:0]     p_v_q;
  logic [1:0][15:0]     p_right_q;
  logic [6:0]           p_bx_q;
  logic                 p_top_q;
  logic                 p_bottom_q;
  logic                 p_under_q;
  logic                 p_band_q;

  // Right halves of the previous block
  logic [7:0][3:0][15:0] right;
  logic                  right_flag_q;

  // Horizontal sums, two a cycle
  logic                 s1_valid_q;
  logic                 s1_half_q;
  logic [1:0][15:0]     s1_h_q;
  logic [2:0]           s1_row_q;
  logic [5:0]           s1_group_q;
  logic                 s1_flag_q;
  logic                 s1_top_q;
  logic                 s1_bottom_q;
  logic                 s1_band_q;
  logic [1:0][15:0]     s1_low_q;

  // Four-column groups
  logic                 s2_valid_q;
  logic [3:0][15:0]     s2_h_q;
  logic [2:0]           s2_row_q;
  logic [5:0]           s2_group_q;
  logic                 s2_flag_q;
  logic                 s2_top_q;
  logic                 s2_bottom_q;
  logic                 s2_band_q;

  // Open-row store
  logic [1:0]           re_q;
  logic [6:0]           raddr_q;
  logic [1:0]           we_q;
  logic [6:0]           waddr_q;
  logic [63:0]          wdata_q;
  logic [1:0][63:0]     rdata;
  logic                 read_q;
  logic                 select_q;
  logic [3:0][15:0]     open_q;
  logic [63:0]          open_flag_q;

  // Drain of the last band
  logic                 armed_q;
  logic                 left_q;
  logic                 drain_q;
  logic [1:0]           drain_step_q;
  logic [1:0]           drain_row_q;
  logic [5:0]           drain_group_q;
  logic                 drain_band_q;
  logic [1:0]           drain_valid_q;
  logic [1:0][1:0]      drain_row_pipe_q;
  logic [1:0][5:0]      drain_group_pipe_q;

  // Finished rows
  logic                 s3_valid_q;
  logic [3:0][15:0]     s3_acc_q;
  logic                 s3_flag_q;
  logic [1:0]           s3_row_q;
  logic [5:0]           s3_group_q;
  logic                 s3_band_q;

  logic                 s4_valid_q;
  logic [3:0][9:0]      s4_sample_q;
  logic                 s4_flag_q;
  logic [1:0]           s4_row_q;
  logic [4:0]           s4_word_q;
  logic [1:0]           s4_pos_q;
  logic                 s4_end_q;
  logic                 s4_band_q;

  // Band staging
  logic [3:0][11:0][9:0] stage;
  logic [3:0][2:0]       stage_flag;
  logic [3:0]            pending_q;
  logic [3:0][4:0]       pending_word_q;
  logic [3:0]            pending_band_q;

  logic                 right_half;
  logic                 left_used;
  logic                 upper_read;
  logic                 drain_read;
  logic                 drain_start;
  logic                 bottom_done;
  logic [3:0][15:0]     accumulated;
  logic                 accumulated_flag;
  logic [6:0]           group_scaled;
  logic [4:0]           group_word;
  logic [1:0]           group_pos;
  logic [1:0]           write_pick;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [9:0] finish(input logic [15:0] value);
    logic signed [16:0] rounded;
    logic signed [12:0] scaled;
    logic signed [13:0] shifted;
    rounded = $signed({value[15], value}) + 17'sd8;
    scaled  = rounded[16:4];
    shifted = $signed({scaled[12], scaled}) + 14'sd512;
    if (shifted < 0) begin
      return 10'd0;
    end else if (shifted > 14'sd1023) begin
      return 10'd1023;
    end else begin
      return shifted[9:0];
    end
  endfunction

  // Register the pipe beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= pipe_valid;
    end
    p_row_q    <= pipe_row;
    p_col_q    <= pipe_col;
    p_v_q      <= pipe_v;
    p_right_q  <= {right[pipe_row][{pipe_col[1], 1'b1}], right[pipe_row][{pipe_col[1], 1'b0}]};
    p_bx_q     <= pipe_bx;
    p_top_q    <= pipe_top;
    p_bottom_q <= pipe_bottom;
    p_under_q  <= pipe_underrun;
    p_band_q   <= pipe_tag[0];
  end

  assign right_half = p_col_q[2];
  assign left_used  = p_valid_q && !right_half && (p_bx_q != 7'd0);

  // Keep the right half for the next block, add the left half to the last one
  for (genvar r = 0; r < 8; r++) begin : g_right_row
    for (genvar h = 0; h < 2; h++) begin : g_right_half
      logic right_clk;

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      ((p_valid_q && right_half && p_row_q == 3'(r) && p_col_q[1] == 1'(h)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (right_clk)
      );

      logic [1:0][15:0] pair_q;

      always_ff @(posedge right_clk) begin
        pair_q <= p_v_q;
      end

      assign right[r][2*h]     = pair_q[0];
      assign right[r][2*h + 1] = pair_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid_q && p_row_q == 3'd7 && p_col_q == 3'd6) begin
      right_flag_q <= p_under_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= left_used;
    end
    for (int k = 0; k < 2; k++) begin
      s1_h_q[k] <= sat16($signed({p_v_q[k][15], p_v_q[k]}) + $signed({p_right_q[k][15], p_right_q[k]}));
    end
    s1_half_q   <= p_col_q[1];
    s1_row_q    <= p_row_q;
    s1_group_q  <= 6'(p_bx_q - 7'd1);
    s1_flag_q   <= p_under_q || right_flag_q;
    s1_top_q    <= p_top_q;
    s1_bottom_q <= p_bottom_q;
    s1_band_q   <= p_band_q;
  end

  // Gather four columns
  always_ff @(posedge clk) begin
    if (s1_valid_q && !s1_half_q) begin
      s1_low_q <= s1_h_q;
    end
  end

  // Enter the drain here, with zero sums, so that the accumulate sees no extra select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= (s1_valid_q && s1_half_q) || drain_valid_q[1];
    end
    if (drain_valid_q[1]) begin
      s2_h_q      <= '0;
      s2_row_q    <= {1'b0, drain_row_pipe_q[1]};
      s2_group_q  <= drain_group_pipe_q[1];
      s2_flag_q   <= 1'b0;
      s2_top_q    <= 1'b0;
      s2_bottom_q <= 1'b0;
      s2_band_q   <= drain_band_q;
    end else begin
      s2_h_q      <= {s1_h_q, s1_low_q};
      s2_row_q    <= s1_row_q;
      s2_group_q  <= s1_group_q;
      s2_flag_q   <= s1_flag_q;
      s2_top_q    <= s1_top_q;
      s2_bottom_q <= s1_bottom_q;
      s2_band_q   <= s1_band_q;
    end
  end

  // Read the open row for an upper row, or for the drain (slot = row mod 4)
  assign upper_read = left_used && !p_col_q[1] && !p_row_q[2] && !p_top_q;
  assign drain_read = drain_q && (drain_step_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_q <= '0;
    end else if (upper_read) begin
      re_q <= p_row_q[1] ? 2'b10 : 2'b01;
    end else if (drain_read) begin
      re_q <= drain_row_q[1] ? 2'b10 : 2'b01;
    end else begin
      re_q <= '0;
    end
    if (upper_read) begin
      raddr_q <= {p_row_q[0], 6'(p_bx_q - 7'd1)};
    end else if (drain_read) begin
      raddr_q <= {drain_row_q[0], drain_group_q};
    end
  end

  // Write a lower row's sums to its open row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q <= '0;
    end else if (s2_valid_q && s2_row_q[2]) begin
      we_q <= s2_row_q[1] ? 2'b10 : 2'b01;
    end else begin
      we_q <= '0;
    end
    if (s2_valid_q && s2_row_q[2]) begin
      waddr_q <= {s2_row_q[0], s2_group_q};
      wdata_q <= s2_h_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q && s2_row_q[2] && s2_row_q[1:0] == 2'd0) begin
      open_flag_q[s2_group_q] <= s2_flag_q;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_open
    tnr_sram_128x64 u_sram (
      .clk   (clk),
      .re    (re_q[m]),
      .raddr (raddr_q),
      .rdata (rdata[m]),
      .we    (we_q[m]),
      .waddr (waddr_q),
      .wdata (wdata_q)
    );
  end

  // Register the read data before the add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= |re_q;
    end
    select_q <= re_q[1];
    if (read_q) begin
      open_q <= select_q ? rdata[1] : rdata[0];
    end
  end

  // Accumulate in one cycle from the registered read data
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accumulated[k] = s2_top_q ? s2_h_q[k] : sat16($signed({s2_h_q[k][15], s2_h_q[k]}) + $signed({open_q[k][15], open_q[k]}));
    end
  end

  assign accumulated_flag = s2_flag_q || (!s2_top_q && open_flag_q[s2_group_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q && !s2_row_q[2];
    end
    s3_acc_q   <= accumulated;
    s3_flag_q  <= accumulated_flag;
    s3_row_q   <= s2_row_q[1:0];
    s3_group_q <= s2_group_q;
    s3_band_q  <= s2_band_q;
  end

  // Round and clip, and place the group in its word (group / 3 as group * 43 >> 7)
  assign group_scaled = 7'(({7'd0, s3_group_q} * 13'd43) >> 7);
  assign group_word   = group_scaled[4:0];
  assign group_pos    = 2'(s3_group_q - {group_word, 1'b0} - {1'b0, group_word});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
    for (int k = 0; k < 4; k++) begin
      s4_sample_q[k] <= finish(s3_acc_q[k]);
    end
    s4_flag_q <= s3_flag_q;
    s4_row_q  <= s3_row_q;
    s4_word_q <= group_word;
    s4_pos_q  <= group_pos;
    s4_end_q  <= (group_pos == 2'd2) || (s3_group_q == 6'd63);
    s4_band_q <= s3_band_q;
  end

  // Stage a row word of twelve samples, then write it whole
  for (genvar r = 0; r < 4; r++) begin : g_stage_row
    for (genvar g = 0; g < 3; g++) begin : g_stage_group
      logic stage_clk;

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      ((s4_valid_q && s4_row_q == 2'(r) && s4_pos_q == 2'(g)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      logic [3:0][9:0] samples_q;
      logic            flag_q;

      always_ff @(posedge stage_clk) begin
        samples_q <= s4_sample_q;
        flag_q    <= s4_flag_q;
      end

      for (genvar k = 0; k < 4; k++) begin : g_sample
        assign stage[r][4*g + k] = samples_q[k];
      end

      assign stage_flag[r][g] = flag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid_q && s4_end_q) begin
      pending_word_q[s4_row_q] <= s4_word_q;
      pending_band_q[s4_row_q] <= s4_band_q;
    end
  end

  assign write_pick = pending_q[0] ? 2'd0 : (pending_q[1] ? 2'd1 : (pending_q[2] ? 2'd2 : 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        if (s4_valid_q && s4_end_q && s4_row_q == r[1:0]) begin
          pending_q[r] <= 1'b1;
        end else if (band_write_ack && write_pick == r[1:0]) begin
          pending_q[r] <= 1'b0;
        end
      end
    end
  end

  assign band_write_req  = |pending_q;
  assign band_write_row  = {pending_band_q[write_pick], write_pick};
  assign band_write_word = pending_word_q[write_pick];
  assign band_write_data = {stage_flag[write_pick], stage[write_pick]};

  // Drain the last band once the block row is done and the band two before has left
  assign bottom_done = s2_valid_q && s2_bottom_q && (s2_row_q == 3'd7) && (s2_group_q == 6'd63);
  assign drain_start = armed_q && left_q && !drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      left_q        <= 1'b0;
      drain_q       <= 1'b0;
      drain_step_q  <= '0;
      drain_row_q   <= '0;
      drain_group_q <= '0;
    end else begin
      if (bottom_done) begin
        armed_q <= 1'b1;
      end
      if (band_left) begin
        left_q <= 1'b1;
      end
      if (drain_start) begin
        drain_q       <= 1'b1;
        armed_q       <= 1'b0;
        left_q        <= 1'b0;
        drain_step_q  <= '0;
        drain_row_q   <= '0;
        drain_group_q <= '0;
      end else if (drain_q) begin
        drain_step_q <= drain_step_q + 2'd1;
        if (drain_step_q == 2'd3) begin
          drain_row_q <= drain_row_q + 2'd1;
          if (drain_row_q == 2'd3) begin
            drain_group_q <= drain_group_q + 6'd1;
            if (drain_group_q == 6'd63) begin
              drain_q <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bottom_done) begin
      drain_band_q <= !s2_band_q;
    end
  end

  // Line the drain up with its read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= '0;
    end else begin
      drain_valid_q <= {drain_valid_q[0], drain_read};
    end
    drain_row_pipe_q   <= {drain_row_pipe_q[0], drain_row_q};
    drain_group_pipe_q <= {drain_group_pipe_q[0], drain_group_q};
  end

  assign drain_busy = armed_q || drain_q || (|drain_valid_q);

endmodule
