module residual_out_tb;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               converged;
  logic signed [31:0] residual;
  logic               hold;
  logic signed [31:0] res_data;
  logic               res_valid;

  residual_out dut (.*);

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
    logic [31:0] valid_in;
    logic [31:0] converged_in;
    logic [31:0] hold_in;
    logic [31:0] residual_value;
    logic [31:0] valid_expected;
    logic [31:0] data_expected;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "+stimulus and +expected are required");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vector files");
    end

    rst_n = 1'b0;
    in_valid = 1'b0;
    converged = 1'b0;
    hold = 1'b0;
    residual = '0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h", reset_in, valid_in, converged_in, hold_in,
                   residual_value) == 5) begin
      if ($fscanf(expected_file, "%h %h", valid_expected, data_expected) != 2) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (res_valid !== valid_expected[0] || res_data !== data_expected) begin
        if (mismatches < 10) begin
          $display("cycle %0d: res_valid %b res_data %h, expected %b %h", cycles, res_valid, res_data,
                   valid_expected[0], data_expected);
        end
        mismatches++;
      end
      outputs += int'(valid_expected[0]);
      rst_n = !reset_in[0];
      in_valid = valid_in[0];
      converged = converged_in[0];
      hold = hold_in[0];
      residual = residual_value;
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=residual_out cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "residual_out bench failed");
    end
    $finish;
  end

endmodule
