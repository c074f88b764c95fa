diff -ruN a/rtl/align_loop.sv b/rtl/align_loop.sv
--- a/rtl/align_loop.sv
+++ b/rtl/align_loop.sv
@@ -395,7 +395,9 @@
     end
   end
 
-  assign good_run_next = !good ? 8'd0 : (good_run == 8'hff) ? good_run : good_run + 8'd1;
+  // A sample can be both good and bad when the enter shift is below the exit
+  // shift, and such a sample ends the run.
+  assign good_run_next = (!good || bad) ? 8'd0 : (good_run == 8'hff) ? good_run : good_run + 8'd1;
 
   // loop state
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/apb_regfile.sv b/rtl/apb_regfile.sv
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -129,6 +129,7 @@
   logic        respond_memory;
   logic        commit;
   logic        timeout;
+  logic        access_ready;
 
   // status synchronizers
   sync_cell #(
@@ -195,6 +196,11 @@
     endcase
   end
 
+  // A memory access starts only with the field crossing idle and no resend
+  // due, so that the core holds every earlier register write before the
+  // access reaches it, even while a source switch stops the core clock.
+  assign access_ready = access_idle && bundle_idle && !resend_q;
+
   // transfer control
   // pready, pslverr and prdata come straight from flops, because the bus
   // takes half the pclk period on each side of the block. A wait for the core
@@ -217,7 +223,7 @@
             if ((pwrite && hit_accumulator) || !core_ready || engine_engaged || access_busy) begin
               respond = 1'b1;
               respond_error = 1'b1;
-            end else if (access_idle) begin
+            end else if (access_ready) begin
               access_start = 1'b1;
               state_next = MEMORY_BUSY;
             end else begin
@@ -262,7 +268,7 @@
           respond_error = 1'b1;
           timeout = 1'b1;
           access_cancel = 1'b1;
-        end else if (access_idle) begin
+        end else if (access_ready) begin
           access_start = 1'b1;
           state_next = MEMORY_BUSY;
         end
diff -ruN a/rtl/canakkale_pns.sv b/rtl/canakkale_pns.sv
--- a/rtl/canakkale_pns.sv
+++ b/rtl/canakkale_pns.sv
@@ -143,6 +143,7 @@
   logic         fluctuation_valid_b;
   logic [23:0]  fluctuation_b;
   logic         align_valid;
+  logic         residual_in_valid;
   logic         converged;
   logic [31:0]  residual;
   logic [23:0]  align_a;
@@ -614,10 +615,15 @@
     .gain        (align_gain)
   );
 
