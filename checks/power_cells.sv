module sg13g2_slgcp_1 (
  output logic GCLK,
  input logic GATE,
  input logic CLK,
  input logic SCE
);

  /*verilator tracing_off*/
  logic enable;
  /*verilator tracing_on*/

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_dllrq_1 (
  output logic Q,
  input logic D,
  input logic RESET_B,
  input logic GATE_N
);

  /*verilator tracing_off*/
  logic state;
  /*verilator tracing_on*/

  always_latch
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign Q = state;

endmodule
