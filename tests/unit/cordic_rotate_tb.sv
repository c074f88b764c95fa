module cordic_rotate_tb;

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               in_valid;
  logic signed [13:0] sample;
  logic        [19:0] angle;
  logic               out_valid;
  logic signed [15:0] i_out;
  logic signed [15:0] q_out;

  cordic_rotate dut (.*);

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
    logic [31:0] sample_in;
    logic [31:0] angle_in;
    logic [31:0] valid_expected;
    logic [31:0] care;
    logic [31:0] i_expected;
    logic [31:0] q_expected;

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
    sample = '0;
    angle = '0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h", reset_in, restart_in, valid_in, sample_in, angle_in) == 5) begin
      if ($fscanf(expected_file, "%h %h %h %h", valid_expected, care, i_expected, q_expected) != 4) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (out_valid !== valid_expected[0] || (care[0] && (i_out !== i_expected[15:0] || q_out !== q_expected[15:0]))) begin
        if (mismatches < 10) begin
          $display("cycle %0d: out_valid %b i %h q %h, expected %b %h %h", cycles, out_valid, i_out, q_out,
                   valid_expected[0], i_expected[15:0], q_expected[15:0]);
        end
        mismatches++;
      end
      outputs += int'(valid_expected[0]);
      rst_n = !reset_in[0];
      restart = restart_in[0];
      in_valid = valid_in[0];
      sample = sample_in[13:0];
      angle = angle_in[19:0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=cordic_rotate cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "cordic_rotate bench failed");
    end
    $finish;
  end

endmodule
