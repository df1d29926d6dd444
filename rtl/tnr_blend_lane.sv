// Blend lane

module tnr_blend_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_missing,
  input  logic signed [15:0] in_c,
  input  logic signed [15:0] in_r,
  input  logic        [27:0] in_table,
  input  logic        [15:0] in_mean,

  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_z
);

  localparam int DEPTH = 15;

  logic [DEPTH:1] valid_q;
  logic [DEPTH:1] first_q;
  logic           gate_enable;
  logic           gated_clk;

  // Stage valid and first flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], in_valid};
      first_q <= {first_q[DEPTH-1:1], in_valid & in_first};
    end
  end

  // Gate the data stages while no coefficient is in flight
  assign gate_enable = in_valid | (|valid_q[DEPTH-1:1]) | ~rst_n;

  tnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage 1: difference and magnitude
  // A block without its reference takes R = C. The choice is made after the
  // subtractors to keep it off the carry path.
  logic signed [16:0] diff_cr;
  logic signed [16:0] diff_rc;

  logic signed [15:0] st1_r_q;
  logic signed [16:0] st1_d_q;
  logic        [15:0] st1_mag_q;
  logic        [15:0] st1_a_q;
  logic        [11:0] st1_b_q;
  logic        [15:0] st1_mean_q;

  assign diff_cr = 17'(in_c) - 17'(in_r);
  assign diff_rc = 17'(in_r) - 17'(in_c);

  always_ff @(posedge gated_clk) begin
    st1_r_q    <= in_missing ? in_c : in_r;
    st1_d_q    <= in_missing ? 17'sd0 : diff_cr;
    st1_mag_q  <= in_missing ? 16'd0 : diff_cr[16] ? diff_rc[15:0] : diff_cr[15:0];
    st1_a_q    <= in_table[15:0];
    st1_b_q    <= in_table[27:16];
    st1_mean_q <= in_mean;
  end

  // Difference and reference delay lines
  logic signed [16:0] coef_d_q [2:12];
  logic signed [15:0] coef_r_q [2:14];

  always_ff @(posedge gated_clk) begin
    coef_d_q[2] <= st1_d_q;
    coef_r_q[2] <= st1_r_q;
    for (int k = 3; k <= 12; k++)
      coef_d_q[k] <= coef_d_q[k-1];
    for (int k = 3; k <= 14; k++)
      coef_r_q[k] <= coef_r_q[k-1];
  end

  // Stage 2: partial squares and noise products
  logic        [15:0] st2_hh_q;
  logic        [15:0] st2_hl_q;
  logic        [15:0] st2_ll_q;
  logic        [21:0] st2_nhi_q;
  logic        [21:0] st2_nlo_q;
  logic        [15:0] st2_a_q;

  always_ff @(posedge gated_clk) begin
    st2_hh_q  <= st1_mag_q[15:8] * st1_mag_q[15:8];
    st2_hl_q  <= st1_mag_q[15:8] * st1_mag_q[7:0];
    st2_ll_q  <= st1_mag_q[7:0] * st1_mag_q[7:0];
    st2_nhi_q <= st1_b_q[11:6] * st1_mean_q;
    st2_nlo_q <= st1_b_q[5:0] * st1_mean_q;
    st2_a_q   <= st1_a_q;
  end

  // Stage 3: square and noise level
  // Adding a << 10 before the shift equals adding a after it, because the
  // shifted-out bits of a are zero.
  logic [28:0] noise_sum;
  logic [31:0] st3_d2_q;
  logic [18:0] st3_n_q;

  assign noise_sum = {3'b0, st2_a_q, 10'b0} + {1'b0, st2_nhi_q, 6'b0} + {7'b0, st2_nlo_q} + 29'd512;

  always_ff @(posedge gated_clk) begin
    st3_d2_q <= {st2_hh_q, st2_ll_q} + {7'b0, st2_hl_q, 9'b0};
    st3_n_q  <= noise_sum[28:10];
  end

  // Stage 4: divisor
  logic [32:0] st4_s_q;
  logic [32:0] st4_rem_q;

  always_ff @(posedge gated_clk) begin
    st4_s_q   <= {1'b0, st3_d2_q} + {14'b0, st3_n_q};
    st4_rem_q <= {1'b0, st3_d2_q};
  end

  // Stage 5: three times the divisor and the first quotient bit
  logic [33:0] rem_twice;
  logic [34:0] rem_less_s;
  logic [34:0] st5_s3_q;
  logic [32:0] st5_s_q;
  logic [32:0] st5_rem_q;
  logic        st5_quo_q;

  assign rem_twice  = {st4_rem_q, 1'b0};
  assign rem_less_s = {1'b0, rem_twice} - {2'b0, st4_s_q};

  always_ff @(posedge gated_clk) begin
    st5_s3_q  <= {1'b0, st4_s_q, 1'b0} + {2'b0, st4_s_q};
    st5_s_q   <= st4_s_q;
    st5_quo_q <= ~rem_less_s[34];
    st5_rem_q <= rem_less_s[34] ? rem_twice[32:0] : rem_less_s[32:0];
  end

  // Stages 6 to 11: two quotient bits a stage
  // The remainder never exceeds the divisor (D2 <= S), so no normalization
  // is needed and an exact tie keeps giving ones.
  logic [32:0] div_rem_q [6:11];
  logic [12:0] div_quo_q [6:11];
  logic [32:0] div_s_q   [6:10];
  logic [34:0] div_s3_q  [6:10];
  logic [32:0] step_rem  [6:11];
  logic [1:0]  step_digit [6:11];

  always_comb begin
    logic [32:0] rem_prev;
    logic [32:0] s_prev;
    logic [34:0] s3_prev;
    logic [34:0] rem_four;
    logic [35:0] less_one;
    logic [35:0] less_two;
    logic [35:0] less_three;
    for (int k = 6; k <= 11; k++) begin
      rem_prev   = (k == 6) ? st5_rem_q : div_rem_q[k-1];
      s_prev     = (k == 6) ? st5_s_q : div_s_q[k-1];
      s3_prev    = (k == 6) ? st5_s3_q : div_s3_q[k-1];
      rem_four   = {rem_prev, 2'b0};
      less_one   = {1'b0, rem_four} - {3'b0, s_prev};
      less_two   = {1'b0, rem_four} - {2'b0, s_prev, 1'b0};
      less_three = {1'b0, rem_four} - {1'b0, s3_prev};
      if (!less_three[35]) begin
        step_digit[k] = 2'd3;
        step_rem[k]   = less_three[32:0];
      end else if (!less_two[35]) begin
        step_digit[k] = 2'd2;
        step_rem[k]   = less_two[32:0];
      end else if (!less_one[35]) begin
        step_digit[k] = 2'd1;
        step_rem[k]   = less_one[32:0];
      end else begin
        step_digit[k] = 2'd0;
        step_rem[k]   = rem_four[32:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    div_rem_q[6] <= step_rem[6];
    div_quo_q[6] <= {10'b0, st5_quo_q, step_digit[6]};
    div_s_q[6]   <= st5_s_q;
    div_s3_q[6]  <= st5_s3_q;
    for (int k = 7; k <= 11; k++) begin
      div_rem_q[k] <= step_rem[k];
      div_quo_q[k] <= {div_quo_q[k-1][10:0], step_digit[k]};
    end
    for (int k = 7; k <= 10; k++) begin
      div_s_q[k]  <= div_s_q[k-1];
      div_s3_q[k] <= div_s3_q[k-1];
    end
  end

  // Stage 12: gain rounded half-up, saturated at 4095
  logic [13:0] quo_round;
  logic [11:0] st12_g_q;

  assign quo_round = {1'b0, div_quo_q[11]} + 14'd1;

  always_ff @(posedge gated_clk) begin
    st12_g_q <= quo_round[13] ? 12'd4095 : quo_round[12:1];
  end

  // Stage 13: gain times difference, two half products
  logic signed [22:0] st13_phi_q;
  logic signed [22:0] st13_plo_q;

  always_ff @(posedge gated_clk) begin
    st13_phi_q <= $signed({1'b0, st12_g_q[11:6]}) * coef_d_q[12];
    st13_plo_q <= $signed({1'b0, st12_g_q[5:0]}) * coef_d_q[12];
  end

  // Stage 14: full product
  logic signed [28:0] st14_p_q;

  always_ff @(posedge gated_clk) begin
    st14_p_q <= (29'(st13_phi_q) <<< 6) + 29'(st13_plo_q);
  end

  // Stage 15: rounded blend
  // The gain is below one, so R + round(G*D) lies between R and C and the
  // 16-bit clamp never acts. It is left out.
  logic signed [28:0] p_round;
  logic signed [15:0] st15_z_q;

  assign p_round = st14_p_q + 29'sd2048;

  always_ff @(posedge gated_clk) begin
    st15_z_q <= coef_r_q[14] + p_round[27:12];
  end

  assign out_valid = valid_q[DEPTH];
  assign out_first = first_q[DEPTH];
  assign out_z     = st15_z_q;

endmodule
