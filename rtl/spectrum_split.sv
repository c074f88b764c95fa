module spectrum_split #(
  parameter int TRANSFORM_MULTIPLIERS = 4, parameter int SPEED_GRADE = 115
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               z_valid,
  input  logic               y_valid,
  input  logic        [31:0] read_word,
  output logic               split_valid,
  output logic        [3:0]  split_select,
  output logic signed [16:0] split_ar,
  output logic signed [16:0] split_ai,
  output logic signed [16:0] split_br,
  output logic signed [16:0] split_bi,
  input  logic               product_valid,
  input  logic        [1:0]  product_slot,
  input  logic signed [34:0] product_first,
  input  logic signed [34:0] product_second,
  output logic               read_request,
  output logic               bin_valid,
  output logic signed [34:0] bin_aa,
  output logic signed [34:0] bin_bb,
  output logic signed [34:0] bin_re,
  output logic signed [34:0] bin_im
);
  logic               y_held;
  logic        [31:0] z_word;
  logic signed [15:0] zr;
  logic signed [15:0] zi;
  logic signed [15:0] yr;
  logic signed [15:0] yi;
  logic        [31:0] y_word;
  // A and B of bin k from Z[k] and Z[512 - k], both doubled
  always_ff @(posedge clk) begin
    if (z_valid) begin
      z_word <= read_word;
    end
  end

  assign zr = z_word[31:16];
  assign zi = z_word[15:0];
  assign yr = (SPEED_GRADE == 125) ? y_word[31:16] : read_word[31:16];
  assign yi = (SPEED_GRADE == 125) ? y_word[15:0] : read_word[15:0];

  always_ff @(posedge clk) begin
    if ((SPEED_GRADE == 125) ? y_held : y_valid) begin
      split_ar <= zr + yr;
      split_ai <= zi - yi;
      split_br <= zi + yi;
      split_bi <= yr - zr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= (SPEED_GRADE == 125) ? y_held : y_valid;
    end
  end

  // split select copies, one for each multiplier's operand registers
  // Each copy drives 35 operand selects instead of 140 from one register, so placement can put it beside its
  // loads. The keep stops synthesis from merging the equal registers again.
  for (genvar m = 0; m < 4; m++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        split_select[m] <= 1'b0;
      end else begin
        split_select[m] <= y_valid;
      end
    end
  end

  // bin products, with the accumulator read two cycles ahead of them
  generate
    if (TRANSFORM_MULTIPLIERS == 4) begin : g_bin_two_slots
      assign read_request = product_valid && (product_slot == 2'd0);

      always_ff @(posedge clk) begin
        if (product_valid && (product_slot == 2'd0)) begin
          bin_aa <= product_first;
          bin_bb <= product_second;
        end
        if (product_valid && (product_slot == 2'd1)) begin
          bin_re <= product_first;
          bin_im <= product_second;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_valid <= 1'b0;
        end else begin
          bin_valid <= product_valid && (product_slot == 2'd1);
        end
      end
    end else begin : g_bin_four_slots
      assign read_request = product_valid && (product_slot == 2'd2);

      always_ff @(posedge clk) begin
        if (product_valid) begin
          case (product_slot)
            2'd0: bin_aa <= product_first;
            2'd1: bin_bb <= product_first;
            2'd2: bin_re <= product_first;
            default: bin_im <= product_first;
          endcase
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_valid <= 1'b0;
        end else begin
          bin_valid <= product_valid && (product_slot == 2'd3);
        end
      end
    end
  endgenerate

  // 125 MHz grade: Y is registered before the sums
  // The bank select reaches only registers then, and split_select leads split_valid by a
  // cycle so that the butterfly can register its operand selects. y_held carries keep so
  // that synthesis does not merge it into one of the select copies, which share its input.
  generate
    if (SPEED_GRADE == 125) begin : g_y_register
      always_ff @(posedge clk) begin
        if (y_valid) begin
          y_word <= read_word;
        end
      end

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          y_held <= 1'b0;
        end else begin
          y_held <= y_valid;
        end
      end
    end
  endgenerate

endmodule
