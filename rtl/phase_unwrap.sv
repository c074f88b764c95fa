module phase_unwrap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [23:0] phase,
  output logic               out_valid,
  output logic signed [31:0] unwrapped
);

  logic               step_valid;
  logic signed [23:0] step;

  // modular difference
  // The low 24 bits of the unwrapped phase always equal the previous input
  // phase (both are zero after a restart), so no phase_prev is kept. Samples
  // must be at least two cycles apart, which the fc/16 rate gives.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      step <= phase - unwrapped[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid && !restart;
    end
  end

  // accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      unwrapped <= '0;
    end else if (restart) begin
      out_valid <= 1'b0;
      unwrapped <= '0;
    end else begin
      out_valid <= step_valid;
      if (step_valid) begin
        unwrapped <= unwrapped + 32'(step);
      end
    end
  end

endmodule
