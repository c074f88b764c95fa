diff -ruN a/model/pns_model.py b/model/pns_model.py
--- a/model/pns_model.py
+++ b/model/pns_model.py
@@ -147,9 +147,9 @@
 
 
 def farrow(b0, b1, b2, b3, mu):
-    v1 = wrap(-2 * b0 - 3 * b1 + 6 * b2 - b3, 27)
-    v2 = wrap(3 * b0 - 6 * b1 + 3 * b2, 27)
-    v3 = wrap(-b0 + 3 * b1 - 3 * b2 + b3, 27)
+    v1 = -2 * b0 - 3 * b1 + 6 * b2 - b3
+    v2 = 3 * b0 - 6 * b1 + 3 * b2
+    v3 = -b0 + 3 * b1 - 3 * b2 + b3
     s3 = (v3 * mu) >> 16
     s2 = ((v2 + s3) * mu) >> 16
     s1 = ((v1 + s2) * mu) >> 16
@@ -192,8 +192,7 @@
 
         # delay, gain, residual
         y = farrow(b0, b1, b2, b3, mu)
-        # yb keeps the 26 bits of b_aligned, so a gain above about 3.2 on a full-scale b wraps
-        yb = wrap((y * g) >> 14, 26)
+        yb = (y * g) >> 14
         residual = a2 - yb
         slope = b2 - b1
 
diff -ruN a/rtl/align_loop.sv b/rtl/align_loop.sv
--- a/rtl/align_loop.sv
+++ b/rtl/align_loop.sv
@@ -16,7 +16,7 @@
   output logic               converged,
   output logic signed [31:0] residual,
   output logic signed [23:0] a_out,
-  output logic signed [25:0] b_aligned,
+  output logic signed [26:0] b_aligned,
   output logic        [15:0] mu,
   output logic        [15:0] gain
 );
@@ -71,7 +71,7 @@
   logic               operand_residual;
 
   logic signed [28:0] scaled;
-  logic signed [25:0] yb_next;
+  logic signed [26:0] yb_next;
   logic signed [28:0] operand_addend;
   logic               multiply_load;
   logic signed [28:0] multiply_x;
@@ -82,7 +82,7 @@
   logic               sum_shift;
 
   logic signed [26:0] y;
-  logic signed [25:0] yb;
+  logic signed [26:0] yb;
   logic signed [26:0] r;
 
   logic        [5:0]  update_shift;
@@ -153,7 +153,7 @@
   end
 
   // multiplier operands, base and addend chosen a step ahead
-  // v1 and v2 can need 28 bits for full-scale input and are wrapped to 27.
+  // v1 and v2 take 28 bits at full scale, v3 fits in 27
   always_ff @(posedge clk) if (!MULTIPLY_PIPELINE) begin
     if (running) begin
       case (step)
@@ -161,10 +161,10 @@
           operand_base <= 29'(27'(28'(d0) - 28'sd2 * 28'(d1) + 28'(d2)));
         end
         STEP_V2 - 5'd1: begin
-          operand_base <= 29'(27'(28'sd3 * 28'(d1) - 28'sd3 * 28'(d0)));
+          operand_base <= 29'(28'sd3 * 28'(d1) - 28'sd3 * 28'(d0));
         end
         STEP_V1 - 5'd1: begin
-          operand_base <= 29'(27'(28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2)));
+          operand_base <= 29'(28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2));
         end
         STEP_S1 - 5'd1: begin
           operand_base <= '0;
@@ -198,9 +198,8 @@
     end
   end
 
-  // yb is wrapped to the 26 bits of b_aligned before the residual is formed.
   assign scaled = product_sum[44:16];
-  assign yb_next = product_sum[39:14];
+  assign yb_next = product_sum[40:14];
   assign operand_addend = operand_scaled ? scaled : operand_residual ? ~(29'(yb_next)) : '0;
   assign multiply_x = operand_base + operand_addend + 29'(operand_residual);
 
@@ -395,7 +394,9 @@
     end
   end
 
-  assign good_run_next = !good ? 8'd0 : (good_run == 8'hff) ? good_run : good_run + 8'd1;
+  // A sample can be both good and bad when the enter shift is below the exit
+  // shift, and such a sample ends the run.
+  assign good_run_next = (!good || bad) ? 8'd0 : (good_run == 8'hff) ? good_run : good_run + 8'd1;
 
   // loop state
   always_ff @(posedge clk or negedge rst_n) begin
