`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 8192;
  localparam int PATTERN_CYCLES = 32;
  localparam int MARKER_CYCLE = 40;
  localparam real SCAN_PERIOD = 40.0;

  logic clk_syn = 1'b0;
  logic clk_ref = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // traced chains
  int lengths [CHAINS];
  logic [CHAINS-1:0] inverting = '0;
  int longest = 0;
  int stream_cycles;

  // each chain gets 0011 at its own rotation, then zeros with one marker at its own offset
  function automatic logic stimulus(input int chain, input int cycle);
    if (cycle < PATTERN_CYCLES)
      return ((cycle + chain) % 4) >= 2;
    return cycle == MARKER_CYCLE + chain;
  endfunction

  logic seen [CHAINS][MOST_CYCLES];

  initial begin
    int errors = 0;
    int mismatches;
    int first_mismatch;
    int marker_at;
    int length;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("chain %0d: no traced length given", chain);
        errors++;
      end
      lengths[chain] = length;
      if ($test$plusargs($sformatf("inverting%0d", chain)))
        inverting[chain] = 1'b1;
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    stream_cycles = MARKER_CYCLE + CHAINS + longest + 32;
    if (stream_cycles > MOST_CYCLES) begin
      $display("chains of %0d flops are longer than this bench allows", longest);
      $display("SCAN FAIL");
      $finish;
    end

    // shift, launching at the falling edge and reading scan_out before the launch
    for (int cycle = 0; cycle < stream_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    // every bit arrives after exactly the traced length, and the marker shows the measured one
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_mismatch = -1;
      marker_at = -1;
      for (int cycle = lengths[chain]; cycle < stream_cycles; cycle++) begin
        expected = stimulus(chain, cycle - lengths[chain]) ^ inverting[chain];
        if (seen[chain][cycle] !== expected) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = cycle;
        end
      end
      for (int cycle = 0; cycle < stream_cycles; cycle++) begin
        if (seen[chain][cycle] === !inverting[chain])
          marker_at = cycle;
      end
      if (mismatches == 0 && marker_at - (MARKER_CYCLE + chain) == lengths[chain]) begin
        $display("chain %0d: traced %0d flops, marker out after %0d shifts, pattern intact", chain, lengths[chain],
                 marker_at - (MARKER_CYCLE + chain));
      end else begin
        errors++;
        if (marker_at < 0)
          $display("chain %0d: traced %0d flops, marker never seen, %0d bits wrong from shift %0d", chain,
                   lengths[chain], mismatches, first_mismatch);
        else
          $display("chain %0d: traced %0d flops, marker out after %0d shifts, %0d bits wrong from shift %0d",
                   chain, lengths[chain], marker_at - (MARKER_CYCLE + chain), mismatches, first_mismatch);
      end
    end

    $display("%0d shifts at %0.1f ns", stream_cycles, SCAN_PERIOD);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