+  // residual_out has no restart, so a sample is taken only after an open
+  // cycle: a commit met by a stop leaves out_valid frozen high, and the first
+  // edge after the restart would otherwise send that stale word
+  assign residual_in_valid = align_valid && path_clocked;
+
   residual_out u_residual_out (
     .clk       (clk_phase),
     .rst_n     (rst_core_n),
-    .in_valid  (align_valid),
+    .in_valid  (residual_in_valid),
     .converged (converged),
     .residual  (residual),
     .hold      (residual_hold),
diff -ruN a/rtl/segment_writer.sv b/rtl/segment_writer.sv
--- a/rtl/segment_writer.sv
+++ b/rtl/segment_writer.sv
@@ -61,6 +61,8 @@
   end
 
   // buffer write
+  // A restart leaves the pointer where it is, so the writer goes on replacing
+  // the oldest words, which a pass already under way has read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= '0;
@@ -70,7 +72,6 @@
       saturation_pulse <= 1'b0;
       ready_pending <= 1'b0;
     end else if (restart) begin
-      write_pointer <= '0;
       seg_write <= 1'b0;
       seg_write_addr <= '0;
       seg_write_data <= '0;
diff -ruN a/tb/canakkale_pns_tb.sv b/tb/canakkale_pns_tb.sv
--- a/tb/canakkale_pns_tb.sv
+++ b/tb/canakkale_pns_tb.sv
@@ -156,7 +156,7 @@
   int ref_word_count = 0;
 
   // entries keep an impossible value where a file is missing
-  task automatic load_scenario(input string name);
+  task automatic load_scenario(input string name, input string stimulus = "");
     logic [31:0] workload_settings [17];
 
     settings[SAMPLE_COUNT] = '1;
@@ -175,7 +175,7 @@
     $readmemh("tests/cases/switch_ref_residual.hex", ref_words);
     $readmemh("tests/cases/workload_settings.hex", workload_settings);
     $readmemh({"tests/cases/", name, "_settings.hex"}, settings);
-    $readmemh({"tests/cases/", name, "_adc.hex"}, syn_samples);
+    $readmemh({"tests/cases/", stimulus == "" ? name : stimulus, "_adc.hex"}, syn_samples);
     $readmemh({"tests/cases/", name, "_residual.hex"}, syn_words);
     $readmemh({"tests/cases/", name, "_accumulators.hex"}, sums);
     if (&settings[SAMPLE_COUNT] || &workload_settings[REF_SAMPLE_COUNT] || &syn_samples[0] || &ref_samples[0]
@@ -1454,6 +1454,7 @@
   logic trace_named = 1'b0;
   int trace_count = 0;
   longint trace_word_edge [TRACE];
+  real trace_word_time [TRACE];
   logic [31:0] trace_word [TRACE];
 
   // the values read at an edge are those registered at the edge before
@@ -1464,6 +1465,7 @@
     trace_named = adc_clock_select === 1'b1;
     if (res_valid === 1'b1 && res_clock_select === 1'b1) begin
       trace_word_edge[trace_count % TRACE] = trace_edge - 1;
+      trace_word_time[trace_count % TRACE] = $realtime;
       trace_word[trace_count % TRACE] = res_data;
       trace_count++;
     end
@@ -1618,6 +1620,195 @@
     set_run(1'b0);
   endtask
 
+  function automatic real distance(input real x, input real y);
+    return x > y ? x - y : y - x;
+  endfunction
+
+  // one stop of the phase path, its CONTROL write sampled at the pclk edge that leads a commit by about lead
+  // ns, and run set again after 20 us; sent tells whether that commit's word still left
+  task automatic stop_attempt(input real lead, output logic sent, output real achieved);
+    int index;
+    int first_new;
+    longint commit_edge = 0;
+    real commit_time;
+    real sample_edge;
+    real sampled_at = 0.0;
+    real stopped_at;
+    real low_done;
+    real start;
+    logic [31:0] status;
+
+    sent = 1'b1;
+    achieved = 1.0e9;
+    first_word_after(trace_edge, 20000.0, "stop in the commit cycle", index);
+    if (index < 0)
+      return;
+
+    // a word seen at an edge was committed two edges before, and the next commits follow every 64 edges
+    for (int k = 2; k < 10; k++) begin
+      commit_time = trace_word_time[index % TRACE] + (64.0 * k - 2.0) * syn_period;
+      sample_edge = PCLK_FIRST_EDGE
+                  + APB_PERIOD * $floor((commit_time - lead - PCLK_FIRST_EDGE) / APB_PERIOD + 0.5);
+      if (distance(commit_time - sample_edge, lead) < distance(achieved, lead)) begin
+        achieved = commit_time - sample_edge;
+        sampled_at = sample_edge;
+        commit_edge = trace_word_edge[index % TRACE] - 1 + 64 * k;
+      end
+    end
+
+    // the host launches at the next pclk edge, and the register file samples the write one period later
+    #(sampled_at - 1.5 * APB_PERIOD - $realtime);
+    run_bit = 32'h0;
+    write_register(CONTROL, run_bit);
+    stopped_at = $realtime;
+    if (distance(apb_done_at, sampled_at + APB_PERIOD) > 0.5)
+      fail($sformatf("stop in the commit cycle: the stop was not sampled at %0.3f ns", sampled_at));
+
+    while (trace_edge <= commit_edge + 3)
+      @(posedge clk_syn);
+    sent = 1'b0;
+    for (int i = trace_count - 1; i >= 0 && i >= trace_count - TRACE; i--) begin
+      if (trace_word_edge[i % TRACE] == commit_edge + 1)
+        sent = 1'b1;
+      if (trace_word_edge[i % TRACE] <= commit_edge + 1)
+        break;
+    end
+
+    #(20000.0 - ($realtime - stopped_at));
+    if (trace_count > 0 && trace_word_edge[(trace_count - 1) % TRACE] > commit_edge + 1)
+      fail($sformatf("stop in the commit cycle: res_valid at %0.3f ns while CONTROL.run is 0",
+                     trace_word_time[(trace_count - 1) % TRACE]));
+
+    // STATUS.converged stays high while the path is stopped and falls with the restart. A word registered
+    // before the last read that shows it low, less the status crossing, is stale.
+    first_new = trace_count;
+    set_run(1'b1);
+    wait_status(CONVERGED, 1'b0, STATUS_SETTLE_NS, "stop in the commit cycle, restart");
+    start = $realtime;
+    low_done = apb_done_at;
+    forever begin
+      read_register(STATUS, status);
+      if (status[CONVERGED] === 1'b1)
+        break;
+      low_done = apb_done_at;
+      if ($realtime - start > 400000.0) begin
+        fail("stop in the commit cycle: STATUS.converged stays low after run is set again");
+        break;
+      end
+      #(200.0);
+    end
+    if (trace_count > first_new && trace_word_time[first_new % TRACE] < low_done - 4.0 * APB_PERIOD)
+      fail($sformatf("stop in the commit cycle: res_data %h leaves at %0.3f ns, before STATUS.converged is high %s",
+                     trace_word[first_new % TRACE], trace_word_time[first_new % TRACE],
+                     $sformatf("again (stop sampled %0.1f ns ahead of the commit)", achieved)));
+  endtask
+
+  // CONTROL.run = 0 captured in the cycle in which align_loop commits a sample
+  // A stop captured after the commit lets its word leave and one captured at or before it does not, so the
+  // search halves the lead between the two outcomes. Once they are under one clk_syn period apart, the stop
+  // with the smaller lead that held the word back was captured in the commit cycle itself.
+  task automatic stop_in_commit_cycle();
+    real lead_sent = 0.0;
+    real lead_stopped;
+    real achieved;
+    logic sent;
+    int stops = 1;
+
+    load_scenario("workload");
+    if (!started) begin
+      start_up();
+    end else begin
+      pulse_reset(1'b1, 1'b0);
+      recover();
+    end
+    program_settings();
+    set_run(1'b1);
+    if (adc_clock_select === 1'b1)
+      switch_source(1'b0);
+    switch_source(1'b1);
+    wait_status(CONVERGED, 1'b1, 400000.0, "stop in the commit cycle, convergence");
+
+    stop_attempt(48.0, sent, lead_stopped);
+    if (sent) begin
+      fail($sformatf("stop in the commit cycle: a stop sampled %0.1f ns ahead of a commit lets its word leave",
+                     lead_stopped));
+      set_run(1'b0);
+      return;
+    end
+    while (lead_stopped - lead_sent >= syn_period && stops < 10) begin
+      stop_attempt((lead_sent + lead_stopped) / 2.0, sent, achieved);
+      stops++;
+      if (sent && achieved > lead_sent)
+        lead_sent = achieved;
+      if (!sent && achieved < lead_stopped)
+        lead_stopped = achieved;
+    end
+    $display("%t: %0d stops, a commit's word leaves with a lead of %0.1f ns and is held back with %0.1f ns",
+             $realtime, stops, lead_sent, lead_stopped);
+    if (lead_stopped - lead_sent >= syn_period)
+      fail("stop in the commit cycle: no stop was captured in the commit cycle");
+    set_run(1'b0);
+  endtask
+
+  // CONTROL.restart early in a pass whose segment starts at address 1, so the pass reads address 0 last
+  // The loop converges four samples after the restart with a hold count of one, well inside the load.
+  task automatic restart_during_pass();
+    logic [31:0] status;
+    longint ready_edge;
+    real start;
+
+    load_scenario("restart_pass", "workload");
+    ready_count = 0;
+    if (!started) begin
+      start_up();
+    end else begin
+      pulse_reset(1'b1, 1'b0);
+      recover();
+    end
+    prepare(1'b1);
+    set_run(1'b1);
+    if (adc_clock_select === 1'b1)
+      switch_source(1'b0);
+    syn_check = 1'b1;
+    switch_source(1'b1);
+    arm();
+
+    start = $realtime;
+    while (ready_count == 0) begin
+      if ($realtime - start > 1.0e6) begin
+        fail("restart during a pass: no segment becomes ready");
+        syn_check = 1'b0;
+        return;
+      end
+      @(posedge clk_syn);
+    end
+    ready_edge = trace_edge;
+    syn_check = 1'b0;
+    write_register(CONTROL, RUN | RESTART);
+    $display("%t: restart written %0d clk_syn cycles after the segment became ready", $realtime,
+             trace_edge - ready_edge);
+    if (trace_edge - ready_edge > 16)
+      fail($sformatf("restart during a pass: the restart is written %0d cycles after the segment is ready",
+                     trace_edge - ready_edge));
+    write_register(CONTROL, RUN | STOP);
+
+    start = $realtime;
+    forever begin
+      read_register(STATUS, status);
+      if (!status[BUSY] && !status[ARMED])
+        break;
+      if ($realtime - start > 200000.0) begin
+        fail("restart during a pass: the pass does not end");
+        break;
+      end
+      #(1000.0);
+    end
+    expect_register(SEGMENT_COUNT, 1, 32'hFFFFFFFF, "restart during a pass");
+    expect_register(FLAGS, settings[FLAGS_AFTER], 32'hF8, "restart during a pass");
+    check_accumulators(0, BINS, "restart during a pass");
+    set_run(1'b0);
+  endtask
+
   // watchdog
   initial begin
     #1;
@@ -1641,7 +1832,8 @@
       $display("clk_syn period %0.3f ns", syn_period);
     case (test)
       "workload", "switch": watchdog_ns = 3.0e6;
-      "design_review": watchdog_ns = 4.5e6;
+      "design_review": watchdog_ns = 7.0e6;
+      "stop_in_commit", "restart_in_pass": watchdog_ns = 2.0e6;
       "reset_core", "reset_apb", "reset_both": watchdog_ns = 1.5e6;
       "memories", "idle": watchdog_ns = 1.0e6;
       "registers": watchdog_ns = 2.5e6;
@@ -1672,6 +1864,24 @@
     if (test == "design_review") begin
       run_spectrum("saturation", 1'b1, 1'b0);
       run_spectrum("loss", 1'b0, 1'b0);
+      stop_in_commit_cycle();
+      restart_during_pass();
+      done = 1'b1;
+    end
+  end
+
+  initial begin
+    #1;
+    if (test == "stop_in_commit") begin
+      stop_in_commit_cycle();
+      done = 1'b1;
+    end
+  end
+
+  initial begin
+    #1;
+    if (test == "restart_in_pass") begin
+      restart_during_pass();
       done = 1'b1;
     end
   end
diff -ruN a/tests/unit/run_phase_units.py b/tests/unit/run_phase_units.py
--- a/tests/unit/run_phase_units.py
+++ b/tests/unit/run_phase_units.py
@@ -432,7 +432,9 @@
         self.saturated = 0
 
     def clear(self, kind, c):
+        pointer = self.writer.pointer if kind == RESTART and self.writer is not None else 0
         self.writer = SegmentWriter()
+        self.writer.pointer = pointer
         self.count = 0
         return {"seg_write_addr": 0, "seg_write_data": 0, "segment_base": 0}
 
