diff -ruN a/rtl/tnr_regs.sv b/rtl/tnr_regs.sv
--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -38,6 +38,7 @@
   localparam logic [7:0]  ADDR_UNDERRUNS = 8'h0C;
   localparam logic [7:0]  ADDR_NT_INDEX  = 8'h10;
   localparam logic [7:0]  ADDR_NT_DATA   = 8'h14;
+  localparam logic [7:0]  ADDR_NT_LOCK   = 8'h18;
   localparam logic [12:0] ROWS_DEFAULT   = 13'd2160;
 
   typedef enum logic [1:0] {
@@ -137,6 +138,7 @@
   logic [5:0]  table_index_q;
   logic        table_select_q;
   logic        table_single_q;
+  logic        table_lock_q;
   logic [7:0]  snap_count_q;
   logic        status_idle_q;
   logic        status_busy_q;
@@ -152,6 +154,7 @@
   logic addr_underruns;
   logic addr_nt_index;
   logic addr_nt_data;
+  logic addr_nt_lock;
   logic rows_valid;
   logic local_error;
   logic table_refused;
@@ -163,19 +166,21 @@
   assign addr_underruns = reg_addr == ADDR_UNDERRUNS;
   assign addr_nt_index  = reg_addr == ADDR_NT_INDEX;
   assign addr_nt_data   = reg_addr == ADDR_NT_DATA;
+  assign addr_nt_lock   = reg_addr == ADDR_NT_LOCK;
 
   assign rows_valid = reg_wdata[31:13] == '0
                    && reg_wdata[1:0] == 2'b00
                    && reg_wdata[12:0] >= 13'd16
                    && reg_wdata[12:0] <= 13'd4096;
 
-  assign local_error = !(addr_ctrl || addr_rows || addr_nt_index || addr_nt_data
+  assign local_error = !(addr_ctrl || addr_rows || addr_nt_index || addr_nt_data || addr_nt_lock
                          || (addr_status && !reg_we) || (addr_underruns && !reg_we))
                     || (addr_rows && reg_we && !rows_valid);
 
   // Refuse a table access at once while the block is enabled, and while the
-  // clk domain is in reset and could not answer.
-  assign table_refused = ctrl_enable_q || clk_reset_seen;
+  // clk domain is in reset and could not answer. Refuse a table write also
+  // while the tables are locked.
+  assign table_refused = ctrl_enable_q || clk_reset_seen || (table_lock_q && reg_we);
 
   always_comb begin
     local_rdata = '0;
@@ -186,6 +191,7 @@
     if (!reg_we && addr_status) begin
       local_rdata[0]    = status_idle_q && !ctrl_enable_q;
       local_rdata[1]    = status_busy_q;
+      local_rdata[2]    = table_lock_q;
       local_rdata[15:8] = snap_count_q;
     end
     if (!reg_we && addr_underruns)
@@ -195,6 +201,8 @@
       local_rdata[8]   = table_select_q;
       local_rdata[9]   = table_single_q;
     end
+    if (!reg_we && addr_nt_lock)
+      local_rdata[0] = table_lock_q;
   end
 
   logic take;
@@ -226,6 +234,7 @@
       table_index_q         <= '0;
       table_select_q        <= 1'b0;
       table_single_q        <= 1'b0;
+      table_lock_q          <= 1'b0;
     end else begin
       reg_ack <= 1'b0;
       case (port_state_q)
@@ -250,6 +259,8 @@
               table_select_q <= reg_wdata[8];
               table_single_q <= reg_wdata[9];
             end
+            if (reg_we && !local_error && addr_nt_lock)
+              table_lock_q <= reg_wdata[0];
           end
         end
         PORT_LAUNCH: begin
