// Forward 8x8 DCT

module tnr_fdct (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [7:0][9:0]        in_samples,

  output logic                   early_valid,
  output logic [2:0]             early_col,
  output logic [1:0]             early_pair,

  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_last,
  output logic [2:0]             out_col,
  output logic [1:0]             out_pair,
  output logic signed [1:0][15:0] out_coef
);

  logic gate_enable;
  logic gated_clk;

  // Row pass control
  logic       sample_valid_q;
  logic [2:0] sample_row_q;
  logic [2:0] row_next_q;
  logic       row_phase_valid_q;
  logic [2:0] row_phase_row_q;
  logic [1:0] row_phase_q;
  logic       row_op_valid_q;
  logic [2:0] row_op_row_q;
  logic [1:0] row_op_phase_q;
  logic       row_part_valid_q;
  logic [2:0] row_part_row_q;
  logic [1:0] row_part_phase_q;
  logic       row_y_valid_q;
  logic [2:0] row_y_row_q;
  logic [1:0] row_y_phase_q;
  logic       write_orient_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q    <= 1'b0;
      row_next_q        <= '0;
      row_phase_valid_q <= 1'b0;
      row_op_valid_q    <= 1'b0;
      row_part_valid_q  <= 1'b0;
      row_y_valid_q     <= 1'b0;
      write_orient_q    <= 1'b0;
    end else begin
      sample_valid_q <= in_valid;
      if (in_valid)
        row_next_q <= (in_first ? 3'd0 : row_next_q) + 3'd1;

      if (sample_valid_q)
        row_phase_valid_q <= 1'b1;
      else if (row_phase_q == 2'd3)
        row_phase_valid_q <= 1'b0;

      row_op_valid_q   <= row_phase_valid_q;
      row_part_valid_q <= row_op_valid_q;
      row_y_valid_q    <= row_part_valid_q;

      if (row_y_valid_q && row_y_row_q == 3'd7 && row_y_phase_q == 2'd3)
        write_orient_q <= ~write_orient_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid)
      sample_row_q <= in_first ? 3'd0 : row_next_q;

    if (sample_valid_q) begin
      row_phase_q     <= 2'd0;
      row_phase_row_q <= sample_row_q;
    end else begin
      row_phase_q <= row_phase_q + 2'd1;
    end

    row_op_row_q     <= row_phase_row_q;
    row_op_phase_q   <= row_phase_q;
    row_part_row_q   <= row_op_row_q;
    row_part_phase_q <= row_op_phase_q;
    row_y_row_q      <= row_part_row_q;
    row_y_phase_q    <= row_part_phase_q;
  end

  // Column pass control
  // The pass starts as soon as Y[7][0] and Y[7][1] are written, and column l
  // is read 4l cycles later, always after its last row value has landed.
  logic       col_start;
  logic       col_busy_q;
  logic [4:0] col_count_q;
  logic       col_read;
  logic       read_orient_q;
  logic       col_phase_valid_q;
  logic [2:0] col_phase_col_q;
  logic [1:0] col_phase_pair_q;
  logic       col_op_valid_q;
  logic [2:0] col_op_col_q;
  logic [1:0] col_op_pair_q;
  logic       col_part_valid_q;
  logic [2:0] col_part_col_q;
  logic [1:0] col_part_pair_q;
  logic       coef_valid_q;
  logic [2:0] coef_col_q;
  logic [1:0] coef_pair_q;

  assign col_start = row_y_valid_q && row_y_row_q == 3'd7 && row_y_phase_q == 2'd0;
  assign col_read  = col_busy_q && col_count_q[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_busy_q       <= 1'b0;
      col_count_q      <= '0;
      read_orient_q    <= 1'b0;
      col_phase_valid_q <= 1'b0;
      col_op_valid_q   <= 1'b0;
      col_part_valid_q <= 1'b0;
      coef_valid_q     <= 1'b0;
    end else begin
      if (col_start) begin
        col_busy_q  <= 1'b1;
        col_count_q <= '0;
      end else begin
        if (col_count_q == 5'd31)
          col_busy_q <= 1'b0;
        col_count_q <= col_count_q + 5'd1;
      end

      if (col_read && col_count_q[4:2] == 3'd7)
        read_orient_q <= ~read_orient_q;

      col_phase_valid_q <= col_busy_q;
      col_op_valid_q   <= col_phase_valid_q;
      col_part_valid_q <= col_op_valid_q;
      coef_valid_q     <= col_part_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    col_phase_col_q  <= col_count_q[4:2];
    col_phase_pair_q <= col_count_q[1:0];
    col_op_col_q    <= col_phase_col_q;
    col_op_pair_q   <= col_phase_pair_q;
    col_part_col_q  <= col_op_col_q;
    col_part_pair_q <= col_op_pair_q;
    coef_col_q      <= col_part_col_q;
    coef_pair_q     <= col_part_pair_q;
  end

  // Gate the data registers between blocks
  assign gate_enable = in_valid | sample_valid_q | row_phase_valid_q | row_op_valid_q |
                       row_part_valid_q | row_y_valid_q | col_busy_q | col_phase_valid_q | col_op_valid_q | col_part_valid_q | ~rst_n;

  tnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Row samples
  logic [7:0][9:0] sample_q;

  always_ff @(posedge gated_clk) begin
    if (in_valid)
      sample_q <= in_samples;
  end

  // Row butterflies, held for the four phases
  logic signed [9:0]  centred [8];
  logic signed [10:0] row_even [4];
  logic signed [11:0] row_ee_q [2];
  logic signed [11:0] row_eo_q [2];
  logic signed [10:0] row_odd_q [4];

  always_comb begin
    for (int j = 0; j < 8; j++)
      centred[j] = $signed(sample_q[j] ^ 10'h200);
    for (int j = 0; j < 4; j++)
      row_even[j] = 11'(centred[j]) + 11'(centred[7-j]);
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid_q) begin
      row_ee_q[0] <= 12'(row_even[0]) + 12'(row_even[3]);
      row_ee_q[1] <= 12'(row_even[1]) + 12'(row_even[2]);
      row_eo_q[0] <= 12'(row_even[0]) - 12'(row_even[3]);
      row_eo_q[1] <= 12'(row_even[1]) - 12'(row_even[2]);
      for (int j = 0; j < 4; j++)
        row_odd_q[j] <= 11'(centred[j]) - 11'(centred[7-j]);
    end
  end

  // Row operands for one even and one odd output
  logic signed [12:0] row_op_a_q;
  logic signed [11:0] row_op_p_q;
  logic signed [11:0] row_op_q_q;
  logic signed [10:0] row_op_m_q [4];

  always_ff @(posedge gated_clk) begin
    row_op_a_q <= row_phase_q[1] ? 13'(row_ee_q[0]) - 13'(row_ee_q[1]) : 13'(row_ee_q[0]) + 13'(row_ee_q[1]);
    row_op_p_q <= row_phase_q[1] ? -row_eo_q[1] : row_eo_q[0];
    row_op_q_q <= row_phase_q[1] ? row_eo_q[0] : row_eo_q[1];
    case (row_phase_q)
      2'd0: begin
        row_op_m_q[0] <= row_odd_q[0];
        row_op_m_q[1] <= row_odd_q[1];
        row_op_m_q[2] <= row_odd_q[2];
        row_op_m_q[3] <= row_odd_q[3];
      end
      2'd1: begin
        row_op_m_q[0] <= -row_odd_q[2];
        row_op_m_q[1] <= row_odd_q[0];
        row_op_m_q[2] <= -row_odd_q[3];
        row_op_m_q[3] <= -row_odd_q[1];
      end
      2'd2: begin
        row_op_m_q[0] <= -row_odd_q[1];
        row_op_m_q[1] <= row_odd_q[3];
        row_op_m_q[2] <= row_odd_q[0];
        row_op_m_q[3] <= row_odd_q[2];
      end
      default: begin
        row_op_m_q[0] <= -row_odd_q[3];
        row_op_m_q[1] <= row_odd_q[2];
        row_op_m_q[2] <= -row_odd_q[1];
        row_op_m_q[3] <= row_odd_q[0];
      end
    endcase
  end

  // Row products and partial sums
  logic signed [21:0] row_even_sum_q;
  logic signed [21:0] row_odd_hi_q;
  logic signed [21:0] row_odd_lo_q;

  always_ff @(posedge gated_clk) begin
    if (row_op_phase_q[0])
      row_even_sum_q <= 22'sd473 * row_op_p_q + 22'sd196 * row_op_q_q + 22'sd32;
    else
      row_even_sum_q <= 22'sd362 * row_op_a_q + 22'sd32;
    row_odd_hi_q <= 22'sd502 * row_op_m_q[0] + 22'sd426 * row_op_m_q[1];
    row_odd_lo_q <= 22'sd284 * row_op_m_q[2] + 22'sd100 * row_op_m_q[3] + 22'sd32;
  end

  // Row results
  logic signed [21:0] row_odd_sum;
  logic signed [15:0] row_y_q [2];

  assign row_odd_sum = row_odd_hi_q + row_odd_lo_q;

  always_ff @(posedge gated_clk) begin
    row_y_q[0] <= row_even_sum_q[21:6];
    row_y_q[1] <= row_odd_sum[21:6];
  end

  // Transpose buffer
  // Blocks alternate between row-wise and column-wise storage, so that each
  // row of the next block lands in a column this block has already read.
  // Keep the buffer a packed array, because each entry has its own gated clock
  // and an unpacked one reads as a memory that cannot be mapped to flops.
  typedef logic signed [15:0] tbuf_entry_t;
  tbuf_entry_t [7:0][7:0] tbuf_q;

  // Gate each buffer entry, which is written once a block
  for (genvar r = 0; r < 8; r++) begin : gen_tbuf_row
    for (genvar c = 0; c < 8; c++) begin : gen_tbuf_col
      logic entry_write;
      logic entry_clk;
      logic entry_odd;

      assign entry_write = row_y_valid_q &&
                           (write_orient_q ? row_y_row_q == 3'(c) && row_y_phase_q == 2'(r / 2)
                                           : row_y_row_q == 3'(r) && row_y_phase_q == 2'(c / 2));
      assign entry_odd   = write_orient_q ? (r % 2 == 1) : (c % 2 == 1);

      tnr_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tbuf_q[r][c] <= row_y_q[entry_odd];
      end
    end
  end

  // Column read and butterflies
  logic signed [15:0] col_y [8];
  logic signed [16:0] col_even_q [4];
  logic signed [16:0] col_odd_q [4];

  always_comb begin
    for (int i = 0; i < 8; i++)
      col_y[i] = read_orient_q ? tbuf_q[col_count_q[4:2]][i] : tbuf_q[i][col_count_q[4:2]];
  end

  always_ff @(posedge gated_clk) begin
    if (col_read) begin
      for (int i = 0; i < 4; i++) begin
        col_even_q[i] <= 17'(col_y[i]) + 17'(col_y[7-i]);
        col_odd_q[i]  <= 17'(col_y[i]) - 17'(col_y[7-i]);
      end
    end
  end

  // Column operands for one even and one odd coefficient
  logic signed [18:0] col_op_a_q;
  logic signed [17:0] col_op_p_q;
  logic signed [17:0] col_op_q_q;
  logic signed [16:0] col_op_m_q [4];

  always_ff @(posedge gated_clk) begin
    if (col_phase_pair_q[1])
      col_op_a_q <= 19'(col_even_q[0]) - 19'(col_even_q[1]) - 19'(col_even_q[2]) + 19'(col_even_q[3]);
    else
      col_op_a_q <= 19'(col_even_q[0]) + 19'(col_even_q[1]) + 19'(col_even_q[2]) + 19'(col_even_q[3]);
    if (col_phase_pair_q[1]) begin
      col_op_p_q <= 18'(col_even_q[2]) - 18'(col_even_q[1]);
      col_op_q_q <= 18'(col_even_q[0]) - 18'(col_even_q[3]);
    end else begin
      col_op_p_q <= 18'(col_even_q[0]) - 18'(col_even_q[3]);
      col_op_q_q <= 18'(col_even_q[1]) - 18'(col_even_q[2]);
    end
    case (col_phase_pair_q)
      2'd0: begin
        col_op_m_q[0] <= col_odd_q[0];
        col_op_m_q[1] <= col_odd_q[1];
        col_op_m_q[2] <= col_odd_q[2];
        col_op_m_q[3] <= col_odd_q[3];
      end
      2'd1: begin
        col_op_m_q[0] <= -col_odd_q[2];
        col_op_m_q[1] <= col_odd_q[0];
        col_op_m_q[2] <= -col_odd_q[3];
        col_op_m_q[3] <= -col_odd_q[1];
      end
      2'd2: begin
        col_op_m_q[0] <= -col_odd_q[1];
        col_op_m_q[1] <= col_odd_q[3];
        col_op_m_q[2] <= col_odd_q[0];
        col_op_m_q[3] <= col_odd_q[2];
      end
      default: begin
        col_op_m_q[0] <= -col_odd_q[3];
        col_op_m_q[1] <= col_odd_q[2];
        col_op_m_q[2] <= -col_odd_q[1];
        col_op_m_q[3] <= col_odd_q[0];
      end
    endcase
  end

  // Column products and partial sums
  logic signed [27:0] col_even_sum_q;
  logic signed [27:0] col_odd_hi_q;
  logic signed [27:0] col_odd_lo_q;

  always_ff @(posedge gated_clk) begin
    if (col_op_pair_q[0])
      col_even_sum_q <= 28'sd473 * col_op_p_q + 28'sd196 * col_op_q_q + 28'sd4096;
    else
      col_even_sum_q <= 28'sd362 * col_op_a_q + 28'sd4096;
    col_odd_hi_q <= 28'sd502 * col_op_m_q[0] + 28'sd426 * col_op_m_q[1];
    col_odd_lo_q <= 28'sd284 * col_op_m_q[2] + 28'sd100 * col_op_m_q[3] + 28'sd4096;
  end

  // Coefficient output register
  // Row values stay within +-23168, so coefficients stay within +-8191 and
  // the 16-bit clamp of the column pass never acts. It is left out.
  logic signed [27:0] col_odd_sum;
  logic signed [15:0] coef_q [2];

  assign col_odd_sum = col_odd_hi_q + col_odd_lo_q;

  always_ff @(posedge gated_clk) begin
    coef_q[0] <= 16'(col_even_sum_q >>> 13);
    coef_q[1] <= 16'(col_odd_sum >>> 13);
  end

  assign early_valid = col_part_valid_q;
  assign early_col   = col_part_col_q;
  assign early_pair  = col_part_pair_q;

  assign out_valid   = coef_valid_q;
  assign out_first   = coef_valid_q && coef_col_q == 3'd0 && coef_pair_q == 2'd0;
  assign out_last    = coef_valid_q && coef_col_q == 3'd7 && coef_pair_q == 2'd3;
  assign out_col     = coef_col_q;
  assign out_pair    = coef_pair_q;
  assign out_coef[0] = coef_q[0];
  assign out_coef[1] = coef_q[1];

endmodule
