// Motion vector input

module tnr_mv_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               mv_valid,
  input  logic [15:0]        mv_data,
  output logic               mv_ready,

  input  logic [1:0]         granted,
  input  logic [1:0]         table_enable,
  input  logic [1:0][16:0]   table_blocks,
  input  logic [1:0][3:0]    table_number,

  input  logic [1:0]         block_stripe,
  input  logic               block_idle,
  input  logic [16:0]        block_next,
  input  logic               block_prep,

  input  logic               lookup_valid,
  input  logic [1:0]         lookup_stripe,
  input  logic [16:0]        lookup_block,
  output logic               found,
  output logic signed [4:0]  found_mx,
  output logic signed [3:0]  found_my
);

  localparam int DEPTH = 4;

  logic              beat_valid_q;
  logic [15:0]       beat_data_q;

  logic [1:0]        stripe_q;
  logic              in_stripe_q;
  logic              drop_q;
  logic [16:0]       index_q;
  logic [16:0]       left_q;

  logic              held_valid_q;
  logic [1:0]        held_stripe_q;
  logic [16:0]       held_block_q;
  logic signed [4:0] held_mx_q;
  logic signed [3:0] held_my_q;

  logic [DEPTH-1:0][1:0]  fifo_stripe;
  logic [DEPTH-1:0][16:0] fifo_block;
  logic [DEPTH-1:0][4:0]  fifo_mx;
  logic [DEPTH-1:0][3:0]  fifo_my;
  logic [1:0]             head_q;
  logic [1:0]             tail_q;
  logic [2:0]             count_q;

  logic              grant_pending;
  logic              next_enable;
  logic [16:0]       next_blocks;
  logic [3:0]        next_number;
  logic [3:0]        mark_distance;
  logic [3:0]        port_distance;
  logic              marked;
  logic              match;
  logic              stale;
  logic              drop_mark;
  logic              skip;
  logic              port_skip;
  logic              move;
  logic              port_ahead;
  logic              drop_next;
  logic [1:0]        next_stripe;
  logic              accept;
  logic              mark;
  logic              start;
  logic              hold;
  logic              consume;
  logic [1:0]        vector_stripe;
  logic [16:0]       vector_block;
  logic              vector_kept;
  logic [1:0]        behind;
  logic [1:0]        behind_start;
  logic              late_index;
  logic              late_start;
  logic              late;
  logic              push;
  logic              pop;
  logic signed [5:0] raw_mx;
  logic signed [4:0] raw_my;
  logic signed [4:0] clamped_mx;
  logic signed [3:0] clamped_my;
  logic [1:0]        stripe_next;
  logic              in_stripe_next;
  logic              last_taken;
  logic              between_next;
  logic [2:0]        count_next;
  logic [2:0]        load_next;
  logic              hold_next;

  assign next_stripe   = stripe_q + 2'd1;
  assign accept        = mv_valid && mv_ready;

  // Look up the next stripe's grant and table entry a cycle ahead. The lookup is a cycle old after the
  // stripe moves on, so a mark waits that cycle out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= (granted != stripe_next) && !move;
    end
    next_enable <= table_enable[!stripe_q[0]];
    next_blocks <= table_blocks[!stripe_q[0]];
    next_number <= table_number[!stripe_q[0]];
  end

  // Register the accepted vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (accept) begin
      beat_valid_q <= 1'b1;
    end else if (consume) begin
      beat_valid_q <= 1'b0;
    end
    if (accept) begin
      beat_data_q <= mv_data;
    end
  end

  // Compare a mark with the number of the granted stripe that waits for it, modulo 16. The waiting stripe
  // takes a mark of its own number, drops a mark 1 to 12 behind with its stripe, and is passed by a mark
  // 1 to 3 ahead, which waits for its own stripe. A mark ahead that ready holds off at the port passes
  // the waiting stripe from there. A disabled stripe drops its own vectors up to the next mark.
  assign mark      = beat_data_q[15];
  assign mark_distance = next_number - beat_data_q[14:11];
  assign marked    = beat_valid_q && mark;
  assign match     = (mark_distance == 4'd0);
  assign stale     = (mark_distance != 4'd0) && (mark_distance <= 4'd12);
  assign start     = marked && grant_pending && match;
  assign drop_mark = marked && grant_pending && stale;
  assign port_skip = mv_valid && mv_data[15] && !mv_ready && !beat_valid_q && grant_pending
                  && (4'(next_number - mv_data[14:11]) > 4'd12);
  assign skip      = (marked && grant_pending && !match && !stale) || port_skip;
  assign move      = start || skip;
  assign hold      = marked && !start && !drop_mark;
  assign consume   = beat_valid_q && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_q    <= '0;
      in_stripe_q <= 1'b0;
      drop_q      <= 1'b0;
      index_q     <= '0;
      left_q      <= '0;
    end else if (start) begin
      stripe_q    <= next_stripe;
      in_stripe_q <= next_enable;
      drop_q      <= !next_enable;
      index_q     <= 17'd1;
      left_q      <= next_blocks - 17'd1;
    end else if (skip || drop_mark) begin
      stripe_q    <= skip ? next_stripe : stripe_q;
      in_stripe_q <= 1'b0;
      drop_q      <= 1'b0;
    end else if (consume && in_stripe_q) begin
      index_q <= index_q + 17'd1;
      left_q  <= left_q - 17'd1;
      if (left_q == 17'd1) begin
        in_stripe_q <= 1'b0;
      end
    end
  end

  // Keep vectors of enabled stripes, clamped to the search range
  assign vector_stripe = start ? next_stripe : stripe_q;
  assign vector_block  = start ? 17'd0 : index_q;
  assign vector_kept   = start ? next_enable : (in_stripe_q && !marked);
  assign raw_mx        = beat_data_q[5:0];
  assign raw_my        = beat_data_q[10:6];
  assign clamped_mx    = (raw_mx < -6'sd8) ? -5'sd8 : ((raw_mx > 6'sd8) ? 5'sd8 : raw_mx[4:0]);
  assign clamped_my    = (raw_my < -5'sd4) ? -4'sd4 : ((raw_my > 5'sd4) ? 4'sd4 : raw_my[3:0]);

  // Drop a vector whose block is fetched, or is looked up before the vector can reach the queue
  assign behind       = block_stripe - stripe_q;
  assign behind_start = block_stripe - next_stripe;
  assign late_index   = (behind == 2'd1)
                     || ((behind == 2'd0) && (block_idle || index_q < block_next || (block_prep && index_q == block_next)));
  assign late_start   = (behind_start == 2'd1)
                     || ((behind_start == 2'd0) && (block_idle || block_next != 17'd0 || block_prep));
  assign late         = start ? late_start : late_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= consume && vector_kept && !late;
    end
    held_stripe_q <= vector_stripe;
    held_block_q  <= vector_block;
    held_mx_q     <= clamped_mx;
    held_my_q     <= clamped_my;
  end

  assign push = held_valid_q;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    tnr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && tail_q == 2'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]        stripe_entry_q;
    logic [16:0]       block_entry_q;
    logic signed [4:0] mx_entry_q;
    logic signed [3:0] my_entry_q;

    always_ff @(posedge entry_clk) begin
      stripe_entry_q <= held_stripe_q;
      block_entry_q  <= held_block_q;
      mx_entry_q     <= held_mx_q;
      my_entry_q     <= held_my_q;
    end

    assign fifo_stripe[e] = stripe_entry_q;
    assign fifo_block[e]  = block_entry_q;
    assign fifo_mx[e]     = mx_entry_q;
    assign fifo_my[e]     = my_entry_q;
  end

  // Answer the lookup from the head and retire it
  assign found    = lookup_valid && (count_q != 3'd0)
                 && (fifo_stripe[head_q] == lookup_stripe) && (fifo_block[head_q] == lookup_block);
  assign found_mx = fifo_mx[head_q];
  assign found_my = fifo_my[head_q];
  assign pop      = found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  // Raise ready only with room for one more vector, and between stripes only while a disabled stripe drops
  // its own vectors or once the next stripe is granted. A stripe ends with the vector taken now when that
  // vector will be its last, so the port looks one ahead. The room leaves out this cycle's lookup, which
  // keeps the queue head off this path. A mark on the port, taken now or waiting, holds ready low unless it will meet a granted stripe at
  // or ahead of its number.
  assign stripe_next    = move ? next_stripe : stripe_q;
  assign in_stripe_next = start ? next_enable : (!drop_mark && !skip && in_stripe_q && !(consume && left_q == 17'd1));
  assign drop_next      = start ? !next_enable : (drop_q && !drop_mark && !skip);
  assign last_taken     = accept && !mv_data[15] && !start && in_stripe_q && (consume ? (left_q == 17'd2) : (left_q == 17'd1));
  assign between_next   = !in_stripe_next || last_taken;
  assign count_next     = count_q + {2'b00, push} - {2'b00, pop};
  assign load_next      = count_q + {2'b00, push} + {2'b00, consume && vector_kept} + {2'b00, (beat_valid_q && !consume) || mv_ready};
  assign port_distance  = table_number[!stripe_q[0]] - mv_data[14:11];
  assign port_ahead     = (port_distance > 4'd12);
  assign hold_next      = (beat_valid_q && !consume)
                       || (mv_valid && mv_data[15] && (move || granted == stripe_next || port_ahead));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= (load_next < DEPTH[2:0]) && !hold_next && (!between_next || drop_next || granted != stripe_next);
    end
  end

endmodule
