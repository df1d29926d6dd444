--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -23,6 +23,8 @@
   localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
   localparam logic [7:0] ADDR_NT_DATA = 8'h14;
   localparam int ROWS_DEFAULT = 2160;
+  localparam int INDEX_TABLE = 8;
+  localparam int INDEX_SINGLE = 9;
 
   // Case file limits
   localparam int MAX_STRIPES = 32;
@@ -160,6 +162,7 @@
   logic [31:0] underrun_mem [0:MAX_STRIPES - 1];
   logic [27:0] table_mem [0:63];
   logic [27:0] table2_mem [0:63];
+  logic [27:0] table3_mem [0:63];
   logic [9:0] cur_mem [0:MAX_CUR - 1];
   logic [63:0] ref_mem [0:MAX_REF - 1];
   logic [15:0] mv_mem [0:MAX_MV - 1];
@@ -342,12 +345,16 @@
     end
 
     $readmemh({case_dir, "/tables.mem"}, table_mem);
-    if (test_name == "regs") $readmemh({case_dir, "/tables2.mem"}, table2_mem);
+    if (test_name == "regs") begin
+      $readmemh({case_dir, "/tables2.mem"}, table2_mem);
+      $readmemh({case_dir, "/tables3.mem"}, table3_mem);
+    end
     $readmemh({case_dir, "/cur.mem"}, cur_mem, 0, case_cur_base[case_stripes] - 1);
     $readmemh({case_dir, "/ref.mem"}, ref_mem, 0, case_ref_base[case_stripes] - 1);
     $readmemh({case_dir, "/mv.mem"}, mv_mem, 0, case_mv_base[case_stripes] - 1);
     if (case_out_base[case_stripes] > 0)
-      $readmemh({case_dir, "/out.mem"}, out_mem, 0, case_out_base[case_stripes] - 1);
+      $readmemh({case_dir, test_name == "regs" ? "/out_apart.mem" : "/out.mem"}, out_mem, 0,
+                case_out_base[case_stripes] - 1);
     $readmemh({case_dir, "/underruns.mem"}, underrun_mem, 0, case_stripes - 1);
 
     // Run the case stripes in order. A stripe depends on nothing but its own streams, so heights
@@ -890,16 +897,22 @@
   bit command_err = 1'b0;
   logic [31:0] command_rdata = '0;
   int command_wait = 0;
+  bit command_acked = 1'b0;
+  bit command_may_drop = 1'b0;
+  bit command_met_reset = 1'b0;
 
+  // A request that meets cfg_rst_n is held until cfg_rst_n is seen high again and then dropped
+  // without an acknowledge, so that it is not taken again against the reset values.
   always @(posedge cfg_clk) begin
     if (reg_req) begin
       command_wait++;
