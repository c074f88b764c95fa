module drift_remover_tb;

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               in_valid;
  logic signed [31:0] phase_in;
  logic        [3:0]  phase_shift;
  logic        [4:0]  freq_shift;
  logic               out_valid;
  logic signed [23:0] fluctuation;

  drift_remover dut (.*);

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
    logic [31:0] phase_value;
    logic [31:0] phase_shift_value;
    logic [31:0] freq_shift_value;
    logic [31:0] valid_expected;
    logic [31:0] fluctuation_expected;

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
    phase_in = '0;
    phase_shift = 4'd6;
    freq_shift = 5'd14;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h %h", reset_in, restart_in, valid_in, phase_value,
                   phase_shift_value, freq_shift_value) == 6) begin
      if ($fscanf(expected_file, "%h %h", valid_expected, fluctuation_expected) != 2) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (out_valid !== valid_expected[0] || fluctuation !== fluctuation_expected[23:0]) begin
        if (mismatches < 10) begin
          $display("cycle %0d: out_valid %b fluctuation %h, expected %b %h", cycles, out_valid, fluctuation,
                   valid_expected[0], fluctuation_expected[23:0]);
        end
        mismatches++;
      end
      outputs += int'(valid_expected[0]);
      rst_n = !reset_in[0];
      restart = restart_in[0];
      in_valid = valid_in[0];
      phase_in = phase_value;
      phase_shift = phase_shift_value[3:0];
      freq_shift = freq_shift_value[4:0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=drift_remover cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "drift_remover bench failed");
    end
    $finish;
  end

endmodule
