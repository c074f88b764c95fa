module butterfly #(
  parameter int TRANSFORM_MULTIPLIERS = 4, parameter int SPEED_GRADE = 115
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
  input  logic        [3:0]  split_select,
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
  localparam int SUM_DELAY = (MULTIPLIERS == 2 || (MULTIPLIERS == 4 && SPEED_GRADE == 125)) ? 4 : 3;

  // clamp to 16 bits of the upper 20 bits of a sum that holds the rounding half, clamp flag on top
  function automatic logic [16:0] clamp_rounded(input logic signed [19:0] value);
    if (value[19:15] == {5{value[15]}}) begin
      return {1'b0, value[15:0]};
    end
    return {1'b1, value[19], {15{!value[19]}}};
  endfunction

  logic        [31:0] u_read;
  logic        [31:0] v_read;
  logic signed [15:0] ur;
  logic signed [15:0] ui;
  logic signed [15:0] vr;
  logic signed [15:0] vi;
  logic        [31:0] twiddle_ahead;
  logic        [31:0] twiddle;
  logic signed [15:0] wr;
  logic signed [15:0] wi;
  logic signed [16:0] dvr;
  logic signed [16:0] dvi;
  logic signed [16:0] total_real;
  logic signed [16:0] total_imag;
  logic signed [16:0] sample_a;
  logic signed [16:0] sample_b;
  logic signed [16:0] window;
  logic        [31:0] sum_line [SUM_DELAY];
  logic signed [17:0] x_next [MULTIPLIERS];
  logic signed [16:0] y_next [MULTIPLIERS];
  logic signed [17:0] x [MULTIPLIERS];
  logic signed [16:0] y [MULTIPLIERS];
  logic signed [34:0] product [MULTIPLIERS];
  logic               negated [MULTIPLIERS];
  logic               split_turn;
  logic               split_next;
  logic        [1:0]  slot_next;
  logic signed [16:0] pair_x0;
  logic signed [16:0] pair_y0;
  logic signed [16:0] pair_x1;
  logic signed [16:0] pair_y1;
  logic               sum_shift;
  logic               n_load;
  logic               n_transform;
  logic               o_load;
  logic               o_transform;
  logic               o_round;
  logic               o_split;
  logic        [1:0]  o_slot;
  logic               p_load;
  logic               p_transform;
  logic               p_round;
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

  // operand words, registered off the memory read registers
  always_ff @(posedge clk) begin
    if (transform_valid) begin
      u_read <= u_word;
      v_read <= v_word;
    end else if (load_valid) begin
      u_read <= segment_word;
      v_read[15:0] <= window_word;
    end
  end

  assign ur = u_read[31:16];
  assign ui = u_read[15:0];
  assign vr = v_read[31:16];
  assign vi = v_read[15:0];
  assign dvr = ur - vr;
  assign dvi = ui - vi;
  assign sample_a = 17'(ur);
  assign sample_b = 17'(ui);
  assign window = $signed({1'b0, v_read[15:0]});

  // twiddle, read a cycle ahead and delayed to meet the registered words
  always_ff @(posedge clk) begin
    twiddle_ahead <= twiddle_word;
    twiddle <= twiddle_ahead;
  end

  assign wr = twiddle[31:16];
  assign wi = twiddle[15:0];

  // upper output, (u + v + 1) >>> 1 per part, delayed to meet the lower one
  assign total_real = ur + vr + 17'sd1;
  assign total_imag = ui + vi + 17'sd1;

  assign sum_shift = n_transform || o_transform || p_transform || q_transform;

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
  assign split_turn = o_split && (o_slot != LAST_SLOT);
  assign split_next = split_valid || split_turn;
  assign slot_next = split_valid ? 2'd0 : o_slot + 2'd1;

  // stage tags
  // o_round and p_round mark transform products, which carry the rounding half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_load <= 1'b0;
      n_transform <= 1'b0;
      o_load <= 1'b0;
      o_transform <= 1'b0;
      o_round <= 1'b0;
      o_split <= 1'b0;
      o_slot <= '0;
      p_load <= 1'b0;
      p_transform <= 1'b0;
      p_round <= 1'b0;
      p_split <= 1'b0;
      p_slot <= '0;
      q_load <= 1'b0;
      q_transform <= 1'b0;
      q_split <= 1'b0;
      q_slot <= '0;
    end else begin
      n_load <= load_valid;
      n_transform <= transform_valid;
      o_load <= n_load;
      o_transform <= n_transform;
      o_round <= n_transform || ((MULTIPLIERS == 2) && o_transform);
      o_split <= split_next;
      o_slot <= split_next ? slot_next : o_slot;
      p_load <= o_load;
      p_transform <= o_transform;
      p_round <= o_round;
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
  // The transform operands are the default, so the registers load in every cycle
  // and need no hold. The other sources never meet in one cycle, so their cases
  // are unique and the selects stay parallel instead of forming a priority chain.
  generate
    if (MULTIPLIERS == 4 && SPEED_GRADE != 125) begin : g_operands_four
      always_comb begin
        x_next[0] = 18'(dvr);
        y_next[0] = 17'(wr);
        x_next[1] = 18'(dvi);
        y_next[1] = 17'(wi);
        x_next[2] = 18'(dvr);
        y_next[2] = 17'(wi);
        x_next[3] = 18'(dvi);
        y_next[3] = 17'(wr);
        unique case (1'b1)
          n_load: begin
            x_next[0] = 18'(sample_a);
            y_next[0] = window;
            x_next[1] = 18'(sample_b);
            y_next[1] = window;
          end
          split_turn: begin
            // second slot of a bin: y turns to the cross terms, x stays
            for (int m = 0; m < 4; m++) begin
              x_next[m] = x[m];
            end
            y_next[0] = y[2];
            y_next[1] = y[3];
            y_next[2] = y[1];
            y_next[3] = y[0];
          end
          default: begin
          end
        endcase

        // first slot of a bin, each multiplier on its own copy of split_valid
        // split_valid never meets n_load or split_turn, so the copies can take the last mux stage.
        if (split_select[0]) begin
          x_next[0] = 18'(split_ar);
          y_next[0] = split_ar;
        end
        if (split_select[1]) begin
          x_next[1] = 18'(split_ai);
          y_next[1] = split_ai;
        end
        if (split_select[2]) begin
          x_next[2] = 18'(split_br);
          y_next[2] = split_br;
        end
        if (split_select[3]) begin
          x_next[3] = 18'(split_bi);
          y_next[3] = split_bi;
        end
      end
    end else if (MULTIPLIERS == 3) begin : g_operands_three
      always_comb begin
        // k1, k3 and k2 in that order, so that the subtracted product is always the second
        // dvr + dvi needs 18 bits, so the first multiplier is one bit wider in this build
        x_next[0] = 18'(dvr) + 18'(dvi);
        y_next[0] = 17'(wr);
        x_next[1] = 18'(dvi);
        y_next[1] = 17'(wr) + 17'(wi);
        x_next[2] = 18'(dvr);
        y_next[2] = 17'(wi) - 17'(wr);
        unique case (1'b1)
          n_load: begin
            x_next[0] = 18'(sample_a);
            y_next[0] = window;
            x_next[1] = 18'(sample_b);
            y_next[1] = window;
          end
          split_next: begin
            x_next[0] = 18'(pair_x0);
            y_next[0] = pair_y0;
            x_next[1] = 18'(pair_x1);
            y_next[1] = pair_y1;
          end
          default: begin
          end
        endcase
      end
    end else if (SPEED_GRADE != 125) begin : g_operands_two
      always_comb begin
        x_next[0] = 18'(dvr);
        y_next[0] = 17'(wr);
        x_next[1] = 18'(dvi);
        y_next[1] = 17'(wi);
        unique case (1'b1)
          n_load: begin
            x_next[0] = 18'(sample_a);
            y_next[0] = window;
            x_next[1] = 18'(sample_b);
            y_next[1] = window;
          end
          o_transform: begin
            // second half of a butterfly: the words are still held, y swaps
            y_next[0] = y[1];
            y_next[1] = y[0];
          end
          split_next: begin
            x_next[0] = 18'(pair_x0);
            y_next[0] = pair_y0;
            x_next[1] = 18'(pair_x1);
            y_next[1] = pair_y1;
          end
          default: begin
          end
        endcase
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      x[m] <= x_next[m];
      y[m] <= y_next[m];
    end
  end

  // multipliers
  // A product is split into six partial products (x in 9 bits, y in 6) for one
  // register stage and summed in the next. The sum takes the rounding half of a
  // transform product, and a product that is subtracted later is stored inverted
  // with its carry-in beside it, so that the stage after is a plain addition.
  generate
    for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
      localparam int X_BITS = (MULTIPLIERS == 3 && m == 0) ? 18 : 17;

      logic signed [9:0]         x_low;
      logic signed [X_BITS-10:0] x_high;
      logic signed [6:0]         y_low;
      logic signed [6:0]         y_middle;
      logic signed [4:0]         y_high;
      logic signed [16:0]        part [6];
      logic signed [X_BITS+16:0] half;
      logic signed [X_BITS+16:0] whole;
      logic                      rounding;
      logic                      negate;

      assign x_low = $signed({1'b0, x[m][8:0]});
      assign x_high = x[m][X_BITS-1:9];
      assign y_low = $signed({1'b0, y[m][5:0]});
      assign y_middle = $signed({1'b0, y[m][11:6]});
      assign y_high = y[m][16:12];

      always_ff @(posedge clk) begin
        part[0] <= x_low * y_low;
        part[1] <= x_low * y_middle;
        part[2] <= x_low * y_high;
        part[3] <= x_high * y_low;
        part[4] <= x_high * y_middle;
        part[5] <= x_high * y_high;
      end

      assign rounding = p_round && (m == 0 || (MULTIPLIERS == 4 && m == 2));
      assign half = rounding ? (X_BITS+17)'(32768) : '0;

      if (m == 1) begin : g_negate_lower
        assign negate = p_transform || (p_split && (p_slot == 2'd3) && (MULTIPLIERS != 4));
      end else if (m == 3) begin : g_negate_cross
        assign negate = p_split && (p_slot == 2'd1);
      end else begin : g_negate_none
        assign negate = 1'b0;
      end

      assign whole = (X_BITS+17)'(part[0]) + ((X_BITS+17)'(part[1]) <<< 6) + ((X_BITS+17)'(part[2]) <<< 12)
                     + ((X_BITS+17)'(part[3]) <<< 9) + ((X_BITS+17)'(part[4]) <<< 15)
                     + ((X_BITS+17)'(part[5]) <<< 21) + half;

      always_ff @(posedge clk) begin
        product[m] <= 35'($signed(whole ^ {(X_BITS+17){negate}}));
        negated[m] <= negate;
      end
    end
  endgenerate

  // product sums
  generate
    if (MULTIPLIERS == 4 && SPEED_GRADE != 125) begin : g_sums_four
      assign first = 36'(product[0]) + 36'(product[1]) + 36'(negated[1]);
      assign second = 36'(product[2]) + 36'(product[3]) + 36'(negated[3]);
    end else if (MULTIPLIERS == 3) begin : g_sums_three
      assign first = 36'(product[0]) + 36'(product[1]) + 36'(negated[1]);
      assign second = 36'(product[0]) + 36'(product[2]);
    end else if (SPEED_GRADE != 125) begin : g_sums_two
      assign first = 36'(product[0]) + 36'(product[1]) + 36'(negated[1]);
      assign second = '0;
    end
  endgenerate

  assign first_clamped = clamp_rounded(first[35:16]);

  // lower output
  generate
    if (MULTIPLIERS == 2 && SPEED_GRADE != 125) begin : g_lower_two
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
    end else if (MULTIPLIERS == 3 || SPEED_GRADE != 125) begin : g_lower_one
      logic [16:0] second_clamped;

      assign second_clamped = clamp_rounded(second[35:16]);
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

  // 125 MHz grade, operand differences
  // Each nibble of u and v is compared beside u_read and v_read, and the registered
  // results give the borrow into every nibble of dv = u - v in the cycle after. The words
  // reach these registers through the read_swap mux, whose select is late, so the compare
  // is kept to one nibble.
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  generate
    if (SPEED_GRADE == 125 && MULTIPLIERS != 3) begin : g_difference_graded
      logic [3:0] below_real;
      logic [3:0] equal_real;
      logic [3:0] below_imag;
      logic [3:0] equal_imag;
      logic [3:0] borrow_real;
      logic [3:0] borrow_imag;

      always_ff @(posedge clk) begin
        if (transform_valid) begin
          for (int k = 0; k < 4; k++) begin
            below_real[k] <= u_word[16 + 4 * k +: 4] < v_word[16 + 4 * k +: 4];
            equal_real[k] <= u_word[16 + 4 * k +: 4] == v_word[16 + 4 * k +: 4];
            below_imag[k] <= u_word[4 * k +: 4] < v_word[4 * k +: 4];
            equal_imag[k] <= u_word[4 * k +: 4] == v_word[4 * k +: 4];
          end
        end
      end

      // borrow into each nibble
      always_comb begin
        borrow_real[0] = 1'b0;
        borrow_imag[0] = 1'b0;
        for (int k = 0; k < 3; k++) begin
          borrow_real[k + 1] = below_real[k] || (equal_real[k] && borrow_real[k]);
          borrow_imag[k + 1] = below_imag[k] || (equal_imag[k] && borrow_imag[k]);
        end
      end

      for (genvar k = 0; k < 3; k++) begin : g_nibble
        assign difference_real[4 * k +: 4] = ur[4 * k +: 4] - vr[4 * k +: 4] - 4'(borrow_real[k]);
        assign difference_imag[4 * k +: 4] = ui[4 * k +: 4] - vi[4 * k +: 4] - 4'(borrow_imag[k]);
      end

      assign difference_real[16:12] = {ur[15], ur[15:12]} - {vr[15], vr[15:12]} - 5'(borrow_real[3]);
      assign difference_imag[16:12] = {ui[15], ui[15:12]} - {vi[15], vi[15:12]} - 5'(borrow_imag[3]);
    end
  endgenerate

  // 125 MHz grade, operand registers
  // The split slot selects are registered here, one copy per operand group, each fed by its
  // own split_select copy one cycle ahead of split_valid. keep holds the copies apart.
  generate
    if (SPEED_GRADE == 125 && MULTIPLIERS == 4) begin : g_operands_four_graded
      for (genvar m = 0; m < 4; m++) begin : g_select_copy
        logic [1:0] select;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            select <= '0;
          end else begin
            select <= {select[0] && !split_select[m], split_select[m]};
          end
        end
      end

      always_comb begin
        x_next[0] = 18'(difference_real);
        y_next[0] = 17'(wr);
        x_next[1] = 18'(difference_imag);
        y_next[1] = 17'(wi);
        x_next[2] = 18'(difference_real);
        y_next[2] = 17'(wi);
        x_next[3] = 18'(difference_imag);
        y_next[3] = 17'(wr);
        if (n_load) begin
          x_next[0] = 18'(sample_a);
          y_next[0] = window;
          x_next[1] = 18'(sample_b);
          y_next[1] = window;
        end

        // second slot of a bin: x stays, y turns to the cross terms
        if (g_select_copy[0].select[1]) begin
          x_next[0] = x[0];
          y_next[0] = y[2];
        end
        if (g_select_copy[1].select[1]) begin
          x_next[1] = x[1];
          y_next[1] = y[3];
        end
        if (g_select_copy[2].select[1]) begin
          x_next[2] = x[2];
          y_next[2] = y[1];
        end
        if (g_select_copy[3].select[1]) begin
          x_next[3] = x[3];
          y_next[3] = y[0];
        end

        // first slot of a bin, squares
        if (g_select_copy[0].select[0]) begin
          x_next[0] = 18'(split_ar);
          y_next[0] = split_ar;
        end
        if (g_select_copy[1].select[0]) begin
          x_next[1] = 18'(split_ai);
          y_next[1] = split_ai;
        end
        if (g_select_copy[2].select[0]) begin
          x_next[2] = 18'(split_br);
          y_next[2] = split_br;
        end
        if (g_select_copy[3].select[0]) begin
          x_next[3] = 18'(split_bi);
          y_next[3] = split_bi;
        end
      end
    end else if (SPEED_GRADE == 125 && MULTIPLIERS == 2) begin : g_operands_two_graded
      logic [3:0][3:0][16:0] slot_operand;

      // operand of each group (y1, x1, y0, x0 from the left) in each of the four slots of a bin
      assign slot_operand[0] = {split_ai, split_ar, split_br, split_ar};
      assign slot_operand[1] = {split_br, split_br, split_br, split_ar};
      assign slot_operand[2] = {split_ar, split_ai, split_bi, split_ai};
      assign slot_operand[3] = {split_bi, split_bi, split_bi, split_ai};

      for (genvar g = 0; g < 4; g++) begin : g_select_copy
        logic [3:0]         select;
        logic signed [16:0] operand;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            select <= '0;
          end else begin
            select <= {select[2:0] & {3{!split_select[g]}}, split_select[g]};
          end
        end

        always_comb begin
          operand = '0;
          for (int s = 0; s < 4; s++) begin
            operand = operand | (slot_operand[g][s] & {17{select[s]}});
          end
        end
      end

      always_comb begin
        x_next[0] = 18'(difference_real);
        y_next[0] = 17'(wr);
        x_next[1] = 18'(difference_imag);
        y_next[1] = 17'(wi);
        unique case (1'b1)
          n_load: begin
            x_next[0] = 18'(sample_a);
            y_next[0] = window;
            x_next[1] = 18'(sample_b);
            y_next[1] = window;
          end
          o_transform: begin
            y_next[0] = y[1];
            y_next[1] = y[0];
          end
          default: begin
          end
        endcase

        // split slots, each group on its own select copy
        if (|g_select_copy[0].select) begin
          x_next[0] = 18'(g_select_copy[0].operand);
        end
        if (|g_select_copy[1].select) begin
          y_next[0] = g_select_copy[1].operand;
        end
        if (|g_select_copy[2].select) begin
          x_next[1] = 18'(g_select_copy[2].operand);
        end
        if (|g_select_copy[3].select) begin
          y_next[1] = g_select_copy[3].operand;
        end
      end
    end
  endgenerate

  // 125 MHz grade, product sums
  // The low 16 bits of each pair of products are added in the product cycle, from the low bits that the
  // product adders settle first, and registered with their carry. The sum in the cycle after is then the
  // upper 20 bits alone, both for the clamp and for the split's bin registers.
  generate
    if (SPEED_GRADE == 125 && MULTIPLIERS != 3) begin : g_sums_graded
      for (genvar p = 0; p < MULTIPLIERS / 2; p++) begin : g_pair
        logic        negate_next;
        logic        negate_held;
        logic [16:0] low_sum;
        logic [16:0] low_held;
        logic        split_carry;
        logic [19:0] upper;
        logic [19:0] split_upper;

        // negate of the second product, decoded a cycle ahead, as in g_multiplier
        if (p == 0) begin : g_negate_lower
          assign negate_next = o_transform || (o_split && (o_slot == 2'd3) && (MULTIPLIERS != 4));
        end else begin : g_negate_cross
          assign negate_next = o_split && (o_slot == 2'd1);
        end

        always_ff @(posedge clk) begin
          negate_held <= negate_next;
        end

        assign low_sum = {1'b0, g_multiplier[2 * p].whole[15:0]}
                         + {1'b0, g_multiplier[2 * p + 1].whole[15:0] ^ {16{negate_held}}}
                         + 17'(negate_held);

        // The split's sum takes its carry from a register of its own, so that synthesis keeps a second upper
        // adder for the bins instead of loading the clamp's adder with the long wire to the split. Both
        // registers carry keep, because synthesis merges registers with equal inputs.
        (* keep *)
        always_ff @(posedge clk) begin
          low_held <= low_sum;
        end

        (* keep *)
        always_ff @(posedge clk) begin
          split_carry <= low_sum[16];
        end

        assign upper = {product[2 * p][34], product[2 * p][34:16]} + {product[2 * p + 1][34], product[2 * p + 1][34:16]}
                       + 20'(low_held[16]);
        assign split_upper = {product[2 * p][34], product[2 * p][34:16]}
                             + {product[2 * p + 1][34], product[2 * p + 1][34:16]} + 20'(split_carry);
      end

      assign first = {g_pair[0].split_upper, g_pair[0].low_held[15:0]};

      if (MULTIPLIERS == 4) begin : g_second_pair
        assign second = {g_pair[1].split_upper, g_pair[1].low_held[15:0]};
      end else begin : g_second_unused
        assign second = '0;
      end
    end
  endgenerate

  // 125 MHz grade, round and clamp
  // Two multipliers: the real part is held unclamped and clamped in the cycle after, beside the
  // imaginary part. Four multipliers: both sums are registered before the clamp, which spends the
  // cycle that this build has in hand below the write-back bound.
  generate
    if (SPEED_GRADE == 125 && MULTIPLIERS == 2) begin : g_lower_two_graded
      logic        q_second;
      logic [19:0] real_held;
      logic [16:0] real_clamped;
      logic [16:0] imag_clamped;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          q_second <= 1'b0;
        end else begin
          q_second <= q_transform;
        end
      end

      always_ff @(posedge clk) begin
        if (q_transform) begin
          real_held <= g_sums_graded.g_pair[0].upper;
        end
      end

      assign real_clamped = clamp_rounded(real_held);
      assign imag_clamped = clamp_rounded(g_sums_graded.g_pair[0].upper);
      assign transform_done = q_second;
      assign difference_result = {real_clamped[15:0], imag_clamped[15:0]};
      assign clamp = real_clamped[16] || imag_clamped[16];
    end else if (SPEED_GRADE == 125 && MULTIPLIERS == 4) begin : g_lower_four_graded
      logic        r_transform;
      logic [19:0] first_held;
      logic [19:0] second_held;
      logic [16:0] first_late;
      logic [16:0] second_late;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          r_transform <= 1'b0;
        end else begin
          r_transform <= q_transform;
        end
      end

      always_ff @(posedge clk) begin
        if (q_transform) begin
          first_held <= g_sums_graded.g_pair[0].upper;
          second_held <= g_sums_graded.g_pair[1].upper;
        end
      end

      assign first_late = clamp_rounded(first_held);
      assign second_late = clamp_rounded(second_held);
      assign transform_done = r_transform;
      assign difference_result = {first_late[15:0], second_late[15:0]};
      assign clamp = first_late[16] || second_late[16];
    end
  endgenerate

endmodule
