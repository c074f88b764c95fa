module phase_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [31:0] unwrapped,
  output logic               out_valid,
  output logic signed [31:0] phase_out
);

  logic        [1:0]  position;
  logic               difference_valid;
  logic               difference_last;
  logic               sum_done;
  logic signed [31:0] first;
  logic signed [31:0] difference;
  logic signed [33:0] sum;
  logic signed [33:0] addend_a;
  logic signed [33:0] addend_b;
  logic               carry;
  logic signed [33:0] result;

  // group position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
      sum_done <= 1'b0;
    end else if (restart) begin
      position <= '0;
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
      sum_done <= 1'b0;
    end else begin
      if (in_valid) begin
        position <= position + 2'd1;
      end
      difference_valid <= in_valid && (position != 2'd0);
      difference_last <= in_valid && (position == 2'd3);
      sum_done <= difference_last;
    end
  end

  // shared adder
  // The difference, the running sum and the mean take the adder in turn,
  // so samples must be at least two cycles apart.
  always_comb begin
    addend_a = 34'(sum);
    addend_b = 34'(difference);
    carry = 1'b0;
    if (in_valid && (position != 2'd0)) begin
      addend_a = 34'(unwrapped);
      addend_b = ~(34'(first));
      carry = 1'b1;
    end else if (sum_done) begin
      addend_a = 34'(first);
      addend_b = 34'(sum[33:2]);
    end
    result = addend_a + addend_b + 34'(carry);
  end

  // first sample, differences and their sum
  always_ff @(posedge clk) begin
    if (in_valid && (position == 2'd0)) begin
      first <= unwrapped;
      sum <= '0;
    end else if (in_valid) begin
      difference <= result[31:0];
    end else if (difference_valid) begin
      sum <= result;
    end
  end

  // mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      phase_out <= '0;
    end else if (restart) begin
      out_valid <= 1'b0;
      phase_out <= '0;
    end else begin
      out_valid <= sum_done;
      if (sum_done) begin
        phase_out <= result[31:0];
      end
    end
  end

endmodule
