module cdc_access (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_core_apb_n,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  input  logic        cancel,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        timed_out,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  output logic        mem_request,
  output logic        mem_write,
  output logic [11:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_done,
  input  logic        mem_error,
  input  logic [31:0] mem_rdata,
  output logic        pending
);

  logic        request_q;
  logic        drain_q;
  logic        cancel_q;
  logic        uncancel_q;
  logic        timed_out_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        acknowledge_apb;
  logic        confirm_apb;

  logic        access_reset_in_n;
  logic        access_rst_n;
  logic        request_core;
  logic        confirm_core;
  logic        accept;
  logic        pending_q;
  logic        acknowledge_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // pclk end
  // presetn leaves the crossing in a cancel, because an access cut off by the
  // reset may still be on its way through the core
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request_q <= 1'b0;
      drain_q <= 1'b0;
      cancel_q <= 1'b1;
      uncancel_q <= 1'b0;
      timed_out_q <= 1'b0;
    end else if (!rst_core_apb_n) begin
      request_q <= 1'b0;
      drain_q <= 1'b0;
      cancel_q <= 1'b0;
      uncancel_q <= 1'b0;
      timed_out_q <= 1'b0;
    end else if (cancel) begin
      request_q <= 1'b0;
      drain_q <= 1'b0;
      cancel_q <= !uncancel_q;
      timed_out_q <= 1'b1;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (request_q && acknowledge_apb) begin
        request_q <= 1'b0;
        drain_q <= 1'b1;
      end else if (drain_q && !acknowledge_apb) begin
        drain_q <= 1'b0;
      end

      if (cancel_q && confirm_apb) begin
        cancel_q <= 1'b0;
        uncancel_q <= 1'b1;
      end else if (uncancel_q && !confirm_apb) begin
        uncancel_q <= 1'b0;
        timed_out_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (start) begin
      write_q <= write;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (acknowledge_q),
    .q     (acknowledge_apb)
  );

  sync_cell u_confirm_apb_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (confirm_core),
    .q     (confirm_apb)
  );

  assign idle = !request_q && !drain_q && !cancel_q && !uncancel_q;
  assign done = request_q && acknowledge_apb;
  assign error = error_q;
  assign rdata = rdata_q;
  assign timed_out = timed_out_q;

  // core end
  // the cancel clears the request synchronizer and the pending access at once,
  // so a request caught in the last flop of a stopped clock is never carried out
  assign access_reset_in_n = rst_core_n && (test_mode || !cancel_q);

  reset_sync u_cancel_reset (
    .clk       (clk_core),
    .rst_in_n  (access_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (access_rst_n)
  );

  sync_cell u_request_sync (
    .clk   (clk_core),
    .rst_n (access_rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  sync_cell u_confirm_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (cancel_q),
    .q     (confirm_core)
  );

  assign accept = request_core && !pending_q && !acknowledge_q;

  always_ff @(posedge clk_core or negedge access_rst_n) begin
    if (!access_rst_n) begin
      mem_request <= 1'b0;
      pending_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      mem_request <= accept;

      if (accept) begin
        pending_q <= 1'b1;
      end else if (mem_done) begin
        pending_q <= 1'b0;
      end

      if (!request_core) begin
        acknowledge_q <= 1'b0;
      end else if (pending_q && mem_done) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pending_q && mem_done) begin
      error_q <= mem_error;
      rdata_q <= mem_rdata;
    end
  end

  assign mem_write = write_q;
  assign mem_addr = addr_q;
  assign mem_wdata = wdata_q;
  assign pending = pending_q;

endmodule
