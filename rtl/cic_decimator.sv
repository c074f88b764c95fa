module cic_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               in_valid,
  input  logic signed [15:0] data_in,
  output logic               out_valid,
  output logic signed [23:0] data_out
);

  logic [3:0]   count_q;
  logic [2:0]   valid_q;
  logic [7:0]   dump_q;
  logic [31:0]  integrator1_q;
  logic [31:0]  integrator2_q;
  logic [31:0]  integrator3_q;
  logic [31:0]  integrator4_q;
  logic [127:0] delay_q;
  logic [31:0]  comb_q;
  logic [31:0]  difference;
  logic         comb_step;
  logic         last_input;

  assign last_input = in_valid && count_q == 4'd15;

  // valid and decimation pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      valid_q <= '0;
      dump_q <= '0;
      out_valid <= 1'b0;
    end else if (restart) begin
      count_q <= '0;
      valid_q <= '0;
      dump_q <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        count_q <= count_q + 4'd1;
      end
      valid_q <= {valid_q[1:0], in_valid};
      dump_q <= {dump_q[6:0], last_input};
      out_valid <= dump_q[7];
    end
  end

  // integrators
  // Integrator k + 1 adds integrator k one cycle after it was updated, so
  // each register holds one adder and the sums equal the sequential ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_q <= '0;
      integrator2_q <= '0;
      integrator3_q <= '0;
      integrator4_q <= '0;
    end else if (restart) begin
      integrator1_q <= '0;
      integrator2_q <= '0;
      integrator3_q <= '0;
      integrator4_q <= '0;
    end else begin
      if (in_valid) begin
        integrator1_q <= integrator1_q + 32'(data_in);
      end
      if (valid_q[0]) begin
        integrator2_q <= integrator2_q + integrator1_q;
      end
      if (valid_q[1]) begin
        integrator3_q <= integrator3_q + integrator2_q;
      end
      if (valid_q[2]) begin
        integrator4_q <= integrator4_q + integrator3_q;
      end
    end
  end

  // combs
  // One subtractor serves the four combs in turn. comb_q first takes
  // integrator 4, then each step replaces it by its difference with the low
  // word of delay_q, which rotates by a word a step.
  assign comb_step = |dump_q[7:4];
  assign difference = comb_q - delay_q[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else if (restart) begin
      delay_q <= '0;
    end else if (comb_step) begin
      delay_q <= {comb_q, delay_q[127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (dump_q[3]) begin
      comb_q <= integrator4_q;
    end else if (comb_step) begin
      comb_q <= difference;
    end
    if (dump_q[7] && !restart) begin
      data_out <= 24'(difference >> 8);
    end
  end

endmodule
