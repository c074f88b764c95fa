module adc_capture_tb;

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               hold;
  logic signed [13:0] data_in;
  logic               ovr_in;
  logic               sample_valid;
  logic signed [13:0] sample;
  logic               ovr_pulse;

  adc_capture dut (.*);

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
    logic [31:0] hold_in;
    logic [31:0] data_value;
    logic [31:0] ovr_value;
    logic [31:0] valid_expected;
    logic [31:0] sample_expected;
    logic [31:0] pulse_expected;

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
    hold = 1'b0;
    data_in = '0;
    ovr_in = 1'b0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h", reset_in, restart_in, hold_in, data_value, ovr_value) == 5) begin
      if ($fscanf(expected_file, "%h %h %h", valid_expected, sample_expected, pulse_expected) != 3) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (sample_valid !== valid_expected[0] || sample !== sample_expected[13:0] || ovr_pulse !== pulse_expected[0]) begin
        if (mismatches < 10) begin
          $display("cycle %0d: valid %b sample %h ovr %b, expected %b %h %b", cycles, sample_valid, sample, ovr_pulse,
                   valid_expected[0], sample_expected[13:0], pulse_expected[0]);
        end
        mismatches++;
      end
      outputs++;
      rst_n = !reset_in[0];
      restart = restart_in[0];
      hold = hold_in[0];
      data_in = data_value[13:0];
      ovr_in = ovr_value[0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=adc_capture cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "adc_capture bench failed");
    end
    $finish;
  end

endmodule
