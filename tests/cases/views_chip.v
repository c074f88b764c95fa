module views_chip (
  input  clk,
  input  pclk,
  input  write_data_in,
  output valid_q,
  output data_q,
  output prdata_q,
  output ready_q
);
  wire [31:0] write_data;
  wire [31:0] res_data;
  wire [31:0] prdata;
  wire        res_valid;
  wire        pready;

  sg13g2_dfrbp_1 u_write_data (.CLK(pclk), .D(write_data_in), .RESET_B(1'b1), .Q(write_data[0]), .Q_N());

  canakkale_pns u_block (
    .clk_syn(clk),
    .clk_ref(clk),
    .pclk(pclk),
    .pwdata(write_data),
    .res_data(res_data),
    .res_valid(res_valid),
    .prdata(prdata),
    .pready(pready)
  );

  sg13g2_dfrbp_1 u_valid (.CLK(clk), .D(res_valid), .RESET_B(1'b1), .Q(valid_q), .Q_N());
  sg13g2_dfrbp_1 u_data (.CLK(clk), .D(res_data[15]), .RESET_B(1'b1), .Q(data_q), .Q_N());
  sg13g2_dfrbp_1 u_prdata (.CLK(pclk), .D(prdata[9]), .RESET_B(1'b1), .Q(prdata_q), .Q_N());
  sg13g2_dfrbp_1 u_ready (.CLK(pclk), .D(pready), .RESET_B(1'b1), .Q(ready_q), .Q_N());
endmodule
