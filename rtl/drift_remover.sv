module drift_remover (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [31:0] phase_in,
  input  logic        [3:0]  phase_shift,
  input  logic        [4:0]  freq_shift,
  output logic               out_valid,
  output logic signed [23:0] fluctuation
);

  logic               error_ready;
  logic               freq_step;
  logic               phase_step;
  logic        [6:0]  sample_count;
  logic               acquiring;
  logic        [4:0]  shift;
  logic               borrow;
  logic signed [31:0] error_whole;
  logic signed [47:0] error;
  logic signed [47:0] phase_estimate;
  logic signed [47:0] freq_estimate;
  logic signed [47:0] addend_a;
  logic signed [47:0] addend_b;
  logic signed [47:0] sum;
  logic               error_fits;

  // step sequence
  // The error has its own subtractor. One adder serves the three state updates,
  // with its operands loaded a cycle ahead, so samples must be at least four
  // cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ready <= 1'b0;
      freq_step <= 1'b0;
      phase_step <= 1'b0;
    end else if (restart) begin
      error_ready <= 1'b0;
      freq_step <= 1'b0;
      phase_step <= 1'b0;
    end else begin
      error_ready <= in_valid;
      freq_step <= error_ready;
      phase_step <= freq_step;
    end
  end

  // acquisition gear for the first 64 samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (restart) begin
      sample_count <= '0;
    end else if (phase_step && acquiring) begin
      sample_count <= sample_count + 7'd1;
    end
  end

  assign acquiring = !sample_count[6];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      shift <= acquiring ? 5'd6 : freq_shift;
    end else if (error_ready) begin
      shift <= acquiring ? 5'd2 : {1'b0, phase_shift};
    end
  end

  // phase error, P * 2^16 - H
  assign borrow = (phase_estimate[15:0] != 16'h0000);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error[47:16] <= phase_in - phase_estimate[47:16] - 32'(borrow);
      error[15:0] <= 16'h0000 - phase_estimate[15:0];
    end
  end

  // update operands
  // H + F, then F + (E >>> k2), then the new H + (E >>> k1).
  always_ff @(posedge clk) begin
    if (in_valid) begin
      addend_a <= phase_estimate;
      addend_b <= freq_estimate;
    end else if (error_ready) begin
      addend_a <= freq_estimate;
      addend_b <= error >>> shift;
    end else if (freq_step) begin
      addend_a <= phase_estimate;
      addend_b <= error >>> shift;
    end
  end

  assign sum = addend_a + addend_b;

  // loop state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_estimate <= '0;
      freq_estimate <= '0;
    end else if (restart) begin
      phase_estimate <= '0;
      freq_estimate <= '0;
    end else if (error_ready || phase_step) begin
      phase_estimate <= sum;
    end else if (freq_step) begin
      freq_estimate <= sum;
    end
  end

  // fluctuation output
  assign error_whole = error[47:16];
  assign error_fits = (error_whole[31:23] == {9{error_whole[23]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      fluctuation <= '0;
    end else if (restart) begin
      out_valid <= 1'b0;
      fluctuation <= '0;
    end else begin
      out_valid <= error_ready;
      if (error_ready) begin
        if (error_fits) begin
          fluctuation <= error_whole[23:0];
        end else begin
          fluctuation <= error_whole[31] ? 24'sh800000 : 24'sh7fffff;
        end
      end
    end
  end

endmodule
