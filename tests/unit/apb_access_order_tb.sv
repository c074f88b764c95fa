`timescale 1ns/1ps

module apb_access_order_tb;

  localparam logic [13:0] CONTROL = 14'h004;
  localparam logic [13:0] CLOCK = 14'h008;
  localparam logic [13:0] FLAGS = 14'h010;
  localparam logic [13:0] NCO_A_SYN = 14'h020;
  localparam logic [13:0] ALIGN_CONV = 14'h038;
  localparam logic [13:0] WINDOW = 14'h400;
  localparam logic [13:0] TWIDDLE = 14'h800;
  localparam logic [13:0] ACCUMULATOR = 14'h2000;

  // clocks and pins
  logic clk_syn = 1'b0;
  logic clk_ref = 1'b0;
  logic pclk = 1'b0;
  logic syn_running = 1'b1;
  logic ref_running = 1'b1;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [13:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // engine and data path stand-ins
  logic        armed = 1'b0;
  logic        busy = 1'b0;
  logic        tables_valid = 1'b0;
  logic        ovr_pulse_a = 1'b0;
  logic        count_pulse = 1'b0;
  logic        accumulate_active = 1'b0;
  logic        overrun_pulse = 1'b0;
  logic        converged = 1'b0;
  logic [15:0] align_mu = 16'h1357;
  logic [15:0] align_gain = 16'h2468;
  logic        model_done = 1'b0;
  logic        model_error = 1'b0;
  logic [31:0] model_rdata = '0;
  logic [31:0] window_memory [256];
  logic [31:0] twiddle_memory [256];
  int          model_countdown = 0;
  int          model_latency = 3;
  logic        model_write;
  logic [11:0] model_addr;
  logic [31:0] model_wdata;
  int          mem_requests = 0;

  // design
  logic         clk_core;
  logic         clk_apb;
  logic         clk_syn_dft;
  logic         clk_ref_dft;
  logic         clk_engine;
  logic         clk_accumulate;
  logic         syn_enable;
  logic         rst_syn_n;
  logic         rst_ref_n;
  logic         rst_core_n;
  logic         rst_core_apb_n;
  logic         rst_apb_n;
  logic         source_select;
  logic         path_enable;
  logic         engine_enable;
  logic         accumulate_enable;
  logic         restart;
  logic         core_held;
  logic         arm;
  logic         stop;
  logic         clear;
  logic [6:0]   core_status;
  logic [10:0]  core_flags;
  logic [95:0]  core_snapshot;
  logic [95:0]  apb_snapshot;
  logic         bundle_idle;
  logic         bundle_load;
  logic [219:0] bundle_load_data;
  logic         bundle_capture;
  logic [219:0] bundle_data;
  logic         access_idle;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         access_busy;
  logic         access_start;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_cancel;
  logic         access_pending;
  logic         mem_request;
  logic         mem_write;
  logic [11:0]  mem_addr;
  logic [31:0]  mem_wdata;

  int errors = 0;

  clock_control u_clock_control (
    .clk_syn           (clk_syn),
    .clk_ref           (clk_ref),
    .pclk              (pclk),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .source_select     (source_select),
    .core_held         (core_held),
    .rst_syn_n         (rst_syn_n),
    .rst_ref_n         (rst_ref_n),
    .path_enable       (path_enable),
    .engine_enable     (engine_enable),
    .accumulate_enable (accumulate_enable),
    .clk_core          (clk_core),
    .clk_apb           (clk_apb),
    .clk_syn_dft       (clk_syn_dft),
    .clk_ref_dft       (clk_ref_dft),
    .clk_front_a       (),
    .clk_front_b       (),
    .clk_phase         (),
    .clk_engine        (clk_engine),
    .clk_accumulate    (clk_accumulate),
    .syn_enable        (syn_enable)
  );

  reset_control u_reset_control (
    .rst_n          (rst_n),
    .presetn        (presetn),
    .clk_syn        (clk_syn_dft),
    .clk_ref        (clk_ref_dft),
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .test_mode      (1'b0),
    .rst_syn_n      (rst_syn_n),
    .rst_ref_n      (rst_ref_n),
    .rst_core_n     (rst_core_n),
    .rst_core_apb_n (rst_core_apb_n),
    .rst_apb_n      (rst_apb_n)
  );

  apb_regfile u_apb_regfile (
    .clk            (clk_apb),
    .rst_n          (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .source_select  (source_select),
    .bundle_idle    (bundle_idle),
    .bundle_load    (bundle_load),
    .bundle_data    (bundle_load_data),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .core_status    (core_status),
    .core_flags     (core_flags),
    .snapshot       (apb_snapshot)
  );

  cdc_bundle #(
    .BITS (220)
  ) u_cdc_bundle (
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .load           (bundle_load),
    .load_data      (bundle_load_data),
    .idle           (bundle_idle),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .capture        (bundle_capture),
    .data           (bundle_data)
  );

  cdc_access u_cdc_access (
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .start          (access_start),
    .write          (access_write),
    .addr           (access_addr),
    .wdata          (access_wdata),
    .cancel         (access_cancel),
    .idle           (access_idle),
    .done           (access_done),
    .error          (access_error),
    .rdata          (access_rdata),
    .timed_out      (access_busy),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (1'b0),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_done       (model_done),
    .mem_error      (model_error),
    .mem_rdata      (model_rdata),
    .pending        (access_pending)
  );

  cdc_snapshot #(
    .BITS (96)
  ) u_cdc_snapshot (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_data  (core_snapshot),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .apb_data   (apb_snapshot)
  );

  core_control u_core_control (
    .clk                        (clk_core),
    .rst_n                      (rst_core_n),
    .syn_enable                 (syn_enable),
    .source_select              (source_select),
    .bundle_capture             (bundle_capture),
    .bundle_data                (bundle_data),
    .access_pending             (access_pending),
    .access_accumulator         (mem_addr[11]),
    .ovr_pulse_a                (ovr_pulse_a),
    .ovr_pulse_b                (1'b0),
    .segment_saturation_pulse   (1'b0),
    .converged                  (converged),
    .align_mu                   (align_mu),
    .align_gain                 (align_gain),
    .armed                      (armed),
    .busy                       (busy),
    .tables_valid               (tables_valid),
    .engine_active              (model_countdown != 0 || model_done),
    .accumulate_active          (accumulate_active),
    .count_pulse                (count_pulse),
    .butterfly_saturation_pulse (1'b0),
    .acc_saturation_pulse       (4'd0),
    .overrun_pulse              (overrun_pulse),
    .ended_by_switch_pulse      (1'b0),
    .refused_pulse              (1'b0),
    .nco_word_a                 (),
    .nco_word_b                 (),
    .phase_shift                (),
    .freq_shift                 (),
    .mu_shift                   (),
    .gain_shift                 (),
    .enter_shift                (),
    .exit_shift                 (),
    .hold_count                 (),
    .init_mu                    (),
    .init_gain                  (),
    .segment_shift              (),
    .restart                    (restart),
    .hold                       (),
    .residual_hold              (),
    .core_held                  (core_held),
    .arm                        (arm),
    .stop                       (stop),
    .clear                      (clear),
    .switch_pulse               (),
    .adc_clock_select           (),
    .res_clock_select           (),
    .path_enable                (path_enable),
    .engine_enable              (engine_enable),
    .accumulate_enable          (accumulate_enable),
    .path_clocked               (),
    .status                     (core_status),
    .flags                      (core_flags),
    .snapshot                   (core_snapshot)
  );

  // sources stop low
  always begin
    #(4.348);
    if (syn_running || clk_syn) begin
      clk_syn = !clk_syn;
    end
  end

  always begin
    #(5.0);
    if (ref_running || clk_ref) begin
      clk_ref = !clk_ref;
    end
  end

  always #(10.0) pclk = !pclk;

  // memory side of the engine
  always @(posedge clk_engine) begin
    model_done <= 1'b0;
    if (mem_request) begin
      mem_requests++;
      model_write = mem_write;
      model_addr = mem_addr;
      model_wdata = mem_wdata;
      model_countdown = model_latency;
    end else if (model_countdown > 0) begin
      model_countdown--;
      if (model_countdown == 0) begin
        model_done <= 1'b1;
        model_error <= model_addr[11] && model_write;
        model_rdata <= '0;
        if (model_addr[11:8] == 4'h1) begin
          if (model_write) begin
            window_memory[model_addr[7:0]] = {16'd0, model_wdata[15:0]};
          end
          model_rdata <= window_memory[model_addr[7:0]];
        end else if (model_addr[11:8] == 4'h2) begin
          if (model_write) begin
            twiddle_memory[model_addr[7:0]] = model_wdata;
          end
          model_rdata <= twiddle_memory[model_addr[7:0]];
        end else if (model_addr[11]) begin
          model_rdata <= {20'hACC00, model_addr};
        end
      end
    end
  end


  // access order
  // a memory access waits with pready low while the field crossing is in flight, and after either reset
  // until the resend has been loaded, so that the core holds every earlier field write before the access
  string phase = "power-up";
  int stage = 0;
  int early_field [3] = '{0, 0, 0};
  int early_resend [3] = '{0, 0, 0};
  int behind_field = 0;
  int behind_resend = 0;
  int requests_checked = 0;
  int clears = 0;
  int cut_repeats = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && clear) begin
      clears++;
    end
  end

  wire access_taken = u_apb_regfile.state_q == 2'd0 && u_apb_regfile.setup && u_apb_regfile.hit_memory
                      && !(pwrite && u_apb_regfile.hit_accumulator) && u_apb_regfile.core_ready
                      && !u_apb_regfile.engine_engaged && !access_busy;

  always @(posedge clk_apb) begin
    if (rst_apb_n) begin
      if (access_taken && !bundle_idle) begin
        behind_field++;
      end
      if (access_taken && u_apb_regfile.resend_q) begin
        behind_resend++;
      end
      if (access_start && u_apb_regfile.resend_q) begin
        early_resend[stage]++;
        if (early_resend[stage] <= 4) begin
          fail($sformatf("%s: access_start for %h during the resend", phase, paddr));
        end
      end else if (access_start && !bundle_idle) begin
        early_field[stage]++;
        if (early_field[stage] <= 4) begin
          fail($sformatf("%s: access_start for %h with bundle_idle 0", phase, paddr));
        end
      end
    end
  end

  // the core sees a memory request only with its copies up to date
  always @(posedge clk_core) begin
    if (rst_core_n && mem_request) begin
      requests_checked++;
      if (!copies_equal()) begin
        fail($sformatf("%s: memory request for %h reaches the core ahead of the field write", phase, mem_addr));
      end
    end
  end

  task automatic fail(input string what);
    $display("BENCH ERROR %s at %0t", what, $time);
    errors++;
  endtask

  function automatic logic copies_equal();
    return u_core_control.nco_a_syn_q === u_apb_regfile.nco_a_syn_q
        && u_core_control.nco_b_syn_q === u_apb_regfile.nco_b_syn_q
        && u_core_control.nco_a_ref_q === u_apb_regfile.nco_a_ref_q
        && u_core_control.nco_b_ref_q === u_apb_regfile.nco_b_ref_q
        && u_core_control.phase_shift === u_apb_regfile.phase_shift_q
        && u_core_control.freq_shift === u_apb_regfile.freq_shift_q
        && u_core_control.mu_shift === u_apb_regfile.mu_shift_q
        && u_core_control.gain_shift === u_apb_regfile.gain_shift_q
        && u_core_control.enter_shift === u_apb_regfile.enter_shift_q
        && u_core_control.exit_shift === u_apb_regfile.exit_shift_q
        && u_core_control.hold_count === u_apb_regfile.hold_count_q
        && u_core_control.init_mu === u_apb_regfile.init_mu_q
        && u_core_control.init_gain === u_apb_regfile.init_gain_q
        && u_core_control.segment_shift === u_apb_regfile.segment_shift_q
        && u_core_control.run_q === u_apb_regfile.run_q;
  endfunction

  task automatic apb(input logic write, input logic [13:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if (pready === 1'b1 || cycles > 200) begin
        break;
      end
      @(posedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    if (cycles > 200) begin
      fail($sformatf("%s: transfer at %h hangs", phase, addr));
    end
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_expect(input logic [13:0] addr, input logic [31:0] data, input logic error_expected);
    logic [31:0] rdata;
    logic error;
    apb(1'b1, addr, data, rdata, error);
    if (error !== error_expected) begin
      fail($sformatf("%s: write %h to %h, pslverr %b", phase, data, addr, error));
    end
  endtask

  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    apb(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== expected) begin
      fail($sformatf("%s: read %h gives %h pslverr %b, expected %h", phase, addr, rdata, error, expected));
    end
  endtask

  // presetn cuts a transfer after the edge that starts its access phase and before the master sees pready,
  // and the master holds the transfer until pready
  task automatic cut_transfer(input logic [13:0] addr, input logic [31:0] data, input real delay,
                              output logic error);
    int cycles = 0;
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    fork
      begin
        #(delay);
        presetn = 1'b0;
        #(40.0);
        presetn = 1'b1;
      end
    join_none
    #(1.0);
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if ((presetn && pready === 1'b1) || cycles > 200) begin
        break;
      end
      @(posedge pclk);
    end
    error = pslverr;
    if (cycles > 200) begin
      fail($sformatf("%s: transfer at %h hangs", phase, addr));
    end
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // one memory access of each kind behind a field write
  task automatic access_behind(input logic [13:0] field, input int kind, input int gap);
    logic [13:0] addr;
    logic [31:0] value;
    value = $urandom();
    addr = (kind == 3 ? TWIDDLE : WINDOW) + 14'(4 * ($urandom() % 256));
    write_expect(field, field == CONTROL || field == FLAGS ? 32'h0 : value, 1'b0);
    wait_pclk(gap);
    case (kind)
      0: begin
        write_expect(addr, value, 1'b0);
        read_expect(addr, {16'h0, value[15:0]});
      end
      1: read_expect(addr, window_memory[addr[9:2]]);
      2: read_expect(ACCUMULATOR + 14'(8 * (value % 256)), {20'hACC00, 1'b1, 11'(2 * (value % 256))});
      default: read_expect(addr, twiddle_memory[addr[9:2]]);
    endcase
  endtask

  initial begin
    logic [13:0] fields [4] = '{NCO_A_SYN, ALIGN_CONV, CONTROL, FLAGS};
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;

    for (int i = 0; i < 256; i++) begin
      window_memory[i] = 32'(i);
      twiddle_memory[i] = 32'(i) * 32'h0001_0001;
    end

    #(50.0);
    presetn = 1'b1;
    #(200.0);
    rst_n = 1'b1;
    #(300.0);

    // accesses right behind core-bound writes, on each source
    for (int source = 0; source < 2; source++) begin
      write_expect(CLOCK, 32'(source), 1'b0);
      wait_pclk(20);
      foreach (fields[f]) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int gap = 0; gap < 4; gap++) begin
            phase = $sformatf("access %0d pclk cycles behind a write to %h, core on %s", gap, fields[f],
                              source ? "clk_syn" : "clk_ref");
            access_behind(fields[f], kind, gap);
          end
        end
      end
    end
    write_expect(CLOCK, 32'h0, 1'b0);
    wait_pclk(20);

    // an access at each pclk edge after a reset ends
    stage = 1;
    for (int bus = 0; bus < 2; bus++) begin
      for (int offset = 0; offset < 24; offset++) begin
        if (bus) begin
          phase = $sformatf("access %0d pclk edges after presetn", offset);
        end else begin
          phase = $sformatf("access %0d pclk edges after rst_n", offset);
        end
        write_expect(NCO_A_SYN, $urandom(), 1'b0);
        wait_pclk(10);
        if (bus) begin
          presetn = 1'b0;
          #(40.0);
          presetn = 1'b1;
        end else begin
          rst_n = 1'b0;
          #(80.0);
          rst_n = 1'b1;
        end
        wait_pclk(offset);
        value = {16'h0, 16'(16'hA000 + offset + 32 * bus)};
        apb(1'b1, WINDOW + 14'(4 * offset), value, rdata, error);
        wait_pclk(30);
        read_expect(WINDOW + 14'(4 * offset), error ? window_memory[offset] : value);
        if (!copies_equal()) begin
          fail($sformatf("%s: core copies differ from the registers after the resend", phase));
        end
      end
    end

    // a CONTROL clear and a window write cut by presetn in their access phase are carried out once or not
    // at all, and end with PSLVERR
    stage = 2;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 9; step++) begin
        int clears_before;
        int requests_before;
        phase = $sformatf("%s cut by presetn %0d ns into its access phase", kind ? "window write" : "CONTROL clear",
                          2 + step);
        wait_pclk(30);
        clears_before = clears;
        requests_before = mem_requests;
        cut_transfer(kind ? WINDOW + 14'(4 * step) : CONTROL, kind ? 32'(16'hC000 + step) : 32'h8, 2.0 + step,
                     error);
        wait_pclk(40);
        if (error !== 1'b1) begin
          fail($sformatf("%s: pslverr %b", phase, error));
        end
        if (clears - clears_before > 1 || mem_requests - requests_before > 1) begin
          cut_repeats++;
          fail($sformatf("%s: carried out %0d times", phase,
                         kind ? mem_requests - requests_before : clears - clears_before));
        end
      end
    end

    $display("COVER behind_field=%0d during_resend=%0d requests_checked=%0d early_starts=%0d,%0d,%0d,%0d",
             behind_field, behind_resend, requests_checked, early_field[0], early_resend[0], early_field[1],
             early_resend[1]);
    $display("COVER cut_transfers=18 repeated=%0d", cut_repeats);
    if (behind_field == 0 || behind_resend == 0) begin
      fail("the sequence never brings an access behind a field write and into a resend");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
