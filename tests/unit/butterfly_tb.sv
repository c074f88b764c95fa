module butterfly_tb #(
  parameter int TRANSFORM_MULTIPLIERS = 4,
  parameter int SPEED_GRADE = 115
);

  // The bank read address is two cycles ahead of transform_valid (registered SRAM read), and the
  // write reaches the bank one cycle after result_valid (the address unit's write registers).
  localparam int READ_AHEAD = 2;
  localparam int WRITE_BEHIND = 1;
  localparam int WRITEBACK_BOUND = 8;
  localparam int LOADS = 400;
  localparam int BUTTERFLIES = 600;
  localparam int BINS = 300;
  localparam int BIN_CYCLES = (TRANSFORM_MULTIPLIERS == 4) ? 2 : 4;
  localparam int DRAIN = 20;

  logic               clk;
  logic               rst_n;
  logic               load_valid;
  logic        [31:0] segment_word;
  logic        [15:0] window_word;
  logic               transform_valid;
  logic        [31:0] u_word;
  logic        [31:0] v_word;
  logic        [31:0] twiddle_word;
  logic               split_valid;
  logic        [3:0]  split_select;
  logic signed [16:0] split_ar;
  logic signed [16:0] split_ai;
  logic signed [16:0] split_br;
  logic signed [16:0] split_bi;
  logic               result_valid;
  logic        [31:0] load_result;
  logic        [31:0] sum_result;
  logic        [31:0] difference_result;
  logic               split_result_valid;
  logic        [1:0]  split_slot;
  logic signed [34:0] split_first;
  logic signed [34:0] split_second;
  logic               saturation_pulse;
  logic               z_valid;
  logic               y_valid;
  logic        [31:0] read_word;
  logic               read_request;
  logic               bin_valid;
  logic signed [34:0] bin_aa;
  logic signed [34:0] bin_bb;
  logic signed [34:0] bin_re;
  logic signed [34:0] bin_im;

  butterfly #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS),
    .SPEED_GRADE           (SPEED_GRADE)
  ) dut (
    .*
  );

  spectrum_split #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS),
    .SPEED_GRADE           (SPEED_GRADE)
  ) u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .z_valid        (z_valid),
    .y_valid        (y_valid),
    .read_word      (read_word),
    .split_valid    (split_valid),
    .split_select   (split_select),
    .split_ar       (split_ar),
    .split_ai       (split_ai),
    .split_br       (split_br),
    .split_bi       (split_bi),
    .product_valid  (split_result_valid),
    .product_slot   (split_slot),
    .product_first  (split_first),
    .product_second (split_second),
    .read_request   (read_request),
    .bin_valid      (bin_valid),
    .bin_aa         (bin_aa),
    .bin_bb         (bin_bb),
    .bin_re         (bin_re),
    .bin_im         (bin_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // reference arithmetic
  function automatic logic [15:0] rounded(input logic signed [35:0] value);
    logic signed [35:0] shifted;
    shifted = (value + 36'sd32768) >>> 16;
    if (shifted > 36'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -36'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  function automatic logic clamps(input logic signed [35:0] value);
    logic signed [35:0] shifted;
    shifted = (value + 36'sd32768) >>> 16;
    return (shifted > 36'sd32767) || (shifted < -36'sd32768);
  endfunction

  typedef struct {
    int          cycle;
    logic [31:0] sum;
    logic [31:0] difference;
    logic        clamp;
  } butterfly_result;

  typedef struct {
    int                 cycle;
    logic signed [34:0] aa;
    logic signed [34:0] bb;
    logic signed [34:0] re;
    logic signed [34:0] im;
  } bin_result;

  logic [31:0]     load_expected [$];
  butterfly_result transform_expected [$];
  bin_result       bin_expected [$];
  logic            clamp_expected [$];
  int              request_cycles [$];
  int              cycle;
  int              errors;
  int              longest_writeback;
  int              longest_split;
  int              transforms_checked;
  int              loads_checked;
  int              bins_checked;
  int              clamps_seen;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  task automatic idle_inputs();
    load_valid = 1'b0;
    transform_valid = 1'b0;
    z_valid = 1'b0;
    y_valid = 1'b0;
  endtask

  // drive after the falling edge, check what the rising edge produced
  task automatic step();
    @(negedge clk);
    cycle++;
    check();
  endtask

  task automatic check();
    butterfly_result expected;
    bin_result       bin;
    int              writeback;

    if (saturation_pulse) begin
      clamps_seen++;
    end
    if (clamp_expected.size() != 0) begin
      if (saturation_pulse !== clamp_expected[0]) begin
        fail($sformatf("saturation_pulse %b, expected %b", saturation_pulse, clamp_expected[0]));
      end
      void'(clamp_expected.pop_front());
    end else if (saturation_pulse) begin
      fail("saturation_pulse without a butterfly");
    end

    if (result_valid) begin
      if (load_expected.size() != 0) begin
        if (load_result !== load_expected[0]) begin
          fail($sformatf("load result %h, expected %h", load_result, load_expected[0]));
        end
        void'(load_expected.pop_front());
        loads_checked++;
      end else if (transform_expected.size() != 0) begin
        expected = transform_expected.pop_front();
        if (sum_result !== expected.sum || difference_result !== expected.difference) begin
          fail($sformatf("butterfly %h %h, expected %h %h", sum_result, difference_result, expected.sum,
                         expected.difference));
        end
        writeback = (cycle + WRITE_BEHIND) - (expected.cycle - READ_AHEAD);
        longest_writeback = (writeback > longest_writeback) ? writeback : longest_writeback;
        // operand read to write-back bound
        assert (writeback <= WRITEBACK_BOUND)
        else fail($sformatf("write-back %0d cycles after the operand read, bound %0d", writeback,
                            WRITEBACK_BOUND));
        clamp_expected.push_back(expected.clamp);
        transforms_checked++;
      end else begin
        fail("result_valid without an operand");
      end
    end else if (transform_expected.size() != 0 && cycle - transform_expected[0].cycle > 2 * WRITEBACK_BOUND) begin
      fail("butterfly result never came");
      void'(transform_expected.pop_front());
    end

    if (read_request) begin
      request_cycles.push_back(cycle);
    end
    if (bin_valid) begin
      if (bin_expected.size() == 0) begin
        fail("bin_valid without a bin");
      end else begin
        bin = bin_expected.pop_front();
        if (bin_aa !== bin.aa || bin_bb !== bin.bb || bin_re !== bin.re || bin_im !== bin.im) begin
          fail($sformatf("bin %0d %0d %0d %0d, expected %0d %0d %0d %0d", bin_aa, bin_bb, bin_re, bin_im, bin.aa,
                         bin.bb, bin.re, bin.im));
        end
        longest_split = (cycle - bin.cycle > longest_split) ? cycle - bin.cycle : longest_split;
        bins_checked++;
      end
      // the accumulator reads its entry two cycles ahead of the sums
      if (request_cycles.size() == 0 || request_cycles[0] != cycle - 2) begin
        fail("read_request not two cycles ahead of bin_valid");
      end
      if (request_cycles.size() != 0) begin
        void'(request_cycles.pop_front());
      end
    end
  endtask

  function automatic logic [15:0] random_part(input int range);
    logic [15:0] value;
    value = 16'($urandom);
    if (range == 0) begin
      return {{6{value[9]}}, value[9:0]};
    end
    if (range == 1) begin
      return ($urandom_range(0, 1) == 0) ? 16'h8000 : 16'h7fff;
    end
    return value;
  endfunction

  function automatic logic [31:0] random_word(input int range);
    return {random_part(range), random_part(range)};
  endfunction

  task automatic run_loads();
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic signed [34:0] product_a;
    logic signed [34:0] product_b;
    for (int n = 0; n < LOADS; n++) begin
      load_valid = 1'b1;
      segment_word = random_word($urandom_range(0, 2));
      window_word = ($urandom_range(0, 3) == 0) ? 16'hffff : 16'($urandom);
      a = segment_word[31:16];
      b = segment_word[15:0];
      product_a = 35'(a) * $signed({19'd0, window_word});
      product_b = 35'(b) * $signed({19'd0, window_word});
      load_expected.push_back({product_a[31:16], product_b[31:16]});
      step();
      idle_inputs();
      if ($urandom_range(0, 3) == 0) begin
        step();
      end
    end
    repeat (DRAIN) step();
  endtask

  task automatic run_transforms();
    logic signed [15:0] ur;
    logic signed [15:0] ui;
    logic signed [15:0] vr;
    logic signed [15:0] vi;
    logic signed [15:0] wr;
    logic signed [15:0] wi;
    logic signed [16:0] dvr;
    logic signed [16:0] dvi;
    logic signed [16:0] total_real;
    logic signed [16:0] total_imag;
    logic signed [35:0] pr;
    logic signed [35:0] pi;
    logic [31:0]        twiddle_next;
    butterfly_result    expected;
    int                 range;

    // the twiddle word leads its operands by a cycle
    twiddle_next = random_word($urandom_range(0, 2));
    twiddle_word = twiddle_next;
    step();
    for (int n = 0; n < BUTTERFLIES; n++) begin
      range = $urandom_range(0, 2);
      transform_valid = 1'b1;
      u_word = random_word(range);
      v_word = random_word(range);
      ur = u_word[31:16];
      ui = u_word[15:0];
      vr = v_word[31:16];
      vi = v_word[15:0];
      wr = twiddle_next[31:16];
      wi = twiddle_next[15:0];
      dvr = 17'(ur) - 17'(vr);
      dvi = 17'(ui) - 17'(vi);
      total_real = 17'(ur) + 17'(vr) + 17'sd1;
      total_imag = 17'(ui) + 17'(vi) + 17'sd1;
      pr = 36'(dvr) * 36'(wr) - 36'(dvi) * 36'(wi);
      pi = 36'(dvr) * 36'(wi) + 36'(dvi) * 36'(wr);
      expected.cycle = cycle;
      expected.sum = {total_real[16:1], total_imag[16:1]};
      expected.difference = {rounded(pr), rounded(pi)};
      expected.clamp = clamps(pr) || clamps(pi);
      transform_expected.push_back(expected);
      twiddle_next = random_word($urandom_range(0, 2));
      twiddle_word = twiddle_next;
      step();
      idle_inputs();

      // two multipliers take two cycles a butterfly, and the engine also leaves gaps
      if (TRANSFORM_MULTIPLIERS == 2) begin
        step();
      end
      if ($urandom_range(0, 5) == 0) begin
        step();
      end
    end
    repeat (DRAIN) step();
  endtask

  task automatic run_bins();
    logic signed [15:0] zr;
    logic signed [15:0] zi;
    logic signed [15:0] yr;
    logic signed [15:0] yi;
    logic signed [16:0] ar;
    logic signed [16:0] ai;
    logic signed [16:0] br;
    logic signed [16:0] bi;
    bin_result          bin;
    int                 range;

    for (int k = 0; k < BINS; k++) begin
      range = $urandom_range(0, 2);
      z_valid = 1'b1;
      read_word = random_word(range);
      zr = read_word[31:16];
      zi = read_word[15:0];
      bin.cycle = cycle;
      step();
      z_valid = 1'b0;
      y_valid = 1'b1;
      read_word = random_word(range);
      yr = read_word[31:16];
      yi = read_word[15:0];
      ar = 17'(zr) + 17'(yr);
      ai = 17'(zi) - 17'(yi);
      br = 17'(zi) + 17'(yi);
      bi = 17'(yr) - 17'(zr);
      bin.aa = 35'(ar) * 35'(ar) + 35'(ai) * 35'(ai);
      bin.bb = 35'(br) * 35'(br) + 35'(bi) * 35'(bi);
      bin.re = 35'(ar) * 35'(br) + 35'(ai) * 35'(bi);
      bin.im = 35'(ai) * 35'(br) - 35'(ar) * 35'(bi);
      bin_expected.push_back(bin);
      step();
      y_valid = 1'b0;
      read_word = 32'($urandom);

      // the address unit reads a bin every BIN_CYCLES cycles, sometimes later
      repeat (BIN_CYCLES - 2) step();
      if ($urandom_range(0, 7) == 0) begin
        step();
      end
    end
    repeat (DRAIN) step();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycle = 0;
    errors = 0;
    longest_writeback = 0;
    longest_split = 0;
    transforms_checked = 0;
    loads_checked = 0;
    bins_checked = 0;
    clamps_seen = 0;
    idle_inputs();
    segment_word = '0;
    window_word = '0;
    u_word = '0;
    v_word = '0;
    twiddle_word = '0;
    read_word = '0;

    rst_n = 1'b0;
    repeat (3) step();
    rst_n = 1'b1;
    step();

    run_loads();
    run_transforms();
    run_bins();

    if (loads_checked != LOADS || transforms_checked != BUTTERFLIES || bins_checked != BINS) begin
      fail($sformatf("checked %0d loads, %0d butterflies, %0d bins", loads_checked, transforms_checked, bins_checked));
    end
    if (load_expected.size() != 0 || transform_expected.size() != 0 || bin_expected.size() != 0) begin
      fail("results missing at the end");
    end
    if (clamps_seen == 0) begin
      fail("no butterfly clamped");
    end
    $display("FIGURE longest_writeback %0d", longest_writeback);
    $display("FIGURE split_latency %0d", longest_split);
    $display("FIGURE clamps %0d of %0d", clamps_seen, BUTTERFLIES);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
