--- a/tb/bp_cluster_tb.sv
+++ b/tb/bp_cluster_tb.sv
@@ -43,6 +43,10 @@
   localparam int PIX_LOW = 1;
   localparam int PIX_RANDOM = 2;
   localparam int PIX_COUNT = 3;
+  localparam int PIX_LAST = 4;
+
+  // clk cycles over which the last beat's release is moved against a SUBIMAGES read
+  localparam int ADVANCE_OFFSETS = 12;
 
   // clocks, resets and ports
   logic clk = 1'b0;
@@ -181,6 +185,10 @@
   int pix_drops = 0;
   int count_tile = 0;
   int count_beats = 0;
+  longint pix_release = 0;
+
+  // SUBIMAGES reads this plus the subimages that left since
+  logic [31:0] subimages_base = '0;
 
   // angle sets in force, as the bench sees them
   int current_set = 0;
@@ -197,6 +205,7 @@
   bit core_window = 1'b0;
   bit expect_first_edge = 1'b0;
   longint release_cycle = 0;
+  realtime clk_rise = 0.0;
 
   // register port state
   bit reg_window_on = 1'b0;
@@ -312,6 +321,7 @@
 
   always @(posedge clk) begin
     cycle++;
+    clk_rise = $realtime;
     if (cycle >= watchdog_cycles) begin
       fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
       finish_test();
@@ -608,6 +618,9 @@
       PIX_LOW: pix_ready = 1'b0;
       // high until the current subimage of count_tile has sent count_beats beats
       PIX_COUNT: pix_ready = expected[count_tile].size() > 0 && expected[count_tile][0].beats < count_beats;
+      // low while the last beat of count_tile's subimage waits, until cycle pix_release
+      PIX_LAST: pix_ready = expected[count_tile].size() == 0 || expected[count_tile][0].beats < BEATS_OUT - 1
+                            || cycle >= pix_release;
       default: begin
         if (pix_run == 0) begin
           pix_ready = !pix_ready;
@@ -807,10 +820,90 @@
   task automatic check_subimages();
     int earlier = subimages_done;
     logic [31:0] data;
+    logic [31:0] counted;
     reg_read(ADDR_SUBIMAGES, data);
