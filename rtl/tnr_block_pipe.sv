// Block pipeline

module tnr_block_pipe #(
  parameter int LANES     = 2,
  parameter int TAG_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [7:0][9:0]            in_cur,
  input  logic [7:0][9:0]            in_ref,
  input  logic                       in_ref_missing,
  input  logic [6:0]                 in_bx,
  input  logic                       in_top,
  input  logic                       in_bottom,
  input  logic [TAG_WIDTH-1:0]       in_tag,

  output logic                       out_valid,
  output logic                       out_first,
  output logic                       out_last,
  output logic [2:0]                 out_row,
  output logic [2:0]                 out_col,
  output logic [LANES-1:0][15:0]     out_v,
  output logic [6:0]                 out_bx,
  output logic                       out_top,
  output logic                       out_bottom,
  output logic                       out_underrun,
  output logic [TAG_WIDTH-1:0]       out_tag,

  input  logic                       nt_we,
  input  logic                       nt_re,
  input  logic [5:0]                 nt_index,
  input  logic [27:0]                nt_wdata,
  output logic [27:0]                nt_rdata,
  output logic                       nt_rvalid
);

  // Block sideband captured at the first row
  logic [6:0]           block_bx_q;
  logic                 block_top_q;
  logic                 block_bottom_q;
  logic [TAG_WIDTH-1:0] block_tag_q;
  logic                 missing_acc_q;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_bx_q     <= in_bx;
      block_top_q    <= in_top;
      block_bottom_q <= in_bottom;
      block_tag_q    <= in_tag;
    end
    if (in_valid)
      missing_acc_q <= in_ref_missing | (missing_acc_q & ~in_first);
  end

  // Block sum of the current samples
  logic        sum_valid_q;
  logic        sum_first_q;
  logic        sum_last_q;
  logic [11:0] sum_low_q;
  logic [11:0] sum_high_q;
  logic [15:0] sum_acc_q;
  logic [15:0] sum_total;
  logic        block_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid_q <= 1'b0;
    else
      sum_valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_first_q <= in_first;
      sum_last_q  <= in_last;
      sum_low_q   <= 12'(in_cur[0]) + 12'(in_cur[1]) + 12'(in_cur[2]) + 12'(in_cur[3]);
      sum_high_q  <= 12'(in_cur[4]) + 12'(in_cur[5]) + 12'(in_cur[6]) + 12'(in_cur[7]);
    end
    if (sum_valid_q)
      sum_acc_q <= sum_total;
  end

  assign sum_total  = (sum_first_q ? 16'd0 : sum_acc_q) + 16'(sum_low_q) + 16'(sum_high_q);
  assign block_done = sum_valid_q & sum_last_q;

  // Mean queue, two entries for the lane pair
  // The next block's sum is ready while this block's last coefficients are
  // still entering the lanes, so each mean waits here until its own block
  // reaches the lanes.
  logic [15:0] mean_entry_q [2];
  logic        mean_missing_q [2];
  logic        mean_write_q;
  logic        mean_read_q;
  logic [15:0] lane_mean;
  logic        lane_missing;
  logic        coef_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_write_q <= 1'b0;
      mean_read_q  <= 1'b0;
    end else begin
      if (block_done)
        mean_write_q <= ~mean_write_q;
      if (coef_last)
        mean_read_q <= ~mean_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      mean_entry_q[mean_write_q]   <= sum_total;
      mean_missing_q[mean_write_q] <= missing_acc_q;
    end
  end

  assign lane_mean    = mean_entry_q[mean_read_q];
  assign lane_missing = mean_missing_q[mean_read_q];

  // Sideband queue, four blocks from the last row to the last output
  localparam int SIDE_WIDTH = TAG_WIDTH + 10;

  logic [SIDE_WIDTH-1:0] side_entry_q [4];
  logic [1:0]            side_write_q;
  logic [1:0]            side_window_q;
  logic [1:0]            side_out_q;
  logic [SIDE_WIDTH-1:0] side_window;
  logic [SIDE_WIDTH-1:0] side_out;
  logic                  rows_taken;
  logic                  idct_out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write_q  <= '0;
      side_window_q <= '0;
      side_out_q    <= '0;
    end else begin
      if (block_done)
        side_write_q <= side_write_q + 2'd1;
      if (rows_taken)
        side_window_q <= side_window_q + 2'd1;
      if (idct_out_last)
        side_out_q <= side_out_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done)
      side_entry_q[side_write_q] <= {block_tag_q, block_bx_q, block_top_q, block_bottom_q, missing_acc_q};
  end

  assign side_window = side_entry_q[side_window_q];
  assign side_out    = side_entry_q[side_out_q];

  // Forward transforms
  logic                   early_valid;
  logic [2:0]             early_col;
  logic [1:0]             early_pair;
  logic                   coef_valid;
  logic                   coef_first;
  logic signed [1:0][15:0] coef_cur;
  logic signed [1:0][15:0] coef_ref;

  tnr_fdct u_fdct_cur (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_samples  (in_cur),
    .early_valid (early_valid),
    .early_col   (early_col),
    .early_pair  (early_pair),
    .out_valid   (coef_valid),
    .out_first   (coef_first),
    .out_last    (coef_last),
    .out_col     (),
    .out_pair    (),
    .out_coef    (coef_cur)
  );

  tnr_fdct u_fdct_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_samples  (in_ref),
    .early_valid (),
    .early_col   (),
    .early_pair  (),
    .out_valid   (),
    .out_first   (),
    .out_last    (),
    .out_col     (),
    .out_pair    (),
    .out_coef    (coef_ref)
  );

  // Noise tables, one copy for each lane of the pair
  // Lane 0 takes the even vertical frequencies and lane 1 the odd ones, so
  // the two reads of a cycle are for indexes 16p+l and 16p+8+l.
  logic [27:0] table_even;
  logic [27:0] table_odd;

  tnr_noise_table u_table_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_read  (early_valid),
    .lane_index ({early_pair, 1'b0, early_col}),
    .nt_we      (nt_we),
    .nt_re      (nt_re),
    .nt_index   (nt_index),
    .nt_wdata   (nt_wdata),
    .rdata      (table_even),
    .nt_rvalid  (nt_rvalid)
  );

  tnr_noise_table u_table_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_read  (early_valid),
    .lane_index ({early_pair, 1'b1, early_col}),
    .nt_we      (nt_we),
    .nt_re      (1'b0),
    .nt_index   (nt_index),
    .nt_wdata   (nt_wdata),
    .rdata      (table_odd),
    .nt_rvalid  ()
  );

  assign nt_rdata = table_even;

  // Blend lanes
  logic                    blend_valid;
  logic                    blend_first;
  logic signed [1:0][15:0] blend_z;

  tnr_blend_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (coef_valid),
    .in_first   (coef_first),
    .in_missing (lane_missing),
    .in_c       (coef_cur[0]),
    .in_r       (coef_ref[0]),
    .in_table   (table_even),
    .in_mean    (lane_mean),
    .out_valid  (blend_valid),
    .out_first  (blend_first),
    .out_z      (blend_z[0])
  );

  tnr_blend_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (coef_valid),
    .in_first   (coef_first),
    .in_missing (lane_missing),
    .in_c       (coef_cur[1]),
    .in_r       (coef_ref[1]),
    .in_table   (table_odd),
    .in_mean    (lane_mean),
    .out_valid  (),
    .out_first  (),
    .out_z      (blend_z[1])
  );

  // Inverse transform and window
  tnr_idct u_idct (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (blend_valid),
    .in_first   (blend_first),
    .in_z       (blend_z),
    .in_top     (side_window[2]),
    .in_bottom  (side_window[1]),
    .rows_taken (rows_taken),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (idct_out_last),
    .out_row    (out_row),
    .out_col    (out_col),
    .out_v      (out_v)
  );

  // Hold the block flags low between blocks
  assign out_last     = idct_out_last;
  assign out_tag      = side_out[SIDE_WIDTH-1:10];
  assign out_bx       = side_out[9:3];
  assign out_top      = side_out[2] & out_valid;
  assign out_bottom   = side_out[1] & out_valid;
  assign out_underrun = side_out[0] & out_valid;

endmodule
