// Reference beat input

module tnr_ref_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               ref_tvalid,
  input  logic [63:0]        ref_tdata,
  input  logic [4:0]         ref_tuser,
  output logic               ref_tready,

  input  logic [1:0]         granted,
  input  logic [1:0]         table_enable,
  input  logic [1:0][12:0]   table_rows,
  input  logic [1:0][13:0]   table_row_base,
  input  logic [1:0][4:0]    table_slot_base,
  input  logic [1:0][3:0]    table_number,

  output logic [1:0]         stripe,
  output logic               stripe_start,

  input  logic [13:0]        free_row,

  output logic               queue_valid,
  output logic               queue_free,
  output logic [59:0]        queue_data,
  output logic [4:0]         queue_slot,
  output logic [5:0]         queue_word,
  output logic               queue_row_end,
  output logic               queue_parity,
  input  logic               queue_pop
);

  localparam int DEPTH = 4;
  localparam int LAST_WORD = 45;

  logic              beat_valid_q;
  logic [59:0]       beat_data_q;
  logic              beat_mark_q;
  logic [3:0]        beat_number_q;

  logic              in_stripe_q;
  logic              drop_q;
  logic [12:0]       rows_left_q;
  logic [5:0]        word_q;
  logic [4:0]        slot_q;
  logic [13:0]       row_q;

  logic [DEPTH-1:0][59:0] fifo_data;
  logic [DEPTH-1:0][4:0]  fifo_slot;
  logic [DEPTH-1:0][5:0]  fifo_word;
  logic [DEPTH-1:0][13:0] fifo_row;
  logic [DEPTH-1:0]       fifo_end;
  logic [DEPTH-1:0]       fifo_parity;
  logic [1:0]             head_q;
  logic [1:0]             tail_q;
  logic [2:0]             count_q;

  logic              grant_pending;
  logic              next_enable;
  logic [12:0]       next_rows;
  logic [13:0]       next_row_base;
  logic [4:0]        next_slot_base;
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
  logic [DEPTH-1:0]  fifo_free;
  logic [1:0]        next_stripe;
  logic              accept;
  logic              start;
  logic              hold;
  logic              consume;
  logic              data_beat;
  logic              row_end;
  logic              push;
  logic [4:0]        slot_next;
  logic [2:0]        load_next;
  logic              hold_next;
  logic [1:0]        stripe_next;
  logic              in_stripe_next;
  logic [5:0]        word_next;
  logic              last_rows_next;
  logic              last_taken;
  logic              between_next;

  assign next_stripe   = stripe + 2'd1;
  assign accept        = ref_tvalid && ref_tready;

  // Look up the next stripe's grant and table entry a cycle ahead. The lookup is a cycle old after the
  // stripe moves on, so a mark waits that cycle out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pending <= 1'b0;
    end else begin
      grant_pending <= (granted != stripe_next) && !move;
    end
    next_enable    <= table_enable[!stripe[0]];
    next_rows      <= table_rows[!stripe[0]];
    next_row_base  <= table_row_base[!stripe[0]];
    next_slot_base <= table_slot_base[!stripe[0]];
    next_number    <= table_number[!stripe[0]];
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else if (accept) begin
      beat_valid_q <= 1'b1;
    end else if (consume) begin
      beat_valid_q <= 1'b0;
    end
    if (accept) begin
      beat_data_q   <= ref_tdata[59:0];
      beat_mark_q   <= ref_tuser[0];
      beat_number_q <= ref_tuser[4:1];
    end
  end

  // Compare a mark with the number of the granted stripe that waits for it, modulo 16. The waiting stripe
  // takes a mark of its own number, drops a mark 1 to 12 behind with its stripe, and is passed by a mark
  // 1 to 3 ahead, which waits for its own stripe. A mark ahead that ready holds off at the port passes
  // the waiting stripe from there. A disabled stripe drops its own beats up to the next mark.
  assign mark_distance = next_number - beat_number_q;
  assign marked    = beat_valid_q && beat_mark_q;
  assign match     = (mark_distance == 4'd0);
  assign stale     = (mark_distance != 4'd0) && (mark_distance <= 4'd12);
  assign start     = marked && grant_pending && match;
  assign drop_mark = marked && grant_pending && stale;
  assign port_skip = ref_tvalid && ref_tuser[0] && !ref_tready && !beat_valid_q && grant_pending
                  && (4'(next_number - ref_tuser[4:1]) > 4'd12);
  assign skip      = (marked && grant_pending && !match && !stale) || port_skip;
  assign move      = start || skip;
  assign hold      = marked && !start && !drop_mark;
  assign consume   = beat_valid_q && !hold;
  assign data_beat = start ? next_enable : (consume && in_stripe_q && !marked);
  assign row_end   = (start ? 1'b0 : (word_q == LAST_WORD[5:0])) && data_beat;
  assign push      = data_beat;
  assign slot_next = (slot_q == 5'd19) ? 5'd0 : slot_q + 5'd1;

  // Follow rows and words of the stripe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe       <= '0;
      in_stripe_q  <= 1'b0;
      drop_q       <= 1'b0;
      stripe_start <= 1'b0;
      rows_left_q  <= '0;
      word_q       <= '0;
      slot_q       <= '0;
      row_q        <= '0;
    end else begin
      stripe_start <= (start && next_enable) || skip;
      if (start) begin
        stripe      <= next_stripe;
        in_stripe_q <= next_enable;
        drop_q      <= !next_enable;
        rows_left_q <= next_rows;
        word_q      <= 6'd1;
        slot_q      <= next_slot_base;
        row_q       <= next_row_base;
      end else if (skip || drop_mark) begin
        stripe      <= skip ? next_stripe : stripe;
        in_stripe_q <= 1'b0;
        drop_q      <= 1'b0;
      end else if (consume && in_stripe_q) begin
        if (word_q == LAST_WORD[5:0]) begin
          word_q      <= '0;
          slot_q      <= slot_next;
          row_q       <= row_q + 14'd1;
          rows_left_q <= rows_left_q - 13'd1;
          if (rows_left_q == 13'd1) begin
            in_stripe_q <= 1'b0;
          end
        end else begin
          word_q <= word_q + 6'd1;
        end
      end
    end
  end

  // Queue the words for the window
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    tnr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && tail_q == 2'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [59:0] data_q;
    logic [4:0]  slot_entry_q;
    logic [5:0]  word_entry_q;
    logic [13:0] row_entry_q;
    logic        end_q;
    logic        parity_q;

    always_ff @(posedge entry_clk) begin
      data_q       <= beat_data_q;
      slot_entry_q <= start ? next_slot_base : slot_q;
      word_entry_q <= start ? 6'd0 : word_q;
      row_entry_q  <= start ? next_row_base : row_q;
      end_q        <= row_end;
      parity_q     <= start ? next_stripe[0] : stripe[0];
    end

    assign fifo_data[e]   = data_q;
    assign fifo_slot[e]   = slot_entry_q;
    assign fifo_word[e]   = word_entry_q;
    assign fifo_row[e]    = row_entry_q;
    assign fifo_end[e]    = end_q;
    assign fifo_parity[e] = parity_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (queue_pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, queue_pop};
    end
  end

  assign queue_valid   = (count_q != 3'd0);
  assign queue_data    = fifo_data[head_q];
  assign queue_slot    = fifo_slot[head_q];
  assign queue_word    = fifo_word[head_q];
  assign queue_free    = fifo_free[head_q];
  assign queue_row_end = fifo_end[head_q];
  assign queue_parity  = fifo_parity[head_q];

  // Mark a queued word free to write once the row 20 before it has left its slot. A word just queued waits
  // a cycle for its flag.
  for (genvar e = 0; e < DEPTH; e++) begin : g_free
    logic [13:0] distance;
    logic        free_q;

    assign distance = fifo_row[e] - free_row;

    always_ff @(posedge clk) begin
      free_q <= !(push && tail_q == 2'(e)) && ($signed(distance) < 14'sd20);
    end

    assign fifo_free[e] = free_q;
  end

  // Raise tready only with room for one more beat, and between stripes only while a disabled stripe drops
  // its own beats or once the next stripe is granted. A stripe ends with the beat taken now when that beat
  // will be its last, so the port looks one beat ahead. The room leaves out this cycle's pop, which keeps
  // the write check off this path. A mark on the port, taken now or waiting, holds ready low unless it will meet a granted stripe at or
  // ahead of its number.
  assign stripe_next    = move ? next_stripe : stripe;
  assign in_stripe_next = start ? next_enable
                        : (!drop_mark && !skip && in_stripe_q && !(consume && word_q == LAST_WORD[5:0] && rows_left_q == 13'd1));
  assign drop_next      = start ? !next_enable : (drop_q && !drop_mark && !skip);
  assign word_next      = start ? 6'd1 : ((consume && in_stripe_q) ? ((word_q == LAST_WORD[5:0]) ? 6'd0 : word_q + 6'd1) : word_q);
  assign last_rows_next = start ? (next_rows == 13'd1)
                              : ((consume && in_stripe_q && word_q == LAST_WORD[5:0]) ? (rows_left_q == 13'd2) : (rows_left_q == 13'd1));
  assign last_taken     = accept && !ref_tuser[0] && in_stripe_next && last_rows_next && (word_next == LAST_WORD[5:0]);
  assign between_next   = !in_stripe_next || last_taken;
  assign load_next      = count_q + {2'b00, push} + {2'b00, (beat_valid_q && !consume) || ref_tready};
  assign port_distance  = table_number[!stripe[0]] - ref_tuser[4:1];
  assign port_ahead     = (port_distance > 4'd12);
  assign hold_next      = (beat_valid_q && !consume)
                       || (ref_tvalid && ref_tuser[0] && (move || granted == stripe_next || port_ahead));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= (load_next < DEPTH[2:0]) && !hold_next && (!between_next || drop_next || granted != stripe_next);
    end
  end

endmodule
