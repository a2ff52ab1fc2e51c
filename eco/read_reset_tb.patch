--- a/tb/bp_cluster_tb.sv
+++ b/tb/bp_cluster_tb.sv
@@ -1579,6 +1579,142 @@
     check_read(ADDR_START, 32'h0, "ANGLE_START after a write dropped in both resets");
   endtask
 
+`ifdef READ_RESET_PROBE
+  // hold register watch
+  bit hold_watch_on = 1'b0;
+  bit hold_armed = 1'b0;
+  realtime hold_seen_time = 0.0;
+  realtime hold_sample_time = -1.0e9;
+  bit hold_changed = 1'b0;
+  realtime hold_change_time = 0.0;
+  int hold_violations = 0;
+  int hold_near = 0;
+  int hold_samples = 0;
+  int read_accesses = 0;
+
+  // The watch opens at the reg_clk edge at which the first stage of u_sync_ack
+  // takes ack_level high, and stays open for one clk period past the edge that
+  // copies rdata_hold into reg_rdata, because that path is not timed for hold.
+  always @(posedge reg_clk) begin
+    if (hold_watch_on) begin
+      if (!hold_armed && dut.u_regs.ack_level && !dut.u_regs.u_sync_ack.first_stage) begin
+        hold_armed = 1'b1;
+        hold_changed = 1'b0;
+        hold_seen_time = $realtime;
+      end
+      if (hold_armed && dut.u_regs.port_rst_n && dut.u_regs.req_level && dut.u_regs.ack_seen) begin
+        hold_armed = 1'b0;
+        hold_sample_time = $realtime;
+        hold_samples++;
+        if (hold_changed)
+          hold_violation(hold_change_time);
+      end
+    end
+  end
+
+  always @(dut.u_regs.rdata_hold) begin
+    if (hold_watch_on && hold_armed) begin
+      hold_changed = 1'b1;
+      hold_change_time = $realtime;
+    end else if (hold_watch_on && $realtime <= hold_sample_time + period_ns) begin
+      hold_violation($realtime);
+    end
+  end
+
+  function automatic void hold_violation(realtime when);
+    real offset = when - hold_sample_time;
+    hold_violations++;
+    if (offset > -period_ns)
+      hold_near++;
+    fail($sformatf("read_reset: rdata_hold changed to %08h %0.3f ns %0s the edge that sampled it into reg_rdata, %0.3f ns after the acknowledge level was first seen",
+                   dut.u_regs.rdata_hold, offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after",
+                   when - hold_seen_time));
+  endfunction
+
+  always @(posedge clk) begin
+    if (hold_watch_on && dut.u_regs.access && !dut.u_regs.command_we)
+      read_accesses++;
+  end
+
+  // A read of ANGLE_STEP meets rst_n at its minimum length, started 50 ps later
+  // each time from the reg_clk falling edge at which reg_req rises. The read
+  // must give the written value or the reset value, and rdata_hold must hold
+  // while the register side samples it.
+  task automatic test_read_reset();
+    localparam int STARTS = 800;
+    localparam real STEP_NS = 0.05;
+    logic [31:0] data;
+    int twice = 0;
+    int written = 0;
+    int cleared = 0;
+    real first_twice = -1.0;
+    real last_twice = -1.0;
+    real first_violation = -1.0;
+    real last_violation = -1.0;
+    int violations_before;
+    int samples_before;
+    int violating_starts = 0;
+    watchdog_cycles = 200000;
+    power_on();
+    wait_commit_done(3000);
+    hold_watch_on = 1'b1;
+
+    for (int start = 0; start < STARTS; start++) begin
+      reg_write(ADDR_STEP, 32'h0000_1234);
+      wait_cycles(4);
+      read_accesses = 0;
+      hold_armed = 1'b0;
+      violations_before = hold_violations;
+      samples_before = hold_samples;
+      fork
+        reg_read(ADDR_STEP, data);
+        begin
+          wait (reg_req);
+          #(start * STEP_NS);
+          core_reset_now(4);
+        end
+      join
+      wait_cycles(20);
+
+      // the probes must have seen this read
+      if (read_accesses == 0 || hold_samples != samples_before + 1)
+        fail($sformatf("read_reset: the probes saw %0d accesses and %0d sampling edges for the read at %0.2f ns",
+                       read_accesses, hold_samples - samples_before, start * STEP_NS));
+      if (read_accesses > 1) begin
+        twice++;
+        if (first_twice < 0.0)
+          first_twice = start * STEP_NS;
+        last_twice = start * STEP_NS;
+      end
+      if (hold_violations > violations_before) begin
+        violating_starts++;
+        if (first_violation < 0.0)
+          first_violation = start * STEP_NS;
+        last_violation = start * STEP_NS;
+      end
+      if (data === 32'h0000_1234)
+        written++;
+      else if (data === STEP_RESET)
+        cleared++;
+      else
+        fail($sformatf("read_reset: ANGLE_STEP read %08h with rst_n %0.2f ns after the request, expected 00001234 or %08h",
+                       data, start * STEP_NS, STEP_RESET));
+    end
+
+    hold_watch_on = 1'b0;
+    $display("read_reset: %0d starts, %0d reads gave 00001234 and %0d gave %08h", STARTS, written, cleared, STEP_RESET);
+    if (twice > 0)
+      $display("read_reset: the read was made twice at %0d starts, from %0.2f to %0.2f ns", twice, first_twice, last_twice);
+    else
+      $display("read_reset: no read was made twice");
+    if (hold_violations > 0)
+      $display("read_reset: %0d hold violations at %0d starts, from %0.2f to %0.2f ns, %0d of them within one clk period of the sampling edge",
+               hold_violations, violating_starts, first_violation, last_violation, hold_near);
+    else
+      $display("read_reset: no hold violation");
+  endtask
+`endif
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1598,6 +1734,9 @@
       "pixstall": test_pixstall();
       "order": test_order();
       "registers": test_registers();
+`ifdef READ_RESET_PROBE
+      "read_reset": test_read_reset();
+`endif
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "both_resets": test_both_resets();
