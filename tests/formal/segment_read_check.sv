module segment_read_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [8:0]  segment_base,
  input  logic        seg_write,
  input  logic [8:0]  seg_write_addr,
  input  logic [31:0] seg_write_data
);

  logic        seg_en;
  logic        seg_we;
  logic [8:0]  seg_addr;
  logic [31:0] seg_wdata;
  logic [31:0] seg_rdata;
  logic        window_en;
  logic [7:0]  window_addr;
  logic        load_valid;

  engine_loader #(.TWO_CYCLE_READ (1'b1)) u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .segment_base   (segment_base),
    .seg_write      (seg_write),
    .seg_write_addr (seg_write_addr),
    .seg_write_data (seg_write_data),
    .seg_en         (seg_en),
    .seg_we         (seg_we),
    .seg_addr       (seg_addr),
    .seg_wdata      (seg_wdata),
    .window_en      (window_en),
    .window_addr    (window_addr),
    .load_valid     (load_valid)
  );

  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_segment_ram (
    .clk   (clk),
    .en    (seg_en),
    .we    (seg_we),
    .addr  (seg_addr),
    .wdata (seg_wdata),
    .rdata (seg_rdata)
  );

  // pass bookkeeping
  logic       pass_open;
  logic [9:0] delivered;
  logic [8:0] expected_addr;
  logic [7:0] expected_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      delivered <= '0;
      expected_addr <= '0;
    end else if (pass_start) begin
      pass_open <= 1'b1;
      delivered <= '0;
      expected_addr <= segment_base;
    end else if (load_valid) begin
      delivered <= delivered + 10'd1;
      expected_addr <= expected_addr + 9'd1;
      if (delivered == 10'd511) begin
        pass_open <= 1'b0;
      end
    end
  end

  assign expected_window = delivered[8] ? ~delivered[7:0] : delivered[7:0];

  // port history, one entry a cycle
  logic [3:1] read_history;
  logic [3:1] access_history;
  logic [3:1] window_history;
  logic [7:0] window_addr_history [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history <= '0;
      access_history <= '0;
      window_history <= '0;
    end else begin
      read_history <= {read_history[2:1], seg_en && !seg_we};
      access_history <= {access_history[2:1], seg_en};
      window_history <= {window_history[2:1], window_en};
    end
  end

  always_ff @(posedge clk) begin
    window_addr_history[1] <= window_addr;
    window_addr_history[2] <= window_addr_history[1];
    window_addr_history[3] <= window_addr_history[2];
  end

  // the engine starts a pass only after the last one has loaded
  initial assume (!rst_n);

  always_comb begin
    if (pass_start) begin
      assume (!pass_open);
    end
  end

  always_comb begin
    if (rst_n) begin
      // the segment writer keeps the port whenever it writes
      if (seg_write) begin
        assert (seg_en && seg_we && seg_addr == seg_write_addr && seg_wdata == seg_write_data);
      end

      // a used word comes from a read three cycles back, with the port idle in between
      if (load_valid) begin
        assert (read_history[3] && !access_history[2]);
        assert (window_history[3] && !window_history[2]);
      end

      // and it is the settled word of the next sample in order
      if (load_valid) begin
        assert (pass_open);
        assert (seg_rdata == {23'd0, expected_addr});
        assert (window_addr_history[3] == expected_window);
      end
    end
  end

  always_comb begin
    cover (pass_open && delivered == 10'd3);
  end

endmodule
