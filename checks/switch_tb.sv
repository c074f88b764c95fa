`timescale 1ns / 1ps

`ifndef CORE_CLOCK
`define CORE_CLOCK dut.u_clock_control.clk_core
`endif

module switch_tb;

  // periods from the check's command line
  localparam real SYN_PERIOD = `SYN_PERIOD_NS;
  localparam real REF_PERIOD = `REF_PERIOD_NS;
  localparam real SYN_START = 1.3;
  localparam real REF_START = 0.6;
  localparam real SYN_LAUNCH = 3.0;
  localparam real REF_LAUNCH = 3.5;
  localparam real APB_LAUNCH = 4.0;
`ifdef TIMED
  // delays trim the phases at the probe, so the bound is judged against the steady pulses from the edge file
  localparam real SHORTEST_ALLOWED = 0.0;
`else
  localparam real SHORTEST_ALLOWED = SYN_PERIOD / 2.0;
`endif
  localparam real RESOLUTION = 0.0005;
  localparam int SAMPLE_LIMIT = 512;
  localparam int SAMPLES = 131072;
  localparam int APB_LIMIT = 200;
  localparam int SWITCHES = 11;

  // pclk runs 50 ppm slow, so that successive selects land at different phases of clk_ref as well
  localparam real APB_PERIOD = 20.001;

  localparam logic [13:0] CONTROL = 14'h004;
  localparam logic [13:0] CLOCK = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] NCO_A_SYN = 14'h020;

  localparam int RUNNING_SYN = 0;
  localparam int SWITCHING = 1;
  localparam int CONVERGED = 2;

  // entries of a settings file after the nine register values
  localparam int SAMPLE_COUNT = 9;
  localparam int REF_SAMPLE_COUNT = 15;

  // entries of DRIFT, ALIGN_STEP, ALIGN_CONV and ALIGN_INIT, left unwritten with +loop_at_reset
  localparam int LOOP_FIRST = 4;
  localparam int LOOP_LAST = 7;

  logic clk_syn = 1'b0;
  logic clk_ref = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [13:0] adc_a_data = 14'h0000;
  logic [13:0] adc_b_data = 14'h0000;
  logic adc_a_ovr = 1'b0;
  logic adc_b_ovr = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [13:0] paddr = 14'h0000;
  logic [31:0] pwdata = 32'h0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [31:0] res_data;
  wire res_valid;
  wire adc_clock_select;
  wire res_clock_select;
  wire [7:0] scan_out;

  canakkale_pns dut (.*);

`ifdef TIMED
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  // clocks
  initial begin
    #(SYN_START);
    forever #(SYN_PERIOD / 2.0) clk_syn = !clk_syn;
  end

  initial begin
    #(REF_START);
    forever #(REF_PERIOD / 2.0) clk_ref = !clk_ref;
  end

  initial begin
    #2.9;
    forever #(APB_PERIOD / 2.0) pclk = !pclk;
  end

  initial begin
    #7.0;
    forever #20.0 scan_clk = !scan_clk;
  end

  int errors = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real phase(input real at, input real start, input real period);
    real elapsed = at - start;
    return (elapsed - period * $floor(elapsed / period)) / period;
  endfunction

  // stimulus and register values of the workload
  logic [31:0] syn_samples [SAMPLES];
  logic [31:0] ref_samples [SAMPLES];
  logic [31:0] settings [17];
  logic [31:0] registers [9];
  int syn_count = 0;
  int ref_count = 0;
  logic loop_at_reset = 1'b0;

  task automatic load_vectors();
    string syn_file = "tests/cases/workload_adc.hex";
    string ref_file = "tests/cases/switch_ref_adc.hex";
    string settings_file = "tests/cases/workload_settings.hex";
    string registers_file = "";

    settings[REF_SAMPLE_COUNT] = '1;
    syn_samples[0] = '1;
    ref_samples[0] = '1;
    $readmemh(settings_file, settings);
    $readmemh(syn_file, syn_samples);
    $readmemh(ref_file, ref_samples);
    if (&settings[REF_SAMPLE_COUNT] || &syn_samples[0] || &ref_samples[0]) begin
      errors++;
      $display("vectors missing: %s, %s, %s", settings_file, syn_file, ref_file);
    end
    syn_count = settings[SAMPLE_COUNT];
    ref_count = settings[REF_SAMPLE_COUNT];
    for (int i = 0; i < 9; i++)
      registers[i] = settings[i];
    if ($value$plusargs("registers=%s", registers_file)) begin
      registers[8] = '1;
      $readmemh(registers_file, registers);
      if (&registers[8]) begin
        errors++;
        $display("register values missing: %s", registers_file);
      end
    end else begin
      registers_file = settings_file;
    end
    loop_at_reset = $test$plusargs("loop_at_reset");
    $display("clk_syn period %0.3f ns, clk_ref period %0.3f ns, shortest pulse allowed %0.3f ns", SYN_PERIOD,
             REF_PERIOD, SHORTEST_ALLOWED);
    $display("registers from %s%s, stimulus of %0d clk_syn and %0d clk_ref samples", registers_file,
             loop_at_reset ? " except the loop settings, left at reset" : "", syn_count, ref_count);
  endtask

  // adc launch on the named clock, sample 0 registered at E0 + 21
  int syn_index = 0;
  int ref_index = 0;
  logic syn_named = 1'b0;
  logic ref_named = 1'b0;

  task automatic launch(input logic [31:0] word, input int index, input int count);
    adc_a_data = word[13:0];
    adc_b_data = word[29:16];
    adc_a_ovr = word[14] && index >= 0 && index < count;
    adc_b_ovr = word[30] && index >= 0 && index < count;
  endtask

  function automatic int wrapped(input int index, input int count);
    return ((index % count) + count) % count;
  endfunction

  initial forever begin
    @(posedge clk_syn);
    #(SYN_LAUNCH);
    if (adc_clock_select === 1'b1 && syn_count > 0) begin
      syn_index = syn_named ? syn_index + 1 : -20;
      launch(syn_samples[wrapped(syn_index, syn_count)], syn_index, syn_count);
    end
    syn_named = adc_clock_select === 1'b1;
  end

  initial forever begin
    @(posedge clk_ref);
    #(REF_LAUNCH);
    if (adc_clock_select === 1'b0 && ref_count > 0) begin
      ref_index = ref_named ? ref_index + 1 : -20;
      launch(ref_samples[wrapped(ref_index, ref_count)], ref_index, ref_count);
    end
    ref_named = adc_clock_select === 1'b0;
  end

  // pulses at the glitch-free mux output
  wire core_clock = `CORE_CLOCK;
  logic measuring = 1'b0;
  real last_edge = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_low = 0.0;
  int short_pulses = 0;
  int pulses = 0;

  int edge_file = 0;

  initial begin
    string edge_name;
    if ($value$plusargs("edges=%s", edge_name)) begin
      edge_file = $fopen(edge_name, "w");
      if (edge_file == 0) begin
        errors++;
        $display("cannot write %s", edge_name);
      end
    end
  end

  always @(core_clock) begin
    real width;
    if (edge_file != 0 && measuring)
      $fwrite(edge_file, "%0.4f %b\n", $realtime, core_clock);
    width = $realtime - last_edge;
    if (measuring && last_edge >= 0.0) begin
      if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
        errors++;
        $display("core clock is %b at %0.3f ns", core_clock, $realtime);
      end else begin
        pulses++;
        if (core_clock === 1'b0 && width < shortest_high)
          shortest_high = width;
        if (core_clock === 1'b1 && width < shortest_low)
          shortest_low = width;
        if (core_clock === 1'b1 && width > longest_low)
          longest_low = width;
        if (width < SHORTEST_ALLOWED - RESOLUTION) begin
          short_pulses++;
          if (short_pulses <= 10 && core_clock === 1'b0)
            $display("high pulse of %0.3f ns ending at %0.3f ns", width, $realtime);
          if (short_pulses <= 10 && core_clock === 1'b1)
            $display("low pulse of %0.3f ns ending at %0.3f ns", width, $realtime);
        end
      end
    end
    last_edge = $realtime;
  end

  // restarts and convergence, counted in decimated samples out of the alignment loop
  int epoch = 0;
  int settled = 0;
  int decimated = 0;
  int converged_after [64];
  logic in_restart = 1'b0;

`ifndef NETLIST
  always @(posedge core_clock) begin
    if (dut.restart === 1'b1) begin
      if (!in_restart)
        epoch++;
      in_restart = 1'b1;
      decimated = 0;
    end else begin
      in_restart = 1'b0;
      if (settled != epoch) begin
        if (dut.align_valid === 1'b1)
          decimated++;
        if (dut.converged === 1'b1) begin
          converged_after[epoch % 64] = decimated;
          settled = epoch;
        end
      end
    end
  end
`endif

  // apb
  real select_at = 0.0;
  logic [4:0] mux_seen = '0;
  logic mux_moving = 1'b0;
  int reversals_in_transition = 0;

`ifndef NETLIST
  logic [3:0] mux_flops;
  assign mux_flops = {dut.u_clock_control.u_clock_mux.syn_meta_q, dut.u_clock_control.u_clock_mux.syn_enable_q,
                      dut.u_clock_control.u_clock_mux.ref_meta_q, dut.u_clock_control.u_clock_mux.ref_enable_q};

  always @(dut.source_select) begin
    mux_seen = {dut.core_held, mux_flops};
    mux_moving = mux_flops != 4'b1100 && mux_flops != 4'b0011;
  end
`endif

  // with at_once set, the setup phase follows the previous access phase without an idle cycle
  task automatic apb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, input logic at_once = 1'b0);
    int waits = 0;
    if (!at_once) begin
      @(posedge pclk);
      #(APB_LAUNCH);
    end
    penable = 1'b0;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_LAUNCH);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    rdata = prdata;
    select_at = $realtime;
    if (waits >= APB_LIMIT || pslverr !== 1'b0) begin
      errors++;
      $display("access to %h fails at %0.1f ns", address, $realtime);
    end
    #(APB_LAUNCH);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  function automatic string source(input logic syn);
    return syn ? "clk_syn" : "clk_ref";
  endfunction

  task automatic wait_handover(input logic syn);
    logic [31:0] status;
    real start = $realtime;
    do begin
      apb(1'b0, STATUS, 32'h0, status);
    end while ((status[RUNNING_SYN] !== syn || status[SWITCHING] !== 1'b0 || adc_clock_select !== syn)
               && $realtime - start < 5000.0);
    if (status[RUNNING_SYN] !== syn || status[SWITCHING] !== 1'b0) begin
      errors++;
      $display("no handover to %s within 5 us, STATUS %h", source(syn), status);
    end
  endtask

  // decimated samples from the end of the restart to the first sample with the flag high
  task automatic wait_converged(input int first_epoch, output int count, output string result);
    logic [31:0] status;
    real limit = 2.0 * SAMPLE_LIMIT * 64.0 * REF_PERIOD;
    real start = $realtime;
    while ((epoch < first_epoch || settled != epoch) && $realtime - start < limit)
      #(1000.0);
    count = -1;
    if (epoch < first_epoch) begin
      errors++;
      result = ", no restart";
    end else if (settled != epoch) begin
      errors++;
      result = $sformatf(", not converged after %0d decimated samples", decimated);
    end else begin
      count = converged_after[epoch % 64];
      result = $sformatf(", converged after %0d decimated samples", count);
      if (count > SAMPLE_LIMIT) begin
        errors++;
        result = {result, ", over the limit"};
      end
      apb(1'b0, STATUS, 32'h0, status);
      if (status[CONVERGED] !== 1'b1) begin
        errors++;
        result = {result, ", but STATUS.converged reads 0"};
      end
    end
  endtask

  // switch plan: the new source, and the time after which the select is written back (negative for none)
  // a reversal 40 ns after the select comes from two back-to-back writes, the shortest that APB allows
  logic plan_source [SWITCHES] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
  real plan_reverse [SWITCHES] = '{-1.0, -1.0, -1.0, 40.0, -1.0, 40.0, 60.0, 100.0, 200.0, -1.0, 40.0};
  int counts [SWITCHES + 1];
  logic [31:0] ignored;

  initial begin
    logic running;
    logic ending;
    int first_epoch;
    real first_at;
    string what;
    string result = "";

    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 1;
    load_vectors();

    rst_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    measuring = 1'b1;
    #1000.0;

    // workload settings, then run on clk_ref
    for (int i = 0; i < 9; i++) begin
      if (loop_at_reset && i >= LOOP_FIRST && i <= LOOP_LAST) begin
        apb(1'b0, NCO_A_SYN + 14'(4 * i), 32'h0, registers[i]);
        $display("register %h left at reset: %h", NCO_A_SYN + 14'(4 * i), registers[i]);
      end else begin
        apb(1'b1, NCO_A_SYN + 14'(4 * i), registers[i], ignored);
      end
    end
    first_epoch = epoch + 1;
    apb(1'b1, CONTROL, 32'h1, ignored);
`ifndef NETLIST
    wait_converged(first_epoch, counts[0], result);
    $display("start on clk_ref%s", result);
`else
    #2000.0;
`endif

    running = 1'b0;
    for (int n = 0; n < SWITCHES; n++) begin
      #(10.0 + (random_next() % 4000) / 100.0);
      first_epoch = epoch + 1;
      longest_low = 0.0;
      ending = plan_reverse[n] < 0.0 ? plan_source[n] : running;
      what = $sformatf("switch %0d: %s to %s", n + 1, source(running), source(plan_source[n]));
      apb(1'b1, CLOCK, {31'h0, plan_source[n]}, ignored);
      first_at = select_at;
      $display("%s, select at %0.1f ns, clk_syn phase %0.2f, clk_ref phase %0.2f", what, select_at,
               phase(select_at, SYN_START, SYN_PERIOD), phase(select_at, REF_START, REF_PERIOD));

      if (plan_reverse[n] >= 0.0) begin
        if (plan_reverse[n] > 40.0)
          #(plan_reverse[n] - 60.0);
        apb(1'b1, CLOCK, {31'h0, running}, ignored, plan_reverse[n] <= 40.0);
`ifndef NETLIST
        $display("%s, reversed %0.1f ns after the select, core_held %b, syn meta and enable %b, ref meta and enable %b",
                 what, select_at - first_at, mux_seen[4], mux_seen[3:2], mux_seen[1:0]);
        if (mux_moving)
          reversals_in_transition++;
`else
        $display("%s, reversed %0.1f ns after the select", what, select_at - first_at);
`endif
      end

      wait_handover(ending);
`ifdef TIMED
      $display("%s, handover seen at %0.1f ns", what, $realtime);
`endif
`ifndef NETLIST
      wait_converged(first_epoch, counts[n + 1], result);
`else
      #(1000.0 + random_next() % 1000);
`endif
      $display("%s, ends on %s, longest pause %0.3f ns%s", what, source(ending), longest_low, result);
      running = ending;
    end

    $display("shortest pulse: high %0.3f ns, low %0.3f ns, %0d pulses measured", shortest_high, shortest_low,
             pulses);
`ifndef NETLIST
    $write("reconvergence in decimated samples (limit %0d):", SAMPLE_LIMIT);
    for (int n = 0; n <= SWITCHES; n++) begin
      if (counts[n] < 0)
        $write(" none");
      else
        $write(" %0d", counts[n]);
    end
    $write("\n");
    $display("reversals landing while the mux enables change: %0d", reversals_in_transition);
    if (reversals_in_transition == 0)
      errors++;
`endif
    if (edge_file != 0)
      $fclose(edge_file);
    if (short_pulses != 0)
      $display("%0d pulses shorter than %0.3f ns", short_pulses, SHORTEST_ALLOWED);
    if (errors == 0 && short_pulses == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL");
    $finish;
  end

  initial begin
    #5.0e6;
    $display("watchdog: the run does not finish");
    $display("SWITCH FAIL");
    $finish;
  end

endmodule