-      if (reg_ack === 1'b1 || command_wait > 400) begin
-        if (reg_ack !== 1'b1) begin
+      if (reg_ack === 1'b1 || command_wait > 400 || (command_met_reset && cfg_rst_n)) begin
+        command_acked = (reg_ack === 1'b1);
+        if (reg_ack !== 1'b1 && !(command_met_reset && command_may_drop)) begin
           fail($sformatf("no reg_ack for the %s of address %02h", reg_we ? "write" : "read", reg_addr));
           command_err = 1'b1;
         end else begin
-          command_err = reg_err;
+          command_err = (reg_ack === 1'b1) ? reg_err : 1'b1;
         end
         command_rdata = reg_rdata;
         command_valid = 1'b0;
@@ -913,7 +926,9 @@
       reg_addr <= command_address;
       reg_wdata <= command_data;
       command_wait = 0;
+      command_met_reset = 1'b0;
     end
+    if (reg_req && !cfg_rst_n) command_met_reset = 1'b1;
   end
 
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
@@ -950,17 +965,23 @@
       fail($sformatf("address %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
   endtask
 
-  // Noise table sets: 0 is a poisoned copy of tables.mem, 1 is tables.mem, 2 is tables2.mem
-  int loaded_table = 1;
+  // Noise table sets: 0 is a poisoned copy of tables.mem, 1 is tables.mem, 2 is tables2.mem and
+  // 3 is tables3.mem
+  logic [27:0] table_expected [2][64];
 
   function automatic logic [27:0] table_entry(int set, int index);
     case (set)
       0: return ~table_mem[index];
       2: return table2_mem[index];
+      3: return table3_mem[index];
       default: return table_mem[index];
     endcase
   endfunction
 
+  function automatic logic [31:0] index_word(int index, bit table_select, bit single);
+    return 32'(index) | (32'(table_select) << INDEX_TABLE) | (32'(single) << INDEX_SINGLE);
+  endfunction
+
   // Access NT_DATA once, or until granted where the run sends stripes while the tables load. Those
   // accesses may meet a pending snapshot, which the interface answers with reg_err.
   task automatic table_data_access(input bit write, input logic [27:0] entry, output logic [31:0] rdata,
@@ -978,32 +999,46 @@
       fail($sformatf("table %s: reg_err %0d, expected %0d", write ? "write" : "read", err, expect_err));
   endtask
 
-  task automatic write_table_entry(int index, logic [27:0] entry, bit expect_err);
+  // Write one entry, to both tables or with SINGLE to table TABLE alone
+  task automatic write_table_entry(int index, logic [27:0] entry, bit expect_err, bit table_select = 1'b0,
+                                   bit single = 1'b0);
     logic [31:0] rdata;
-    reg_write(ADDR_NT_INDEX, 32'(index));
+    reg_write(ADDR_NT_INDEX, index_word(index, table_select, single));
     table_data_access(1'b1, entry, rdata, expect_err);
+    if (!expect_err) begin
+      if (!single || !table_select) table_expected[0][index] = entry;
+      if (!single || table_select) table_expected[1][index] = entry;
+    end
   endtask
 
   task automatic write_tables(int set);
     for (int i = 0; i < 64; i++) write_table_entry(i, table_entry(set, i), 1'b0);
-    loaded_table = set;
-    $display("tnr_tb: noise table set %0d written at cycle %0d", set, cycle);
+    $display("tnr_tb: noise table set %0d written to both tables at cycle %0d", set, cycle);
   endtask
 
-  task automatic check_tables(int set);
+  task automatic write_table_alone(int table_select, int set);
+    for (int i = 0; i < 64; i++) write_table_entry(i, table_entry(set, i), 1'b0, table_select[0], 1'b1);
+    $display("tnr_tb: noise table set %0d written to table %0d alone at cycle %0d", set, table_select, cycle);
+  endtask
+
+  // Read every entry of both tables, with TABLE = 0 and then TABLE = 1
+  task automatic check_tables();
     logic [31:0] data;
     int wrong;
-    wrong = 0;
-    for (int i = 0; i < 64; i++) begin
-      reg_write(ADDR_NT_INDEX, 32'(i));
-      table_data_access(1'b0, '0, data, 1'b0);
-      if (data !== {4'b0, table_entry(set, i)}) begin
-        wrong++;
-        if (wrong <= 4)
-          fail($sformatf("noise table entry %0d reads %08h, expected %08h", i, data, {4'b0, table_entry(set, i)}));
+    for (int t = 0; t < 2; t++) begin
+      wrong = 0;
+      for (int i = 0; i < 64; i++) begin
+        reg_write(ADDR_NT_INDEX, index_word(i, t[0], 1'b0));
+        table_data_access(1'b0, '0, data, 1'b0);
+        if (data !== {4'b0, table_expected[t][i]}) begin
+          wrong++;
+          if (wrong <= 4)
+            fail($sformatf("noise table %0d entry %0d reads %08h, expected %08h", t, i, data,
+                           {4'b0, table_expected[t][i]}));
+        end
       end
+      $display("tnr_tb: noise table %0d read back, %0d of 64 entries wrong", t, wrong);
     end
-    $display("tnr_tb: noise table set %0d read back, %0d of 64 entries wrong", set, wrong);
   endtask
 
   // Poll with table reads until the clk side grants one, which it does only while idle
@@ -1105,9 +1140,15 @@
       reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, 32'(good_rows[i]));
     end
 
-    // Unlisted bits read as 0
+    // Index fields one at a time
+    reg_write(ADDR_NT_INDEX, 32'h0000_0115);
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h115);
+    reg_write(ADDR_NT_INDEX, 32'h0000_0225);
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h225);
+
+    // Unlisted bits read as 0. TABLE and SINGLE stay set for the accesses while enabled.
     reg_write(ADDR_NT_INDEX, 32'hFFFF_FFEA);
-    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h2A);
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h32A);
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
     reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1);
 
@@ -1119,7 +1160,7 @@
 
     // Poisoned gains first, so that the stripe shows the real ones replaced them
     write_tables(0);
-    check_tables(0);
+    check_tables();
   endtask
 
   // Idle gap of the regs run, where the second table replaces the first
@@ -1130,9 +1171,13 @@
     wait (stripe_output_done[s]);
     wait_idle($sformatf("after stripe %0d", s));
     write_tables(0);
-    check_tables(0);
-    write_tables(2);
-    check_tables(2);
+    check_tables();
+
+    // Load the tables apart, table 1 first, so that each load is seen to leave the other table alone
+    write_table_alone(1, 3);
+    check_tables();
+    write_table_alone(0, 2);
+    check_tables();
     reg_write(ADDR_CTRL, {31'b0, enabled_of[s + 1]});
     stripes_released = s + 2;
   endtask
@@ -1146,6 +1191,8 @@
   endtask
 
   // Pulse rst_n for exactly four periods, rising mid-cycle
+  longint rst_rise_cycle = 0;
+
   task automatic pulse_rst_n();
     @(posedge clk);
     #(clk_period / 2.0);
@@ -1154,42 +1201,101 @@
     $display("tnr_tb: rst_n low at cycle %0d", cycle);
     #(4.0 * clk_period);
     rst_n = 1'b1;
+    rst_rise_cycle = cycle;
     $display("tnr_tb: rst_n high at cycle %0d", cycle);
   endtask
 
-  // Send a table write and pulse rst_n once the port has taken it
-  task automatic table_write_across_rst_n(logic [27:0] entry, output bit err);
+  // Send a table access and pulse rst_n once the port has taken it
+  task automatic table_access_across_rst_n(bit write, logic [27:0] entry, output bit err);
     logic [31:0] rdata;
+    string kind;
+    kind = write ? "write" : "read";
     fork
-      reg_access(1'b1, ADDR_NT_DATA, {4'b0, entry}, rdata, err);
+      reg_access(write, ADDR_NT_DATA, {4'b0, entry}, rdata, err);
       begin
         wait (reg_req === 1'b1);
         @(posedge cfg_clk);
         pulse_rst_n();
       end
     join
-    $display("tnr_tb: table write across rst_n acknowledged with reg_err %0d", err);
+    $display("tnr_tb: table %s across rst_n acknowledged with reg_err %0d", kind, err);
+  endtask
+
+  task automatic table_write_across_rst_n(logic [27:0] entry, output bit err);
+    table_access_across_rst_n(1'b1, entry, err);
+  endtask
+
+  // Pulse rst_n across a cfg_clk edge at which the master raises reg_req, so that the port takes
+  // the request at the first cfg_clk edge after rst_n rises. Return the cycles to reg_ack.
+  task automatic access_after_rst_n(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata,
+                                    output bit err, output int cycles);
+    string kind;
+    kind = write ? "write" : "read";
+    @(posedge cfg_clk);
+    #(cfg_period - 2.0);
+    fork
+      pulse_rst_n();
+      begin
+        wait (!rst_n);
+        reg_access(write, address, wdata, rdata, err);
+        cycles = command_wait - 1;
+      end
+    join
+    $display("tnr_tb: %s of address %02h at the first cfg_clk edge after rst_n: reg_err %0d after %0d cycles",
+             kind, address, err, cycles);
   endtask
 
   // rst_n alone in mid-traffic, with a table write in flight that the enable refuses anyway
   task automatic reset_clk_domain();
     bit err;
+    reg_write(ADDR_NT_INDEX, index_word(42, 1'b1, 1'b1));
     wait (cur_stripe == 0 && cur_row >= rows_of[0] - 2 && cur_column >= 100);
-    table_write_across_rst_n(table_entry(0, 63), err);
+    table_write_across_rst_n(table_entry(0, 42), err);
     if (!err) fail("table write across rst_n in mid-traffic completed without reg_err");
     reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, 32'(rows_of[1]));
     reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, {31'b0, enabled_of[1]});
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, index_word(42, 1'b1, 1'b1));
   endtask
 
-  // rst_n alone while idle, meeting a table write that would be granted
+  // rst_n alone while idle, meeting table accesses that would be granted. The write goes to table 1
+  // alone, so table 0 must keep its entry whether or not the write lands.
   task automatic reset_idle_table_write();
     bit err;
-    reg_write(ADDR_NT_INDEX, 32'd5);
+    int cycles;
+    logic [31:0] data;
+    reg_write(ADDR_NT_INDEX, index_word(5, 1'b1, 1'b1));
     table_write_across_rst_n(table_entry(0, 5), err);
+    if (!err) fail("table write across rst_n while idle completed without reg_err");
     repeat (20) @(posedge cfg_clk);
 
     // Repeat the write, because the one that met the reset may or may not have landed
-    write_table_entry(5, table_entry(loaded_table, 5), 1'b0);
+    write_table_entry(5, table_expected[1][5], 1'b0, 1'b1, 1'b1);
+
+    // Read table 1 across rst_n
+    reg_write(ADDR_NT_INDEX, index_word(13, 1'b1, 1'b0));
+    table_access_across_rst_n(1'b0, '0, err);
+    if (!err) fail("table read across rst_n while idle completed without reg_err");
+    repeat (20) @(posedge cfg_clk);
+
+    // Index and table at the first cfg_clk edge after rst_n
+    access_after_rst_n(1'b0, ADDR_NT_INDEX, '0, data, err, cycles);
+    if (err || data !== index_word(13, 1'b1, 1'b0) || cycles != 1)
+      fail($sformatf("NT_INDEX read after rst_n gives %08h, reg_err %0d after %0d cycles, expected %08h, 0 after 1",
+                     data, err, cycles, index_word(13, 1'b1, 1'b0)));
+    repeat (20) @(posedge cfg_clk);
+    access_after_rst_n(1'b0, ADDR_NT_DATA, '0, data, err, cycles);
+    if (!err) fail("table read at the first cfg_clk edge after rst_n completed without reg_err");
+
+    // Repeat it at once, which is still within 40 clk cycles of the rise and refused in one cycle
+    reg_access(1'b0, ADDR_NT_DATA, '0, data, err);
+    cycles = command_wait - 1;
+    $display("tnr_tb: read of address 14 acknowledged %0d cycles after rst_n rises: reg_err %0d after %0d cycles",
+             cycle - rst_rise_cycle, err, cycles);
+    if (cycle - rst_rise_cycle > 40) fail("the repeated table read came more than 40 clk cycles after rst_n rises");
+    if (!err || cycles != 1)
+      fail($sformatf("table read within 40 clk cycles after rst_n gives reg_err %0d after %0d cycles, expected 1 after 1",
+                     err, cycles));
+    repeat (20) @(posedge cfg_clk);
   endtask
 
   // rst_n alone after a short reference stripe, whose following mark the block has taken early
@@ -1219,7 +1325,7 @@
   // Load and read back the tables while the stripes after the lost one are skipped
   task automatic load_while_skipping(int s);
     if (s == 1) write_tables(1);
-    if (s == 2) check_tables(1);
+    if (s == 2) check_tables();
     if (s == 3) wait_idle($sformatf("in skipped stripe %0d", s));
   endtask
 
@@ -1243,6 +1349,7 @@
 
   // cfg_rst_n alone in mid-traffic, with the first access at the first legal edge
   task automatic reset_cfg_domain();
+    reg_write(ADDR_NT_INDEX, index_word(63, 1'b1, 1'b1));
     wait (cur_stripe == 0 && cur_row >= rows_of[0] - 4);
     @(posedge cfg_clk);
     #(cfg_period / 2.0);
@@ -1263,6 +1370,65 @@
     snap_expected = 0;
   endtask
 
+  // Pulse cfg_rst_n for exactly four periods, rising mid-cycle, and return at E1
+  task automatic pulse_cfg_rst_n();
+    @(posedge cfg_clk);
+    #(cfg_period / 2.0);
+    cfg_rst_n = 1'b0;
+    $display("tnr_tb: cfg_rst_n low at cycle %0d", cycle);
+    #(4.0 * cfg_period);
+    cfg_rst_n = 1'b1;
+    $display("tnr_tb: cfg_rst_n high at cycle %0d", cycle);
+    @(posedge cfg_clk);
+  endtask
+
+  // Send a table access and pulse cfg_rst_n once the port has taken it. The access either completes
+  // before the reset reaches the register logic or gets no reg_ack.
+  task automatic table_access_across_cfg_rst_n(bit write, logic [27:0] entry);
+    logic [31:0] rdata;
+    bit err;
+    string kind;
+    kind = write ? "write" : "read";
+    command_may_drop = 1'b1;
+    fork
+      reg_access(write, ADDR_NT_DATA, {4'b0, entry}, rdata, err);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge cfg_clk);
+        pulse_cfg_rst_n();
+      end
+    join
+    command_may_drop = 1'b0;
+    if (command_acked) $display("tnr_tb: table %s across cfg_rst_n acknowledged with reg_err %0d", kind, err);
+    else $display("tnr_tb: table %s across cfg_rst_n not acknowledged", kind);
+  endtask
+
+  // cfg_rst_n alone while idle, meeting table accesses to table 1, each followed by an access at the
+  // first legal edge. Entry 0 of table 1 is poisoned first, so that the read after the second reset
+  // shows that TABLE is back to 0 and that table 0 kept its entry.
+  task automatic reset_cfg_table_access();
+    logic [31:0] data;
+    logic [27:0] kept;
+    kept = table_expected[1][0];
+    write_table_entry(0, ~kept, 1'b0, 1'b1, 1'b1);
+
+    // Write table 1 alone across the reset, then read NT_INDEX
+    reg_write(ADDR_NT_INDEX, index_word(0, 1'b1, 1'b1));
+    table_access_across_cfg_rst_n(1'b1, ~kept ^ 28'h1);
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
+
+    // Read table 1 across the reset, then read NT_DATA, which must return table 0
+    reg_write(ADDR_NT_INDEX, index_word(0, 1'b1, 1'b0));
+    table_access_across_cfg_rst_n(1'b0, '0);
+    table_data_access(1'b0, '0, data, 1'b0);
+    if (data !== {4'b0, table_expected[0][0]})
+      fail($sformatf("NT_DATA at the first legal edge after cfg_rst_n reads %08h, expected table 0 entry 0 %08h",
+                     data, {4'b0, table_expected[0][0]}));
+
+    // Repeat the write that met the reset with the entry that the tables held
+    write_table_entry(0, kept, 1'b0, 1'b1, 1'b1);
+  endtask
+
   // Main sequence
   initial begin : main
     int count;
@@ -1290,7 +1456,7 @@
       program_stripe(1);
     end else begin
       write_tables(1);
-      if (readback_tables) check_tables(1);
+      if (readback_tables) check_tables();
       wait_idle("before the first stripe");
       program_stripe(0);
     end
@@ -1307,9 +1473,11 @@
       wait_snapshot(s);
       if (test_name == "powerup") load_while_skipping(s);
 
-      // Try the table while a stripe is in progress
+      // Try the table while a stripe is in progress. The write is aimed at an entry of lane 1, so
+      // that the stripe would show it if it landed.
       if (test_name == "regs" && s == 0) begin
-        reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 1)}, 1'b1);
+        reg_write(ADDR_NT_INDEX, index_word(9, 1'b1, 1'b1));
+        reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 9)}, 1'b1);
         reg_read(ADDR_NT_DATA, data, 1'b1);
       end
 
@@ -1341,7 +1509,8 @@
     // Underrun count
     reg_read(ADDR_UNDERRUNS, data);
     check_underrun_count(data);
-    if (readback_tables) check_tables(loaded_table);
+    if (test_name == "rstcfg") reset_cfg_table_access();
+    if (readback_tables) check_tables();
 
     // Summary and figures
     $display("tnr_tb: %0d output samples checked, %0d mismatches, %0d latency errors",
