module butterfly #(
  parameter int TRANSFORM_MULTIPLIERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load_valid,
  input  logic        [31:0] segment_word,
  input  logic        [15:0] window_word,
  input  logic               transform_valid,
  input  logic        [31:0] u_word,
  input  logic        [31:0] v_word,
  input  logic        [31:0] twiddle_word,
  input  logic               split_valid,
  input  logic signed [16:0] split_ar,
  input  logic signed [16:0] split_ai,
  input  logic signed [16:0] split_br,
  input  logic signed [16:0] split_bi,
  output logic               result_valid,
  output logic        [31:0] load_result,
  output logic        [31:0] sum_result,
  output logic        [31:0] difference_result,
  output logic               split_result_valid,
  output logic        [1:0]  split_slot,
  output logic signed [34:0] split_first,
  output logic signed [34:0] split_second,
  output logic               saturation_pulse
);

  localparam int MULTIPLIERS = TRANSFORM_MULTIPLIERS;
  localparam logic [1:0] LAST_SLOT = (MULTIPLIERS == 4) ? 2'd1 : 2'd3;
  localparam int SUM_DELAY = (MULTIPLIERS == 2) ? 4 : 3;

  // rounding shift by 16 and clamp to 16 bits, clamp flag on top
  function automatic logic [16:0] round_clamp(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    rounded = (value + 36'sd32768) >>> 16;
    if (rounded[35:15] == {21{rounded[15]}}) begin
      return {1'b0, rounded[15:0]};
    end
    return {1'b1, rounded[35], {15{!rounded[35]}}};
  endfunction

  logic signed [15:0] ur;
  logic signed [15:0] ui;
  logic signed [15:0] vr;
  logic signed [15:0] vi;
  logic signed [15:0] wr;
  logic signed [15:0] wi;
  logic signed [16:0] dvr;
  logic signed [16:0] dvi;
  logic signed [16:0] total_real;
  logic signed [16:0] total_imag;
  logic signed [16:0] sample_a;
  logic signed [16:0] sample_b;
  logic signed [16:0] window;
  logic        [31:0] twiddle;
  logic        [31:0] sum_line [SUM_DELAY];
  logic signed [17:0] x [MULTIPLIERS];
  logic signed [16:0] y [MULTIPLIERS];
  logic signed [34:0] product [MULTIPLIERS];
  logic               split_next;
  logic        [1:0]  slot_next;
  logic signed [16:0] pair_x0;
  logic signed [16:0] pair_y0;
  logic signed [16:0] pair_x1;
  logic signed [16:0] pair_y1;
  logic               sum_shift;
  logic               o_busy;
  logic               o_load;
  logic               o_transform;
  logic               o_split;
  logic        [1:0]  o_slot;
  logic               p_busy;
  logic               p_load;
  logic               p_transform;
  logic               p_split;
  logic        [1:0]  p_slot;
  logic               q_load;
  logic               q_transform;
  logic               q_split;
  logic        [1:0]  q_slot;
  logic signed [35:0] first;
  logic signed [35:0] second;
  logic        [16:0] first_clamped;
  logic               transform_done;
  logic               clamp;

  // operands
  assign ur = u_word[31:16];
  assign ui = u_word[15:0];
  assign vr = v_word[31:16];
  assign vi = v_word[15:0];
  assign dvr = ur - vr;
  assign dvi = ui - vi;
  assign sample_a = 17'($signed(segment_word[31:16]));
  assign sample_b = 17'($signed(segment_word[15:0]));
  assign window = $signed({1'b0, window_word});

  // twiddle register, aligns the early twiddle read with the operands
  always_ff @(posedge clk) begin
    twiddle <= twiddle_word;
  end

  assign wr = twiddle[31:16];
  assign wi = twiddle[15:0];

  // upper output, (u + v + 1) >>> 1 per part, delayed to meet the lower one
  assign total_real = ur + vr + 17'sd1;
  assign total_imag = ui + vi + 17'sd1;

  assign sum_shift = transform_valid || o_transform || p_transform || q_transform;

  always_ff @(posedge clk) begin
    if (sum_shift) begin
      sum_line[0] <= {total_real[16:1], total_imag[16:1]};
      for (int d = 1; d < SUM_DELAY; d++) begin
        sum_line[d] <= sum_line[d - 1];
      end
    end
  end

  assign sum_result = sum_line[SUM_DELAY - 1];

  // split slot sequence
  assign split_next = split_valid || (o_split && (o_slot != LAST_SLOT));
  assign slot_next = split_valid ? 2'd0 : o_slot + 2'd1;

  // stage tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_busy <= 1'b0;
      o_load <= 1'b0;
      o_transform <= 1'b0;
      o_split <= 1'b0;
      o_slot <= '0;
      p_busy <= 1'b0;
      p_load <= 1'b0;
      p_transform <= 1'b0;
      p_split <= 1'b0;
      p_slot <= '0;
      q_load <= 1'b0;
      q_transform <= 1'b0;
      q_split <= 1'b0;
      q_slot <= '0;
    end else begin
      o_busy <= load_valid || transform_valid || split_next || ((MULTIPLIERS == 2) && o_transform);
      o_load <= load_valid;
      o_transform <= transform_valid;
      o_split <= split_next;
      o_slot <= split_next ? slot_next : o_slot;
      p_busy <= o_busy;
      p_load <= o_load;
      p_transform <= o_transform;
      p_split <= o_split;
      p_slot <= o_slot;
      q_load <= p_load;
      q_transform <= p_transform;
      q_split <= p_split;
      q_slot <= p_slot;
    end
  end

  // split operands for one slot on two multipliers
  always_comb begin
    case (slot_next)
      2'd0: begin
        pair_x0 = split_ar;
        pair_y0 = split_ar;
        pair_x1 = split_ai;
        pair_y1 = split_ai;
      end
      2'd1: begin
        pair_x0 = split_br;
        pair_y0 = split_br;
        pair_x1 = split_bi;
        pair_y1 = split_bi;
      end
      2'd2: begin
        pair_x0 = split_ar;
        pair_y0 = split_br;
        pair_x1 = split_ai;
        pair_y1 = split_bi;
      end
      default: begin
        pair_x0 = split_ai;
        pair_y0 = split_br;
        pair_x1 = split_ar;
        pair_y1 = split_bi;
      end
    endcase
  end

  // operand registers by multiplier count
  generate
    if (MULTIPLIERS == 4) begin : g_operands_four
      always_ff @(posedge clk) begin
        if (load_valid) begin
          x[0] <= 18'(sample_a);
          y[0] <= window;
          x[1] <= 18'(sample_b);
          y[1] <= window;
        end else if (transform_valid) begin
          x[0] <= 18'(dvr);
          y[0] <= 17'(wr);
          x[1] <= 18'(dvi);
          y[1] <= 17'(wi);
          x[2] <= 18'(dvr);
          y[2] <= 17'(wi);
          x[3] <= 18'(dvi);
          y[3] <= 17'(wr);
        end else if (split_valid) begin
          x[0] <= 18'(split_ar);
          y[0] <= split_ar;
          x[1] <= 18'(split_ai);
          y[1] <= split_ai;
          x[2] <= 18'(split_br);
          y[2] <= split_br;
          x[3] <= 18'(split_bi);
          y[3] <= split_bi;
        end else if (split_next) begin
          // second slot of a bin: y turns to the cross terms, x stays
          y[0] <= y[2];
          y[1] <= y[3];
          y[2] <= y[1];
          y[3] <= y[0];
        end
      end
    end else if (MULTIPLIERS == 3) begin : g_operands_three
      always_ff @(posedge clk) begin
        if (load_valid) begin
          x[0] <= 18'(sample_a);
          y[0] <= window;
          x[1] <= 18'(sample_b);
          y[1] <= window;
        end else if (transform_valid) begin
          // dvr + dvi needs 18 bits, so the first multiplier is one bit wider in this build
          x[0] <= 18'(dvr) + 18'(dvi);
          y[0] <= 17'(wr);
          x[1] <= 18'(dvr);
          y[1] <= 17'(wi) - 17'(wr);
          x[2] <= 18'(dvi);
          y[2] <= 17'(wr) + 17'(wi);
        end else if (split_next) begin
          x[0] <= 18'(pair_x0);
          y[0] <= pair_y0;
          x[1] <= 18'(pair_x1);
          y[1] <= pair_y1;
        end
      end
    end else begin : g_operands_two
      always_ff @(posedge clk) begin
        if (load_valid) begin
          x[0] <= 18'(sample_a);
          y[0] <= window;
          x[1] <= 18'(sample_b);
          y[1] <= window;
        end else if (transform_valid) begin
          x[0] <= 18'(dvr);
          y[0] <= 17'(wr);
          x[1] <= 18'(dvi);
          y[1] <= 17'(wi);
        end else if (o_transform) begin
          y[0] <= y[1];
          y[1] <= y[0];
        end else if (split_next) begin
          x[0] <= 18'(pair_x0);
          y[0] <= pair_y0;
          x[1] <= 18'(pair_x1);
          y[1] <= pair_y1;
        end
      end
    end
  endgenerate

  // multipliers
  // each product is formed as two 17 x 9 partial products on the halves of y and
  // their sum, one register stage each, because a whole 17 x 17 product leaves too
  // little margin in one cycle at the slow corner.
  generate
    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
      localparam int X_BITS = (MULTIPLIERS == 3 && m == 0) ? 18 : 17;

      logic signed [X_BITS+8:0]  high;
      logic signed [X_BITS+8:0]  low;
      logic signed [X_BITS+16:0] whole;

      always_ff @(posedge clk) begin
        if (o_busy) begin
          high <= $signed(x[m][X_BITS-1:0]) * $signed(y[m][16:8]);
          low <= $signed(x[m][X_BITS-1:0]) * $signed({1'b0, y[m][7:0]});
        end
        if (p_busy) begin
          whole <= ((X_BITS+17)'(high) <<< 8) + (X_BITS+17)'(low);
        end
      end

      assign product[m] = 35'(whole);
    end
  endgenerate

  // product sums
  generate
    if (MULTIPLIERS == 4) begin : g_sums_four
      logic negate_first;
      logic negate_second;

      assign negate_first = q_transform;
      assign negate_second = q_split && q_slot[0];
      assign first = 36'(product[0]) + (36'(product[1]) ^ {36{negate_first}}) + 36'(negate_first);
      assign second = 36'(product[2]) + (36'(product[3]) ^ {36{negate_second}}) + 36'(negate_second);
    end else if (MULTIPLIERS == 3) begin : g_sums_three
      logic               negate_first;
      logic signed [34:0] subtrahend;

      assign negate_first = q_transform || (q_split && (q_slot == 2'd3));
      assign subtrahend = q_transform ? product[2] : product[1];
      assign first = 36'(product[0]) + (36'(subtrahend) ^ {36{negate_first}}) + 36'(negate_first);
      assign second = 36'(product[0]) + 36'(product[1]);
    end else begin : g_sums_two
      logic negate_first;

      assign negate_first = q_transform || (q_split && (q_slot == 2'd3));
      assign first = 36'(product[0]) + (36'(product[1]) ^ {36{negate_first}}) + 36'(negate_first);
      assign second = '0;
    end
  endgenerate

  assign first_clamped = round_clamp(first);

  // lower output
  generate
    if (MULTIPLIERS == 2) begin : g_lower_two
      logic        q_second;
      logic [16:0] real_held;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          q_second <= 1'b0;
        end else begin
          q_second <= q_transform;
        end
      end

      always_ff @(posedge clk) begin
        if (q_transform) begin
          real_held <= first_clamped;
        end
      end

      assign transform_done = q_second;
      assign difference_result = {real_held[15:0], first_clamped[15:0]};
      assign clamp = real_held[16] || first_clamped[16];
    end else begin : g_lower_one
      logic [16:0] second_clamped;

      assign second_clamped = round_clamp(second);
      assign transform_done = q_transform;
      assign difference_result = {first_clamped[15:0], second_clamped[15:0]};
      assign clamp = first_clamped[16] || second_clamped[16];
    end
  endgenerate

  assign result_valid = q_load || transform_done;
  assign load_result = {product[0][31:16], product[1][31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_pulse <= 1'b0;
    end else begin
      saturation_pulse <= transform_done && clamp;
    end
  end

  assign split_result_valid = q_split;
  assign split_slot = q_slot;
  assign split_first = 35'(first);
  assign split_second = 35'(second);

endmodule
