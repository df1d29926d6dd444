diff -ruN a/rtl/tnr.sv b/rtl/tnr.sv
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -56,6 +56,8 @@
   logic               nt_req;
   logic               nt_we;
   logic [5:0]         nt_index;
+  logic               nt_select;
+  logic               nt_single;
   logic [27:0]        nt_wdata;
   logic               nt_done;
   logic               nt_err;
@@ -63,6 +65,8 @@
   logic               pipe_nt_we;
   logic               pipe_nt_re;
   logic [5:0]         pipe_nt_index;
+  logic               pipe_nt_select;
+  logic               pipe_nt_single;
   logic [27:0]        pipe_nt_wdata;
   logic [27:0]        pipe_nt_rdata;
   logic               pipe_nt_rvalid;
@@ -227,6 +231,8 @@
     .nt_req         (nt_req),
     .nt_we          (nt_we),
     .nt_index       (nt_index),
+    .nt_select      (nt_select),
+    .nt_single      (nt_single),
     .nt_wdata       (nt_wdata)
   );
 
@@ -328,6 +334,8 @@
     .nt_req           (nt_req),
     .nt_we            (nt_we),
     .nt_index         (nt_index),
+    .nt_select        (nt_select),
+    .nt_single        (nt_single),
     .nt_wdata         (nt_wdata),
     .nt_done          (nt_done),
     .nt_err           (nt_err),
@@ -335,6 +343,8 @@
     .pipe_nt_we       (pipe_nt_we),
     .pipe_nt_re       (pipe_nt_re),
     .pipe_nt_index    (pipe_nt_index),
+    .pipe_nt_select   (pipe_nt_select),
+    .pipe_nt_single   (pipe_nt_single),
     .pipe_nt_wdata    (pipe_nt_wdata),
     .pipe_nt_rdata    (pipe_nt_rdata),
     .pipe_nt_rvalid   (pipe_nt_rvalid),
@@ -480,6 +490,8 @@
     .nt_we          (pipe_nt_we),
     .nt_re          (pipe_nt_re),
     .nt_index       (pipe_nt_index),
+    .nt_select      (pipe_nt_select),
+    .nt_single      (pipe_nt_single),
     .nt_wdata       (pipe_nt_wdata),
     .nt_rdata       (pipe_nt_rdata),
     .nt_rvalid      (pipe_nt_rvalid)
diff -ruN a/rtl/tnr_block_pipe.sv b/rtl/tnr_block_pipe.sv
--- a/rtl/tnr_block_pipe.sv
+++ b/rtl/tnr_block_pipe.sv
@@ -34,6 +34,8 @@
   input  logic                       nt_we,
   input  logic                       nt_re,
   input  logic [5:0]                 nt_index,
+  input  logic                       nt_select,
+  input  logic                       nt_single,
   input  logic [27:0]                nt_wdata,
   output logic [27:0]                nt_rdata,
   output logic                       nt_rvalid
@@ -205,8 +207,16 @@
   // Noise tables, one copy for each lane of the pair
   // Lane 0 takes the even vertical frequencies and lane 1 the odd ones, so
   // the two reads of a cycle are for indexes 16p+l and 16p+8+l.
+  // A register write goes to both tables unless SINGLE names one by TABLE. A
+  // register read reads both, and TABLE chooses the word that returns; lane
+  // reads do not pass that choice.
   logic [27:0] table_even;
   logic [27:0] table_odd;
