module spectrum_accumulate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               read_request,
  input  logic               bin_valid,
  input  logic signed [34:0] bin_aa,
  input  logic signed [34:0] bin_bb,
  input  logic signed [34:0] bin_re,
  input  logic signed [34:0] bin_im,
  input  logic               clear_start,
  input  logic        [3:0]  access_en,
  input  logic        [7:0]  access_addr,
  output logic        [3:0]  acc_en,
  output logic        [3:0]  acc_we,
  output logic        [7:0]  acc_addr,
  output logic        [47:0] acc_wdata_aa,
  output logic        [47:0] acc_wdata_bb,
  output logic        [47:0] acc_wdata_re,
  output logic        [47:0] acc_wdata_im,
  input  logic        [47:0] acc_rdata_aa,
  input  logic        [47:0] acc_rdata_bb,
  input  logic        [47:0] acc_rdata_re,
  input  logic        [47:0] acc_rdata_im,
  output logic        [3:0]  saturation_pulse,
  output logic               pass_done,
  output logic               clear_busy,
  output logic               clear_done,
  output logic               active
);

  // sat48(total + increment), clamp flag on top
  function automatic logic [48:0] add_clamp(input logic [47:0] total, input logic signed [34:0] increment);
    logic signed [48:0] sum;
    sum = $signed({total[47], total}) + 49'(increment);
    if (sum[48] == sum[47]) begin
      return {1'b0, sum[47:0]};
    end
    return {1'b1, sum[48], {47{!sum[48]}}};
  endfunction

  logic [7:0]  read_address;
  logic        read_pending;
  logic        clearing;
  logic [7:0]  write_count;
  logic        write_valid;
  logic        write_clear;
  logic        write_last;
  logic [7:0]  write_address;
  logic [48:0] next_aa;
  logic [48:0] next_bb;
  logic [48:0] next_re;
  logic [48:0] next_im;

  assign next_aa = add_clamp(acc_rdata_aa, bin_aa);
  assign next_bb = add_clamp(acc_rdata_bb, bin_bb);
  assign next_re = add_clamp(acc_rdata_re, bin_re);
  assign next_im = add_clamp(acc_rdata_im, bin_im);

  // bin reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
      if (read_request) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  // writes, sums or zeros for a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      write_count <= '0;
      write_valid <= 1'b0;
      write_clear <= 1'b0;
      write_last <= 1'b0;
      write_address <= '0;
      saturation_pulse <= '0;
    end else begin
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing && (write_count == 8'd255)) begin
        clearing <= 1'b0;
      end
      write_valid <= clearing || bin_valid;
      write_clear <= clearing;
      if (clearing || bin_valid) begin
        write_count <= write_count + 8'd1;
        write_address <= write_count;
        write_last <= (write_count == 8'd255);
      end
      saturation_pulse <= bin_valid ? {next_im[48], next_re[48], next_bb[48], next_aa[48]} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      acc_wdata_aa <= '0;
      acc_wdata_bb <= '0;
      acc_wdata_re <= '0;
      acc_wdata_im <= '0;
    end else if (bin_valid) begin
      acc_wdata_aa <= next_aa[47:0];
      acc_wdata_bb <= next_bb[47:0];
      acc_wdata_re <= next_re[47:0];
      acc_wdata_im <= next_im[47:0];
    end
  end

  // memory port, a write never meets a read
  assign acc_en = {4{write_valid || read_request}} | access_en;
  assign acc_we = {4{write_valid}};
  assign acc_addr = write_valid ? write_address : (read_request ? read_address : access_addr);

  assign pass_done = write_valid && !write_clear && write_last;
  assign clear_done = write_valid && write_clear && write_last;
  assign clear_busy = clearing || (write_valid && write_clear);
  assign active = read_request || read_pending || bin_valid || write_valid || clear_start || clearing;

endmodule
