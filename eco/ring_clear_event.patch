--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -100,7 +100,7 @@
     end
   end
 
-  // counts; a count pulse in the cycle of a clear is lost
+  // counts; a count pulse in the cycle of a clear is the first after it
   logic [COUNTS-1:0] count_event;
   logic [31:0]       count [COUNTS];
 
@@ -118,8 +118,10 @@
     );
 
     always_ff @(posedge count_clock) begin
-      if (reset || clear_now) begin
-        value <= 32'd0;
+      if (reset) begin
+        value <= '0;
+      end else if (clear_now) begin
+        value <= 32'(count_event[n]);
       end else begin
         value <= value + 32'd1;
       end
--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -1573,6 +1573,94 @@
     end
   endtask
 
+  // The first snapshot after a core reset leaves at the 68th rising edge of clk after rst_n rises, and a clear pending then is
+  // taken at that edge instead. The first cu is played twice more from a core reset, the second time with a clear written during
+  // the reset, and its pass stalls on the withheld window across that edge. The stall count after the clear must be that of the
+  // first play less its first snapshot, so the stall of the clear's own cycle counts.
+  task automatic run_clear_event();
+    int window_cycle;
+    int first_limit;
+    int start_cu;
+    int v;
+    int reads;
+    logic [15:0] first_stalls;
+    logic [31:0] played [2][4];
+    window_cycle = 256;
+
+    // the counts can move only at the 5th to the 67th edge after rst_n rises
+    first_limit = 63;
+
+    // from zero counts on an idle unit, after whatever the run has played
+    start_cu = repeats * cus;
+    repeat_case(repeats + 2);
+    result_end = result_start(start_cu + cus + 1);
+    vector_end = vector_start(start_cu + cus + 1);
+    sources_enabled = 1'b1;
+    settle_ring();
+    clear_counts();
+    first_stalls = 16'd0;
+
+    for (int play = 0; play < 2; play++) begin
+      // every source waits at the start of the cu
+      v = start_cu + play * cus;
+      cand_next = cand_start(v);
+      ref_next = ref_start(v);
+      org_next = org_start(v);
+      cand_allow = cand_next;
+      ref_allow = ref_next;
+      org_allow = org_next;
+
+      // the clear reaches the core after the reset has acted and before its quiet cycles end
+      step();
+      if (play == 1) begin
+        fork
+          begin
+            wait_core_cycles(4);
+            ring_write(REG_COMMAND, 16'h0001);
+          end
+        join_none
+      end
+      core_reset_pulse(20, 1'b0);
+
+      // header, candidates and original at once, the window at a fixed cycle
+      cand_allow = cand_start(v + 1);
+      org_allow = org_start(v + 1);
+      if (play == 0) begin
+        reads = 0;
+        while (first_stalls == 16'd0 && reads < 100) begin
+          ring_read(REG_STALLS, first_stalls);
+          reads = reads + 1;
+        end
+        if (reads < 2 || first_stalls == 16'd0 || int'(first_stalls) > first_limit) begin
+          fail($sformatf("first snapshot after a core reset counts %0d stall cycles at read %0d, 1 to %0d expected after a zero", first_stalls, reads, first_limit));
+        end
+        if (core_high_cycles >= window_cycle) begin
+          fail($sformatf("first snapshot read only %0d cycles after the reset", core_high_cycles));
+        end
+      end
+      while (core_high_cycles < window_cycle) begin
+        step();
+      end
+      ref_allow = ref_start(v + 1);
+      wait_results(result_start(v + 1), vector_start(v + 1));
+
+      if (play == 1) begin
+        wait_clear_done();
+      end
+      wait_ring_cycles(40);
+      read_counts();
+      expect_counts(result_start(1), jobs_before[result_start(1)], clamped_before[result_start(1)], $sformatf("play %0d", play));
+      for (int n = 0; n < 4; n++) begin
+        played[play][n] = count_value[n];
+      end
+    end
+
+    $display("stall cycles: first snapshot %0d and settled %0d without the clear, settled %0d after it", first_stalls, played[0][3], played[1][3]);
+    if (played[1][3] != played[0][3] - 32'(first_stalls)) begin
+      fail($sformatf("%0d stall cycles after a clear taken with the first snapshot, %0d expected (%0d less the %0d of the snapshot)", played[1][3], played[0][3] - 32'(first_stalls), played[0][3], first_stalls));
+    end
+  endtask
+
   task automatic run_ring_reset();
     logic [15:0] value;
     repeat_case(2);
@@ -1781,6 +1869,9 @@
       "reset_sweep": run_reset_sweep();
       default: ;
     endcase
+    if ($test$plusargs("clear_event")) begin
+      run_clear_event();
+    end
     finish_run();
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -61,6 +61,10 @@
 reset_sweep           resets   sixteen pairs of one-cycle core resets: the first before a CU, the
                                second 0 to 15 cycles after that CU's candidate is taken by an idle
                                unit; the next CU then runs to its end
+``+clear_event``      stream   added to a run, after it: a clear, then the first CU played twice
+                               from a core reset, the second time with a clear written during the
+                               reset; its pass stalls on the withheld window until the 256th cycle
+                               after the reset
 ===================== ======== ====================================================================
 
 The subblock figure is the number of cycles between the first and the last
@@ -99,6 +103,15 @@
 count of the first snapshot after a clear with the result port held must
 therefore be at least the core cycles of one ring cycle, less two.
 
+In ``+clear_event`` the first play sends its first snapshot at the edge at which
+the second play takes its clear, the 68th rising edge of ``clk`` after ``rst_n``
+rises, and the pass stalls in every cycle around it. The stall count after the
+clear must therefore equal the first play's settled count less its first
+snapshot, which holds only where an event in the clear's cycle counts as the
+first after the clear. The base macro of release 1.2 loses that event, so the
+check fails there by one stall cycle. The sign-off command takes at most twelve
+runs, so ``design.json`` adds the option to ``core_reset_handshake``.
+
 Assumptions
 -----------
 
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
       "+test=core_reset",
       "+test=ring",
       "+test=ring_reset",
-      "+test=core_reset_handshake",
+      "+test=core_reset_handshake +clear_event",
       "+test=readout_reset",
       "+test=reset_sweep"
     ]