-    if (data > 32'(subimages_done & 16'hFFFF) || data < 32'(earlier & 16'hFFFF))
-      fail($sformatf("SUBIMAGES reads %0d, while %0d to %0d subimages had left", data, earlier, subimages_done));
+    counted = data - subimages_base;
+    if (counted > 32'(subimages_done) || counted < 32'(earlier))
+      fail($sformatf("SUBIMAGES reads %08h, while %0d to %0d subimages had left after %08h", data, earlier,
+                     subimages_done, subimages_base));
+  endtask
+
+  function automatic real clk_phase(realtime when);
+    real periods = (when - clk_rise) / period_ns;
+    return periods - $floor(periods);
+  endfunction
+
+  // The request is raised at a reg_clk falling edge chosen so that the rising edge
+  // that captures it lies in the middle of a clk cycle. The core then takes the
+  // read a fixed number of clk edges later, and the last beat of count_tile's
+  // subimage is released offset clk cycles after the capturing edge.
+  task automatic read_at_release(int offset, output logic [31:0] data);
+    do
+      @(negedge reg_clk);
+    while (clk_phase($realtime + 1.5 * REG_PERIOD) < 0.3 || clk_phase($realtime + 1.5 * REG_PERIOD) > 0.7);
+    fork
+      reg_read(ADDR_SUBIMAGES, data);
+      begin
+        wait (reg_req);
+        @(posedge reg_clk);
+        pix_release = cycle + offset;
+      end
+    join
+  endtask
+
+  // Reads of SUBIMAGES with the last beat of a subimage released one cycle later
+  // each time. The interface gives no rule for a read that meets the advance, but
+  // the port takes the whole register at one clk edge, so each read must give the
+  // count from before that beat or from after it, never a mix. The first read to
+  // give the earlier count was taken in the cycle in which the count advanced,
+  // since every step moves the advance by one edge against a read that stays at
+  // the same edge.
+  task automatic read_across_advance(string name, bit preset = 1'b0, logic [31:0] value = '0);
+    logic [31:0] previous;
+    logic [31:0] data;
+    int tile;
+    pix_mode = PIX_LAST;
+    for (int offset = 0; offset < ADVANCE_OFFSETS; offset++) begin
+      tile = (offset + 1) % TILES;
+      count_tile = tile;
+      pix_release = longint'(1) << 62;
+      push_job(tile, random_range(0, CASE_SUBIMAGES - 1));
+      while (expected[tile].size() == 0 || expected[tile][0].beats < BEATS_OUT - 1 || !pix_valid)
+        @(negedge clk);
+`ifdef SUBIMAGES_PRESET
+      if (preset)
+        preset_subimages(value);
+`endif
+      previous = subimages_base + 32'(subimages_done);
+      read_at_release(offset, data);
+      wait_drained(2000);
+      if (data === previous + 32'h1)
+        continue;
+      if (data !== previous)
+        fail($sformatf("%s: read %08h across the advance from %08h, expected either count", name, data, previous));
+      else if (offset == 0)
+        fail($sformatf("%s: the read released with no delay already gave the count before the advance", name));
+      else
+        $display("%s: read %08h in the cycle in which the count advanced to %08h, %0d cycles after the request was captured",
+                 name, data, previous + 32'h1, offset);
+      pix_mode = PIX_HIGH;
+      return;
+    end
+    fail($sformatf("%s: every read gave the count after the advance, up to a release %0d cycles late", name, ADVANCE_OFFSETS - 1));
+    pix_mode = PIX_HIGH;
+  endtask
+
+`ifdef SUBIMAGES_PRESET
+  // SUBIMAGES is preset by a deposit into the counter of the RTL, because counting
+  // into bit 16 would take 65,536 subimages. Only a build with SUBIMAGES_PRESET
+  // reaches inside the design, and it runs on the RTL alone (tests/eco_bench).
+  task automatic preset_subimages(logic [31:0] value);
+    @(negedge clk);
+    dut.u_regs.subimages <= value;
+    subimages_base = value - 32'(subimages_done);
+    $display("SUBIMAGES preset to %08h by a deposit into dut.u_regs.subimages", value);
   endtask
+`endif
 
   task automatic wait_commit_done(int limit);
     logic [31:0] data;
@@ -832,6 +925,7 @@
       expected[tile].delete();
     order_broken = 1'b0;
     subimages_done = 0;
+    subimages_base = '0;
     registers_reset();
     release_cycle = cycle;
     pixels_on = 1'b1;
@@ -1274,7 +1368,7 @@
   task automatic test_registers();
     logic [31:0] data;
     logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h808, 12'hC1C, 12'hFFC};
-    watchdog_cycles = 30000;
+    watchdog_cycles = 80000;
     power_on();
 
     // a request in the first reg_clk cycle after reg_rst_n
@@ -1316,7 +1410,7 @@
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
-    reg_write(ADDR_SUBIMAGES, 32'h0000_1234);
+    reg_write(ADDR_SUBIMAGES, 32'hFEDC_1234);
     check_read(ADDR_ID, ID_VALUE, "ID after a write");
     check_read(ADDR_START, 32'h0000_ABCD, "ANGLE_START after other writes");
     check_read(ADDR_STEP, 32'h0000_FFFF, "ANGLE_STEP after other writes");
@@ -1377,7 +1471,76 @@
     feed_left = TILES;
     wait_drained(8000);
     check_read(ADDR_SUBIMAGES, TILES, "SUBIMAGES after a batch");
+
+    last_beats_queued();
+    read_across_advance("SUBIMAGES read as it advances");
+    check_subimages();
+  endtask
+
+  // With pix_ready low, the last seven or eight beats of a subimage queue in the
+  // port's and the spine's buffers, so the spine's entries hold beats that are not
+  // last when the last one arrives. Each such subimage must count once.
+  task automatic last_beats_queued();
+    for (int tile = 0; tile < TILES; tile++)
+      for (int queued = 7; queued <= 8; queued++) begin
+        count_tile = tile;
+        count_beats = BEATS_OUT - queued;
+        pix_mode = PIX_COUNT;
+        push_job(tile, random_range(0, CASE_SUBIMAGES - 1));
+        while (expected[tile].size() == 0 || expected[tile][0].beats < count_beats)
+          @(negedge clk);
+        wait_cycles(200);
+        pix_mode = PIX_HIGH;
+        wait_drained(3000);
+        check_read(ADDR_SUBIMAGES, subimages_base + 32'(subimages_done),
+                   $sformatf("SUBIMAGES after the last %0d beats of tile %0d queued", queued, tile));
+      end
+  endtask
+
+`ifdef SUBIMAGES_PRESET
+  // The bits of SUBIMAGES above 15, its carry into bit 16 and its wrap at 2^32,
+  // each from a preset of the counter
+  task automatic test_subimages();
+    watchdog_cycles = 60000;
+    power_on();
+    wait_commit_done(3000);
+    check_read(ADDR_SUBIMAGES, 32'h0, "SUBIMAGES reset");
+
+    // every bit at 1 and at 0, held and counted on
+    preset_subimages(32'hA5A5_5A5A);
+    wait_cycles(100);
+    check_read(ADDR_SUBIMAGES, 32'hA5A5_5A5A, "SUBIMAGES held from a preset of A5A55A5A");
+    preset_subimages(32'h5A5A_A5A5);
+    wait_cycles(100);
+    check_read(ADDR_SUBIMAGES, 32'h5A5A_A5A5, "SUBIMAGES held from a preset of 5A5AA5A5");
+    push_job(3, 5);
+    wait_drained(4000);
+    check_read(ADDR_SUBIMAGES, 32'h5A5A_A5A6, "SUBIMAGES one subimage after a preset of 5A5AA5A5");
+
+    // carry from bit 15 into bit 16, with a read in the cycle of the advance
+    read_across_advance("SUBIMAGES carry from bit 15", 1'b1, 32'h0000_FFFF);
+    check_read(ADDR_SUBIMAGES, 32'h0001_0000, "SUBIMAGES after the carry into bit 16");
+
+    // carry through to bit 31
+    preset_subimages(32'h7FFF_FFFF);
+    push_job(4, 6);
+    wait_drained(4000);
+    check_read(ADDR_SUBIMAGES, 32'h8000_0000, "SUBIMAGES after the carry into bit 31");
+
+    // wrap at 2^32 back to 0, with a read in the cycle of the advance, and on from 0
+    read_across_advance("SUBIMAGES wrap at 2^32", 1'b1, 32'hFFFF_FFFF);
+    check_read(ADDR_SUBIMAGES, 32'h0, "SUBIMAGES after the wrap");
+    push_job(5, 7);
+    wait_drained(4000);
+    check_read(ADDR_SUBIMAGES, 32'h1, "SUBIMAGES one subimage after the wrap");
+
+    // rst_n clears the upper bits too
+    preset_subimages(32'hFFFF_0000);
+    core_reset(0.5, 4);
+    check_read(ADDR_SUBIMAGES, 32'h0, "SUBIMAGES after rst_n from a preset of FFFF0000");
+    wait_commit_done(3000);
   endtask
+`endif
 
   // Two tiles loaded back to back backproject together at full rate, each
   // issuing a row's two view pairs in consecutive cycles. Every episode starts
@@ -1601,6 +1764,9 @@
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "both_resets": test_both_resets();
+`ifdef SUBIMAGES_PRESET
+      "subimages": test_subimages();
+`endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(200);
