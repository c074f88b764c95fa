module residual_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               converged,
  input  logic signed [31:0] residual,
  input  logic               hold,
  output logic signed [31:0] res_data,
  output logic               res_valid
);

  logic send;

  assign send = in_valid && converged && !hold;

  // east edge registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= send;
      if (send) begin
        res_data <= residual;
      end
    end
  end

endmodule
