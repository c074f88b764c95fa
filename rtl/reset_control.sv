module reset_control (
  input  logic rst_n,
  input  logic presetn,
  input  logic clk_syn,
  input  logic clk_ref,
  input  logic clk_core,
  input  logic clk_apb,
  input  logic test_mode,
  output logic rst_syn_n,
  output logic rst_ref_n,
  output logic rst_core_n,
  output logic rst_core_apb_n,
  output logic rst_apb_n
);

  logic core_apb_meta_q;
  logic core_apb_q;

  // asynchronous assertion, release in each clock
  reset_sync u_syn_reset (
    .clk       (clk_syn),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_syn_n)
  );

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ref_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // rst_n enters pclk through plain flops in both directions, so it never
  // clears a flop that the running register file reads
  always_ff @(posedge clk_apb) begin
    core_apb_meta_q <= rst_n;
    core_apb_q <= core_apb_meta_q;
  end

  assign rst_core_apb_n = test_mode ? rst_n : core_apb_q;

endmodule
