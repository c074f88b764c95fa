module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        step,
  input  logic [31:0] word,
  output logic [19:0] angle
);

  logic [31:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (restart) begin
      phase_q <= '0;
    end else if (step) begin
      phase_q <= phase_q + word;
    end
  end

  assign angle = phase_q[31:12];

endmodule
