--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -22,9 +22,14 @@
   localparam logic [7:0] ADDR_UNDERRUNS = 8'h0C;
   localparam logic [7:0] ADDR_NT_INDEX = 8'h10;
   localparam logic [7:0] ADDR_NT_DATA = 8'h14;
+  localparam logic [7:0] ADDR_NT_LOCK = 8'h18;
   localparam int ROWS_DEFAULT = 2160;
   localparam int INDEX_TABLE = 8;
   localparam int INDEX_SINGLE = 9;
+  localparam int STATUS_LOCKED = 2;
+
+  // Refusal of a table write while ENABLE is 1, and while LOCK is 1
+  localparam int TABLE_REFUSAL_CYCLES = 1;
 
   // Case file limits
   localparam int MAX_STRIPES = 32;
@@ -915,6 +920,9 @@
           command_err = (reg_ack === 1'b1) ? reg_err : 1'b1;
         end
         command_rdata = reg_rdata;
+        if (reg_ack === 1'b1 && reg_we && reg_rdata !== '0)
+          fail($sformatf("write of %08h to address %02h acknowledged with reg_rdata %08h, expected 0",
+                         reg_wdata, reg_addr, reg_rdata));
         command_valid = 1'b0;
         command_done = 1'b1;
         reg_req <= 1'b0;
@@ -1041,6 +1049,42 @@
     end
   endtask
 
+  // Table lock
+  bit lock_expected = 1'b0;
+
+  task automatic write_lock(logic [31:0] value);
+    reg_write(ADDR_NT_LOCK, value);
+    lock_expected = value[0];
+    $display("tnr_tb: NT_LOCK written with %08h at cycle %0d", value, cycle);
+  endtask
+
+  // Read NT_LOCK whole and STATUS.LOCKED
+  task automatic check_lock(string where);
+    logic [31:0] data;
+    reg_read(ADDR_NT_LOCK, data);
+    if (data !== {31'b0, lock_expected})
+      fail($sformatf("NT_LOCK reads %08h %s, expected %08h", data, where, {31'b0, lock_expected}));
+    reg_read(ADDR_STATUS, data);
+    if (data[STATUS_LOCKED] !== lock_expected)
+      fail($sformatf("STATUS.LOCKED reads %0d %s, expected %0d", data[STATUS_LOCKED], where, lock_expected));
+  endtask
+
+  // Write the complement of an entry, which must be refused at once. The tables are read back later
+  // against table_expected, which the refused write leaves alone.
+  task automatic refused_table_write(int index, bit table_select, bit single, string where);
+    logic [31:0] rdata;
+    bit err;
+    int cycles;
+    reg_write(ADDR_NT_INDEX, index_word(index, table_select, single));
+    reg_access(1'b1, ADDR_NT_DATA, {4'b0, ~table_expected[table_select][index]}, rdata, err);
+    cycles = command_wait - 1;
+    $display("tnr_tb: table write to entry %0d, TABLE %0d, SINGLE %0d %s: reg_err %0d after %0d cycles",
+             index, table_select, single, where, err, cycles);
+    if (!err || cycles != TABLE_REFUSAL_CYCLES)
+      fail($sformatf("table write %s gives reg_err %0d after %0d cycles, expected 1 after %0d", where, err, cycles,
+                     TABLE_REFUSAL_CYCLES));
+  endtask
+
   // Poll with table reads until the clk side grants one, which it does only while idle
   task automatic wait_idle(string where);
     logic [31:0] data;
@@ -1057,8 +1101,10 @@
     reg_read(ADDR_STATUS, data);
     if (data[1:0] !== 2'b01)
       fail($sformatf("STATUS reads IDLE %0d BUSY %0d %s, expected idle", data[0], data[1], where));
-    if (data[31:16] !== '0 || data[7:2] !== '0)
+    if (data[31:16] !== '0 || data[7:3] !== '0)
       fail($sformatf("STATUS reads %08h, with bits set outside its fields", data));
+    if (data[STATUS_LOCKED] !== lock_expected)
+      fail($sformatf("STATUS.LOCKED reads %0d %s, expected %0d", data[STATUS_LOCKED], where, lock_expected));
     $display("tnr_tb: idle %s at cycle %0d after %0d polls", where, cycle, polls);
   endtask
 
@@ -1103,6 +1149,7 @@
   // Register checks of the regs run
   task automatic check_register_map();
     logic [31:0] data;
+    bit err;
     int refused;
     int bad_rows [8] = '{0, 4, 12, 15, 18, 4097, 4100, 8000};
     int good_rows [3] = '{16, 4096, 20};
@@ -1112,10 +1159,16 @@
     reg_expect(ADDR_UNDERRUNS, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
 
-    // Unmapped addresses, every byte address outside the six registers
+    // NT_LOCK answers without reg_err, where release 1.3 refused address 18
+    reg_access(1'b0, ADDR_NT_LOCK, '0, data, err);
+    if (err || data !== 32'h0) fail($sformatf("NT_LOCK read gives %08h with reg_err %0d, expected 0 without", data, err));
+    reg_access(1'b1, ADDR_NT_LOCK, 32'h0, data, err);
+    if (err) fail("NT_LOCK write of 0 completes with reg_err");
+
+    // Unmapped addresses, every byte address outside the seven registers
     refused = 0;
     for (int address = 0; address < 256; address++) begin
-      if (address % 4 == 0 && address <= int'(ADDR_NT_DATA)) continue;
+      if (address % 4 == 0 && address <= int'(ADDR_NT_LOCK)) continue;
       reg_read(8'(address), data, 1'b1);
       reg_write(8'(address), 32'h0000_0001, 1'b1);
       refused++;
@@ -1123,6 +1176,7 @@
     reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
     reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(ADDR_NT_LOCK, 32'hFFFF_FFFF, 32'h0);
     $display("tnr_tb: %0d unmapped addresses read and written at cycle %0d", refused, cycle);
 
     // Read-only registers
@@ -1161,10 +1215,44 @@
     // Poisoned gains first, so that the stripe shows the real ones replaced them
     write_tables(0);
     check_tables();
+    check_table_lock();
+  endtask
+
+  // Lock checks of the regs run, on the poisoned tables
+  task automatic check_table_lock();
+    $display("tnr_tb: checking the table lock");
+    check_lock("after power-up");
+
+    // Lock while enabled, then stop the block with the whole CTRL write, which must keep the lock
+    reg_write(ADDR_CTRL, 32'h1);
+    refused_table_write(7, 1'b0, 1'b0, "while enabled");
+    write_lock(32'hFFFF_FFFF);
+    check_lock("after a write of FFFFFFFF while enabled");
+    refused_table_write(7, 1'b0, 1'b0, "while enabled and locked");
+    reg_write(ADDR_CTRL, 32'h0);
+    check_lock("after CTRL = 0");
+
+    // Refuse locked writes to both tables and to each alone, while NT_INDEX writes and NT_DATA reads go on
+    wait_idle("with the tables locked");
+    refused_table_write(9, 1'b0, 1'b0, "while locked");
+    refused_table_write(50, 1'b1, 1'b1, "while locked");
+    refused_table_write(33, 1'b0, 1'b1, "while locked");
+    reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, index_word(33, 1'b0, 1'b1));
+    check_tables();
+    check_lock("after the locked writes");
+
+    // Unlock with the other bits set, then write and read back
+    write_lock(32'hFFFF_FFFE);
+    check_lock("after a write of FFFFFFFE");
+    write_table_entry(9, ~table_expected[0][9], 1'b0);
+    write_table_entry(50, ~table_expected[1][50], 1'b0, 1'b1, 1'b1);
+    write_table_entry(33, ~table_expected[0][33], 1'b0, 1'b0, 1'b1);
+    check_tables();
   endtask
 
   // Idle gap of the regs run, where the second table replaces the first
   task automatic idle_between_stripes(int s);
+    logic [27:0] kept [2];
     reg_write(ADDR_CTRL, 32'h0);
     reg_write(ADDR_ROWS, 32'(rows_of[s + 1]));
     reg_write(ADDR_NT_DATA, {4'b0, table_entry(0, 0)}, 1'b1);
@@ -1178,6 +1266,20 @@
     check_tables();
     write_table_alone(0, 2);
     check_tables();
+
+    // Write entry 5 of both tables with TABLE = 1, which must reach table 0 too, then put each
+    // table's own entry back so that the second stripe sees the tables as loaded
+    kept = '{table_expected[0][5], table_expected[1][5]};
+    write_table_entry(5, ~kept[0], 1'b0, 1'b1, 1'b0);
+    $display("tnr_tb: entry 5 written to both tables with TABLE = 1 at cycle %0d", cycle);
+    check_tables();
+    write_table_entry(5, kept[0], 1'b0, 1'b0, 1'b1);
+    write_table_entry(5, kept[1], 1'b0, 1'b1, 1'b1);
+    check_tables();
+
+    // Lock the tables for the second stripe. The refused write to entry 9 of table 1 would reach lane 1.
+    write_lock(32'h1);
+    refused_table_write(9, 1'b1, 1'b1, "before the second stripe");
     reg_write(ADDR_CTRL, {31'b0, enabled_of[s + 1]});
     stripes_released = s + 2;
   endtask
@@ -1249,12 +1351,16 @@
   task automatic reset_clk_domain();
     bit err;
     reg_write(ADDR_NT_INDEX, index_word(42, 1'b1, 1'b1));
+    write_lock(32'h1);
     wait (cur_stripe == 0 && cur_row >= rows_of[0] - 2 && cur_column >= 100);
     table_write_across_rst_n(table_entry(0, 42), err);
     if (!err) fail("table write across rst_n in mid-traffic completed without reg_err");
     reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, 32'(rows_of[1]));
     reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, {31'b0, enabled_of[1]});
     reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, index_word(42, 1'b1, 1'b1));
+    check_lock("after rst_n in mid-traffic");
+    write_lock(32'h0);
+    check_lock("after unlocking");
   endtask
 
   // rst_n alone while idle, meeting table accesses that would be granted. The write goes to table 1
@@ -1263,6 +1369,19 @@
     bit err;
     int cycles;
     logic [31:0] data;
+
+    // Lock, then read NT_LOCK at the first cfg_clk edge after rst_n alone, and refuse a write after it
+    write_lock(32'h1);
+    access_after_rst_n(1'b0, ADDR_NT_LOCK, '0, data, err, cycles);
+    if (err || data !== 32'h1 || cycles != 1)
+      fail($sformatf("NT_LOCK read after rst_n gives %08h, reg_err %0d after %0d cycles, expected 00000001, 0 after 1",
+                     data, err, cycles));
+    repeat (20) @(posedge cfg_clk);
+    check_lock("after rst_n while idle");
+    refused_table_write(21, 1'b0, 1'b0, "after rst_n while locked");
+    write_lock(32'h0);
+    check_lock("after unlocking");
+
     reg_write(ADDR_NT_INDEX, index_word(5, 1'b1, 1'b1));
     table_write_across_rst_n(table_entry(0, 5), err);
     if (!err) fail("table write across rst_n while idle completed without reg_err");
@@ -1350,6 +1469,8 @@
   // cfg_rst_n alone in mid-traffic, with the first access at the first legal edge
   task automatic reset_cfg_domain();
     reg_write(ADDR_NT_INDEX, index_word(63, 1'b1, 1'b1));
+    write_lock(32'h1);
+    check_lock("before cfg_rst_n in mid-traffic");
     wait (cur_stripe == 0 && cur_row >= rows_of[0] - 4);
     @(posedge cfg_clk);
     #(cfg_period / 2.0);
@@ -1358,6 +1479,7 @@
     #(4.0 * cfg_period);
     cfg_rst_n = 1'b1;
     cfg_reset_cycle = cycle;
+    lock_expected = 1'b0;
     $display("tnr_tb: cfg_rst_n high at cycle %0d", cycle);
 
     // Wait for E1 so that the master drives the request at E2 and the port takes it at E3
@@ -1366,6 +1488,7 @@
     reg_expect(ADDR_ROWS, 32'hFFFF_FFFF, ROWS_DEFAULT);
     reg_expect(ADDR_UNDERRUNS, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_NT_INDEX, 32'hFFFF_FFFF, 32'h0);
+    reg_expect(ADDR_NT_LOCK, 32'hFFFF_FFFF, 32'h0);
     reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
     snap_expected = 0;
   endtask
@@ -1378,10 +1501,22 @@
     $display("tnr_tb: cfg_rst_n low at cycle %0d", cycle);
     #(4.0 * cfg_period);
     cfg_rst_n = 1'b1;
+    lock_expected = 1'b0;
     $display("tnr_tb: cfg_rst_n high at cycle %0d", cycle);
     @(posedge cfg_clk);
   endtask
 
+  // cfg_rst_n alone while idle with the tables locked, then NT_LOCK at the first legal edge and a
+  // table write that must be taken
+  task automatic reset_cfg_lock();
+    write_lock(32'h1);
+    check_lock("before cfg_rst_n while idle");
+    pulse_cfg_rst_n();
+    reg_expect(ADDR_NT_LOCK, 32'hFFFF_FFFF, 32'h0);
+    check_lock("after cfg_rst_n while idle");
+    write_table_entry(17, ~table_expected[0][17], 1'b0);
+  endtask
+
   // Send a table access and pulse cfg_rst_n once the port has taken it. The access either completes
   // before the reset reaches the register logic or gets no reg_ack.
   task automatic table_access_across_cfg_rst_n(bit write, logic [27:0] entry);
@@ -1509,7 +1644,10 @@
     // Underrun count
     reg_read(ADDR_UNDERRUNS, data);
     check_underrun_count(data);
-    if (test_name == "rstcfg") reset_cfg_table_access();
+    if (test_name == "rstcfg") begin
+      reset_cfg_lock();
+      reset_cfg_table_access();
+    end
     if (readback_tables) check_tables();
 
     // Summary and figures
