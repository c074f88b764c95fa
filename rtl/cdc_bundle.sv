module cdc_bundle #(
  parameter int BITS = 8
) (
  input  logic            clk_apb,
  input  logic            rst_apb_n,
  input  logic            rst_core_apb_n,
  input  logic            load,
  input  logic [BITS-1:0] load_data,
  output logic            idle,

  input  logic            clk_core,
  input  logic            rst_core_n,
  output logic            capture,
  output logic [BITS-1:0] data
);

  logic            request_q;
  logic [BITS-1:0] data_q;
  logic            acknowledge_apb;
  logic            request_core;
  logic            acknowledge_q;

  // pclk end
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request_q <= 1'b0;
    end else if (!rst_core_apb_n) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= 1'b1;
    end else if (acknowledge_apb) begin
      request_q <= 1'b0;
    end
  end

  // no reset, so a reset of either end never changes the data under a capture
  always_ff @(posedge clk_apb) begin
    if (load) begin
      data_q <= load_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (acknowledge_q),
    .q     (acknowledge_apb)
  );

  assign idle = !request_q && !acknowledge_apb;

  // core end
  sync_cell u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_q),
    .q     (request_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_core;
    end
  end

  assign capture = request_core && !acknowledge_q;
  assign data = data_q;

endmodule
