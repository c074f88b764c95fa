module engine_loader #(parameter bit TWO_CYCLE_READ = 1'b0) (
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
  logic       paced_issue, read_confirm, read_kept;
  logic       reading;
  logic [8:0] sample;
  logic [8:0] read_addr;
  logic       issue;
  logic       issued;

  // the segment writer takes the port first
  assign issue = TWO_CYCLE_READ ? paced_issue : reading && !seg_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sample <= '0;
      read_addr <= '0;
    end else if (pass_start) begin
      reading <= 1'b1;
      sample <= '0;
      read_addr <= segment_base;
    end else if (TWO_CYCLE_READ ? read_confirm : issue) begin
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

  // read data follows two cycles later, or three with the two-cycle read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      issued <= issue;
      load_valid <= TWO_CYCLE_READ ? read_kept : issued;
    end
  end

  // two-cycle read
  // The read register takes DOUT on the second edge after a read, so the port must
  // stay idle for the cycle in between. A write from the segment writer in that cycle
  // still goes first, and the read is dropped and repeated with the same address.
  if (TWO_CYCLE_READ) begin : g_two_cycle_read
    assign paced_issue = reading && !seg_write && !issued;
    assign read_confirm = issued && !seg_write;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_kept <= 1'b0;
      end else begin
        read_kept <= read_confirm;
      end
    end
  end

endmodule
