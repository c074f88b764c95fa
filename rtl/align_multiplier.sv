module align_multiplier #(parameter bit PIPELINED = 1'b0) (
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

  always_ff @(posedge clk) if (!PIPELINED) begin
    product <= x_q * y_q;
  end

  // split multiplicand
  // The pipelined caller holds x in a register over the slices, so the halves
  // are multiplied from x itself and x_q goes unused.
  if (PIPELINED) begin : g_split
    logic signed [23:0] high_product;
    logic signed [23:0] low_product;

    always_ff @(posedge clk) begin
      high_product <= $signed(x[28:14]) * y_q;
      low_product <= $signed({1'b0, x[13:0]}) * y_q;
      product <= (38'(high_product) <<< 14) + 38'(low_product);
    end
  end

endmodule