@@ -467,16 +468,17 @@
     logic        [13:0] low_sum;
     logic        [15:0] base_high;
     logic        [15:0] addend_high;
-    logic signed [26:0] v1;
-    logic signed [26:0] v2;
+    logic signed [27:0] v1;
+    logic signed [27:0] v2;
     logic signed [26:0] v3;
 
     // farrow sums, a step before the first base
+    // v1 and v2 take 28 bits at full scale, v3 fits in 27
     always_ff @(posedge clk) begin
       if (running && step == STEP_V3 - 6'd3) begin
         v3 <= 27'(28'(d0) - 28'sd2 * 28'(d1) + 28'(d2));
-        v2 <= 27'(28'sd3 * 28'(d1) - 28'sd3 * 28'(d0));
-        v1 <= 27'(28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2));
+        v2 <= 28'sd3 * 28'(d1) - 28'sd3 * 28'(d0);
+        v1 <= 28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2);
       end
     end
 
diff -ruN a/rtl/apb_regfile.sv b/rtl/apb_regfile.sv
--- a/rtl/apb_regfile.sv
+++ b/rtl/apb_regfile.sv
@@ -120,6 +120,8 @@
   logic        write_needs_core;
   logic        write_core_bound;
   logic        setup;
+  logic        orphan;
+  logic        taken_q;
   logic        wait_expired;
   logic [31:0] read_value;
 
@@ -129,6 +131,7 @@
   logic        respond_memory;
   logic        commit;
   logic        timeout;
+  logic        access_ready;
 
   // status synchronizers
   sync_cell #(
@@ -156,8 +159,20 @@
   assign write_needs_core = pwrite && hit_register && (word == CONTROL || word == FLAGS);
   assign write_core_bound = write_field || write_needs_core;
 
-  // a transfer whose setup cycle fell inside presetn is taken up in its access phase
+  // A transfer whose setup cycle fell inside presetn is taken up in its access
+  // phase. One that the register file took out of reset and presetn then cut
+  // before PREADY ends with PSLVERR and is not carried out again. taken_q has
+  // no reset, so that presetn leaves it, and clears whenever psel is low.
+  always_ff @(posedge clk) begin
+    if (!psel || (penable && pready_q)) begin
+      taken_q <= 1'b0;
+    end else if (!penable && rst_n) begin
+      taken_q <= 1'b1;
+    end
+  end
+
   assign setup = psel && !(penable && pready_q);
+  assign orphan = psel && penable && !pready_q && taken_q;
   assign wait_expired = wait_count_q == 6'd62;
 
   // register read
@@ -195,6 +210,11 @@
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
@@ -212,12 +232,15 @@
 
     case (state_q)
       IDLE: begin
-        if (setup) begin
+        if (orphan) begin
+          respond = 1'b1;
+          respond_error = 1'b1;
+        end else if (setup) begin
           if (hit_memory) begin
             if ((pwrite && hit_accumulator) || !core_ready || engine_engaged || access_busy) begin
               respond = 1'b1;
               respond_error = 1'b1;
-            end else if (access_idle) begin
+            end else if (access_ready) begin
               access_start = 1'b1;
               state_next = MEMORY_BUSY;
             end else begin
@@ -262,7 +285,7 @@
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
@@ -143,10 +143,11 @@
   logic         fluctuation_valid_b;
   logic [23:0]  fluctuation_b;
   logic         align_valid;
+  logic         residual_in_valid;
   logic         converged;
   logic [31:0]  residual;
   logic [23:0]  align_a;
