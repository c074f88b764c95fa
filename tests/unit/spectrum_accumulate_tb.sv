module spectrum_accumulate_tb #(
  parameter int TRANSFORM_MULTIPLIERS = 4,
  parameter int SUM_STAGES = 0
);

  localparam int BIN_CYCLES = (TRANSFORM_MULTIPLIERS == 4) ? 2 : 4;
  localparam int DISTANCE = 3 + SUM_STAGES;
  localparam int PASSES = 6;
  localparam int DRAIN_LIMIT = 64;
  localparam logic signed [47:0] MOST = 48'sh7fff_ffff_ffff;
  localparam logic signed [47:0] LEAST = 48'sh8000_0000_0000;

  logic               clk_core;
  logic               clk_accumulate;
  logic               accumulate_gate;
  logic               rst_n;
  logic               product_valid;
  logic        [1:0]  product_slot;
  logic signed [34:0] product_first;
  logic signed [34:0] product_second;
  logic               split_valid;
  logic        [3:0]  split_select;
  logic signed [16:0] split_ar;
  logic signed [16:0] split_ai;
  logic signed [16:0] split_br;
  logic signed [16:0] split_bi;
  logic               read_request;
  logic               bin_valid;
  logic signed [34:0] bin_aa;
  logic signed [34:0] bin_bb;
  logic signed [34:0] bin_re;
  logic signed [34:0] bin_im;
  logic               clear_start;
  logic        [3:0]  access_en;
  logic        [7:0]  access_addr;
  logic        [3:0]  acc_en;
  logic        [3:0]  acc_we;
  logic        [7:0]  acc_addr;
  logic        [47:0] acc_wdata [4];
  logic        [47:0] acc_rdata [4];
  logic        [3:0]  saturation_pulse;
  logic               pass_done;
  logic               clear_busy;
  logic               clear_done;
  logic               active;

  spectrum_split #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS)
  ) u_split (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .z_valid        (1'b0),
    .y_valid        (1'b0),
    .read_word      ('0),
    .split_valid    (split_valid),
    .split_select   (split_select),
    .split_ar       (split_ar),
    .split_ai       (split_ai),
    .split_br       (split_br),
    .split_bi       (split_bi),
    .product_valid  (product_valid),
    .product_slot   (product_slot),
    .product_first  (product_first),
    .product_second (product_second),
    .read_request   (read_request),
    .bin_valid      (bin_valid),
    .bin_aa         (bin_aa),
    .bin_bb         (bin_bb),
    .bin_re         (bin_re),
    .bin_im         (bin_im)
  );

  spectrum_accumulate #(
    .SUM_STAGES (SUM_STAGES)
  ) dut (
    .clk              (clk_accumulate),
    .rst_n            (rst_n),
    .read_request     (read_request),
    .bin_valid        (bin_valid),
    .bin_aa           (bin_aa),
    .bin_bb           (bin_bb),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .clear_start      (clear_start),
    .access_en        (access_en),
    .access_addr      (access_addr),
    .acc_en           (acc_en),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata_aa     (acc_wdata[0]),
    .acc_wdata_bb     (acc_wdata[1]),
    .acc_wdata_re     (acc_wdata[2]),
    .acc_wdata_im     (acc_wdata[3]),
    .acc_rdata_aa     (acc_rdata[0]),
    .acc_rdata_bb     (acc_rdata[1]),
    .acc_rdata_re     (acc_rdata[2]),
    .acc_rdata_im     (acc_rdata[3]),
    .saturation_pulse (saturation_pulse),
    .pass_done        (pass_done),
    .clear_busy       (clear_busy),
    .clear_done       (clear_done),
    .active           (active)
  );

  for (genvar m = 0; m < 4; m++) begin : g_memory
    sram_sp #(.WORDS(256), .BITS(48)) u_ram (
      .clk (clk_accumulate), .en (acc_en[m]), .we (acc_we[m]), .addr (acc_addr), .wdata (acc_wdata[m]),
      .rdata (acc_rdata[m])
    );
  end

  // core clock and the accumulator gate, latch-based as in the clock gate cell
  logic access_open;

  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = !clk_core;
  end

  always_latch begin
    if (!clk_core) begin
      accumulate_gate = active || access_open;
    end
  end

  assign clk_accumulate = clk_core && accumulate_gate;

  // reference and bookkeeping
  typedef struct packed {
    logic [7:0]       bin;
    logic [3:0][47:0] value;
    logic [3:0]       flags;
  } write_t;

  logic signed [47:0] reference [4][256];
  logic signed [34:0] increment [4];
  write_t             expected [$];
  int                 read_cycle [256];
  logic               read_open [256];
  int                 cycle;
  int                 errors;
  int                 reads;
  int                 writes;
  int                 clear_writes;
  int                 saturations;
  int                 shortest;
  int                 longest;
  int                 pass_start;
  int                 read_slot;
  int                 write_slot;
  logic [3:0]         flags_seen;
  logic [3:0]         flags_expected;
  logic               clearing;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  function automatic logic [48:0] clamp_sum(input logic signed [47:0] total, input logic signed [34:0] step);
    logic signed [48:0] sum;
    sum = 49'(total) + 49'(step);
    if (sum > 49'(MOST)) begin
      return {1'b1, MOST};
    end
    if (sum < 49'(LEAST)) begin
      return {1'b1, LEAST};
    end
    return {1'b0, sum[47:0]};
  endfunction

  function automatic logic signed [34:0] random_step(input int style);
    logic signed [34:0] value;
    value = 35'($urandom()) ^ (35'($urandom()) << 32);
    case (style)
      0: return value;
      1: return value >>> ($urandom_range(0, 30));
      2: return (value[0]) ? 35'sh3_ffff_ffff : -35'sh4_0000_0000;
      default: return -value;
    endcase
  endfunction

  // one core cycle: drive at the falling edge, check in mid-cycle
  task automatic step();
    @(negedge clk_core);
    cycle++;
    #1;
    monitor();
  endtask

  task automatic monitor();
    int distance;
    write_t entry;

    // a write never takes a read slot
    if (read_request && (acc_we != '0)) begin
      fail($sformatf("write to bin %0d on the read slot of bin %0d", acc_addr, dut.read_address));
    end

    if (read_request) begin
      if (read_open[dut.read_address]) begin
        fail($sformatf("bin %0d read twice before its write", dut.read_address));
      end
      read_open[dut.read_address] = 1'b1;
      read_cycle[dut.read_address] = cycle;
      if (read_slot >= 0 && read_slot != (cycle - pass_start) % BIN_CYCLES) begin
        fail("reads on more than one slot of a bin");
      end
      read_slot = (cycle - pass_start) % BIN_CYCLES;
      reads++;
    end

    if (acc_we != '0) begin
      if (acc_we != 4'hf || acc_en != 4'hf) begin
        fail($sformatf("partial write, we %b en %b", acc_we, acc_en));
      end
      if (clearing) begin
        clear_writes++;
        for (int m = 0; m < 4; m++) begin
          if (acc_wdata[m] != '0) begin
            fail($sformatf("clear writes %h to memory %0d bin %0d", acc_wdata[m], m, acc_addr));
          end
        end
      end else begin
        writes++;
        if (!read_open[acc_addr]) begin
          fail($sformatf("bin %0d written before its read", acc_addr));
        end
        read_open[acc_addr] = 1'b0;
        distance = cycle - read_cycle[acc_addr];
        shortest = (distance < shortest) ? distance : shortest;
        longest = (distance > longest) ? distance : longest;
        if (write_slot >= 0 && write_slot != (cycle - pass_start) % BIN_CYCLES) begin
          fail("writes on more than one slot of a bin");
        end
        write_slot = (cycle - pass_start) % BIN_CYCLES;
        if (expected.size() == 0) begin
          fail($sformatf("write to bin %0d that no bin asked for", acc_addr));
        end else begin
          entry = expected.pop_front();
          if (acc_addr != entry.bin) begin
            fail($sformatf("write to bin %0d, expected bin %0d", acc_addr, entry.bin));
          end
          for (int m = 0; m < 4; m++) begin
            if (acc_wdata[m] != entry.value[m]) begin
              fail($sformatf("bin %0d memory %0d: wrote %h, expected %h", entry.bin, m, acc_wdata[m],
                             entry.value[m]));
            end
          end
          if (saturation_pulse != entry.flags) begin
            fail($sformatf("bin %0d: saturation %b, expected %b", entry.bin, saturation_pulse, entry.flags));
          end
        end
      end
    end else if (saturation_pulse != '0) begin
      fail($sformatf("saturation pulse %b without a write", saturation_pulse));
    end
    flags_seen |= saturation_pulse;
  endtask

  // one pass: 256 bins back to back, BIN_CYCLES product slots each, in the butterfly's slot order
  task automatic run_pass(input int style);
    write_t entry;
    logic [48:0] next;

    pass_start = cycle + 1;

    for (int k = 0; k < 256; k++) begin
      entry.bin = 8'(k);
      entry.flags = '0;
      for (int m = 0; m < 4; m++) begin
        increment[m] = random_step((style == 4) ? int'($urandom_range(0, 3)) : style);
        next = clamp_sum(reference[m][k], increment[m]);
        reference[m][k] = next[47:0];
        entry.value[m] = next[47:0];
        entry.flags[m] = next[48];
        saturations += int'(next[48]);
      end
      expected.push_back(entry);
      flags_expected |= entry.flags;

      for (int s = 0; s < BIN_CYCLES; s++) begin
        @(negedge clk_core);
        product_valid = 1'b1;
        product_slot = 2'(s);
        if (BIN_CYCLES == 2) begin
          product_first = (s == 0) ? increment[0] : increment[2];
          product_second = (s == 0) ? increment[1] : increment[3];
        end else begin
          product_first = increment[s];
          product_second = '0;
        end
        cycle++;
        #1;
        monitor();
      end
    end

    @(negedge clk_core);
    product_valid = 1'b0;
    product_slot = '0;
    cycle++;
    #1;
    monitor();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() != 0 || active) && waited < DRAIN_LIMIT) begin
      step();
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d writes still missing", expected.size()));
    end
    if (active) begin
      fail("accumulator still active after the pass");
    end
  endtask

  // bus read of one entry: enable, memory cycle, wrapper register
  task automatic read_entry(input int memory, input int bin, output logic [47:0] value);
    @(negedge clk_core);
    access_open = 1'b1;
    access_en = 4'b0001 << memory;
    access_addr = 8'(bin);
    cycle++;
    #1;
    monitor();
    if (acc_en != access_en || acc_addr != access_addr || acc_we != '0) begin
      fail($sformatf("bus read of memory %0d bin %0d not presented", memory, bin));
    end
    @(negedge clk_core);
    access_en = '0;
    cycle++;
    #1;
    monitor();
    step();
    value = acc_rdata[memory];
    access_open = 1'b0;
  endtask

  task automatic check_memories(input string when);
    logic [47:0] value;
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 256; k++) begin
        read_entry(m, k, value);
        if (value != reference[m][k]) begin
          if (mismatches < 5) begin
            fail($sformatf("%s: memory %0d bin %0d holds %h, expected %h", when, m, k, value, reference[m][k]));
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d entries differ", when, mismatches));
    end
  endtask

  task automatic preload(input int style);
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 256; k++) begin
        case (style)
          0: reference[m][k] = '0;
          1: reference[m][k] = (k % 2) ? MOST - 48'($urandom_range(0, 1 << 20)) : LEAST + 48'($urandom_range(0, 1 << 20));
          default: reference[m][k] = 48'($urandom()) ^ (48'($urandom()) << 24);
        endcase
      end
    end
    for (int k = 0; k < 256; k++) begin
      g_memory[0].u_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = reference[0][k];
      g_memory[1].u_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = reference[1][k];
      g_memory[2].u_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = reference[2][k];
      g_memory[3].u_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] = reference[3][k];
    end
  endtask

  task automatic clear_all();
    int waited;
    @(negedge clk_core);
    clear_start = 1'b1;
    clearing = 1'b1;
    cycle++;
    #1;
    monitor();
    @(negedge clk_core);
    clear_start = 1'b0;
    cycle++;
    #1;
    monitor();
    waited = 0;
    while (!clear_done && waited < 300) begin
      step();
      waited++;
    end
    if (!clear_done) begin
      fail("clear never done");
    end
    step();
    clearing = 1'b0;
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 256; k++) begin
        reference[m][k] = '0;
      end
    end
  endtask

  initial begin
    int gap;

    cycle = 0;
    errors = 0;
    reads = 0;
    writes = 0;
    clear_writes = 0;
    saturations = 0;
    shortest = 1 << 30;
    longest = 0;
    pass_start = 0;
    read_slot = -1;
    write_slot = -1;
    flags_seen = '0;
    flags_expected = '0;
    clearing = 1'b0;
    access_open = 1'b0;
    rst_n = 1'b0;
    product_valid = 1'b0;
    product_slot = '0;
    product_first = '0;
    product_second = '0;
    clear_start = 1'b0;
    access_en = '0;
    access_addr = '0;
    for (int k = 0; k < 256; k++) begin
      read_open[k] = 1'b0;
      read_cycle[k] = 0;
    end
    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    // cleared memories, then passes from random and near full-scale starts
    clear_all();
    check_memories("after the first clear");
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass == 2) begin
        preload(2);
      end else if (pass == 4) begin
        preload(1);
      end
      gap = $urandom_range(16, 64);
      repeat (gap) step();
      run_pass((pass < 2) ? 1 : 4);
      drain();
      if (pass == 1 || pass == PASSES - 1) begin
        check_memories($sformatf("after pass %0d", pass));
      end
    end
    if (writes != reads || writes != 256 * PASSES) begin
      fail($sformatf("%0d reads and %0d writes for %0d passes", reads, writes, PASSES));
    end
    if (flags_seen != flags_expected) begin
      fail($sformatf("saturation seen %b, expected %b", flags_seen, flags_expected));
    end
    if (saturations == 0) begin
      fail("no accumulate saturated, the case does not test the clamp");
    end
    clear_all();
    if (clear_writes != 512) begin
      fail($sformatf("%0d clear writes, expected 512", clear_writes));
    end
    check_memories("after the last clear");

    $display("FIGURE read_to_write_cycles %0d %0d", shortest, longest);
    $display("FIGURE slots read %0d write %0d of %0d", read_slot, write_slot, BIN_CYCLES);
    $display("FIGURE saturated_accumulates %0d", saturations);
    if (errors != 0 || shortest != DISTANCE || longest != DISTANCE) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "spectrum_accumulate_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
