module adc_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               hold,
  input  logic signed [13:0] data_in,
  input  logic               ovr_in,
  output logic               sample_valid,
  output logic signed [13:0] sample,
  output logic               ovr_pulse
);

  logic capture;

  assign capture = !restart && !hold;

  // west edge capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
      ovr_pulse <= 1'b0;
    end else begin
      sample_valid <= capture;
      sample <= capture ? data_in : '0;
      ovr_pulse <= capture && ovr_in;
    end
  end

endmodule