-  logic [25:0]  align_b;
+  logic [26:0]  align_b;
   logic [15:0]  align_mu;
   logic [15:0]  align_gain;
   logic         residual_valid;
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
diff -ruN a/rtl/cdc_access.sv b/rtl/cdc_access.sv
--- a/rtl/cdc_access.sv
+++ b/rtl/cdc_access.sv
@@ -37,12 +37,12 @@
   logic        acknowledge_apb;
   logic        confirm_apb;
 
-  logic        access_reset_in_n;
-  logic        access_rst_n;
+  logic        access_reset_n;
   logic        request_core;
   logic        confirm_core;
   logic        accept;
   logic        pending_q;
+  logic        dropped_q;
   logic        acknowledge_q;
   logic        error_q;
   logic [31:0] rdata_q;
@@ -117,20 +117,16 @@
   assign timed_out = timed_out_q;
 
   // core end
-  // the cancel clears the request synchronizer and the pending access at once,
-  // so a request caught in the last flop of a stopped clock is never carried out
-  assign access_reset_in_n = rst_core_n && (test_mode || !cancel_q);
-
-  reset_sync u_cancel_reset (
-    .clk       (clk_core),
-    .rst_in_n  (access_reset_in_n),
-    .test_mode (test_mode),
-    .rst_out_n (access_rst_n)
-  );
+  // The cancel clears the request synchronizer at once, so a request caught in
+  // the last flop of a stopped clock is never carried out. It clears nothing
+  // else, because the engine takes mem_request and pending in the running
+  // clock. request_q stays low from the cancel until after its release, so the
+  // release needs no synchronizer.
+  assign access_reset_n = rst_core_n && (test_mode || !cancel_q);
 
   sync_cell u_request_sync (
     .clk   (clk_core),
-    .rst_n (access_rst_n),
+    .rst_n (access_reset_n),
     .d     (request_q),
     .q     (request_core)
   );
@@ -142,32 +138,42 @@
     .q     (confirm_core)
   );
 
-  assign accept = request_core && !pending_q && !acknowledge_q;
+  // request_core can fall at any time under the cancel, so mem_request alone
+  // takes it and pending follows mem_request a cycle later
+  assign accept = request_core && !mem_request && !pending_q && !acknowledge_q;
 
-  always_ff @(posedge clk_core or negedge access_rst_n) begin
-    if (!access_rst_n) begin
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
       mem_request <= 1'b0;
       pending_q <= 1'b0;
+      dropped_q <= 1'b0;
       acknowledge_q <= 1'b0;
     end else begin
       mem_request <= accept;
 
-      if (accept) begin
+      if (mem_request) begin
         pending_q <= 1'b1;
       end else if (mem_done) begin
         pending_q <= 1'b0;
       end
 
+      // an access whose request the cancel withdrew runs to its end unanswered
+      if (!pending_q || mem_done) begin
+        dropped_q <= 1'b0;
+      end else if (!request_core) begin
+        dropped_q <= 1'b1;
+      end
+
       if (!request_core) begin
         acknowledge_q <= 1'b0;
-      end else if (pending_q && mem_done) begin
+      end else if (pending_q && mem_done && !dropped_q) begin
         acknowledge_q <= 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk_core) begin
-    if (pending_q && mem_done) begin
+    if (pending_q && mem_done && !dropped_q) begin
       error_q <= mem_error;
       rdata_q <= mem_rdata;
     end
@@ -176,6 +182,6 @@
   assign mem_write = write_q;
   assign mem_addr = addr_q;
   assign mem_wdata = wdata_q;
-  assign pending = pending_q;
+  assign pending = pending_q || mem_request;
 
 endmodule
diff -ruN a/rtl/segment_writer.sv b/rtl/segment_writer.sv
--- a/rtl/segment_writer.sv
+++ b/rtl/segment_writer.sv
@@ -5,7 +5,7 @@
   input  logic               in_valid,
   input  logic               converged,
   input  logic signed [23:0] a_in,
-  input  logic signed [25:0] b_in,
+  input  logic signed [26:0] b_in,
   input  logic        [4:0]  shift,
   output logic               seg_write,
   output logic        [8:0]  seg_write_addr,
@@ -17,7 +17,7 @@
 
   logic               store;
   logic signed [23:0] a_shifted;
