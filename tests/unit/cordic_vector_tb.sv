module cordic_vector_tb;

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               in_valid;
  logic signed [23:0] i_a;
  logic signed [23:0] q_a;
  logic signed [23:0] i_b;
  logic signed [23:0] q_b;
  logic               valid_a;
  logic signed [23:0] phase_a;
  logic               valid_b;
  logic signed [23:0] phase_b;

  cordic_vector dut (.*);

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
    logic [31:0] i_a_in;
    logic [31:0] q_a_in;
    logic [31:0] i_b_in;
    logic [31:0] q_b_in;
    logic [31:0] valid_a_expected;
    logic [31:0] care_a;
    logic [31:0] phase_a_expected;
    logic [31:0] valid_b_expected;
    logic [31:0] care_b;
    logic [31:0] phase_b_expected;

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
    i_a = '0;
    q_a = '0;
    i_b = '0;
    q_b = '0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h %h %h", reset_in, restart_in, valid_in, i_a_in, q_a_in, i_b_in,
                   q_b_in) == 7) begin
      if ($fscanf(expected_file, "%h %h %h %h %h %h", valid_a_expected, care_a, phase_a_expected, valid_b_expected,
                  care_b, phase_b_expected) != 6) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (valid_a !== valid_a_expected[0] || valid_b !== valid_b_expected[0] ||
          (care_a[0] && phase_a !== phase_a_expected[23:0]) || (care_b[0] && phase_b !== phase_b_expected[23:0])) begin
        if (mismatches < 10) begin
          $display("cycle %0d: a %b %h b %b %h, expected a %b %h b %b %h", cycles, valid_a, phase_a, valid_b, phase_b,
                   valid_a_expected[0], phase_a_expected[23:0], valid_b_expected[0], phase_b_expected[23:0]);
        end
        mismatches++;
      end
      outputs += int'(valid_a_expected[0]) + int'(valid_b_expected[0]);
      rst_n = !reset_in[0];
      restart = restart_in[0];
      in_valid = valid_in[0];
      i_a = i_a_in[23:0];
      q_a = q_a_in[23:0];
      i_b = i_b_in[23:0];
      q_b = q_b_in[23:0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=cordic_vector cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "cordic_vector bench failed");
    end
    $finish;
  end

endmodule
