module nco_tb;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        step;
  logic [31:0] word;
  logic [19:0] angle;

  nco dut (.*);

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
    logic [31:0] step_in;
    logic [31:0] word_in;
    logic [31:0] angle_expected;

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
    step = 1'b0;
    word = '0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h", reset_in, restart_in, step_in, word_in) == 4) begin
      if ($fscanf(expected_file, "%h", angle_expected) != 1) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (angle !== angle_expected[19:0]) begin
        if (mismatches < 10) begin
          $display("cycle %0d: angle %h, expected %h", cycles, angle, angle_expected[19:0]);
        end
        mismatches++;
      end
      outputs++;
      rst_n = !reset_in[0];
      restart = restart_in[0];
      step = step_in[0];
      word = word_in;
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=nco cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "nco bench failed");
    end
    $finish;
  end

endmodule
