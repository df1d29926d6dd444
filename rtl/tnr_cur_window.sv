// Current window and band buffer

module tnr_cur_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               fetch_valid,
  input  logic [3:0]         fetch_slot,
  input  logic [4:0]         fetch_word,
  input  logic [1:0]         fetch_offset,
  output logic [7:0][9:0]    segment,

  input  logic               write_req,
  input  logic [3:0]         write_slot,
  input  logic [4:0]         write_word,
  input  logic [119:0]       write_data,
  output logic               write_ack,

  input  logic               band_write_req,
  input  logic [2:0]         band_write_row,
  input  logic [4:0]         band_write_word,
  input  logic [122:0]       band_write_data,
  output logic               band_write_ack,

  input  logic               read_req,
  input  logic [2:0]         read_row,
  input  logic [4:0]         read_word,
  output logic               read_ack,
  output logic               read_valid,
  output logic [122:0]       read_data
);

  localparam logic [7:0] BAND_BASE = 8'd144;

  logic               delay_valid_q;
  logic [3:0]         delay_slot_q;
  logic [4:0]         delay_word_q;
  logic [1:0]         delay_offset_q;
  logic               cmd_valid_q;
  logic [3:0]         cmd_slot_q;
  logic [4:0]         cmd_word_q;
  logic [1:0]         cmd_offset_q;

  logic [1:0]         ce_q;
  logic               we_q;
  logic [1:0][7:0]    addr_q;
  logic [127:0]       wdata_q;
  logic [1:0][127:0]  rdata;

  logic [2:0]         fetch_pipe_q;
  logic [2:0]         read_pipe_q;
  logic [2:0]         parity_pipe_q;
  logic [2:0][1:0]    offset_pipe_q;
  logic [1:0][127:0]  rdata_q;

  logic [7:0]         fetch_low_addr;
  logic [7:0]         fetch_high_addr;
  logic [4:0]         fetch_high_word;
  logic [7:0]         write_addr;
  logic [7:0]         band_write_addr;
  logic [7:0]         read_addr;
  logic [239:0]       window;
  logic               rdata_clk;
  logic               segment_clk;
  logic               read_clk;

  // Delay the fetch by two cycles to line up with the reference window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= 1'b0;
      cmd_valid_q   <= 1'b0;
    end else begin
      delay_valid_q <= fetch_valid;
      cmd_valid_q   <= delay_valid_q;
    end
    delay_slot_q   <= fetch_slot;
    delay_word_q   <= fetch_word;
    delay_offset_q <= fetch_offset;
    cmd_slot_q     <= delay_slot_q;
    cmd_word_q     <= delay_word_q;
    cmd_offset_q   <= delay_offset_q;
  end

  // Map rows and words to macro addresses
  assign fetch_high_word = cmd_word_q + 5'd1;
  assign fetch_low_addr  = {cmd_slot_q, 3'b000} + {1'b0, cmd_slot_q, 2'b00} + {4'd0, cmd_word_q[4:1]};
  assign fetch_high_addr = {cmd_slot_q, 3'b000} + {1'b0, cmd_slot_q, 2'b00} + {4'd0, fetch_high_word[4:1]};
  assign write_addr      = {write_slot, 3'b000} + {1'b0, write_slot, 2'b00} + {4'd0, write_word[4:1]};
  assign band_write_addr = BAND_BASE + {2'b00, band_write_row, 3'b000} + {4'b0000, band_write_row, 1'b0}
                         + {5'b00000, band_write_row} + {4'd0, band_write_word[4:1]};
  assign read_addr       = BAND_BASE + {2'b00, read_row, 3'b000} + {4'b0000, read_row, 1'b0}
                         + {5'b00000, read_row} + {4'd0, read_word[4:1]};

  // Grant the port: fetch, then sample writes, then output reads, then band writes. Sample writes come
  // first after the fetch because the next sample lands in the word buffer two cycles after it fills.
  assign write_ack      = !cmd_valid_q && write_req;
  assign read_ack       = !cmd_valid_q && !write_req && read_req;
  assign band_write_ack = !cmd_valid_q && !write_req && !read_req && band_write_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= 1'b0;
    end else if (cmd_valid_q) begin
      ce_q <= 2'b11;
      we_q <= 1'b0;
    end else if (write_req) begin
      ce_q <= write_word[0] ? 2'b10 : 2'b01;
      we_q <= 1'b1;
    end else if (read_req) begin
      ce_q <= read_word[0] ? 2'b10 : 2'b01;
      we_q <= 1'b0;
    end else if (band_write_req) begin
      ce_q <= band_write_word[0] ? 2'b10 : 2'b01;
      we_q <= 1'b1;
    end else begin
      ce_q <= '0;
      we_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid_q) begin
      addr_q[0] <= cmd_word_q[0] ? fetch_high_addr : fetch_low_addr;
      addr_q[1] <= cmd_word_q[0] ? fetch_low_addr : fetch_high_addr;
    end else if (write_req) begin
      addr_q[0] <= write_addr;
      addr_q[1] <= write_addr;
      wdata_q   <= {8'd0, write_data};
    end else if (read_req) begin
      addr_q[0] <= read_addr;
      addr_q[1] <= read_addr;
    end else if (band_write_req) begin
      addr_q[0] <= band_write_addr;
      addr_q[1] <= band_write_addr;
      wdata_q   <= {5'd0, band_write_data};
    end
  end

  // Even words in macro 0, odd words in macro 1
  for (genvar m = 0; m < 2; m++) begin : g_macro
    tnr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce_q[m]),
      .we    (we_q),
      .addr  (addr_q[m]),
      .wdata (wdata_q),
      .rdata (rdata[m])
    );
  end

  // Follow each read to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pipe_q <= '0;
      read_pipe_q  <= '0;
    end else begin
      fetch_pipe_q <= {fetch_pipe_q[1:0], cmd_valid_q};
      read_pipe_q  <= {read_pipe_q[1:0], read_ack};
    end
    parity_pipe_q <= {parity_pipe_q[1:0], cmd_valid_q ? cmd_word_q[0] : read_word[0]};
    offset_pipe_q <= {offset_pipe_q[1:0], cmd_offset_q};
  end

  // Register the macro outputs before any logic
  tnr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (fetch_pipe_q[1] || read_pipe_q[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata;
  end

  // Select the eight samples of the segment
  assign window = parity_pipe_q[2] ? {rdata_q[0][119:0], rdata_q[1][119:0]}
                                   : {rdata_q[1][119:0], rdata_q[0][119:0]};

  tnr_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (fetch_pipe_q[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    for (int j = 0; j < 8; j++) begin
      segment[j] <= window[40*offset_pipe_q[2] + 10*j +: 10];
    end
  end

  // Hand the output word to its reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_pipe_q[2];
    end
  end

  tnr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pipe_q[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= parity_pipe_q[2] ? rdata_q[1][122:0] : rdata_q[0][122:0];
  end

endmodule