+  logic        write_even;
+  logic        write_odd;
+
+  assign write_even = !(nt_single && nt_select);
+  assign write_odd  = !(nt_single && !nt_select);
 
   tnr_noise_table u_table_even (
     .clk        (clk),
@@ -214,6 +224,7 @@
     .lane_read  (early_valid),
     .lane_index ({early_pair, 1'b0, early_col}),
     .nt_we      (nt_we),
+    .nt_wsel    (write_even),
     .nt_re      (nt_re),
     .nt_index   (nt_index),
     .nt_wdata   (nt_wdata),
@@ -227,14 +238,15 @@
     .lane_read  (early_valid),
     .lane_index ({early_pair, 1'b1, early_col}),
     .nt_we      (nt_we),
-    .nt_re      (1'b0),
+    .nt_wsel    (write_odd),
+    .nt_re      (nt_re),
     .nt_index   (nt_index),
     .nt_wdata   (nt_wdata),
     .rdata      (table_odd),
     .nt_rvalid  ()
   );
 
-  assign nt_rdata = table_even;
+  assign nt_rdata = nt_select ? table_odd : table_even;
 
   // Blend lanes
   logic                    blend_valid;
diff -ruN a/rtl/tnr_noise_table.sv b/rtl/tnr_noise_table.sv
--- a/rtl/tnr_noise_table.sv
+++ b/rtl/tnr_noise_table.sv
@@ -8,6 +8,7 @@
   input  logic [5:0]  lane_index,
 
   input  logic        nt_we,
+  input  logic        nt_wsel,
   input  logic        nt_re,
   input  logic [5:0]  nt_index,
   input  logic [27:0] nt_wdata,
@@ -21,6 +22,8 @@
   logic [5:0] ram_addr;
 
   // Let a register access win over a lane read
+  // A register access reaches the memory whether or not this table is written,
+  // so the address follows the request alone; nt_wsel gates the write.
   // Accesses are granted only while no block is in flight, so a lane never
   // loses a read in normal operation.
   assign nt_access = nt_we | nt_re;
@@ -30,7 +33,7 @@
   tnr_sram_64x28 u_ram (
     .clk   (clk),
     .ce    (ram_ce),
-    .we    (nt_we),
+    .we    (nt_we & nt_wsel),
     .addr  (ram_addr),
     .wdata (nt_wdata),
     .rdata (rdata)
diff -ruN a/rtl/tnr_regs.sv b/rtl/tnr_regs.sv
--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -27,6 +27,8 @@
   output logic        nt_req,
   output logic        nt_we,
   output logic [5:0]  nt_index,
+  output logic        nt_select,
+  output logic        nt_single,
   output logic [27:0] nt_wdata
 );
 
@@ -133,6 +135,8 @@
   logic        ctrl_enable_q;
   logic [12:0] rows_q;
   logic [5:0]  table_index_q;
+  logic        table_select_q;
+  logic        table_single_q;
   logic [7:0]  snap_count_q;
   logic        status_idle_q;
   logic        status_busy_q;
@@ -186,8 +190,11 @@
     end
     if (!reg_we && addr_underruns)
       local_rdata = underruns_q;
-    if (!reg_we && addr_nt_index)
+    if (!reg_we && addr_nt_index) begin
       local_rdata[5:0] = table_index_q;
+      local_rdata[8]   = table_select_q;
+      local_rdata[9]   = table_single_q;
+    end
   end
 
   logic take;
@@ -217,6 +224,8 @@
       ctrl_enable_q         <= 1'b0;
       rows_q                <= ROWS_DEFAULT;
       table_index_q         <= '0;
+      table_select_q        <= 1'b0;
+      table_single_q        <= 1'b0;
     end else begin
       reg_ack <= 1'b0;
       case (port_state_q)
@@ -236,8 +245,11 @@
               ctrl_enable_q <= reg_wdata[0];
             if (reg_we && !local_error && addr_rows)
               rows_q <= reg_wdata[12:0];
-            if (reg_we && !local_error && addr_nt_index)
-              table_index_q <= reg_wdata[5:0];
+            if (reg_we && !local_error && addr_nt_index) begin
+              table_index_q  <= reg_wdata[5:0];
+              table_select_q <= reg_wdata[8];
+              table_single_q <= reg_wdata[9];
+            end
           end
         end
         PORT_LAUNCH: begin
@@ -481,8 +493,10 @@
   // Hold the table operands for the control side
   always_ff @(posedge clk) begin
     if (table_accept) begin
-      nt_index <= table_index_q;
-      nt_wdata <= request_wdata_q;
+      nt_index  <= table_index_q;
+      nt_select <= table_select_q;
+      nt_single <= table_single_q;
+      nt_wdata  <= request_wdata_q;
     end
   end
 
diff -ruN a/rtl/tnr_sequencer.sv b/rtl/tnr_sequencer.sv
--- a/rtl/tnr_sequencer.sv
+++ b/rtl/tnr_sequencer.sv
@@ -18,6 +18,8 @@
   input  logic                nt_req,
   input  logic                nt_we,
   input  logic [5:0]          nt_index,
+  input  logic                nt_select,
+  input  logic                nt_single,
   input  logic [27:0]         nt_wdata,
   output logic                nt_done,
   output logic                nt_err,
@@ -26,6 +28,8 @@
   output logic                pipe_nt_we,
   output logic                pipe_nt_re,
   output logic [5:0]          pipe_nt_index,
+  output logic                pipe_nt_select,
+  output logic                pipe_nt_single,
   output logic [27:0]         pipe_nt_wdata,
   input  logic [27:0]         pipe_nt_rdata,
   input  logic                pipe_nt_rvalid,
@@ -500,8 +504,10 @@
 
   always_ff @(posedge clk) begin
     if (nt_req && !nt_busy_q) begin
-      pipe_nt_index <= nt_index;
-      pipe_nt_wdata <= nt_wdata;
+      pipe_nt_index  <= nt_index;
+      pipe_nt_select <= nt_select;
+      pipe_nt_single <= nt_single;
+      pipe_nt_wdata  <= nt_wdata;
     end
     if (nt_busy_q && pipe_nt_rvalid) begin
       nt_rdata <= pipe_nt_rdata;
