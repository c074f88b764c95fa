module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic release_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      release_q <= meta_q;
    end
  end

  // scan takes the reset straight from its input
  assign rst_out_n = test_mode ? rst_in_n : release_q;

endmodule
