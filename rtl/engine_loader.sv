module engine_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic [8:0]  segment_base,
  input  logic        seg_write,
  input  logic [8:0]  seg_write_addr,
  input  logic [31:0] seg_write_data,
  output logic        seg_en,
  output logic        seg_we,
  output logic [8:0]  seg_addr,
  output logic [31:0] seg_wdata,
  output logic        window_en,
  output logic [7:0]  window_addr,
  output logic        load_valid
);

  logic       reading;
  logic [8:0] sample;
  logic [8:0] read_addr;
  logic       issue;
  logic       issued;

  // the segment writer takes the port first
  assign issue = reading && !seg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sample <= '0;
      read_addr <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      sample <= '0;
      read_addr <= segment_base;
    end else if (issue) begin
      sample <= sample + 9'd1;
      read_addr <= read_addr + 9'd1;
      if (sample == 9'd511) begin
        reading <= 1'b0;
      end
    end
  end

  assign seg_en = seg_write || issue;
  assign seg_we = seg_write;
  assign seg_addr = seg_write ? seg_write_addr : read_addr;
  assign seg_wdata = seg_write_data;

  // half window, mirrored for the upper samples
  assign window_en = issue;
  assign window_addr = sample[8] ? ~sample[7:0] : sample[7:0];

  // read data follows two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      issued <= issue;
      load_valid <= issued;
    end
  end

endmodule
