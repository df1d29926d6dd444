// Register file and clock crossing

module tnr_regs (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n_sync,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  input  logic        snap_req,
  input  logic        idle,
  input  logic        busy,
  input  logic        underrun_inc,
  input  logic        nt_done,
  input  logic        nt_err,
  input  logic [27:0] nt_rdata,
  output logic        snap_valid,
  output logic        snap_enable,
  output logic [12:0] snap_rows,
  output logic        nt_req,
  output logic        nt_we,
  output logic [5:0]  nt_index,
  output logic [27:0] nt_wdata
);

  localparam logic [7:0]  ADDR_CTRL      = 8'h00;
  localparam logic [7:0]  ADDR_ROWS      = 8'h04;
  localparam logic [7:0]  ADDR_STATUS    = 8'h08;
  localparam logic [7:0]  ADDR_UNDERRUNS = 8'h0C;
  localparam logic [7:0]  ADDR_NT_INDEX  = 8'h10;
  localparam logic [7:0]  ADDR_NT_DATA   = 8'h14;
  localparam logic [12:0] ROWS_DEFAULT   = 13'd2160;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT
  } port_state_t;

  typedef enum logic [1:0] {
    TABLE_WAIT_LOW,
    TABLE_IDLE,
    TABLE_BUSY,
    TABLE_ACK
  } table_state_t;

  // Handshakes and the data they carry
  logic crossing_rst_n_q;
  logic snap_handshake_req_q;
  logic snap_handshake_ack_q;
  logic table_handshake_req_q;
  logic table_handshake_ack_q;

  logic        request_write_q;
  logic [27:0] request_wdata_q;
  logic        snap_hold_enable_q;
  logic [12:0] snap_hold_rows_q;
  logic        snap_status_idle_q;
  logic        snap_status_busy_q;
  logic [31:0] snap_status_underruns_q;
  logic        response_err_q;
  logic [27:0] response_rdata_q;
  logic        response_idle_q;
  logic        response_busy_q;
  logic [31:0] response_underruns_q;

  // Synchronize the handshakes and each domain's crossing reset
  logic clk_crossing_rst_n_sync;
  logic snap_handshake_req_sync;
  logic table_handshake_ack_sync;
  logic cfg_rst_n_in_clk;
  logic snap_handshake_ack_sync;
  logic table_handshake_req_sync;

  // Leave these synchronizers without reset, so that each side sees the
  // other's handshake as it is, also just after its own reset.
  tnr_sync u_sync_clk_reset (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (crossing_rst_n_q),
    .q     (clk_crossing_rst_n_sync)
  );

  tnr_sync u_sync_snap_req (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (snap_handshake_req_q),
    .q     (snap_handshake_req_sync)
  );

  tnr_sync u_sync_table_ack (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (table_handshake_ack_q),
    .q     (table_handshake_ack_sync)
  );

  tnr_sync u_sync_cfg_reset (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n_sync),
    .q     (cfg_rst_n_in_clk)
  );

  tnr_sync u_sync_snap_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_handshake_ack_q),
    .q     (snap_handshake_ack_sync)
  );

  tnr_sync u_sync_table_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (table_handshake_req_q),
    .q     (table_handshake_req_sync)
  );

  logic clk_reset_seen;
  logic cfg_reset_seen;

  assign clk_reset_seen = !clk_crossing_rst_n_sync;
  assign cfg_reset_seen = !cfg_rst_n_in_clk;

  // Registers and port state
  logic        ctrl_enable_q;
  logic [12:0] rows_q;
  logic [5:0]  table_index_q;
  logic [7:0]  snap_count_q;
  logic        status_idle_q;
  logic        status_busy_q;
  logic [31:0] underruns_q;
  port_state_t port_state_q;
  logic        port_armed_q;
  logic        snap_armed_q;

  // Decode the request
  logic addr_ctrl;
  logic addr_rows;
  logic addr_status;
  logic addr_underruns;
  logic addr_nt_index;
  logic addr_nt_data;
  logic rows_valid;
  logic local_error;
  logic table_refused;
  logic [31:0] local_rdata;

  assign addr_ctrl      = reg_addr == ADDR_CTRL;
  assign addr_rows      = reg_addr == ADDR_ROWS;
  assign addr_status    = reg_addr == ADDR_STATUS;
  assign addr_underruns = reg_addr == ADDR_UNDERRUNS;
  assign addr_nt_index  = reg_addr == ADDR_NT_INDEX;
  assign addr_nt_data   = reg_addr == ADDR_NT_DATA;

  assign rows_valid = reg_wdata[31:13] == '0
                   && reg_wdata[1:0] == 2'b00
                   && reg_wdata[12:0] >= 13'd16
                   && reg_wdata[12:0] <= 13'd4096;

  assign local_error = !(addr_ctrl || addr_rows || addr_nt_index || addr_nt_data
                         || (addr_status && !reg_we) || (addr_underruns && !reg_we))
                    || (addr_rows && reg_we && !rows_valid);

  // Refuse a table access at once while the block is enabled, and while the
  // clk domain is in reset and could not answer.
  assign table_refused = ctrl_enable_q || clk_reset_seen;

  always_comb begin
    local_rdata = '0;
    if (!reg_we && addr_ctrl)
      local_rdata[0] = ctrl_enable_q;
    if (!reg_we && addr_rows)
      local_rdata[12:0] = rows_q;
    if (!reg_we && addr_status) begin
      local_rdata[0]    = status_idle_q && !ctrl_enable_q;
      local_rdata[1]    = status_busy_q;
      local_rdata[15:8] = snap_count_q;
    end
    if (!reg_we && addr_underruns)
      local_rdata = underruns_q;
    if (!reg_we && addr_nt_index)
      local_rdata[5:0] = table_index_q;
  end

  logic take;
  logic table_capture;

  assign take          = port_state_q == PORT_IDLE && port_armed_q && reg_req;
  assign table_capture = port_state_q == PORT_WAIT && table_handshake_ack_sync && !clk_reset_seen;

  // Take a request only after reg_req has been seen low
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync)
      port_armed_q <= 1'b1;
    else if (!reg_req)
      port_armed_q <= 1'b1;
    else if (take)
      port_armed_q <= 1'b0;
  end

  // Serve the port
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      port_state_q          <= PORT_IDLE;
      table_handshake_req_q <= 1'b0;
      reg_ack               <= 1'b0;
      reg_err               <= 1'b0;
      reg_rdata             <= '0;
      ctrl_enable_q         <= 1'b0;
      rows_q                <= ROWS_DEFAULT;
      table_index_q         <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state_q)
        PORT_IDLE: begin
          if (take && addr_nt_data && !table_refused) begin
            if (table_handshake_ack_sync) begin
              port_state_q <= PORT_LAUNCH;
            end else begin
              table_handshake_req_q <= 1'b1;
              port_state_q          <= PORT_WAIT;
            end
          end else if (take) begin
            reg_ack   <= 1'b1;
            reg_err   <= local_error || addr_nt_data;
            reg_rdata <= local_error ? '0 : local_rdata;
            if (reg_we && !local_error && addr_ctrl)
              ctrl_enable_q <= reg_wdata[0];
            if (reg_we && !local_error && addr_rows)
              rows_q <= reg_wdata[12:0];
            if (reg_we && !local_error && addr_nt_index)
              table_index_q <= reg_wdata[5:0];
          end
        end
        PORT_LAUNCH: begin
          if (clk_reset_seen) begin
            reg_ack      <= 1'b1;
            reg_err      <= 1'b1;
            reg_rdata    <= '0;
            port_state_q <= PORT_IDLE;
          end else if (!table_handshake_ack_sync) begin
            table_handshake_req_q <= 1'b1;
            port_state_q          <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (clk_reset_seen) begin
            table_handshake_req_q <= 1'b0;
            reg_ack               <= 1'b1;
            reg_err               <= 1'b1;
            reg_rdata             <= '0;
            port_state_q          <= PORT_IDLE;
          end else if (table_handshake_ack_sync) begin
            table_handshake_req_q <= 1'b0;
            reg_ack               <= 1'b1;
            reg_err               <= response_err_q;
            reg_rdata             <= response_err_q || request_write_q ? '0 : {4'd0, response_rdata_q};
            port_state_q          <= PORT_IDLE;
          end
        end
        default: begin
          port_state_q <= PORT_IDLE;
        end
      endcase
    end
  end

  // Hold the table access for the clk domain
  always_ff @(posedge cfg_clk) begin
    if (take && addr_nt_data) begin
      request_write_q <= reg_we;
      request_wdata_q <= reg_wdata[27:0];
    end
  end

  // Serve snapshot requests
  logic snap_serve;

  assign snap_serve = snap_handshake_req_sync && snap_armed_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      snap_handshake_ack_q <= 1'b0;
      snap_armed_q         <= 1'b0;
      snap_count_q         <= '0;
    end else if (!snap_handshake_req_sync) begin
      snap_handshake_ack_q <= 1'b0;
      snap_armed_q         <= 1'b1;
    end else if (snap_serve) begin
      snap_handshake_ack_q <= 1'b1;
      snap_armed_q         <= 1'b0;
      snap_count_q         <= snap_count_q + 8'd1;
    end
  end

  // Hold the snapshot for the clk domain
  always_ff @(posedge cfg_clk) begin
    if (snap_serve) begin
      snap_hold_enable_q <= ctrl_enable_q;
      snap_hold_rows_q   <= rows_q;
    end
  end

  // Take the status that comes with each handshake. The two handshakes can
  // arrive out of order, so the count only ever moves up.
  logic [31:0] underruns_next;

  always_comb begin
    underruns_next = underruns_q;
    if (snap_serve && snap_status_underruns_q > underruns_next)
      underruns_next = snap_status_underruns_q;
    if (table_capture && response_underruns_q > underruns_next)
      underruns_next = response_underruns_q;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      status_idle_q <= 1'b0;
      status_busy_q <= 1'b0;
      underruns_q   <= '0;
    end else begin
      underruns_q <= underruns_next;
      if (table_capture) begin
        status_idle_q <= response_idle_q;
        status_busy_q <= response_busy_q;
      end else if (snap_serve) begin
        status_idle_q <= snap_status_idle_q;
        status_busy_q <= snap_status_busy_q;
      end
    end
  end

  // Stretch the clk reset for the crossing to more than six cfg_clk periods
  logic [4:0] stretch_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stretch_count_q  <= '0;
      crossing_rst_n_q <= 1'b0;
    end else if (!crossing_rst_n_q) begin
      stretch_count_q  <= stretch_count_q + 5'd1;
      crossing_rst_n_q <= &stretch_count_q;
    end
  end

  // Count underrun blocks since the register file reset
  logic [31:0] underrun_count_q;

  always_ff @(posedge clk) begin
    if (cfg_reset_seen)
      underrun_count_q <= '0;
    else if (underrun_inc && !(&underrun_count_q))
      underrun_count_q <= underrun_count_q + 32'd1;
  end

  // Request a snapshot
  logic snap_pending_q;
  logic snap_capture;
  logic snap_default;
  logic snap_launch;

  assign snap_capture = snap_handshake_req_q && snap_handshake_ack_sync && !cfg_reset_seen;
  assign snap_default = snap_pending_q && cfg_reset_seen;
  assign snap_launch  = snap_pending_q && !snap_handshake_req_q && !snap_handshake_ack_sync
                     && !cfg_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n_sync)
      snap_pending_q <= 1'b0;
    else if (snap_req)
      snap_pending_q <= 1'b1;
    else if (snap_capture || snap_default)
      snap_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!crossing_rst_n_q)
      snap_handshake_req_q <= 1'b0;
    else if (snap_capture || cfg_reset_seen)
      snap_handshake_req_q <= 1'b0;
    else if (snap_launch)
      snap_handshake_req_q <= 1'b1;
  end

  // Send the status with the request
  always_ff @(posedge clk) begin
    if (snap_launch) begin
      snap_status_idle_q      <= idle;
      snap_status_busy_q      <= busy;
      snap_status_underruns_q <= underrun_count_q;
    end
  end

  // Deliver the snapshot. While the register file is in reset the block is
  // disabled, so a pending snapshot completes with the reset values.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      snap_valid  <= 1'b0;
      snap_enable <= 1'b0;
      snap_rows   <= ROWS_DEFAULT;
    end else begin
      snap_valid <= snap_capture || snap_default;
      if (snap_capture) begin
        snap_enable <= snap_hold_enable_q;
        snap_rows   <= snap_hold_rows_q;
      end else if (snap_default) begin
        snap_enable <= 1'b0;
        snap_rows   <= ROWS_DEFAULT;
      end
    end
  end

  // Answer table accesses. A grant waits until the control side has taken
  // any snapshot in flight, because its idle input reflects a new stripe only
  // from the cycle after snap_valid.
  table_state_t table_state_q;
  logic         table_accept;
  logic         table_grant;
  logic         table_answer;

  assign table_accept = table_state_q == TABLE_IDLE && table_handshake_req_sync;
  assign table_grant  = idle && !snap_pending_q && !snap_req && !snap_valid;
  assign table_answer = (table_accept && !table_grant)
                     || (table_state_q == TABLE_BUSY && nt_done && table_handshake_req_sync);

  always_ff @(posedge clk) begin
    if (!crossing_rst_n_q) begin
      table_state_q         <= TABLE_WAIT_LOW;
      table_handshake_ack_q <= 1'b0;
      nt_req                <= 1'b0;
      nt_we                 <= 1'b0;
    end else begin
      nt_req <= 1'b0;
      case (table_state_q)
        TABLE_WAIT_LOW: begin
          if (!table_handshake_req_sync)
            table_state_q <= TABLE_IDLE;
        end
        TABLE_IDLE: begin
          if (table_accept && table_grant) begin
            nt_req        <= 1'b1;
            nt_we         <= request_write_q;
            table_state_q <= TABLE_BUSY;
          end else if (table_accept) begin
            table_handshake_ack_q <= 1'b1;
            table_state_q         <= TABLE_ACK;
          end
        end
        TABLE_BUSY: begin
          if (nt_done && table_handshake_req_sync) begin
            table_handshake_ack_q <= 1'b1;
            table_state_q         <= TABLE_ACK;
          end else if (nt_done) begin
            table_state_q <= TABLE_IDLE;
          end
        end
        TABLE_ACK: begin
          if (cfg_reset_seen) begin
            table_handshake_ack_q <= 1'b0;
            table_state_q         <= TABLE_WAIT_LOW;
          end else if (!table_handshake_req_sync) begin
            table_handshake_ack_q <= 1'b0;
            table_state_q         <= TABLE_IDLE;
          end
        end
        default: begin
          table_state_q <= TABLE_WAIT_LOW;
        end
      endcase
    end
  end

  // Hold the table operands for the control side
  always_ff @(posedge clk) begin
    if (table_accept) begin
      nt_index <= table_index_q;
      nt_wdata <= request_wdata_q;
    end
  end

  // Hold the answer and the status for the cfg_clk domain
  always_ff @(posedge clk) begin
    if (table_answer) begin
      response_err_q       <= table_accept || nt_err;
      response_rdata_q     <= nt_rdata;
      response_idle_q      <= idle;
      response_busy_q      <= busy;
      response_underruns_q <= underrun_count_q;
    end
  end

endmodule
