module align_loop #(parameter int SPEED_GRADE = 115, parameter bit MULTIPLY_PIPELINE = SPEED_GRADE >= 125) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [23:0] a_in,
  input  logic signed [23:0] b_in,
  input  logic        [5:0]  mu_shift,
  input  logic        [5:0]  gain_shift,
  input  logic        [4:0]  enter_shift,
  input  logic        [4:0]  exit_shift,
  input  logic        [7:0]  hold_count,
  input  logic        [15:0] init_mu,
  input  logic        [15:0] init_gain,
  output logic               out_valid,
  output logic               converged,
  output logic signed [31:0] residual,
  output logic signed [23:0] a_out,
  output logic signed [25:0] b_aligned,
  output logic        [15:0] mu,
  output logic        [15:0] gain
);

  // sequence steps from the cycle after in_valid, four to a pass, or six if pipelined
  localparam int STEP_BITS = MULTIPLY_PIPELINE ? 6 : 5;
  localparam logic [STEP_BITS-1:0] SUM_LEAD = STEP_BITS'(MULTIPLY_PIPELINE ? 2 : 1);
  localparam logic [STEP_BITS-1:0] SHIFT_LEAD = SUM_LEAD + 5'd1;
  localparam logic [STEP_BITS-1:0] OPERAND_LAG = STEP_BITS'(MULTIPLY_PIPELINE ? 1 : 0), DELTA_LAG = OPERAND_LAG;
  localparam logic [STEP_BITS-1:0] STEP_ENTER = 0;
  localparam logic [STEP_BITS-1:0] STEP_EXIT = 1;
  localparam logic [STEP_BITS-1:0] STEP_LEVEL_A = 2;
  localparam logic [STEP_BITS-1:0] STEP_V3 = STEP_BITS'(MULTIPLY_PIPELINE ? 4 : 1);
  localparam logic [STEP_BITS-1:0] STEP_V2 = STEP_BITS'(MULTIPLY_PIPELINE ? 10 : 5);
  localparam logic [STEP_BITS-1:0] STEP_V1 = STEP_BITS'(MULTIPLY_PIPELINE ? 16 : 9);
  localparam logic [STEP_BITS-1:0] STEP_S1 = STEP_BITS'(MULTIPLY_PIPELINE ? 22 : 13);
  localparam logic [STEP_BITS-1:0] STEP_Y = STEP_BITS'(MULTIPLY_PIPELINE ? 28 : 17), LOAD_Y = STEP_Y + OPERAND_LAG;
  localparam logic [STEP_BITS-1:0] STEP_R = STEP_BITS'(MULTIPLY_PIPELINE ? 34 : 21), LOAD_R = STEP_R + OPERAND_LAG;
  localparam logic [STEP_BITS-1:0] STEP_MAGNITUDE_R = STEP_BITS'(MULTIPLY_PIPELINE ? 36 : 22);
  localparam logic [STEP_BITS-1:0] STEP_LEVEL_R = STEP_BITS'(MULTIPLY_PIPELINE ? 38 : 24);
  localparam logic [STEP_BITS-1:0] STEP_MU_DELTA = STEP_BITS'(MULTIPLY_PIPELINE ? 40 : 26), LOAD_MU_DELTA = STEP_MU_DELTA + DELTA_LAG;
  localparam logic [STEP_BITS-1:0] STEP_MU_NEXT = STEP_BITS'(MULTIPLY_PIPELINE ? 42 : 27);
  localparam logic [STEP_BITS-1:0] STEP_GAIN_DELTA = STEP_BITS'(MULTIPLY_PIPELINE ? 44 : 30), LOAD_GAIN_DELTA = STEP_GAIN_DELTA + DELTA_LAG;
  localparam logic [STEP_BITS-1:0] STEP_COMMIT = STEP_BITS'(MULTIPLY_PIPELINE ? 46 : 31);

  // clamp of an accumulator sum to 0 .. 2^32 - 1
  function automatic logic [31:0] clamp_unsigned(input logic signed [33:0] value);
    if (value[33]) begin
      return 32'h0000_0000;
    end
    if (value[32]) begin
      return 32'hffff_ffff;
    end
    return value[31:0];
  endfunction

  logic        [1:0]  fill;
  logic               running;
  logic        [STEP_BITS-1:0] step;

  logic signed [23:0] b0;
  logic signed [23:0] b1;
  logic signed [24:0] d0;
  logic signed [24:0] d1;
  logic signed [24:0] d2;
  logic signed [23:0] a0;
  logic signed [23:0] a1;
  logic signed [23:0] a2;

  logic signed [28:0] operand_base;
  logic               operand_scaled;
  logic               operand_residual;

  logic signed [28:0] scaled;
  logic signed [25:0] yb_next;
  logic signed [28:0] operand_addend;
  logic               multiply_load;
  logic signed [28:0] multiply_x;
  logic signed [8:0]  multiply_y;
  logic signed [37:0] product;
  logic signed [51:0] product_sum;
  logic               sum_load;
  logic               sum_shift;

  logic signed [26:0] y;
  logic signed [25:0] yb;
  logic signed [26:0] r;

  logic        [5:0]  update_shift;
  logic               update_gain;
  logic signed [51:0] update_shifted;
  logic signed [32:0] update_delta;
  logic signed [32:0] delta;
  logic        [31:0] clamp_base;
  logic signed [33:0] clamp_sum;
  logic signed [33:0] mu_next;
  logic signed [33:0] mu_sum;
  logic signed [33:0] gain_sum;
  logic        [31:0] mu_acc;
  logic        [31:0] gain_acc;

  logic        [4:0]  compare_shift;
  logic               residual_level;
  logic signed [26:0] level_input;
  logic        [25:0] magnitude;
  logic        [25:0] level;
  logic signed [22:0] level_step;
  logic        [25:0] pr;
  logic        [23:0] pa;
  logic        [39:0] pr_shifted;
  logic               pr_within;
  logic               good;
  logic               bad;
  logic        [7:0]  good_run;
  logic        [7:0]  good_run_next;

  // delay lines
  // B is kept as its two newest samples and the differences d0 = b1 - b0,
  // d1 = b2 - b1 and d2 = b3 - b2, which shorten the Farrow sums. d1 is the
  // slope t.
  always_ff @(posedge clk) if (!MULTIPLY_PIPELINE) begin
    if (in_valid) begin
      b0 <= b_in;
      b1 <= b0;
      d0 <= 25'(b0) - 25'(b_in);
      d1 <= d0;
      d2 <= d1;
      a0 <= a_in;
      a1 <= a0;
      a2 <= a1;
    end
  end

  // fill count and step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      running <= 1'b0;
      step <= '0;
    end else if (restart) begin
      fill <= '0;
      running <= 1'b0;
      step <= '0;
    end else if (in_valid) begin
      if (fill != 2'd3) begin
        fill <= fill + 2'd1;
      end
      running <= (fill == 2'd3);
      step <= '0;
    end else if (running) begin
      running <= (step != STEP_COMMIT);
      step <= step + 5'd1;
    end
  end

  // multiplier operands, base and addend chosen a step ahead
  // v1 and v2 can need 28 bits for full-scale input and are wrapped to 27.
  always_ff @(posedge clk) if (!MULTIPLY_PIPELINE) begin
    if (running) begin
      case (step)
        STEP_V3 - 5'd1: begin
          operand_base <= 29'(27'(28'(d0) - 28'sd2 * 28'(d1) + 28'(d2)));
        end
        STEP_V2 - 5'd1: begin
          operand_base <= 29'(27'(28'sd3 * 28'(d1) - 28'sd3 * 28'(d0)));
        end
        STEP_V1 - 5'd1: begin
          operand_base <= 29'(27'(28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2)));
        end
        STEP_S1 - 5'd1: begin
          operand_base <= '0;
        end
        STEP_Y - 5'd1: begin
          operand_base <= 29'(b1);
        end
        STEP_R - 5'd1: begin
          operand_base <= 29'(a2);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_scaled <= 1'b0;
      operand_residual <= 1'b0;
    end else begin
      case (step)
        STEP_V2 - 5'd1, STEP_V2, STEP_V1 - 5'd1, STEP_V1, STEP_S1 - 5'd1, STEP_S1, STEP_Y - 5'd1, STEP_Y: begin
          operand_scaled <= MULTIPLY_PIPELINE ? 1'b0 : running;
        end
        default: begin
          operand_scaled <= 1'b0;
        end
      endcase
      operand_residual <= MULTIPLY_PIPELINE ? 1'b0 : running && (step == STEP_R - 5'd1);
    end
  end

  // yb is wrapped to the 26 bits of b_aligned before the residual is formed.
  assign scaled = product_sum[44:16];
  assign yb_next = product_sum[39:14];
  assign operand_addend = operand_scaled ? scaled : operand_residual ? ~(29'(yb_next)) : '0;
  assign multiply_x = operand_base + operand_addend + 29'(operand_residual);

  // The multiplicand is loaded up to the residual step and then stays r for the
  // slices of t and y.
  assign multiply_load = running && (step <= STEP_R);

  always_comb begin
    case (step)
      STEP_V3, STEP_V2, STEP_V1: begin
        multiply_y = {1'b0, mu_acc[31:24]};
      end
      STEP_V3 + 5'd1, STEP_V2 + 5'd1, STEP_V1 + 5'd1: begin
        multiply_y = {1'b0, mu_acc[23:16]};
      end
      STEP_S1: begin
        multiply_y = 9'sh02a;
      end
      STEP_S1 + 5'd1: begin
        multiply_y = 9'sh0ab;
      end
      STEP_Y: begin
        multiply_y = {1'b0, gain_acc[31:24]};
      end
      STEP_Y + 5'd1: begin
        multiply_y = {1'b0, gain_acc[23:16]};
      end
      STEP_R: begin
        multiply_y = 9'(d1[24:16]);
      end
      STEP_R + 5'd1: begin
        multiply_y = {1'b0, d1[15:8]};
      end
      STEP_R + 5'd2: begin
        multiply_y = {1'b0, d1[7:0]};
      end
      STEP_R + 5'd3: begin
        multiply_y = 9'($signed(y[26:24]));
      end
      STEP_R + 5'd4: begin
        multiply_y = {1'b0, y[23:16]};
      end
      STEP_R + 5'd5: begin
        multiply_y = {1'b0, y[15:8]};
      end
      STEP_R + 5'd6: begin
        multiply_y = {1'b0, y[7:0]};
      end
      default: begin
        multiply_y = '0;
      end
    endcase
  end
  align_multiplier #(.PIPELINED (MULTIPLY_PIPELINE))
                   u_multiplier (
    .clk     (clk),
    .load_x  (multiply_load),
    .x       (multiply_x),
    .y       (multiply_y),
    .product (product)
  );

  // slice products, load and shift set a step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      sum_shift <= 1'b0;
    end else begin
      sum_load <= 1'b0;
      sum_shift <= 1'b0;
      case (step)
        STEP_V3 + SUM_LEAD, STEP_V2 + SUM_LEAD, STEP_V1 + SUM_LEAD, STEP_S1 + SUM_LEAD, STEP_Y + SUM_LEAD,
        STEP_MU_DELTA - 5'd4, STEP_MU_DELTA - 5'd1: begin
          sum_load <= running;
        end
        STEP_V3 + SHIFT_LEAD, STEP_V2 + SHIFT_LEAD, STEP_V1 + SHIFT_LEAD, STEP_S1 + SHIFT_LEAD, STEP_Y + SHIFT_LEAD,
        STEP_MU_DELTA - 5'd3, STEP_MU_DELTA - 5'd2, STEP_MU_DELTA, STEP_MU_DELTA + 5'd1, STEP_MU_DELTA + 5'd2: begin
          sum_shift <= running;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      product_sum <= 52'(product);
    end else if (sum_shift) begin
      product_sum <= (product_sum <<< 8) + 52'(product);
    end
  end

  // interpolated b and residual
  always_ff @(posedge clk) begin
    if (running && step == LOAD_Y) begin
      y <= 27'(multiply_x);
    end
    if (running && step == LOAD_R) begin
      r <= 27'(multiply_x);
      yb <= yb_next;
    end
  end

  // update and statistics selects, set a step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_level <= 1'b0;
      update_gain <= 1'b0;
    end else if (in_valid) begin
      residual_level <= 1'b0;
      update_gain <= 1'b0;
    end else if (running) begin
      if (step == STEP_R) begin
        residual_level <= 1'b1;
      end
      if (step == STEP_MU_NEXT) begin
        update_gain <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      compare_shift <= enter_shift;
    end else if (running && step == STEP_ENTER) begin
      compare_shift <= exit_shift;
    end
    if (running && step == STEP_MU_DELTA - 5'd1) begin
      update_shift <= mu_shift;
    end else if (running && step == STEP_GAIN_DELTA - 5'd1) begin
      update_shift <= gain_shift;
    end
  end

  // Clamping the shifted product to 33 bits keeps the accumulator clamp
  // exact, since any larger step drives the sum past 0 or 2^32 - 1 anyway.
  if (!MULTIPLY_PIPELINE)
  assign update_shifted = product_sum >>> update_shift;

  always_comb begin
    if (update_shifted[51:32] == {20{update_shifted[32]}}) begin
      update_delta = update_shifted[32:0];
    end else if (update_shifted[51]) begin
      update_delta = {1'b1, 32'h0000_0000};
    end else begin
      update_delta = {1'b0, 32'hffff_ffff};
    end
  end

  always_ff @(posedge clk) begin
    if (running && (step == LOAD_MU_DELTA || step == LOAD_GAIN_DELTA)) begin
      delta <= update_delta;
    end
  end

  // accumulator sums, mu first, gain at the commit
  // MU and G are kept as unclamped 34-bit sums and clamped where they are read.
  if (!MULTIPLY_PIPELINE)
  assign clamp_base = update_gain ? gain_acc : mu_acc;
  assign clamp_sum = 34'(clamp_base) + 34'(delta);

  always_ff @(posedge clk) begin
    if (running && step == STEP_MU_NEXT) begin
      mu_next <= clamp_sum;
    end
  end

  assign mu_acc = clamp_unsigned(mu_sum);
  assign gain_acc = clamp_unsigned(gain_sum);

  // convergence statistics
  // The levels never exceed the largest |r| and |a2|, so pr and pa are kept
  // at 26 and 24 bits rather than 32.
  assign pr_shifted = {14'h0000, pr} << compare_shift;
  assign pr_within = (pr_shifted <= {16'h0000, pa});
  assign level_input = residual_level ? r : 27'(a2);

  always_ff @(posedge clk) begin
    if (running && step == STEP_ENTER) begin
      good <= pr_within;
    end
    if (running && step == STEP_EXIT) begin
      bad <= !pr_within;
    end
    if (running && (step == STEP_ENTER || step == STEP_MAGNITUDE_R)) begin
      magnitude <= level_input[26] ? 26'(-level_input) : 26'(level_input);
      level <= residual_level ? pr : 26'(pa);
    end
    if (running && (step == STEP_LEVEL_A - 5'd1 || step == STEP_LEVEL_R - 5'd1)) begin
      level_step <= 23'(($signed({1'b0, magnitude}) - $signed({1'b0, level})) >>> 4);
    end
  end

  assign good_run_next = !good ? 8'd0 : (good_run == 8'hff) ? good_run : good_run + 8'd1;

  // loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr <= '0;
      pa <= '0;
      mu_sum <= '0;
      gain_sum <= '0;
      good_run <= '0;
      converged <= 1'b0;
    end else if (restart) begin
      pr <= '0;
      pa <= '0;
      mu_sum <= {2'b00, init_mu, 16'h0000};
      gain_sum <= {2'b00, init_gain, 16'h0000};
      good_run <= '0;
      converged <= 1'b0;
    end else if (running) begin
      if (step == STEP_LEVEL_A) begin
        pa <= pa + 24'(level_step);
      end
      if (step == STEP_LEVEL_R) begin
        pr <= pr + 26'(level_step);
      end
      if (step == STEP_COMMIT) begin
        mu_sum <= mu_next;
        gain_sum <= clamp_sum;
        good_run <= good_run_next;
        converged <= !bad && (converged || (good && good_run_next >= hold_count));
      end
    end
  end

  assign mu = mu_acc[31:16];
  assign gain = gain_acc[31:16];

  // sample outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      residual <= '0;
      a_out <= '0;
      b_aligned <= '0;
    end else if (restart) begin
      out_valid <= 1'b0;
      residual <= '0;
      a_out <= '0;
      b_aligned <= '0;
    end else begin
      out_valid <= running && step == STEP_COMMIT;
      if (running && step == STEP_COMMIT) begin
        residual <= 32'(r);
        a_out <= a2;
        b_aligned <= yb;
      end
    end
  end

  // pipelined operand
  // operand_base is written here in place of the unpipelined block, which the
  // parameter turns off. The unpipelined selects stay at zero, so multiply_x is
  // operand_base and holds over the slices of a pass.
  if (MULTIPLY_PIPELINE) begin : g_operand
    logic signed [28:0] base;
    logic               addend_scaled;
    logic               addend_residual;
    logic               operand_load;
    logic signed [28:0] addend;
    logic        [13:0] low_sum;
    logic        [15:0] base_high;
    logic        [15:0] addend_high;
    logic signed [26:0] v1;
    logic signed [26:0] v2;
    logic signed [26:0] v3;

    // farrow sums, a step before the first base
    always_ff @(posedge clk) begin
      if (running && step == STEP_V3 - 6'd3) begin
        v3 <= 27'(28'(d0) - 28'sd2 * 28'(d1) + 28'(d2));
        v2 <= 27'(28'sd3 * 28'(d1) - 28'sd3 * 28'(d0));
        v1 <= 27'(28'sd2 * 28'(d0) + 28'sd5 * 28'(d1) - 28'(d2));
      end
    end

    // base two steps ahead, selects one step ahead of the sum
    always_ff @(posedge clk) begin
      if (running) begin
        case (step)
          STEP_V3 - 6'd2: begin
            base <= 29'(v3);
          end
          STEP_V2 - 6'd2: begin
            base <= 29'(v2);
          end
          STEP_V1 - 6'd2: begin
            base <= 29'(v1);
          end
          STEP_S1 - 6'd2: begin
            base <= '0;
          end
          STEP_Y - 6'd2: begin
            base <= 29'(b1);
          end
          STEP_R - 6'd2: begin
            base <= 29'(a2);
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        addend_scaled <= 1'b0;
        addend_residual <= 1'b0;
        operand_load <= 1'b0;
      end else begin
        addend_scaled <= 1'b0;
        addend_residual <= 1'b0;
        operand_load <= 1'b0;
        case (step)
          STEP_V2 - 6'd2, STEP_V1 - 6'd2, STEP_S1 - 6'd2, STEP_Y - 6'd2: begin
            addend_scaled <= running;
          end
          STEP_R - 6'd2: begin
            addend_residual <= running;
          end
          STEP_V3 - 6'd1, STEP_V2 - 6'd1, STEP_V1 - 6'd1, STEP_S1 - 6'd1, STEP_Y - 6'd1, STEP_R - 6'd1: begin
            operand_load <= running;
          end
          default: begin
          end
        endcase
      end
    end

    // low half with the carry in, then the high half
    assign addend = addend_scaled ? scaled : addend_residual ? ~(29'(yb_next)) : '0;

    always_ff @(posedge clk) begin
      low_sum <= 14'(base[12:0]) + 14'(addend[12:0]) + 14'(addend_residual);
      base_high <= base[28:13];
      addend_high <= addend[28:13];
    end

    always_ff @(posedge clk) begin
      if (operand_load) begin
        operand_base <= {base_high + addend_high + 16'(low_sum[13]), low_sum[12:0]};
      end
    end
  end

  // registered differences
  // The differences are taken in the cycle after in_valid, from b0 and b1, so
  // that b_in, which arrives from the drift remover, only meets a 13-bit sum.
  if (MULTIPLY_PIPELINE) begin : g_delay
    logic        [13:0] difference_low;
    logic               difference_load;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        b0 <= b_in;
        b1 <= b0;
        difference_low <= 14'(b0[12:0]) - 14'(b_in[12:0]);
        a0 <= a_in;
        a1 <= a0;
        a2 <= a1;
      end
      if (difference_load) begin
        d0 <= {12'({b1[23], b1[23:13]}) - 12'({b0[23], b0[23:13]}) - 12'(difference_low[13]), difference_low[12:0]};
        d1 <= d0;
        d2 <= d1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_load <= 1'b0;
      end else begin
        difference_load <= in_valid;
      end
    end
  end

  // registered update
  // The shifted product and the clamped accumulator are registered at the
  // product's last step, so delta follows a step later than at 115 MHz.
  if (MULTIPLY_PIPELINE) begin : g_update
    logic signed [51:0] shifted;
    logic        [31:0] base;

    always_ff @(posedge clk) begin
      if (running && (step == STEP_MU_DELTA || step == STEP_GAIN_DELTA)) begin
        shifted <= product_sum >>> update_shift;
        base <= update_gain ? gain_acc : mu_acc;
      end
    end

    assign update_shifted = shifted;
    assign clamp_base = base;
  end

endmodule
