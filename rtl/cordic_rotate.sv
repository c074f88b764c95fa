module cordic_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [13:0] sample,
  input  logic        [19:0] angle,
  output logic               out_valid,
  output logic signed [15:0] i_out,
  output logic signed [15:0] q_out
);

  // round(atan(2^-i) / (2*pi) * 2^20)
  function automatic int atan_step(input int i);
    case (i)
      0: atan_step = 131072;
      1: atan_step = 77376;
      2: atan_step = 40884;
      3: atan_step = 20753;
      4: atan_step = 10417;
      5: atan_step = 5213;
      6: atan_step = 2607;
      7: atan_step = 1304;
      8: atan_step = 652;
      9: atan_step = 326;
      10: atan_step = 163;
      11: atan_step = 81;
      12: atan_step = 41;
      13: atan_step = 20;
      14: atan_step = 10;
      15: atan_step = 5;
      default: atan_step = 0;
    endcase
  endfunction

  // x and y stay below 54,000 in magnitude, so 17 bits carry the 19-bit
  // arithmetic exactly. z needs one bit less after each rotation, which holds
  // for all 2^18 residues r.
  for (genvar i = 0; i < 15; i++) begin : stage
    localparam int ZW = 19 - i;

    logic                 valid_q;
    logic signed [16:0]   x_q;
    logic signed [16:0]   y_q;
    logic signed [ZW-1:0] z_q;

    if (i == 0) begin : quadrant
      logic signed [16:0] scaled;
      logic signed [16:0] negated;

      // z starts at r, which is never negative, so rotation 0 always turns
      // by -45 degrees and folds into the quadrant step as a sign choice
      assign scaled = 17'(sample) <<< 2;
      assign negated = -scaled;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= in_valid && !restart;
        end
      end

      always_ff @(posedge clk) begin
        x_q <= (angle[19] ^ angle[18]) ? negated : scaled;
        y_q <= angle[19] ? scaled : negated;
        z_q <= ZW'(angle[17:0]) - ZW'(atan_step(0));
      end
    end else begin : rotation
      localparam logic signed [ZW:0] STEP = (ZW + 1)'(atan_step(i));

      logic positive;

      assign positive = !stage[i-1].z_q[ZW];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= stage[i-1].valid_q && !restart;
        end
      end

      always_ff @(posedge clk) begin
        if (positive) begin
          x_q <= stage[i-1].x_q + (stage[i-1].y_q >>> i);
          y_q <= stage[i-1].y_q - (stage[i-1].x_q >>> i);
        end else begin
          x_q <= stage[i-1].x_q - (stage[i-1].y_q >>> i);
          y_q <= stage[i-1].y_q + (stage[i-1].x_q >>> i);
        end
        z_q <= ZW'(positive ? stage[i-1].z_q - STEP : stage[i-1].z_q + STEP);
      end
    end
  end

  // rotation 15 into the outputs
  logic               last_positive;
  logic               last_valid;
  logic signed [16:0] last_x;
  logic signed [16:0] last_y;

  assign last_positive = !stage[14].z_q[4];
  assign last_valid = stage[14].valid_q && !restart;
  assign last_x = last_positive ? stage[14].x_q + (stage[14].y_q >>> 15) : stage[14].x_q - (stage[14].y_q >>> 15);
  assign last_y = last_positive ? stage[14].y_q - (stage[14].x_q >>> 15) : stage[14].y_q + (stage[14].x_q >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid) begin
      i_out <= 16'(last_x >>> 1);
      q_out <= 16'(last_y >>> 1);
    end
  end

endmodule
