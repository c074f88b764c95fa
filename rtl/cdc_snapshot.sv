module cdc_snapshot #(
  parameter int BITS = 8
) (
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic [BITS-1:0] core_data,

  input  logic            clk_apb,
  input  logic            rst_apb_n,
  output logic [BITS-1:0] apb_data
);

  logic            request_q;
  logic            acknowledge_core;
  logic            load;
  logic [BITS-1:0] hold_q;
  logic            request_apb;
  logic            acknowledge_q;

  // core end, requesting again as soon as the last round is over
  assign load = !request_q && !acknowledge_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= !acknowledge_core;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      hold_q <= core_data;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acknowledge_q),
    .q     (acknowledge_core)
  );

  // pclk end
  sync_cell u_request_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (request_q),
    .q     (request_apb)
  );

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      acknowledge_q <= 1'b0;
      apb_data <= '0;
    end else begin
      acknowledge_q <= request_apb;
      if (request_apb && !acknowledge_q) begin
        apb_data <= hold_q;
      end
    end
  end

endmodule
