module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  (* anyseq *) logic [31:0] moving;
  (* anyseq *) logic [31:0] unknown;
  logic        accessed;
  logic [31:0] settled;

  // DOUT is unknown for the whole cycle after any access and settles before the
  // second edge. A read settles to its own address, so the checker can tell which
  // read a word came from. A write leaves DOUT unknown but stable.
  always_ff @(posedge A_CLK) begin
    accessed <= A_MEN;
    if (A_MEN) begin
      settled <= (A_REN && !A_WEN) ? {23'd0, A_ADDR} : unknown;
    end
  end

  assign A_DOUT = accessed ? moving : settled;

endmodule