-  logic signed [25:0] b_shifted;
+  logic signed [26:0] b_shifted;
   logic               a_fits;
   logic               b_fits;
   logic        [15:0] a_word;
@@ -35,9 +35,9 @@
   assign a_shifted = a_in >>> shift;
   assign b_shifted = b_in >>> shift;
   assign a_fits = (a_shifted[23:15] == {9{a_shifted[15]}});
-  assign b_fits = (b_shifted[25:15] == {11{b_shifted[15]}});
+  assign b_fits = (b_shifted[26:15] == {12{b_shifted[15]}});
   assign a_word = a_fits ? a_shifted[15:0] : {a_shifted[23], {15{!a_shifted[23]}}};
-  assign b_word = b_fits ? b_shifted[15:0] : {b_shifted[25], {15{!b_shifted[25]}}};
+  assign b_word = b_fits ? b_shifted[15:0] : {b_shifted[26], {15{!b_shifted[26]}}};
 
   // segment count
   // count runs modulo 512 and filled marks 512 or more samples, so a segment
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
@@ -1618,6 +1620,230 @@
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
+  // A CONTROL clear that presetn cuts after the edge that starts its access phase, with the transfer held
+  // over the reset, ends with PSLVERR after it and is carried out once or not at all, so that arm_refused,
+  // which a second clear during the first would set, stays low.
+  task automatic cut_clear();
+    logic [31:0] flags;
+
+    set_run(1'b0);
+    for (int delay = 2; delay < 10; delay++) begin
+      wait_status(ARMED, 1'b0, 2.0e5, "engine stopped before a cut clear");
+      wait_status(BUSY, 1'b0, 2.0e5, "engine idle before a cut clear");
+      write_register(FLAGS, 32'hFFF);
+      apb_hold = 1'b1;
+      fork
+        apb(1'b1, CONTROL, CLEAR);
+        begin
+          @(posedge pclk iff (psel && !penable));
+          #(1.0 * delay);
+          presetn = 1'b0;
+          #(APB_RESET_NS);
+          presetn = 1'b1;
+        end
+      join
+      apb_hold = 1'b0;
+      if (!apb_error || apb_aborted)
+        fail($sformatf("clear cut by presetn %0d ns into its access phase ends without PSLVERR", delay));
+      recover();
+      wait_status(BUSY, 1'b0, 2.0e4, "clear after presetn");
+      #(COUNT_SETTLE_NS);
+      read_register(FLAGS, flags);
+      $display("%t: clear cut by presetn %0d ns into its access phase, FLAGS %h", $realtime, delay, flags);
+      if (flags[10])
+        fail($sformatf("clear cut by presetn %0d ns into its access phase runs twice (arm_refused)", delay));
+    end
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
@@ -1641,7 +1867,8 @@
       $display("clk_syn period %0.3f ns", syn_period);
     case (test)
       "workload", "switch": watchdog_ns = 3.0e6;
-      "design_review": watchdog_ns = 4.5e6;
+      "design_review": watchdog_ns = 7.0e6;
+      "stop_in_commit", "restart_in_pass": watchdog_ns = 2.0e6;
       "reset_core", "reset_apb", "reset_both": watchdog_ns = 1.5e6;
       "memories", "idle": watchdog_ns = 1.0e6;
       "registers": watchdog_ns = 2.5e6;
@@ -1672,6 +1899,25 @@
     if (test == "design_review") begin
       run_spectrum("saturation", 1'b1, 1'b0);
       run_spectrum("loss", 1'b0, 1'b0);
+      stop_in_commit_cycle();
+      restart_during_pass();
+      cut_clear();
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
diff -ruN a/tests/unit/align_loop_tb.sv b/tests/unit/align_loop_tb.sv
--- a/tests/unit/align_loop_tb.sv
+++ b/tests/unit/align_loop_tb.sv
@@ -17,7 +17,7 @@
   logic               converged;
   logic signed [31:0] residual;
   logic signed [23:0] a_out;
-  logic signed [25:0] b_aligned;
+  logic signed [26:0] b_aligned;
   logic        [15:0] mu;
   logic        [15:0] gain;
 
@@ -122,7 +122,7 @@
         $fatal(1, "expected file ends at cycle %0d", cycles);
       end
       if (out_valid !== valid_expected[0] || converged !== converged_expected[0] || residual !== residual_expected
-          || a_out !== a_expected[23:0] || b_aligned !== b_expected[25:0] || mu !== mu_expected[15:0]
+          || a_out !== a_expected[23:0] || b_aligned !== b_expected[26:0] || mu !== mu_expected[15:0]
           || gain !== gain_expected[15:0]) begin
         if (mismatches < 10) begin
           $display("cycle %0d: valid %b converged %b residual %h a2 %h yb %h mu %h gain %h", cycles, out_valid,
diff -ruN a/tests/unit/run_phase_units.py b/tests/unit/run_phase_units.py
--- a/tests/unit/run_phase_units.py
+++ b/tests/unit/run_phase_units.py
@@ -372,7 +372,7 @@
     write_table(directory / "stimulus.txt",
                 [kill == RESET, kill == RESTART, valid, a_column, b_column] + [fields[name] for name in names],
                 [1, 1, 1, 24, 24, 6, 6, 5, 5, 8, 16, 16])
-    write_table(directory / "expected.txt", [out[name] for name in AlignCycles.columns], [1, 1, 32, 24, 26, 16, 16])
+    write_table(directory / "expected.txt", [out[name] for name in AlignCycles.columns], [1, 1, 32, 24, 27, 16, 16])
     rises = sum(1 for _, flag in unit.changes if flag)
     falls = sum(1 for _, flag in unit.changes if not flag)
     require(rises > 0 and falls > 0, "converged must rise and fall")
@@ -432,7 +432,9 @@
         self.saturated = 0
 
     def clear(self, kind, c):
+        pointer = self.writer.pointer if kind == RESTART and self.writer is not None else 0
         self.writer = SegmentWriter()
+        self.writer.pointer = pointer
         self.count = 0
         return {"seg_write_addr": 0, "seg_write_data": 0, "segment_base": 0}
 
@@ -482,14 +484,14 @@
         shift[rows[k]:rows[k] + 1] = choice
     magnitude = rng.integers(0, 27, cycles)
     a = rng.integers(-(1 << 23), 1 << 23, cycles) >> np.minimum(magnitude, 23)
-    b = rng.integers(-(1 << 25), 1 << 25, cycles) >> magnitude
+    b = rng.integers(-(1 << 26), 1 << 26, cycles) >> magnitude
     kill = np.zeros(cycles, dtype=np.int64)
     kill |= kill_column(rng, cycles, 2, 4, quiet=int(rows[5000]))
 
     unit = SegmentCycles(converged, a, b, shift)
     out = simulate(cycles, kill, valid, unit)
     write_table(directory / "stimulus.txt", [kill == RESET, kill == RESTART, valid, converged, a, b, shift],
-                [1, 1, 1, 1, 24, 26, 5])
+                [1, 1, 1, 1, 24, 27, 5])
     write_table(directory / "expected.txt", [out[name] for name in SegmentCycles.columns], [1, 9, 32, 1, 9, 1])
     require({512, 768, 1024, 1280} <= set(unit.ready), "ready cadence not reached")
     require(unit.saturated > 0, "no saturated word")
diff -ruN a/tests/unit/segment_writer_tb.sv b/tests/unit/segment_writer_tb.sv
--- a/tests/unit/segment_writer_tb.sv
+++ b/tests/unit/segment_writer_tb.sv
@@ -6,7 +6,7 @@
   logic               in_valid;
   logic               converged;
   logic signed [23:0] a_in;
-  logic signed [25:0] b_in;
+  logic signed [26:0] b_in;
   logic        [4:0]  shift;
   logic               seg_write;
   logic        [8:0]  seg_write_addr;
@@ -89,7 +89,7 @@
       in_valid = valid_in[0];
       converged = converged_in[0];
       a_in = a_value[23:0];
-      b_in = b_value[25:0];
+      b_in = b_value[26:0];
       shift = shift_value[4:0];
       @(negedge clk);
       cycles++;
