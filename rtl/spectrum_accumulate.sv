module spectrum_accumulate #(parameter int SUM_STAGES = 0) (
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

  if (SUM_STAGES == 0) assign next_aa = add_clamp(acc_rdata_aa, bin_aa);
  if (SUM_STAGES == 0) assign next_bb = add_clamp(acc_rdata_bb, bin_bb);
  if (SUM_STAGES == 0) assign next_re = add_clamp(acc_rdata_re, bin_re);
  if (SUM_STAGES == 0) assign next_im = add_clamp(acc_rdata_im, bin_im);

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
  if (SUM_STAGES == 0)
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
  if (SUM_STAGES == 0)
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
  if (SUM_STAGES == 0) assign active = read_request || read_pending || bin_valid || write_valid || clear_start || clearing;

  // read-to-write distance of the grade
  // Two added stages keep every write off the read slots at two and at four cycles a bin, where one stage would put
  // the write on the next bin's read. The released processes above stay in place behind their own conditions, so
  // that the 115 MHz netlist does not change, and the grade repeats them on the delayed sums.
  generate
    if (SUM_STAGES > 2) begin : g_stages_unsupported
      $error("spectrum_accumulate takes SUM_STAGES 0, 1 or 2");
    end else if (SUM_STAGES > 0) begin : g_sum_pipeline
      logic        [SUM_STAGES:0] stage_valid;
      logic        [47:0]         total [4];
      logic signed [34:0]         increment [4];
      logic        [24:0]         low_sum [4];
      logic        [23:0]         high_total [4];
      logic        [10:0]         high_increment [4];
      logic        [3:0][48:0]    sum_next;
      logic        [3:0][48:0]    sum;
      logic                       sum_valid;

      assign total[0] = acc_rdata_aa;
      assign total[1] = acc_rdata_bb;
      assign total[2] = acc_rdata_re;
      assign total[3] = acc_rdata_im;
      assign increment[0] = bin_aa;
      assign increment[1] = bin_bb;
      assign increment[2] = bin_re;
      assign increment[3] = bin_im;

      assign stage_valid[0] = bin_valid;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[SUM_STAGES:1] <= '0;
        end else begin
          stage_valid[SUM_STAGES:1] <= stage_valid[SUM_STAGES-1:0];
        end
      end

      assign sum_valid = stage_valid[SUM_STAGES];

      // low half with its carry
      // The stages load in every cycle, because the next stage takes each sum one cycle later. Only stage_valid marks
      // the cycles that hold a bin.
      always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
          low_sum[m] <= {1'b0, total[m][23:0]} + {1'b0, increment[m][23:0]};
          high_total[m] <= total[m][47:24];
          high_increment[m] <= increment[m][34:24];
        end
      end

      // high half, sign-extended to 49 bits
      for (genvar m = 0; m < 4; m++) begin : g_high
        assign sum_next[m][23:0] = low_sum[m][23:0];
        assign sum_next[m][48:24] = $signed({high_total[m][23], high_total[m]}) + 25'($signed(high_increment[m]))
                                    + 25'(low_sum[m][24]);
      end

      if (SUM_STAGES == 2) begin : g_high_register
        always_ff @(posedge clk) begin
          sum <= sum_next;
        end
      end else begin : g_high_direct
        assign sum = sum_next;
      end

      // clamp, flag on top as in add_clamp
      function automatic logic [48:0] clamp(input logic [48:0] value);
        if (value[48] == value[47]) begin
          return {1'b0, value[47:0]};
        end
        return {1'b1, value[48], {47{!value[48]}}};
      endfunction

      assign next_aa = clamp(sum[0]);
      assign next_bb = clamp(sum[1]);
      assign next_re = clamp(sum[2]);
      assign next_im = clamp(sum[3]);

      // writes, as above with the delayed sums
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
          write_valid <= clearing || sum_valid;
          write_clear <= clearing;
          if (clearing || sum_valid) begin
            write_count <= write_count + 8'd1;
            write_address <= write_count;
            write_last <= (write_count == 8'd255);
          end
          saturation_pulse <= sum_valid ? {next_im[48], next_re[48], next_bb[48], next_aa[48]} : 4'd0;
        end
      end

      always_ff @(posedge clk) begin
        if (clearing) begin
          acc_wdata_aa <= '0;
          acc_wdata_bb <= '0;
          acc_wdata_re <= '0;
          acc_wdata_im <= '0;
        end else if (sum_valid) begin
          acc_wdata_aa <= next_aa[47:0];
          acc_wdata_bb <= next_bb[47:0];
          acc_wdata_re <= next_re[47:0];
          acc_wdata_im <= next_im[47:0];
        end
      end

      // the gate stays open while a sum is in the stages
      assign active = read_request || read_pending || (|stage_valid) || write_valid || clear_start || clearing;
    end
  endgenerate

endmodule
