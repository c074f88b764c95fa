module align_multiplier (
  input  logic               clk,
  input  logic               load_x,
  input  logic signed [28:0] x,
  input  logic signed [8:0]  y,
  output logic signed [37:0] product
);

  logic signed [28:0] x_q;
  logic signed [8:0]  y_q;

  always_ff @(posedge clk) begin
    if (load_x) begin
      x_q <= x;
    end
    y_q <= y;
  end

  always_ff @(posedge clk) begin
    product <= x_q * y_q;
  end

endmodule
