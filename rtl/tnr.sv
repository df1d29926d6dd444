// Causeway-TNR top

module tnr #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        cur_tvalid,
  input  logic [9:0]  cur_tdata,
  input  logic        cur_tlast,
  input  logic [4:0]  cur_tuser,

  input  logic        ref_tvalid,
  input  logic [63:0] ref_tdata,
  input  logic        ref_tlast,
  input  logic [4:0]  ref_tuser,
  output logic        ref_tready,

  input  logic        mv_valid,
  input  logic [15:0] mv_data,
  output logic        mv_ready,

  output logic        out_tvalid,
  output logic [9:0]  out_tdata,
  output logic        out_tlast,
  output logic [4:0]  out_tuser,
  output logic        out_underrun,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic               clk_rst_n;
  logic               cfg_clk_rst_n;

  // Register interface
  logic               snap_req;
  logic               snap_valid;
  logic               snap_enable;
  logic [12:0]        snap_rows;
  logic               idle;
  logic               busy;
  logic               underrun_inc;
  logic               nt_req;
  logic               nt_we;
  logic [5:0]         nt_index;
  logic [27:0]        nt_wdata;
  logic               nt_done;
  logic               nt_err;
  logic [27:0]        nt_rdata;
  logic               pipe_nt_we;
  logic               pipe_nt_re;
  logic [5:0]         pipe_nt_index;
  logic [27:0]        pipe_nt_wdata;
  logic [27:0]        pipe_nt_rdata;
  logic               pipe_nt_rvalid;

  // Current input
  logic               cur_stripe_start;
  logic [3:0]         cur_start_slot;
  logic [3:0]         cur_start_number;
  logic               cur_active;
  logic               cur_pending;
  logic [12:0]        cur_rows_done;
  logic               event_valid;
  logic               event_col_first;
  logic               event_col_last_out;
  logic               event_col_after_out;
  logic               event_col_out;
  logic               event_col_last;
  logic               event_row_eleven;
  logic               event_row_late;
  logic               event_row_last;
  logic               cur_write_req;
  logic [3:0]         cur_write_slot;
  logic [4:0]         cur_write_word;
  logic [119:0]       cur_write_data;
  logic               cur_write_ack;
  logic               grant_valid;
  logic               grant_enable;
  logic [12:0]        grant_rows;

  // Stripe table
  logic [1:0]         granted;
  logic [1:0]         table_enable;
  logic [1:0][12:0]   table_rows;
  logic [1:0][16:0]   table_blocks;
  logic [1:0][13:0]   table_row_base;
  logic [1:0][4:0]    table_slot_base;
  logic [1:0][3:0]    table_number;
  logic [12:0]        out_rows;
  logic               out_band;
  logic [3:0]         out_number;

  // Reference
  logic [1:0]         ref_stripe;
  logic               ref_stripe_start;
  logic               queue_valid;
  logic [59:0]        queue_data;
  logic [4:0]         queue_slot;
  logic [5:0]         queue_word;
  logic               queue_free;
  logic               queue_row_end;
  logic               queue_parity;
  logic               queue_pop;
  logic [13:0]        free_row;
  logic [1:0][12:0]   rows_arrived;

  // Vectors
  logic [1:0]         block_stripe;
  logic               block_idle;
  logic [16:0]        block_next;
  logic               block_prep;
  logic               lookup_valid;
  logic [1:0]         lookup_stripe;
  logic [16:0]        lookup_block;
  logic               found;
  logic signed [4:0]  found_mx;
  logic signed [3:0]  found_my;

  // Fetch
  logic               fetch_valid;
  logic [3:0]         fetch_cur_slot;
  logic [4:0]         fetch_word;
  logic [1:0]         fetch_offset;
  logic               fetch_top;
  logic [3:0]         fetch_room;
  logic [4:0]         fetch_ref_slot;
  logic [5:0]         fetch_x_sixth;
  logic [2:0]         fetch_x_rest;
  logic signed [4:0]  fetch_mx;
  logic signed [3:0]  fetch_my;
  logic [2:0]         fetch_i;

  // Block pipe
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [7:0][9:0]    in_cur;
  logic [7:0][9:0]    in_ref;
  logic               in_ref_missing;
  logic [6:0]         in_bx;
  logic               in_top;
  logic               in_bottom;
  logic [7:0]         in_tag;
  logic               pipe_valid;
  logic               pipe_first;
  logic               pipe_last;
  logic [2:0]         pipe_row;
  logic [2:0]         pipe_col;
  logic [LANES-1:0][15:0] pipe_v;
  logic [6:0]         pipe_bx;
  logic               pipe_top;
  logic               pipe_bottom;
  logic               pipe_underrun;
  logic [7:0]         pipe_tag;

  // Band buffer
  logic               band_write_req;
  logic [2:0]         band_write_row;
  logic [4:0]         band_write_word;
  logic [122:0]       band_write_data;
  logic               band_write_ack;
  logic               read_req;
  logic [2:0]         read_row;
  logic [4:0]         read_word;
  logic               read_ack;
  logic               read_valid;
  logic [122:0]       read_data;
  logic               band_left;
  logic               drain_busy;
  logic               out_active;

  // Refuse a lane count that the datapath does not implement
  if (LANES != 2) begin : g_lanes
    $error("tnr: LANES = %0d is not supported, the block pipeline and the sequencer implement LANES = 2 only", LANES);
  end

  // Synchronize the resets
  tnr_reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (clk_rst_n)
  );

  tnr_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n_sync  (cfg_clk_rst_n)
  );

  // Registers and the crossing
  tnr_regs u_regs (
    .clk            (clk),
    .rst_n_sync     (clk_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n_sync (cfg_clk_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .snap_req       (snap_req),
    .idle           (idle),
    .busy           (busy),
    .underrun_inc   (underrun_inc),
    .nt_done        (nt_done),
    .nt_err         (nt_err),
    .nt_rdata       (nt_rdata),
    .snap_valid     (snap_valid),
    .snap_enable    (snap_enable),
    .snap_rows      (snap_rows),
    .nt_req         (nt_req),
    .nt_we          (nt_we),
    .nt_index       (nt_index),
    .nt_wdata       (nt_wdata)
  );

  // Stream inputs
  tnr_cur_in u_cur_in (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .cur_tvalid   (cur_tvalid),
    .cur_tdata    (cur_tdata),
    .cur_tuser    (cur_tuser),
    .grant_valid  (grant_valid),
    .grant_enable (grant_enable),
    .grant_rows   (grant_rows),
    .stripe_start (cur_stripe_start),
    .start_number (cur_start_number),
    .start_slot   (cur_start_slot),
    .active       (cur_active),
    .pending      (cur_pending),
    .rows_done    (cur_rows_done),
    .event_valid      (event_valid),
    .event_col_first     (event_col_first),
    .event_col_last_out  (event_col_last_out),
    .event_col_after_out (event_col_after_out),
    .event_col_out       (event_col_out),
    .event_col_last      (event_col_last),
    .event_row_eleven (event_row_eleven),
    .event_row_late   (event_row_late),
    .event_row_last   (event_row_last),
    .write_req    (cur_write_req),
    .write_slot   (cur_write_slot),
    .write_word   (cur_write_word),
    .write_data   (cur_write_data),
    .write_ack    (cur_write_ack)
  );

  tnr_ref_in u_ref_in (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ref_tvalid      (ref_tvalid),
    .ref_tdata       (ref_tdata),
    .ref_tuser       (ref_tuser),
    .ref_tready      (ref_tready),
    .granted         (granted),
    .table_enable    (table_enable),
    .table_rows      (table_rows),
    .table_row_base  (table_row_base),
    .table_slot_base (table_slot_base),
    .table_number    (table_number),
    .stripe          (ref_stripe),
    .stripe_start    (ref_stripe_start),
    .free_row        (free_row),
    .queue_valid     (queue_valid),
    .queue_free      (queue_free),
    .queue_data      (queue_data),
    .queue_slot      (queue_slot),
    .queue_word      (queue_word),
    .queue_row_end   (queue_row_end),
    .queue_parity    (queue_parity),
    .queue_pop       (queue_pop)
  );

  tnr_mv_in u_mv_in (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .mv_valid      (mv_valid),
    .mv_data       (mv_data),
    .mv_ready      (mv_ready),
    .granted       (granted),
    .table_enable  (table_enable),
    .table_blocks  (table_blocks),
    .table_number  (table_number),
    .block_stripe  (block_stripe),
    .block_idle    (block_idle),
    .block_next    (block_next),
    .block_prep    (block_prep),
    .lookup_valid  (lookup_valid),
    .lookup_stripe (lookup_stripe),
    .lookup_block  (lookup_block),
    .found         (found),
    .found_mx      (found_mx),
    .found_my      (found_my)
  );

  // Stripes, blocks and status
  tnr_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .snap_req         (snap_req),
    .snap_valid       (snap_valid),
    .snap_enable      (snap_enable),
    .snap_rows        (snap_rows),
    .idle             (idle),
    .busy             (busy),
    .underrun_inc     (underrun_inc),
    .nt_req           (nt_req),
    .nt_we            (nt_we),
    .nt_index         (nt_index),
    .nt_wdata         (nt_wdata),
    .nt_done          (nt_done),
    .nt_err           (nt_err),
    .nt_rdata         (nt_rdata),
    .pipe_nt_we       (pipe_nt_we),
    .pipe_nt_re       (pipe_nt_re),
    .pipe_nt_index    (pipe_nt_index),
    .pipe_nt_wdata    (pipe_nt_wdata),
    .pipe_nt_rdata    (pipe_nt_rdata),
    .pipe_nt_rvalid   (pipe_nt_rvalid),
    .cur_stripe_start (cur_stripe_start),
    .cur_start_number (cur_start_number),
    .cur_start_slot   (cur_start_slot),
    .cur_active       (cur_active),
    .cur_pending      (cur_pending),
    .cur_rows_done    (cur_rows_done),
    .grant_valid      (grant_valid),
    .grant_enable     (grant_enable),
    .grant_rows       (grant_rows),
    .granted          (granted),
    .table_enable     (table_enable),
    .table_rows       (table_rows),
    .table_blocks     (table_blocks),
    .table_row_base   (table_row_base),
    .table_slot_base  (table_slot_base),
    .table_number     (table_number),
    .out_rows         (out_rows),
    .out_band         (out_band),
    .out_number       (out_number),
    .ref_stripe       (ref_stripe),
    .rows_arrived     (rows_arrived),
    .free_row         (free_row),
    .block_stripe     (block_stripe),
    .block_idle       (block_idle),
    .block_next       (block_next),
    .block_prep       (block_prep),
    .lookup_valid     (lookup_valid),
    .lookup_stripe    (lookup_stripe),
    .lookup_block     (lookup_block),
    .found            (found),
    .found_mx         (found_mx),
    .found_my         (found_my),
    .fetch_valid      (fetch_valid),
    .fetch_cur_slot   (fetch_cur_slot),
    .fetch_word       (fetch_word),
    .fetch_offset     (fetch_offset),
    .fetch_top        (fetch_top),
    .fetch_room       (fetch_room),
    .fetch_ref_slot   (fetch_ref_slot),
    .fetch_x_sixth    (fetch_x_sixth),
    .fetch_x_rest     (fetch_x_rest),
    .fetch_mx         (fetch_mx),
    .fetch_my         (fetch_my),
    .fetch_i          (fetch_i),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_ref_missing   (in_ref_missing),
    .in_bx            (in_bx),
    .in_top           (in_top),
    .in_bottom        (in_bottom),
    .in_tag           (in_tag),
    .out_active       (out_active),
    .drain_busy       (drain_busy)
  );

  // Windows
  tnr_cur_window u_cur_window (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_slot      (fetch_cur_slot),
    .fetch_word      (fetch_word),
    .fetch_offset    (fetch_offset),
    .segment         (in_cur),
    .write_req       (cur_write_req),
    .write_slot      (cur_write_slot),
    .write_word      (cur_write_word),
    .write_data      (cur_write_data),
    .write_ack       (cur_write_ack),
    .band_write_req  (band_write_req),
    .band_write_row  (band_write_row),
    .band_write_word (band_write_word),
    .band_write_data (band_write_data),
    .band_write_ack  (band_write_ack),
    .read_req        (read_req),
    .read_row        (read_row),
    .read_word       (read_word),
    .read_ack        (read_ack),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  tnr_ref_window u_ref_window (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .queue_valid   (queue_valid),
    .queue_free    (queue_free),
    .queue_data    (queue_data),
    .queue_slot    (queue_slot),
    .queue_word    (queue_word),
    .queue_row_end (queue_row_end),
    .queue_parity  (queue_parity),
    .queue_pop     (queue_pop),
    .stripe_start  (ref_stripe_start),
    .stripe_parity (ref_stripe[0]),
    .rows_arrived  (rows_arrived),
    .fetch_valid   (fetch_valid),
    .fetch_top     (fetch_top),
    .fetch_room    (fetch_room),
    .fetch_slot    (fetch_ref_slot),
    .fetch_x_sixth (fetch_x_sixth),
    .fetch_x_rest  (fetch_x_rest),
    .fetch_mx      (fetch_mx),
    .fetch_my      (fetch_my),
    .fetch_i       (fetch_i),
    .segment       (in_ref)
  );

  // Transforms and blend
  tnr_block_pipe #(
    .LANES (LANES)
  ) u_block_pipe (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_cur         (in_cur),
    .in_ref         (in_ref),
    .in_ref_missing (in_ref_missing),
    .in_bx          (in_bx),
    .in_top         (in_top),
    .in_bottom      (in_bottom),
    .in_tag         (in_tag),
    .out_valid      (pipe_valid),
    .out_first      (pipe_first),
    .out_last       (pipe_last),
    .out_row        (pipe_row),
    .out_col        (pipe_col),
    .out_v          (pipe_v),
    .out_bx         (pipe_bx),
    .out_top        (pipe_top),
    .out_bottom     (pipe_bottom),
    .out_underrun   (pipe_underrun),
    .out_tag        (pipe_tag),
    .nt_we          (pipe_nt_we),
    .nt_re          (pipe_nt_re),
    .nt_index       (pipe_nt_index),
    .nt_wdata       (pipe_nt_wdata),
    .nt_rdata       (pipe_nt_rdata),
    .nt_rvalid      (pipe_nt_rvalid)
  );

  // Overlap-add and output
  tnr_overlap_add u_overlap_add (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .pipe_valid      (pipe_valid),
    .pipe_row        (pipe_row),
    .pipe_col        (pipe_col),
    .pipe_v          (pipe_v),
    .pipe_bx         (pipe_bx),
    .pipe_top        (pipe_top),
    .pipe_bottom     (pipe_bottom),
    .pipe_underrun   (pipe_underrun),
    .pipe_tag        (pipe_tag),
    .band_write_req  (band_write_req),
    .band_write_row  (band_write_row),
    .band_write_word (band_write_word),
    .band_write_data (band_write_data),
    .band_write_ack  (band_write_ack),
    .band_left       (band_left),
    .drain_busy      (drain_busy)
  );

  tnr_out #(
    .LANES (LANES)
  ) u_out (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .event_valid      (event_valid),
    .event_col_first     (event_col_first),
    .event_col_last_out  (event_col_last_out),
    .event_col_after_out (event_col_after_out),
    .event_col_out       (event_col_out),
    .event_col_last      (event_col_last),
    .event_row_eleven (event_row_eleven),
    .event_row_late   (event_row_late),
    .event_row_last   (event_row_last),
    .stripe_rows  (out_rows),
    .stripe_band  (out_band),
    .stripe_number (out_number),
    .read_req     (read_req),
    .read_row     (read_row),
    .read_word    (read_word),
    .read_ack     (read_ack),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tlast    (out_tlast),
    .out_tuser    (out_tuser),
    .out_underrun (out_underrun),
    .band_left    (band_left),
    .active       (out_active)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
