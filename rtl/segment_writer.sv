module segment_writer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic               converged,
  input  logic signed [23:0] a_in,
  input  logic signed [25:0] b_in,
  input  logic        [4:0]  shift,
  output logic               seg_write,
  output logic        [8:0]  seg_write_addr,
  output logic        [31:0] seg_write_data,
  output logic               segment_ready,
  output logic        [8:0]  segment_base,
  output logic               saturation_pulse
);

  logic               store;
  logic signed [23:0] a_shifted;
  logic signed [25:0] b_shifted;
  logic               a_fits;
  logic               b_fits;
  logic        [15:0] a_word;
  logic        [15:0] b_word;
  logic        [8:0]  write_pointer;
  logic        [8:0]  count;
  logic        [8:0]  count_next;
  logic               filled;
  logic               completes;
  logic               ready_pending;

  assign store = in_valid && converged;

  // shift and clamp to 16 bits
  assign a_shifted = a_in >>> shift;
  assign b_shifted = b_in >>> shift;
  assign a_fits = (a_shifted[23:15] == {9{a_shifted[15]}});
  assign b_fits = (b_shifted[25:15] == {11{b_shifted[15]}});
  assign a_word = a_fits ? a_shifted[15:0] : {a_shifted[23], {15{!a_shifted[23]}}};
  assign b_word = b_fits ? b_shifted[15:0] : {b_shifted[25], {15{!b_shifted[25]}}};

  // segment count
  // count runs modulo 512 and filled marks 512 or more samples, so a segment
  // completes at 512 and at every later multiple of 256.
  assign count_next = count + 9'd1;
  assign completes = (count_next[7:0] == 8'd0) && (filled || !count_next[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      filled <= 1'b0;
    end else if (restart || !converged) begin
      count <= '0;
      filled <= 1'b0;
    end else if (in_valid) begin
      count <= count_next;
      if (completes) begin
        filled <= 1'b1;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      seg_write <= 1'b0;
      seg_write_addr <= '0;
      seg_write_data <= '0;
      saturation_pulse <= 1'b0;
      ready_pending <= 1'b0;
    end else if (restart) begin
      write_pointer <= '0;
      seg_write <= 1'b0;
      seg_write_addr <= '0;
      seg_write_data <= '0;
      saturation_pulse <= 1'b0;
      ready_pending <= 1'b0;
    end else begin
      seg_write <= store;
      saturation_pulse <= store && !(a_fits && b_fits);
      ready_pending <= store && completes;
      if (store) begin
        write_pointer <= write_pointer + 9'd1;
        seg_write_addr <= write_pointer;
        seg_write_data <= {a_word, b_word};
      end
    end
  end

  // segment ready, one cycle after its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_ready <= 1'b0;
      segment_base <= '0;
    end else if (restart) begin
      segment_ready <= 1'b0;
      segment_base <= '0;
    end else begin
      segment_ready <= ready_pending;
      if (ready_pending) begin
        segment_base <= write_pointer;
      end
    end
  end

endmodule
