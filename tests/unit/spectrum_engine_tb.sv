module spectrum_engine_tb #(
  parameter int TRANSFORM_MULTIPLIERS = 4,
  parameter int SPEED_GRADE = 115
);

  localparam int STREAM_WORDS = 1024;
  localparam int ACCESS_TIMEOUT = 16;
  localparam int PASS_TIMEOUT = 20000;

  logic        clk_core;
  logic        clk_engine;
  logic        clk_accumulate;
  logic        engine_gate;
  logic        accumulate_gate;
  logic        rst_n;
  logic        arm;
  logic        stop;
  logic        clear;
  logic        switch_pulse;
  logic        segment_ready;
  logic [8:0]  segment_base;
  logic        seg_write;
  logic [8:0]  seg_write_addr;
  logic [31:0] seg_write_data;
  logic        mem_request;
  logic        mem_write;
  logic [11:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic        mem_error;
  logic [31:0] mem_rdata;
  logic        armed;
  logic        busy;
  logic        tables_valid;
  logic        engine_active;
  logic        accumulate_active;
  logic        count_pulse;
  logic        butterfly_saturation_pulse;
  logic [3:0]  acc_saturation_pulse;
  logic        overrun_pulse;
  logic        ended_by_switch_pulse;
  logic        refused_pulse;
  logic        seg_en;
  logic        seg_we;
  logic [8:0]  seg_addr;
  logic [31:0] seg_wdata;
  logic [31:0] seg_rdata;
  logic        bank0_rd_en;
  logic [7:0]  bank0_rd_addr;
  logic [31:0] bank0_rd_data;
  logic        bank0_wr_en;
  logic [7:0]  bank0_wr_addr;
  logic [31:0] bank0_wr_data;
  logic        bank1_rd_en;
  logic [7:0]  bank1_rd_addr;
  logic [31:0] bank1_rd_data;
  logic        bank1_wr_en;
  logic [7:0]  bank1_wr_addr;
  logic [31:0] bank1_wr_data;
  logic        twiddle_en;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;
  logic [31:0] twiddle_rdata;
  logic        window_en;
  logic        window_we;
  logic [7:0]  window_addr;
  logic [15:0] window_wdata;
  logic [15:0] window_rdata;
  logic [3:0]  acc_en;
  logic [3:0]  acc_we;
  logic [7:0]  acc_addr;
  logic [47:0] acc_wdata_aa;
  logic [47:0] acc_wdata_bb;
  logic [47:0] acc_wdata_re;
  logic [47:0] acc_wdata_im;
  logic [47:0] acc_rdata_aa;
  logic [47:0] acc_rdata_bb;
  logic [47:0] acc_rdata_re;
  logic [47:0] acc_rdata_im;

  spectrum_engine #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS),
    .SPEED_GRADE           (SPEED_GRADE)
  ) dut (
    .clk            (clk_engine),
    .clk_accumulate (clk_accumulate),
    .*
  );

  sram_sp #(.WORDS(512), .BITS(32)) u_segment_ram (
    .clk (clk_engine), .en (seg_en), .we (seg_we), .addr (seg_addr), .wdata (seg_wdata), .rdata (seg_rdata)
  );

  sram_dp u_bank0_ram (
    .clk (clk_engine), .rd_en (bank0_rd_en), .rd_addr (bank0_rd_addr), .wr_en (bank0_wr_en),
    .wr_addr (bank0_wr_addr), .wr_data (bank0_wr_data), .rd_data (bank0_rd_data)
  );

  sram_dp u_bank1_ram (
    .clk (clk_engine), .rd_en (bank1_rd_en), .rd_addr (bank1_rd_addr), .wr_en (bank1_wr_en),
    .wr_addr (bank1_wr_addr), .wr_data (bank1_wr_data), .rd_data (bank1_rd_data)
  );

  sram_sp #(.WORDS(256), .BITS(32)) u_twiddle_ram (
    .clk (clk_engine), .en (twiddle_en), .we (twiddle_we), .addr (twiddle_addr), .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

  sram_sp #(.WORDS(256), .BITS(16)) u_window_ram (
    .clk (clk_engine), .en (window_en), .we (window_we), .addr (window_addr), .wdata (window_wdata),
    .rdata (window_rdata)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_acc_aa_ram (
    .clk (clk_accumulate), .en (acc_en[0]), .we (acc_we[0]), .addr (acc_addr), .wdata (acc_wdata_aa),
    .rdata (acc_rdata_aa)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_acc_bb_ram (
    .clk (clk_accumulate), .en (acc_en[1]), .we (acc_we[1]), .addr (acc_addr), .wdata (acc_wdata_bb),
    .rdata (acc_rdata_bb)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_acc_re_ram (
    .clk (clk_accumulate), .en (acc_en[2]), .we (acc_we[2]), .addr (acc_addr), .wdata (acc_wdata_re),
    .rdata (acc_rdata_re)
  );

  sram_sp #(.WORDS(256), .BITS(48)) u_acc_im_ram (
    .clk (clk_accumulate), .en (acc_en[3]), .we (acc_we[3]), .addr (acc_addr), .wdata (acc_wdata_im),
    .rdata (acc_rdata_im)
  );

  // core clock and the two gates, latch-based as in the clock gate cell
  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = !clk_core;
  end

  always_latch begin
    if (!clk_core) begin
      engine_gate = engine_active;
      accumulate_gate = accumulate_active;
    end
  end

  assign clk_engine = clk_core && engine_gate;
  assign clk_accumulate = clk_core && accumulate_gate;

  // segment DOUT still moving
  // At 125 MHz the segment macro's output settles only before the second edge after an access, so the
  // bench drives it with a changing wrong word for the cycle after every access. A word taken one edge
  // too early, or after a write in that cycle, then spoils the spectra.
  logic        segment_moving;
  logic [31:0] segment_junk;

  always_ff @(posedge clk_engine) begin
    segment_moving <= (SPEED_GRADE == 125) && seg_en;
    segment_junk <= {segment_junk[30:0], segment_junk[31] ^ segment_junk[21] ^ segment_junk[1] ^ segment_junk[0]};
  end

  initial begin
    segment_junk = 32'h9e37_79b9;
    segment_moving = 1'b0;
  end

  always @(segment_moving) begin
    if (segment_moving) begin
      force u_segment_ram.dout = segment_junk;
    end else begin
      release u_segment_ram.dout;
    end
  end

  // case data
  logic [15:0] window_table [256];
  logic [31:0] twiddle_table [256];
  logic [31:0] stream [STREAM_WORDS];
  logic [47:0] preload [1024];
  logic [47:0] expected [1024];
  logic [4:0]  expected_flags [1];

  // bench state
  logic        want_arm;
  logic        want_stop;
  logic        want_clear;
  logic        want_switch;
  logic        want_ready;
  logic [8:0]  want_base;
  logic        want_request;
  int          cycle;
  int          errors;
  int          writer_next;
  int          writer_stop;
  int          writer_period;
  int          writer_wait;
  int          count_pulses;
  int          overrun_pulses;
  int          switch_pulses;
  int          refused_pulses;
  logic        butterfly_seen;
  logic [3:0]  acc_seen;
  int          pass_start_cycle;
  int          load_done_cycle;
  int          split_start_cycle;
  int          load_cycles [2];
  int          transform_cycles [2];
  int          split_cycles [2];
  int          pass_cycles [2];
  int          passes_timed;
  int          inflight0 [256];
  int          inflight1 [256];
  int          read_cycles [$];
  int          longest_writeback;
  int          load_writes;
  logic        transform_reads;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // one core cycle: drive at the falling edge, sample in mid-cycle
  task automatic step();
    @(negedge clk_core);
    cycle++;
    arm = want_arm;
    stop = want_stop;
    clear = want_clear;
    switch_pulse = want_switch;
    segment_ready = want_ready;
    segment_base = want_base;
    mem_request = want_request;
    want_arm = 1'b0;
    want_stop = 1'b0;
    want_clear = 1'b0;
    want_switch = 1'b0;
    want_ready = 1'b0;
    want_request = 1'b0;
    seg_write = 1'b0;
    if (writer_next < writer_stop) begin
      if (writer_wait == 0) begin
        seg_write = 1'b1;
        seg_write_addr = 9'(writer_next);
        seg_write_data = stream[writer_next];
        writer_next++;
        writer_wait = writer_period - 1;
      end else begin
        writer_wait--;
      end
    end
    #1;
    monitor();
  endtask

  task automatic monitor();
    if (count_pulse) begin
      count_pulses++;
      if (passes_timed < 2) begin
        split_cycles[passes_timed] = cycle - split_start_cycle;
        pass_cycles[passes_timed] = cycle - pass_start_cycle;
        load_cycles[passes_timed] = load_done_cycle - pass_start_cycle;
        transform_cycles[passes_timed] = split_start_cycle - load_done_cycle;
        passes_timed++;
      end
    end
    if (dut.pass_start) begin
      pass_start_cycle = cycle;
      load_writes = 0;
      transform_reads = 1'b0;
    end
    if (dut.load_done) begin
      load_done_cycle = cycle;
    end
    if (dut.split_start) begin
      split_start_cycle = cycle;
    end
    overrun_pulses += int'(overrun_pulse);
    switch_pulses += int'(ended_by_switch_pulse);
    refused_pulses += int'(refused_pulse);
    butterfly_seen |= butterfly_saturation_pulse;
    acc_seen |= acc_saturation_pulse;

    // bank hazards: a read never meets a write still in flight
    if (bank0_rd_en && bank1_rd_en) begin
      if (!transform_reads && load_writes != 512) begin
        fail($sformatf("transform reads after %0d load writes", load_writes));
      end
      transform_reads = 1'b1;
      read_cycles.push_back(cycle);
    end
    if (bank0_rd_en && inflight0[bank0_rd_addr] != 0) begin
      fail($sformatf("bank0 entry %0d read before its write", bank0_rd_addr));
    end
    if (bank1_rd_en && inflight1[bank1_rd_addr] != 0) begin
      fail($sformatf("bank1 entry %0d read before its write", bank1_rd_addr));
    end
    if (bank0_rd_en && bank1_rd_en) begin
      inflight0[bank0_rd_addr] = 1;
      inflight1[bank1_rd_addr] = 1;
    end
    if (bank0_wr_en && bank1_wr_en) begin
      if (read_cycles.size() == 0) begin
        fail("butterfly write without a read");
      end else begin
        longest_writeback = (cycle - read_cycles[0] > longest_writeback) ? cycle - read_cycles[0] : longest_writeback;
        void'(read_cycles.pop_front());
      end
      inflight0[bank0_wr_addr] = 0;
      inflight1[bank1_wr_addr] = 0;
    end else if (bank0_wr_en || bank1_wr_en) begin
      load_writes++;
    end
    if ((bank0_rd_en && bank0_wr_en && bank0_rd_addr == bank0_wr_addr)
        || (bank1_rd_en && bank1_wr_en && bank1_rd_addr == bank1_wr_addr)) begin
      fail("bank read and write on one entry");
    end
  endtask

  task automatic strobe(input int which);
    case (which)
      0: want_arm = 1'b1;
      1: want_stop = 1'b1;
      2: want_clear = 1'b1;
      default: want_switch = 1'b1;
    endcase
    step();
  endtask

  task automatic ready(input int base);
    want_ready = 1'b1;
    want_base = 9'(base);
    step();
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int wait_cycles;
    want_request = 1'b1;
    mem_write = write;
    mem_addr = address;
    mem_wdata = data;
    step();
    wait_cycles = 0;
    do begin
      step();
      wait_cycles++;
    end while (!mem_done && wait_cycles < ACCESS_TIMEOUT);
    if (!mem_done) begin
      fail($sformatf("access to %h never done", address));
    end
    read_data = mem_rdata;
    error = mem_error;
  endtask

  task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic error_expected, output logic [31:0] read_data);
    logic error;
    access(write, address, data, read_data, error);
    if (error !== error_expected) begin
      fail($sformatf("access %s %h: error %b, expected %b", write ? "write" : "read", address, error, error_expected));
    end
  endtask

  task automatic wait_until_idle(input int limit);
    int waited;
    waited = 0;
    while ((busy || engine_active) && waited < limit) begin
      step();
      waited++;
    end
    if (busy) begin
      fail("engine still busy");
    end
  endtask

  task automatic wait_for_count(input int count);
    int waited;
    waited = 0;
    while (count_pulses < count && waited < PASS_TIMEOUT) begin
      step();
      waited++;
    end
    if (count_pulses < count) begin
      fail($sformatf("pass %0d never ended", count));
    end
  endtask

  task automatic write_stream(input int words, input int period);
    writer_stop = writer_next + words;
    writer_period = period;
    writer_wait = 3;
  endtask

  task automatic finish_stream();
    while (writer_next < writer_stop) begin
      step();
    end
  endtask

  initial begin
    string       directory;
    logic [31:0] read_data;
    logic [31:0] high_word;
    logic [47:0] value;
    int          memory;
    int          mismatches;

    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "+case is required");
    end
    $readmemh({directory, "/window.hex"}, window_table);
    $readmemh({directory, "/twiddle.hex"}, twiddle_table);
    $readmemh({directory, "/stream.hex"}, stream);
    $readmemh({directory, "/preload.hex"}, preload);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/flags.hex"}, expected_flags);

    cycle = 0;
    errors = 0;
    writer_next = 0;
    writer_stop = 0;
    writer_period = 1;
    writer_wait = 0;
    count_pulses = 0;
    overrun_pulses = 0;
    switch_pulses = 0;
    refused_pulses = 0;
    butterfly_seen = 1'b0;
    acc_seen = '0;
    passes_timed = 0;
    longest_writeback = 0;
    load_writes = 0;
    transform_reads = 1'b0;
    for (int k = 0; k < 256; k++) begin
      inflight0[k] = 0;
      inflight1[k] = 0;
    end
    want_arm = 1'b0;
    want_stop = 1'b0;
    want_clear = 1'b0;
    want_switch = 1'b0;
    want_ready = 1'b0;
    want_base = '0;
    want_request = 1'b0;
    arm = 1'b0;
    stop = 1'b0;
    clear = 1'b0;
    switch_pulse = 1'b0;
    segment_ready = 1'b0;
    segment_base = '0;
    seg_write = 1'b0;
    seg_write_addr = '0;
    seg_write_data = '0;
    mem_request = 1'b0;
    mem_write = 1'b0;
    mem_addr = '0;
    mem_wdata = '0;

    // reset
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    step();
    if (tables_valid || armed || busy) begin
      fail("status not clear after reset");
    end

    // arm without tables is refused
    strobe(0);
    step();
    if (armed || refused_pulses != 1) begin
      fail("arm without tables was not refused");
    end

    // tables over the bus, then read back
    for (int k = 0; k < 256; k++) begin
      expect_access(1'b1, 12'h100 + 12'(k), {16'h0000, window_table[k]}, 1'b0, read_data);
      expect_access(1'b1, 12'h200 + 12'(k), twiddle_table[k], 1'b0, read_data);
    end
    for (int k = 0; k < 256; k++) begin
      expect_access(1'b0, 12'h100 + 12'(k), '0, 1'b0, read_data);
      if (read_data !== {16'h0000, window_table[k]}) begin
        fail($sformatf("window %0d reads %h", k, read_data));
      end
      expect_access(1'b0, 12'h200 + 12'(k), '0, 1'b0, read_data);
      if (read_data !== twiddle_table[k]) begin
        fail($sformatf("twiddle %0d reads %h", k, read_data));
      end
    end
    if (tables_valid) begin
      fail("tables valid before a clear");
    end

    // refused accesses
    expect_access(1'b0, 12'h000, '0, 1'b1, read_data);
    expect_access(1'b0, 12'h0ff, '0, 1'b1, read_data);
    expect_access(1'b0, 12'h300, '0, 1'b1, read_data);
    expect_access(1'b1, 12'h7ff, '0, 1'b1, read_data);
    expect_access(1'b1, 12'h800, 32'h1234_5678, 1'b1, read_data);

    // clear: busy for 256 cycles, refuses a second clear and accesses
    strobe(2);
    step();
    if (!busy) begin
      fail("clear did not start");
    end
    strobe(2);
    if (refused_pulses != 2) begin
      fail("clear during a clear was not refused");
    end
    expect_access(1'b0, 12'h800, '0, 1'b1, read_data);
    wait_until_idle(400);
    if (!tables_valid) begin
      fail("tables not valid after the clear");
    end
    for (int k = 0; k < 4; k++) begin
      expect_access(1'b0, 12'h800 + 12'(k * 256 + 2 * k + 1), '0, 1'b0, read_data);
      if (read_data !== '0) begin
        fail("accumulator not cleared");
      end
    end

    // accumulator contents before the run
    for (int k = 0; k < 256; k++) begin
      u_acc_aa_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = preload[k];
      u_acc_bb_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = preload[256 + k];
      u_acc_re_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = preload[512 + k];
      u_acc_im_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = preload[768 + k];
    end

    // first segment into the buffer, nothing armed
    write_stream(512, 2);
    finish_stream();
    ready(0);
    repeat (20) step();
    if (busy) begin
      fail("pass started without arm");
    end

    // run: clear and accesses refused while armed
    strobe(0);
    step();
    if (!armed) begin
      fail("arm not taken");
    end
    strobe(2);
    if (refused_pulses != 3) begin
      fail("clear while armed was not refused");
    end
    expect_access(1'b0, 12'h100, '0, 1'b1, read_data);

    // pass 1 with the writer racing the loader, a second segment dropped as an overrun
    ready(0);
    write_stream(256, 3);
    finish_stream();
    ready(256);
    if (overrun_pulses != 1) begin
      fail("segment during a pass was not an overrun");
    end
    wait_for_count(1);

    // pass 2, ended by a source switch, still counted
    write_stream(256, 3);
    finish_stream();
    ready(0);
    repeat (30) step();
    strobe(3);
    step();
    if (armed || switch_pulses != 1) begin
      fail("switch did not end the run");
    end
    wait_for_count(2);
    wait_until_idle(100);
    ready(0);
    repeat (20) step();
    if (busy || count_pulses != 2) begin
      fail("pass after the run ended");
    end

    // stop ends an idle run at once
    strobe(0);
    step();
    strobe(1);
    step();
    if (armed) begin
      fail("stop did not end the run");
    end

    // accumulators over the bus
    mismatches = 0;
    for (int k = 0; k < 1024; k++) begin
      memory = k / 256;
      expect_access(1'b0, 12'h800 + 12'(memory * 512 + (k % 256) * 2), '0, 1'b0, read_data);
      expect_access(1'b0, 12'h800 + 12'(memory * 512 + (k % 256) * 2 + 1), '0, 1'b0, high_word);
      value = {high_word[15:0], read_data};
      if (high_word[31:16] !== {16{high_word[15]}}) begin
        fail($sformatf("accumulator %0d high word %h not sign-extended", k, high_word));
      end
      if (value !== expected[k]) begin
        if (mismatches < 8) begin
          $display("accumulator %0d entry %0d: %h, expected %h", memory, k % 256, value, expected[k]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d accumulator entries differ", mismatches));
    end

    // sticky flags against the model
    if (butterfly_seen !== expected_flags[0][0] || acc_seen !== expected_flags[0][4:1]) begin
      fail($sformatf("flags butterfly %b acc %b, expected %b %b", butterfly_seen, acc_seen,
                     expected_flags[0][0], expected_flags[0][4:1]));
    end
    step();
    if (engine_active || accumulate_active) begin
      fail("clock gates left open");
    end

    for (int p = 0; p < passes_timed; p++) begin
      $display("FIGURE pass %0d load %0d transform %0d split %0d total %0d", p + 1, load_cycles[p],
               transform_cycles[p], split_cycles[p], pass_cycles[p]);
    end
    $display("FIGURE longest_writeback %0d", longest_writeback);
    $display("FIGURE flags butterfly %b acc %b", butterfly_seen, acc_seen);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
