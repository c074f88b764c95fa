module segment_writer_tb;

  logic               clk;
  logic               rst_n;
  logic               restart;
  logic               in_valid;
  logic               converged;
  logic signed [23:0] a_in;
  logic signed [25:0] b_in;
  logic        [4:0]  shift;
  logic               seg_write;
  logic        [8:0]  seg_write_addr;
  logic        [31:0] seg_write_data;
  logic               segment_ready;
  logic        [8:0]  segment_base;
  logic               saturation_pulse;

  segment_writer dut (.*);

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
    logic [31:0] converged_in;
    logic [31:0] a_value;
    logic [31:0] b_value;
    logic [31:0] shift_value;
    logic [31:0] write_expected;
    logic [31:0] address_expected;
    logic [31:0] data_expected;
    logic [31:0] ready_expected;
    logic [31:0] base_expected;
    logic [31:0] saturation_expected;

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
    converged = 1'b0;
    a_in = '0;
    b_in = '0;
    shift = '0;
    cycles = 0;
    outputs = 0;
    mismatches = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(stimulus_file, "%h %h %h %h %h %h %h", reset_in, restart_in, valid_in, converged_in, a_value,
                   b_value, shift_value) == 7) begin
      if ($fscanf(expected_file, "%h %h %h %h %h %h", write_expected, address_expected, data_expected,
                  ready_expected, base_expected, saturation_expected) != 6) begin
        $fatal(1, "expected file ends at cycle %0d", cycles);
      end
      if (seg_write !== write_expected[0] || seg_write_addr !== address_expected[8:0]
          || seg_write_data !== data_expected || segment_ready !== ready_expected[0]
          || segment_base !== base_expected[8:0] || saturation_pulse !== saturation_expected[0]) begin
        if (mismatches < 10) begin
          $display("cycle %0d: write %b %h %h ready %b %h saturation %b, expected %b %h %h ready %b %h saturation %b",
                   cycles, seg_write, seg_write_addr, seg_write_data, segment_ready, segment_base, saturation_pulse,
                   write_expected[0], address_expected[8:0], data_expected, ready_expected[0], base_expected[8:0],
                   saturation_expected[0]);
        end
        mismatches++;
      end
      outputs += int'(write_expected[0]);
      rst_n = !reset_in[0];
      restart = restart_in[0];
      in_valid = valid_in[0];
      converged = converged_in[0];
      a_in = a_value[23:0];
      b_in = b_value[25:0];
      shift = shift_value[4:0];
      @(negedge clk);
      cycles++;
    end

    $display("RESULT unit=segment_writer cycles=%0d outputs=%0d mismatches=%0d", cycles, outputs, mismatches);
    if (mismatches != 0 || outputs == 0) begin
      $fatal(1, "segment_writer bench failed");
    end
    $finish;
  end

endmodule
