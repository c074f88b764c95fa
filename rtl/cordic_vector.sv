module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [23:0] i_a,
  input  logic signed [23:0] q_a,
  input  logic signed [23:0] i_b,
  input  logic signed [23:0] q_b,
  output logic               valid_a,
  output logic signed [23:0] phase_a,
  output logic               valid_b,
  output logic signed [23:0] phase_b
);

  // round(atan(2^-i) / (2*pi) * 2^24)
  function automatic int atan_step(input int i);
    case (i)
      0: atan_step = 2097152;
      1: atan_step = 1238021;
      2: atan_step = 654136;
      3: atan_step = 332050;
      4: atan_step = 166669;
      5: atan_step = 83416;
      6: atan_step = 41718;
      7: atan_step = 20860;
      8: atan_step = 10430;
      9: atan_step = 5215;
      10: atan_step = 2608;
      11: atan_step = 1304;
      12: atan_step = 652;
      13: atan_step = 326;
      14: atan_step = 163;
      15: atan_step = 81;
      16: atan_step = 41;
      17: atan_step = 20;
      18: atan_step = 10;
      19: atan_step = 5;
      20: atan_step = 3;
      21: atan_step = 1;
      default: atan_step = 0;
    endcase
  endfunction

  // channel b waits one cycle
  logic               b_pending_q;
  logic signed [23:0] b_inphase_q;
  logic signed [23:0] b_quadrature_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_pending_q <= 1'b0;
    end else begin
      b_pending_q <= in_valid && !restart;
    end
  end

  // B always enters the cycle after in_valid, so the hold needs no enable
  always_ff @(posedge clk) begin
    b_inphase_q <= i_b;
    b_quadrature_q <= q_b;
  end

  // pre-rotation into the right half plane
  logic signed [25:0] inphase;
  logic signed [25:0] quadrature;
  logic               entry_valid_q;
  logic               entry_b_q;
  logic signed [25:0] entry_x_q;
  logic signed [25:0] entry_y_q;
  logic signed [23:0] entry_z_q;

  assign inphase = 26'(b_pending_q ? b_inphase_q : i_a);
  assign quadrature = 26'(b_pending_q ? b_quadrature_q : q_a);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= (in_valid || b_pending_q) && !restart;
    end
  end

  always_ff @(posedge clk) begin
    entry_b_q <= b_pending_q;
    if (inphase < 0) begin
      entry_x_q <= -inphase;
      entry_y_q <= -quadrature;
      entry_z_q <= 24'h800000;
    end else begin
      entry_x_q <= inphase;
      entry_y_q <= quadrature;
      entry_z_q <= 24'h000000;
    end
  end

  // rotations 0 to 20
  for (genvar i = 0; i < 21; i++) begin : stage
    localparam logic signed [23:0] STEP = 24'(atan_step(i));

    logic               valid_in;
    logic               b_in;
    logic signed [25:0] x_in;
    logic signed [25:0] y_in;
    logic signed [23:0] z_in;
    logic               positive;
    logic               valid_q;
    logic               b_q;
    logic signed [25:0] x_q;
    logic signed [25:0] y_q;
    logic signed [23:0] z_q;

    if (i == 0) begin : from_entry
      assign valid_in = entry_valid_q;
      assign b_in = entry_b_q;
      assign x_in = entry_x_q;
      assign y_in = entry_y_q;
      assign z_in = entry_z_q;
    end else begin : from_stage
      assign valid_in = stage[i-1].valid_q;
      assign b_in = stage[i-1].b_q;
      assign x_in = stage[i-1].x_q;
      assign y_in = stage[i-1].y_q;
      assign z_in = stage[i-1].z_q;
    end

    assign positive = !y_in[25];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_in && !restart;
      end
    end

    always_ff @(posedge clk) begin
      b_q <= b_in;
      if (positive) begin
        x_q <= x_in + (y_in >>> i);
        y_q <= y_in - (x_in >>> i);
        z_q <= z_in + STEP;
      end else begin
        x_q <= x_in - (y_in >>> i);
        y_q <= y_in + (x_in >>> i);
        z_q <= z_in - STEP;
      end
    end
  end

  // rotation 21 into the phase outputs
  logic               last_positive;
  logic               last_a;
  logic               last_b;
  logic signed [23:0] last_z;

  assign last_positive = !stage[20].y_q[25];
  assign last_a = stage[20].valid_q && !stage[20].b_q && !restart;
  assign last_b = stage[20].valid_q && stage[20].b_q && !restart;
  assign last_z = last_positive ? stage[20].z_q + 24'(atan_step(21)) : stage[20].z_q - 24'(atan_step(21));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= last_a;
      valid_b <= last_b;
    end
  end

  always_ff @(posedge clk) begin
    if (last_a) begin
      phase_a <= last_z;
    end
    if (last_b) begin
      phase_b <= last_z;
    end
  end

endmodule
