module align_loop_tb #(parameter int SPEED_GRADE = 115);

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               in_valid;
  logic signed [23:0] a_in;
  logic signed [23:0] b_in;
  logic        [5:0]  mu_shift;
  logic        [5:0]  gain_shift;
  logic        [4:0]  enter_shift;
  logic        [4:0]  exit_shift;
  logic        [7:0]  hold_count;
  logic        [15:0] init_mu;
  logic        [15:0] init_gain;
  logic               out_valid;
  logic               converged;
  logic signed [31:0] residual;
  logic signed [23:0] a_out;
  logic signed [25:0] b_aligned;
  logic        [15:0] mu;
  logic        [15:0] gain;

  align_loop #(.SPEED_GRADE (SPEED_GRADE)) dut (.*);

  // pipelined operand cover
  int operand_loads = 0;
  int operand_carries = 0;

  if (SPEED_GRADE >= 125) begin : g_operand_cover
    always @(posedge clk) begin
      if (dut.g_operand.operand_load) begin
        operand_loads++;
        operand_carries += int'(dut.g_operand.low_sum[13]);
      end
    end
  end

  // registered difference and update cover
  int difference_loads = 0;
  int difference_borrows = 0;
  int delta_loads = 0;
  int delta_clamps = 0;
  int base_loads = 0;
  int base_clamps = 0;

  if (SPEED_GRADE >= 125) begin : g_update_cover
    always @(posedge clk) begin
      if (dut.g_delay.difference_load) begin
        difference_loads++;
        difference_borrows += int'(dut.g_delay.difference_low[13]);
      end
      if (dut.running && (dut.step == dut.LOAD_MU_DELTA || dut.step == dut.LOAD_GAIN_DELTA)) begin
        delta_loads++;
        delta_clamps += int'(dut.g_update.shifted[51:32] != {20{dut.g_update.shifted[32]}});
      end
      if (dut.running && (dut.step == dut.STEP_MU_DELTA || dut.step == dut.STEP_GAIN_DELTA)) begin
        base_loads++;
        base_clamps += int'((dut.update_gain ? dut.gain_sum[33:32] : dut.mu_sum[33:32]) != 2'b00);
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  initial begin
    string       stimulus_path;
    string       expected_path;
    int          stimulus_file;
    int          expected_file;
    int          cycles;
    int          outputs;
    int          mismatches;
    logic [31:0] reset_in;
    logic [31:0] restart_in;
    logic [31:0] valid_in;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] field[7];
    logic [31:0] valid_expected;
    logic [31:0] converged_expected;
    logic [31:0] residual_expected;
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    logic [31:0] mu_expected;
    logic [31:0] gain_expected;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "+stimulus and +expected are required");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end

    rst_n = 1'b0;
    restart = 1'b0;
    in_valid = 1'b0;
    a_in = '0;
    b_in = '0;
    mu_shift = 6'd20;
    gain_shift = 6'd24;
    enter_shift = 5'd4;
    exit_shift = 5'd2;
    hold_count = 8'd32;
    init_mu = 16'h8000;
    init_gain = 16'h4000;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h", reset_in, restart_in, valid_in, a_value,
                   b_value, field[0], field[1], field[2], field[3], field[4], field[5], field[6]) == 12) begin
      if ($fscanf(expected_file, "%h %h %h %h %h %h %h", valid_expected, converged_expected, residual_expected,
                  a_expected, b_expected, mu_expected, gain_expected) != 7) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (out_valid !== valid_expected[0] || converged !== converged_expected[0] || residual !== residual_expected
          || a_out !== a_expected[23:0] || b_aligned !== b_expected[25:0] || mu !== mu_expected[15:0]
          || gain !== gain_expected[15:0]) begin
        if (mismatches < 10) begin
          $display("cycle %0d: valid %b converged %b residual %h a2 %h yb %h mu %h gain %h", cycles, out_valid,
                   converged, residual, a_out, b_aligned, mu, gain);
          $display("  expected  valid %b converged %b residual %h a2 %h yb %h mu %h gain %h", valid_expected[0],
                   converged_expected[0], residual_expected, a_expected[23:0], b_expected[25:0], mu_expected[15:0],
                   gain_expected[15:0]);
        end
        mismatches++;
      end
      outputs += int'(valid_expected[0]);
      rst_n = !reset_in[0];
      restart = restart_in[0];
      in_valid = valid_in[0];
      a_in = a_value[23:0];
      b_in = b_value[23:0];
      mu_shift = field[0][5:0];
      gain_shift = field[1][5:0];
      enter_shift = field[2][4:0];
      exit_shift = field[3][4:0];
      hold_count = field[4][7:0];
      init_mu = field[5][15:0];
      init_gain = field[6][15:0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=align_loop cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "align_loop bench failed");
    end
    if (SPEED_GRADE >= 125) begin
      $display("COVER operand_loads=%0d carries=%0d", operand_loads, operand_carries);
      if (operand_carries == 0 || operand_carries == operand_loads) begin
        $fatal(1, "the vectors never load the pipelined operand both with and without a carry into its high half");
      end
      $display("COVER difference_loads=%0d borrows=%0d delta_loads=%0d delta_clamps=%0d base_loads=%0d base_clamps=%0d",
               difference_loads, difference_borrows, delta_loads, delta_clamps, base_loads, base_clamps);
      if (difference_borrows == 0 || difference_borrows == difference_loads) begin
        $fatal(1, "the vectors never load a difference both with and without a borrow from its low half");
      end
      if (delta_clamps == 0 || delta_clamps == delta_loads || base_clamps == 0 || base_clamps == base_loads) begin
        $fatal(1, "the vectors never load the registered delta and base both clamped and in range");
      end
    end
    $finish;
  end

endmodule
