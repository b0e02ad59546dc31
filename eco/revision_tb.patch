--- tb/rangeley_eia_tb.sv
+++ tb/rangeley_eia_tb.sv
@@ -2461,6 +2461,201 @@
     end
   endtask
 
+  // REVISION register
+
+  // An hclk register access ends OKAY with no wait state
+  task automatic check_hclk_access(int id, logic [31:0] expected, string what);
+    ahb_wait(id);
+    if (x_resp[id] != OKAY) begin
+      fail($sformatf("%s: %s of %04h got %s", what, x_write[id] ? "write" : "read", x_addr[id], x_resp[id] == ERROR ? "ERROR" : "no response"));
+      return;
+    end
+    if (x_done_h[id] - x_accept_h[id] != 1)
+      fail($sformatf("%s: %s of %04h took %0d wait states", what, x_write[id] ? "write" : "read", x_addr[id], x_done_h[id] - x_accept_h[id] - 1));
+    if (!x_write[id] && x_rdata[id] !== expected)
+      fail($sformatf("%s: %04h reads %08h, expected %08h", what, x_addr[id], x_rdata[id], expected));
+  endtask
+
+  // A refused access gets the two-cycle ERROR with no wait state first
+  task automatic check_refused(int id, string what);
+    ahb_wait(id);
+    if (x_resp[id] != ERROR)
+      fail($sformatf("%s: %s of %04h (size %0d) got %s, expected ERROR", what, x_write[id] ? "write" : "read", x_addr[id], x_size[id],
+                     x_resp[id] == OKAY ? "OKAY" : "no response"));
+    else if (x_done_h[id] - x_accept_h[id] != 2)
+      fail($sformatf("%s: ERROR for %04h (size %0d) took %0d cycles", what, x_addr[id], x_size[id], x_done_h[id] - x_accept_h[id]));
+  endtask
+
+  task automatic check_revision_register();
+    logic [31:0] written [7];
+    logic [15:0] unlisted [7];
+    logic [15:0] refused_addr [8];
+    logic [2:0]  refused_size [8];
+    bit          refused_write [8];
+    logic [31:0] scratch;
+    logic [31:0] status;
+    logic [31:0] value;
+    int ids[$];
+    int refused[$];
+
+    // value, and writes ignored
+    check_hclk_access(ahb_issue(ADDR_REVISION, 0, 0), REVISION_VALUE, "REVISION");
+    written = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_000E, 32'h0000_0001, 32'hFFFF_FFF0, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
+    foreach (written[i]) begin
+      ids.delete();
+      ids.push_back(ahb_issue(ADDR_REVISION, 1, written[i]));
+      ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+      foreach (ids[j]) check_hclk_access(ids[j], REVISION_VALUE, $sformatf("REVISION after a write of %08h", written[i]));
+    end
+
+    // neighbours
+    scratch = rnd();
+    reg_write(ADDR_SCRATCH, scratch);
+    reg_read(ADDR_STATUS, status);
+    ids.delete();
+    ids.push_back(ahb_issue(ADDR_REVISION, 1, ~scratch));
+    ids.push_back(ahb_issue(ADDR_SCRATCH, 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 1, 32'hFFFF_FFFF));
+    ids.push_back(ahb_issue(ADDR_STATUS, 0, 0));
+    ids.push_back(ahb_issue(ADDR_ID, 0, 0));
+    ids.push_back(ahb_issue(ADDR_SCRATCH, 1, ~scratch));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    ids.push_back(ahb_issue(ADDR_SCRATCH, 0, 0));
+    check_hclk_access(ids[0], 32'h0, "REVISION write beside SCRATCH");
+    check_hclk_access(ids[1], scratch, "SCRATCH after a REVISION write");
+    check_hclk_access(ids[2], 32'h0, "REVISION write beside STATUS");
+    check_hclk_access(ids[3], status, "STATUS after a REVISION write");
+    check_hclk_access(ids[4], ID_VALUE, "ID after a REVISION write");
+    check_hclk_access(ids[5], 32'h0, "SCRATCH write beside REVISION");
+    check_hclk_access(ids[6], REVISION_VALUE, "REVISION after a SCRATCH write");
+    check_hclk_access(ids[7], ~scratch, "SCRATCH after a REVISION read");
+
+    // unlisted hclk addresses. Those ending in C with one of bits 4 to 7 set
+    // catch a decode of REVISION that looks only at bits 2 and 3.
+    unlisted = '{16'h0010, 16'h0014, 16'h001C, 16'h002C, 16'h004C, 16'h008C, 16'h00FC};
+    foreach (unlisted[i]) begin
+      ids.delete();
+      ids.push_back(ahb_issue(unlisted[i], 1, 32'hFFFF_FFFF));
+      ids.push_back(ahb_issue(unlisted[i], 0, 0));
+      ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+      check_hclk_access(ids[0], 32'h0, "write of an unlisted hclk address");
+      check_hclk_access(ids[1], 32'h0, "unlisted hclk address after a write of ones");
+      check_hclk_access(ids[2], REVISION_VALUE, $sformatf("REVISION after %04h", unlisted[i]));
+    end
+
+    // refused accesses, each with a REVISION read right behind it
+    refused_addr  = '{16'h000C, 16'h000C, 16'h000C, 16'h000F, 16'h000E, 16'h000D, 16'h000E, 16'h010C};
+    refused_size  = '{3'd1,     3'd0,     3'd1,     3'd0,     3'd1,     3'd2,     3'd2,     3'd2};
+    refused_write = '{1'b0,     1'b0,     1'b1,     1'b1,     1'b0,     1'b0,     1'b1,     1'b0};
+    ids.delete();
+    foreach (refused_addr[i]) begin
+      refused.push_back(ahb_issue(refused_addr[i], refused_write[i], 32'hFFFF_FFFF, refused_size[i]));
+      ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    end
+    foreach (refused[i]) check_refused(refused[i], "access beside REVISION");
+    foreach (ids[i]) check_hclk_access(ids[i], REVISION_VALUE, "REVISION right after an ERROR");
+
+    // beside datapath transfers, which wait for the handshake
+    value = rnd();
+    ids.delete();
+    ids.push_back(ahb_issue(match_addr(2, 0, 'h00), 1, value));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    ids.push_back(ahb_issue(match_addr(2, 0, 'h00), 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    check_all_okay(ids, "datapath accesses beside REVISION");
+    check_hclk_access(ids[1], REVISION_VALUE, "REVISION after a datapath write");
+    check_hclk_access(ids[3], REVISION_VALUE, "REVISION after a datapath read");
+    if (x_rdata[ids[2]] !== value) fail($sformatf("datapath register beside REVISION reads %08h, wrote %08h", x_rdata[ids[2]], value));
+  endtask
+
+  // A read outside the hclk registers, with REVISION read right behind it
+  task automatic read_beside_revision(logic [15:0] addr, logic [31:0] mask, logic [31:0] expected, string what);
+    int ids[$];
+    ids.push_back(ahb_issue(addr, 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    ahb_wait(ids[0]);
+    if (x_resp[ids[0]] != OKAY)
+      fail($sformatf("%s: read of %04h got %s", what, addr, x_resp[ids[0]] == ERROR ? "ERROR" : "no response"));
+    else if ((x_rdata[ids[0]] & mask) !== (expected & mask))
+      fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", what, addr, x_rdata[ids[0]], expected, mask));
+    check_hclk_access(ids[1], REVISION_VALUE, $sformatf("REVISION right after a read of %04h", addr));
+  endtask
+
+  // These words share the low byte of the REVISION address, and each must
+  // keep its own bit 0.
+  task automatic check_word_3_outside_hclk();
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] window;
+    logic [63:0] expected;
+    longint stop_first;
+    longint stop_last;
+    longint last_q;
+    int count;
+    int ids[$];
+
+    // TRIG
+    read_beside_revision(ADDR_TRIG, '1, 32'h0, "TRIG with the trigger flag clear");
+    reg_write(ADDR_SEQ_CTRL, 32'h200);
+    wait_trigger(40);
+    read_beside_revision(ADDR_TRIG, '1, 32'h1, "TRIG with the trigger flag set");
+    clear_trigger();
+
+    // lane 0 INJ_STATUS, done and not busy
+    read_beside_revision(lane_addr(0, INJ_STATUS), 32'h0000_FFFF, 32'h0000_0002, "lane 0 INJ_STATUS after its injection");
+
+    // lane 0 pattern table entry 1
+    low = rnd();
+    high = rnd() & 32'hFFFF_FFFE;
+    ids.push_back(ahb_issue(table_addr(0, 1), 1, low));
+    ids.push_back(ahb_issue(table_addr(0, 1) + 16'd4, 1, high));
+    check_all_okay(ids, "lane 0 table write while idle");
+    table_model[0][1] = {high, low};
+    read_beside_revision(table_addr(0, 1) + 16'd4, '1, high, "lane 0 table entry 1 high word");
+
+    // lane 0 window word 1, placed from the last word of a stopped capture
+    capture_arm(0, 10);
+    wait_dp(200);
+    capture_stop(0, 10, stop_first, stop_last);
+    wait_done(4'h1, 40, "lane 0 STOP");
+    reg_read(lane_addr(0, CAP_WINDOW), window);
+    count = int'(window[9:0]);
+    if (count < 2) begin
+      fail($sformatf("lane 0 window count %0d after 200 cycles of capture", count));
+    end else begin
+      find_word(0, count - 1, first_word_done_at(0, stop_first) - 2, "lane 0 window end", last_q);
+      if (last_q >= 0) begin
+        expected = capture_word(0, last_q - count + 2);
+        read_beside_revision(window_addr(0, 1) + 16'd4, 32'h03FF_FFFF, expected[63:32], "lane 0 window word 1 high half");
+      end
+    end
+  endtask
+
+  // Every hclk word after ones are written to the unlisted ones
+  task automatic check_hclk_words(bit [3:0] done);
+    logic [31:0] scratch;
+    logic [31:0] expected;
+    int ids[$];
+
+    scratch = rnd();
+    ids.push_back(ahb_issue(ADDR_SCRATCH, 1, scratch));
+    for (int addr = 'h10; addr < 'h100; addr += 4) ids.push_back(ahb_issue(16'(addr), 1, 32'hFFFF_FFFF));
+    foreach (ids[i]) check_hclk_access(ids[i], 32'h0, "hclk write before the sweep");
+
+    ids.delete();
+    for (int addr = 0; addr < 'h100; addr += 4) ids.push_back(ahb_issue(16'(addr), 0, 0));
+    foreach (ids[i]) begin
+      case (x_addr[ids[i]])
+        ADDR_ID:       expected = ID_VALUE;
+        ADDR_STATUS:   expected = {24'd0, done, 4'd0};
+        ADDR_SCRATCH:  expected = scratch;
+        ADDR_REVISION: expected = REVISION_VALUE;
+        default:       expected = 32'h0;
+      endcase
+      check_hclk_access(ids[i], expected, x_addr[ids[i]] == ADDR_REVISION ? "REVISION in the hclk sweep" : "hclk sweep");
+    end
+  endtask
+
   // Test: requests that meet, and the AHB-Lite slave
 
   task automatic test_collisions();
@@ -2653,6 +2848,12 @@
       counters_check(4'h2, events, "full table");
       reg_expect(lane_addr(1, INJ_STATUS), 32'hF, 32'h2, "lane 1 INJ_STATUS after a full table");
     end
+
+    check_revision_register();
+    check_word_3_outside_hclk();
+
+    // done on lanes 0 and 1, flags clear
+    check_hclk_words(4'b0011);
   endtask
 
   // Reset helpers
@@ -2761,6 +2962,51 @@
     table_model[lane][entry] = got;
   endtask
 
+  // REVISION holds no state, so the first data phase that the slave answers
+  // after hresetn reads it. That read may wait for the synchronized reset.
+  task automatic check_revision_after_reset(int id, string what);
+    ahb_wait(id);
+    if (x_resp[id] != OKAY) fail($sformatf("%s: REVISION read got %s", what, x_resp[id] == ERROR ? "ERROR" : "no response"));
+    else if (x_rdata[id] !== REVISION_VALUE) fail($sformatf("%s: REVISION reads %08h, expected %08h", what, x_rdata[id], REVISION_VALUE));
+  endtask
+
+  task automatic revision_after_hresetn();
+    int id;
+    int ids[$];
+
+    // hresetn falls in a REVISION read or a SCRATCH write, and a REVISION
+    // read waits for the release, which sweeps two hclk periods
+    for (int i = 0; i < 16; i++) begin
+      id = ahb_issue(i % 2 == 0 ? ADDR_REVISION : ADDR_SCRATCH, i % 2 == 1, rnd());
+      after_accept(id, 0.5 * i + 0.0137);
+      hresetn = 1'b0;
+      ids.delete();
+      ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+      ids.push_back(ahb_issue(ADDR_SCRATCH, 0, 0));
+      ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+      #16.0;
+      hresetn = 1'b1;
+      wait_all(ids);
+      if (x_accept_h[ids[0]] - release_h > 1) fail("REVISION read waiting at the release of hresetn was not taken in the first cycle");
+      check_revision_after_reset(ids[0], "first transfer after hresetn");
+      check_hclk_access(ids[1], 32'h0, "SCRATCH after hresetn");
+      check_hclk_access(ids[2], REVISION_VALUE, "REVISION behind the first transfer after hresetn");
+    end
+
+    // read one to three cycles after the release
+    for (int i = 0; i < 6; i++) begin
+      wait_hclk(2);
+      #(0.7 * i + 0.0291);
+      hresetn = 1'b0;
+      #16.0;
+      hresetn = 1'b1;
+      wait_hclk(1 + i % 3);
+      id = ahb_issue(ADDR_REVISION, 0, 0);
+      ahb_wait(id);
+      check_revision_after_reset(id, $sformatf("read taken %0d cycles after hresetn", x_accept_h[id] - release_h));
+    end
+  endtask
+
   // Test: hresetn alone
 
   task automatic test_hreset();
@@ -2881,6 +3127,8 @@
       end
       wait_dp(80);
     end
+
+    revision_after_hresetn();
   endtask
 
   // Test: dp_resetn alone
@@ -2937,6 +3185,39 @@
     reg_write(ADDR_STATUS, 32'h1);
   endtask
 
+  // REVISION answers between the ERRORs of datapath reads while the slave
+  // sees dp_resetn, and a write of ones to it leaves config_lost set
+  task automatic revision_through_dp_resetn();
+    logic [31:0] status;
+    int ids[$];
+    wait_hclk(rnd_range(1, 8));
+    #0.0173;
+    dp_resetn = 1'b0;
+    wait_dp_reset_seen(1, 10);
+    ids.push_back(ahb_issue(ADDR_RATE, 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    ids.push_back(ahb_issue(table_addr(0, 0), 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    check_hclk_access(ids[1], REVISION_VALUE, "REVISION after a datapath read while dp_resetn is seen");
+    check_hclk_access(ids[3], REVISION_VALUE, "REVISION after a table read while dp_resetn is seen");
+    if (x_resp[ids[0]] != ERROR || x_resp[ids[2]] != ERROR) fail("datapath read beside REVISION got OKAY while dp_resetn is seen");
+    dp_resetn = 1'b1;
+    wait_dp_reset_seen(0, 20);
+
+    reg_read(ADDR_STATUS, status);
+    if (status[1:0] !== 2'b01) fail($sformatf("STATUS reads %08h after dp_resetn", status));
+    ids.delete();
+    ids.push_back(ahb_issue(ADDR_REVISION, 1, 32'hFFFF_FFFF));
+    ids.push_back(ahb_issue(ADDR_STATUS, 0, 0));
+    ids.push_back(ahb_issue(ADDR_REVISION, 0, 0));
+    check_hclk_access(ids[0], 32'h0, "REVISION write of ones");
+    check_hclk_access(ids[1], status, "STATUS after a REVISION write of ones");
+    check_hclk_access(ids[2], REVISION_VALUE, "REVISION after dp_resetn");
+    reg_write(ADDR_STATUS, 32'h1);
+    reg_expect(ADDR_STATUS, 32'h3, 32'h0, "STATUS after config_lost is cleared");
+    wait_dp(100);
+  endtask
+
   task automatic test_dpreset();
     logic [63:0] entries[$];
     logic [31:0] data;
@@ -3052,6 +3333,8 @@
     reg_expect(ADDR_RATE, '1, 32'h0, "RATE after dp_resetn in Gen 3");
     if (gen_mode != 0) fail("bench: generation not returned to Gen 4");
     wait_dp(300);
+
+    revision_through_dp_resetn();
   endtask
 
   // Test: both resets
--- tb/rangeley_tb_pkg.sv
+++ tb/rangeley_tb_pkg.sv
@@ -2,9 +2,10 @@
 package rangeley_tb_pkg;
 
   // hclk registers
-  localparam logic [15:0] ADDR_ID      = 16'h0000;
-  localparam logic [15:0] ADDR_STATUS  = 16'h0004;
-  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
+  localparam logic [15:0] ADDR_ID       = 16'h0000;
+  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
+  localparam logic [15:0] ADDR_SCRATCH  = 16'h0008;
+  localparam logic [15:0] ADDR_REVISION = 16'h000C;
 
   // global datapath registers
   localparam logic [15:0] ADDR_RATE        = 16'h1000;
@@ -26,7 +27,8 @@
   localparam int VIOLATIONS   = 'h28;
   localparam int EVENTS       = 'h2C;
 
-  localparam logic [31:0] ID_VALUE = 32'h52454941;
+  localparam logic [31:0] ID_VALUE       = 32'h52454941;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0002;
 
   function automatic logic [15:0] seq_select_addr(int state);
     return 16'h1010 + 16'(8 * state);
