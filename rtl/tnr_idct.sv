// Inverse 8x8 DCT and window

module tnr_idct (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [1:0][15:0] in_z,
  input  logic                    in_top,
  input  logic                    in_bottom,

  output logic                    rows_taken,

  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_last,
  output logic [2:0]              out_row,
  output logic [2:0]              out_col,
  output logic signed [1:0][15:0] out_v
);

  logic gate_enable;
  logic gated_clk;

  // Column pass control
  logic [4:0] in_index;
  logic [4:0] in_next_q;
  logic       col_phase_valid_q;
  logic [2:0] col_phase_col_q;
  logic [1:0] col_phase_q;
  logic       col_op_valid_q;
  logic [2:0] col_op_col_q;
  logic [1:0] col_op_phase_q;
  logic       col_part_valid_q;
  logic [2:0] col_part_col_q;
  logic [1:0] col_part_phase_q;
  logic       col_u_valid_q;
  logic [2:0] col_u_col_q;
  logic [1:0] col_u_phase_q;
  logic       write_orient_q;

  assign in_index = in_first ? 5'd0 : in_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_next_q         <= '0;
      col_phase_valid_q <= 1'b0;
      col_op_valid_q    <= 1'b0;
      col_part_valid_q  <= 1'b0;
      col_u_valid_q     <= 1'b0;
      write_orient_q    <= 1'b0;
    end else begin
      if (in_valid)
        in_next_q <= in_index + 5'd1;

      if (in_valid && in_index[1:0] == 2'd3)
        col_phase_valid_q <= 1'b1;
      else if (col_phase_q == 2'd3)
        col_phase_valid_q <= 1'b0;

      col_op_valid_q   <= col_phase_valid_q;
      col_part_valid_q <= col_op_valid_q;
      col_u_valid_q    <= col_part_valid_q;

      if (col_u_valid_q && col_u_col_q == 3'd7 && col_u_phase_q == 2'd3)
        write_orient_q <= ~write_orient_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_index[1:0] == 2'd3) begin
      col_phase_q     <= 2'd0;
      col_phase_col_q <= in_index[4:2];
    end else begin
      col_phase_q <= col_phase_q + 2'd1;
    end

    col_op_col_q     <= col_phase_col_q;
    col_op_phase_q   <= col_phase_q;
    col_part_col_q   <= col_op_col_q;
    col_part_phase_q <= col_op_phase_q;
    col_u_col_q      <= col_part_col_q;
    col_u_phase_q    <= col_part_phase_q;
  end

  // Row pass control
  logic       row_start;
  logic       row_busy_q;
  logic [4:0] row_count_q;
  logic       row_read;
  logic       read_orient_q;
  logic       row_phase_valid_q;
  logic [2:0] row_phase_row_q;
  logic [1:0] row_phase_q;
  logic       row_op_valid_q;
  logic [2:0] row_op_row_q;
  logic [1:0] row_op_phase_q;
  logic       row_op_flat_q;
  logic       row_part_valid_q;
  logic [2:0] row_part_row_q;
  logic [1:0] row_part_phase_q;
  logic       row_part_flat_q;
  logic       row_e_valid_q;
  logic [2:0] row_e_row_q;
  logic [1:0] row_e_phase_q;
  logic       window_valid_q;
  logic [2:0] window_row_q;
  logic [1:0] window_phase_q;
  logic       scaled_valid_q;
  logic [2:0] scaled_row_q;
  logic [1:0] scaled_phase_q;

  assign row_start = col_u_valid_q && col_u_col_q == 3'd7 && col_u_phase_q == 2'd0;
  assign row_read  = row_busy_q && row_count_q[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_busy_q        <= 1'b0;
      row_count_q       <= '0;
      read_orient_q     <= 1'b0;
      row_phase_valid_q <= 1'b0;
      row_op_valid_q    <= 1'b0;
      row_part_valid_q  <= 1'b0;
      row_e_valid_q     <= 1'b0;
      window_valid_q    <= 1'b0;
      scaled_valid_q    <= 1'b0;
    end else begin
      if (row_start) begin
        row_busy_q  <= 1'b1;
        row_count_q <= '0;
      end else begin
        if (row_count_q == 5'd31)
          row_busy_q <= 1'b0;
        row_count_q <= row_count_q + 5'd1;
      end

      if (row_read && row_count_q[4:2] == 3'd7)
        read_orient_q <= ~read_orient_q;

      row_phase_valid_q <= row_busy_q;
      row_op_valid_q    <= row_phase_valid_q;
      row_part_valid_q  <= row_op_valid_q;
      row_e_valid_q     <= row_part_valid_q;
      window_valid_q    <= row_e_valid_q;
      scaled_valid_q    <= window_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    row_phase_row_q  <= row_count_q[4:2];
    row_phase_q      <= row_count_q[1:0];
    row_op_row_q     <= row_phase_row_q;
    row_op_phase_q   <= row_phase_q;
    row_part_row_q   <= row_op_row_q;
    row_part_phase_q <= row_op_phase_q;
    row_e_row_q      <= row_part_row_q;
    row_e_phase_q    <= row_part_phase_q;
    window_row_q     <= row_e_row_q;
    window_phase_q   <= row_e_phase_q;
    scaled_row_q     <= window_row_q;
    scaled_phase_q   <= window_phase_q;
  end

  assign rows_taken = row_read && row_count_q[4:2] == 3'd7;

  // Output sequencing
  // Pair 0 of a row is taken while its last values are still being scaled,
  // so values 6 and 7 are double-buffered by row parity.
  logic       out_take;
  logic [1:0] out_take_pair;
  logic [2:0] out_take_row;
  logic       out_seq_valid_q;
  logic [1:0] out_seq_pair_q;
  logic [2:0] out_seq_row_q;
  logic       out_valid_q;
  logic [2:0] out_row_q;
  logic [1:0] out_pair_q;

  assign out_take      = (scaled_valid_q && scaled_phase_q == 2'd3) || out_seq_valid_q;
  assign out_take_pair = out_seq_valid_q ? out_seq_pair_q : 2'd0;
  assign out_take_row  = out_seq_valid_q ? out_seq_row_q : scaled_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_seq_valid_q <= 1'b0;
      out_valid_q     <= 1'b0;
    end else begin
      out_seq_valid_q <= out_take && out_take_pair != 2'd3;
      out_valid_q     <= out_take;
    end
  end

  always_ff @(posedge clk) begin
    out_seq_pair_q <= out_take_pair + 2'd1;
    out_seq_row_q  <= out_take_row;
    out_row_q      <= out_take_row;
    out_pair_q     <= out_take_pair;
  end

  // Gate the data registers between blocks
  assign gate_enable = in_valid | col_phase_valid_q | col_op_valid_q | col_part_valid_q | col_u_valid_q |
                       row_busy_q | row_phase_valid_q | row_op_valid_q | row_part_valid_q |
                       row_e_valid_q | window_valid_q | scaled_valid_q | out_seq_valid_q | ~rst_n;

  tnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Collect one coefficient column
  logic signed [15:0] z_even_q [3];
  logic signed [15:0] z_odd_q [3];
  logic signed [16:0] col_a_sum_q;
  logic signed [16:0] col_a_dif_q;
  logic signed [15:0] col_z_q [8];

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      for (int p = 0; p < 3; p++) begin
        if (in_index[1:0] == 2'(p)) begin
          z_even_q[p] <= in_z[0];
          z_odd_q[p]  <= in_z[1];
        end
      end
      if (in_index[1:0] == 2'd3) begin
        col_a_sum_q <= 17'(z_even_q[0]) + 17'(z_even_q[2]);
        col_a_dif_q <= 17'(z_even_q[0]) - 17'(z_even_q[2]);
        col_z_q[1]  <= z_odd_q[0];
        col_z_q[2]  <= z_even_q[1];
        col_z_q[3]  <= z_odd_q[1];
        col_z_q[5]  <= z_odd_q[2];
        col_z_q[6]  <= in_z[0];
        col_z_q[7]  <= in_z[1];
      end
    end
  end

  // Column operands for outputs i and 7-i
  logic signed [16:0] col_op_a_q;
  logic signed [16:0] col_op_p_q;
  logic signed [16:0] col_op_q_q;
  logic signed [16:0] col_op_m_q [4];

  always_ff @(posedge gated_clk) begin
    col_op_a_q <= (col_phase_q == 2'd0 || col_phase_q == 2'd3) ? col_a_sum_q : col_a_dif_q;
    case (col_phase_q)
      2'd0: begin
        col_op_p_q    <= 17'(col_z_q[2]);
        col_op_q_q    <= 17'(col_z_q[6]);
        col_op_m_q[0] <= 17'(col_z_q[1]);
        col_op_m_q[1] <= 17'(col_z_q[3]);
        col_op_m_q[2] <= 17'(col_z_q[5]);
        col_op_m_q[3] <= 17'(col_z_q[7]);
      end
      2'd1: begin
        col_op_p_q    <= -17'(col_z_q[6]);
        col_op_q_q    <= 17'(col_z_q[2]);
        col_op_m_q[0] <= -17'(col_z_q[5]);
        col_op_m_q[1] <= 17'(col_z_q[1]);
        col_op_m_q[2] <= -17'(col_z_q[7]);
        col_op_m_q[3] <= -17'(col_z_q[3]);
      end
      2'd2: begin
        col_op_p_q    <= 17'(col_z_q[6]);
        col_op_q_q    <= -17'(col_z_q[2]);
        col_op_m_q[0] <= -17'(col_z_q[3]);
        col_op_m_q[1] <= 17'(col_z_q[7]);
        col_op_m_q[2] <= 17'(col_z_q[1]);
        col_op_m_q[3] <= 17'(col_z_q[5]);
      end
      default: begin
        col_op_p_q    <= -17'(col_z_q[2]);
        col_op_q_q    <= -17'(col_z_q[6]);
        col_op_m_q[0] <= -17'(col_z_q[7]);
        col_op_m_q[1] <= 17'(col_z_q[5]);
        col_op_m_q[2] <= -17'(col_z_q[3]);
        col_op_m_q[3] <= 17'(col_z_q[1]);
      end
    endcase
  end

  // Column even and odd sums
  logic signed [27:0] col_even_sum_q;
  logic signed [27:0] col_odd_sum_q;

  always_ff @(posedge gated_clk) begin
    col_even_sum_q <= 28'sd362 * col_op_a_q + 28'sd473 * col_op_p_q + 28'sd196 * col_op_q_q + 28'sd128;
    col_odd_sum_q  <= 28'sd502 * col_op_m_q[0] + 28'sd426 * col_op_m_q[1] +
                      28'sd284 * col_op_m_q[2] + 28'sd100 * col_op_m_q[3];
  end

  // Column results
  logic signed [27:0] col_u_near;
  logic signed [27:0] col_u_far;
  logic signed [19:0] col_u_q [2];

  assign col_u_near = col_even_sum_q + col_odd_sum_q;
  assign col_u_far  = col_even_sum_q - col_odd_sum_q;

  always_ff @(posedge gated_clk) begin
    col_u_q[0] <= col_u_near[27:8];
    col_u_q[1] <= col_u_far[27:8];
  end

  // Transpose buffer
  // Blocks alternate between column-wise and row-wise storage, so that each
  // column of the next block lands in a row this block has already read.
  // Keep the buffer a packed array, because each entry has its own gated clock
  // and an unpacked one reads as a memory that cannot be mapped to flops.
  typedef logic signed [19:0] ubuf_entry_t;
  ubuf_entry_t [7:0][7:0] ubuf_q;

  // Gate each buffer entry, which is written once a block
  for (genvar r = 0; r < 8; r++) begin : gen_ubuf_row
    for (genvar c = 0; c < 8; c++) begin : gen_ubuf_col
      logic entry_write;
      logic entry_clk;
      logic entry_far;

      assign entry_write = col_u_valid_q &&
                           (write_orient_q ? col_u_col_q == 3'(r) && col_u_phase_q == 2'((c < 4) ? c : 7 - c)
                                           : col_u_col_q == 3'(c) && col_u_phase_q == 2'((r < 4) ? r : 7 - r));
      assign entry_far   = write_orient_q ? (c >= 4) : (r >= 4);

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        ubuf_q[r][c] <= col_u_q[entry_far];
      end
    end
  end

  // Row read and first sums
  logic signed [19:0] row_u [8];
  logic signed [20:0] row_a_sum_q;
  logic signed [20:0] row_a_dif_q;
  logic signed [19:0] row_u_q [1:7];
  logic               row_flat_q;

  always_comb begin
    for (int j = 0; j < 8; j++)
      row_u[j] = read_orient_q ? ubuf_q[j][row_count_q[4:2]] : ubuf_q[row_count_q[4:2]][j];
  end

  always_ff @(posedge gated_clk) begin
    if (row_read) begin
      row_a_sum_q <= 21'(row_u[0]) + 21'(row_u[4]);
      row_a_dif_q <= 21'(row_u[0]) - 21'(row_u[4]);
      for (int j = 1; j < 8; j++)
        row_u_q[j] <= row_u[j];
      row_flat_q <= row_count_q[4] ? in_bottom : in_top;
    end
  end

  // Row operands for outputs j and 7-j
  logic signed [20:0] row_op_a_q;
  logic signed [20:0] row_op_p_q;
  logic signed [20:0] row_op_q_q;
  logic signed [20:0] row_op_m_q [4];

  always_ff @(posedge gated_clk) begin
    row_op_a_q    <= (row_phase_q == 2'd0 || row_phase_q == 2'd3) ? row_a_sum_q : row_a_dif_q;
    row_op_flat_q <= row_flat_q;
    case (row_phase_q)
      2'd0: begin
        row_op_p_q    <= 21'(row_u_q[2]);
        row_op_q_q    <= 21'(row_u_q[6]);
        row_op_m_q[0] <= 21'(row_u_q[1]);
        row_op_m_q[1] <= 21'(row_u_q[3]);
        row_op_m_q[2] <= 21'(row_u_q[5]);
        row_op_m_q[3] <= 21'(row_u_q[7]);
      end
      2'd1: begin
        row_op_p_q    <= -21'(row_u_q[6]);
        row_op_q_q    <= 21'(row_u_q[2]);
        row_op_m_q[0] <= -21'(row_u_q[5]);
        row_op_m_q[1] <= 21'(row_u_q[1]);
        row_op_m_q[2] <= -21'(row_u_q[7]);
        row_op_m_q[3] <= -21'(row_u_q[3]);
      end
      2'd2: begin
        row_op_p_q    <= 21'(row_u_q[6]);
        row_op_q_q    <= -21'(row_u_q[2]);
        row_op_m_q[0] <= -21'(row_u_q[3]);
        row_op_m_q[1] <= 21'(row_u_q[7]);
        row_op_m_q[2] <= 21'(row_u_q[1]);
        row_op_m_q[3] <= 21'(row_u_q[5]);
      end
      default: begin
        row_op_p_q    <= -21'(row_u_q[2]);
        row_op_q_q    <= -21'(row_u_q[6]);
        row_op_m_q[0] <= -21'(row_u_q[7]);
        row_op_m_q[1] <= 21'(row_u_q[5]);
        row_op_m_q[2] <= -21'(row_u_q[3]);
        row_op_m_q[3] <= 21'(row_u_q[1]);
      end
    endcase
  end

  // Row even and odd sums
  logic signed [30:0] row_even_sum_q;
  logic signed [30:0] row_odd_sum_q;

  always_ff @(posedge gated_clk) begin
    row_even_sum_q  <= 31'sd362 * row_op_a_q + 31'sd473 * row_op_p_q + 31'sd196 * row_op_q_q + 31'sd256;
    row_odd_sum_q   <= 31'sd502 * row_op_m_q[0] + 31'sd426 * row_op_m_q[1] +
                       31'sd284 * row_op_m_q[2] + 31'sd100 * row_op_m_q[3];
    row_part_flat_q <= row_op_flat_q;
  end

  // Row results and window weight
  // The window is symmetric, so outputs j and 7-j share one weight.
  logic signed [30:0] row_e_near;
  logic signed [30:0] row_e_far;
  logic        [8:0]  weight_row;
  logic        [7:0]  weight_col;
  logic signed [21:0] row_e_q [2];
  logic        [15:0] weight_q;

  assign row_e_near = row_even_sum_q + row_odd_sum_q;
  assign row_e_far  = row_even_sum_q - row_odd_sum_q;

  always_comb begin
    case (row_part_row_q[1:0] ^ {2{row_part_row_q[2]}})
      2'd0:    weight_row = 9'd10;
      2'd1:    weight_row = 9'd79;
      2'd2:    weight_row = 9'd177;
      default: weight_row = 9'd246;
    endcase
    if (row_part_flat_q)
      weight_row = 9'd256;
    case (row_part_phase_q)
      2'd0:    weight_col = 8'd10;
      2'd1:    weight_col = 8'd79;
      2'd2:    weight_col = 8'd177;
      default: weight_col = 8'd246;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    row_e_q[0] <= row_e_near[30:9];
    row_e_q[1] <= row_e_far[30:9];
    weight_q   <= 16'(weight_row * weight_col);
  end

  // Window products in two halves
  logic signed [30:0] window_hi_q [2];
  logic signed [30:0] window_lo_q [2];

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++) begin
      window_hi_q[n] <= row_e_q[n] * $signed({1'b0, weight_q[15:8]});
      window_lo_q[n] <= row_e_q[n] * $signed({1'b0, weight_q[7:0]});
    end
  end

  // Window sum, rounded
  logic signed [38:0] window_sum [2];
  logic signed [22:0] scaled_q [2];

  always_comb begin
    for (int n = 0; n < 2; n++)
      window_sum[n] = (39'(window_hi_q[n]) <<< 8) + 39'(window_lo_q[n]) + 39'sd32768;
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++)
      scaled_q[n] <= window_sum[n][38:16];
  end

  // Clamp into the row buffer
  logic signed [15:0] scaled_clamped [2];
  logic signed [15:0] vbuf_q [6];
  logic signed [15:0] vbuf_six_q [2];
  logic signed [15:0] vbuf_seven_q [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (scaled_q[n] > 23'sd32767)
        scaled_clamped[n] = 16'sd32767;
      else if (scaled_q[n] < -23'sd32768)
        scaled_clamped[n] = -16'sd32768;
      else
        scaled_clamped[n] = scaled_q[n][15:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (scaled_valid_q) begin
      case (scaled_phase_q)
        2'd0: begin
          vbuf_q[0] <= scaled_clamped[0];
          vbuf_seven_q[scaled_row_q[0]] <= scaled_clamped[1];
        end
        2'd1: begin
          vbuf_q[1] <= scaled_clamped[0];
          vbuf_six_q[scaled_row_q[0]] <= scaled_clamped[1];
        end
        2'd2: begin
          vbuf_q[2] <= scaled_clamped[0];
          vbuf_q[5] <= scaled_clamped[1];
        end
        default: begin
          vbuf_q[3] <= scaled_clamped[0];
          vbuf_q[4] <= scaled_clamped[1];
        end
      endcase
    end
  end

  // Output register
  logic signed [15:0] out_v_q [2];

  always_ff @(posedge gated_clk) begin
    if (out_take) begin
      case (out_take_pair)
        2'd0: begin
          out_v_q[0] <= vbuf_q[0];
          out_v_q[1] <= vbuf_q[1];
        end
        2'd1: begin
          out_v_q[0] <= vbuf_q[2];
          out_v_q[1] <= vbuf_q[3];
        end
        2'd2: begin
          out_v_q[0] <= vbuf_q[4];
          out_v_q[1] <= vbuf_q[5];
        end
        default: begin
          out_v_q[0] <= vbuf_six_q[out_take_row[0]];
          out_v_q[1] <= vbuf_seven_q[out_take_row[0]];
        end
      endcase
    end
  end

  assign out_valid = out_valid_q;
  assign out_first = out_valid_q && out_row_q == 3'd0 && out_pair_q == 2'd0;
  assign out_last  = out_valid_q && out_row_q == 3'd7 && out_pair_q == 2'd3;
  assign out_row   = out_row_q;
  assign out_col   = {out_pair_q, 1'b0};
  assign out_v[0]  = out_v_q[0];
  assign out_v[1]  = out_v_q[1];

endmodule
