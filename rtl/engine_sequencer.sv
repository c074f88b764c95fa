module engine_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       arm,
  input  logic       stop,
  input  logic       clear,
  input  logic       switch_pulse,
  input  logic       segment_ready,
  input  logic       mem_request,
  input  logic       seg_write,
  input  logic       access_busy,
  input  logic       window_top_written,
  input  logic       twiddle_top_written,
  input  logic       load_done,
  input  logic       stage_done,
  input  logic       pass_done,
  input  logic       clear_busy,
  input  logic       clear_done,
  output logic       armed,
  output logic       busy,
  output logic       tables_valid,
  output logic       engine_active,
  output logic       pass_start,
  output logic       loading,
  output logic       stage_start,
  output logic [3:0] stage,
  output logic       split_start,
  output logic       clear_start,
  output logic       overrun_pulse,
  output logic       ended_by_switch_pulse,
  output logic       refused_pulse
);

  logic pass_busy;
  logic window_loaded;
  logic twiddle_loaded;
  logic cleared;
  logic segment_wanted;
  logic last_stage;

  // strobes, judged on the state before the cycle
  assign segment_wanted = segment_ready && armed && !stop && !switch_pulse;
  assign pass_start = segment_wanted && !pass_busy;
  assign overrun_pulse = segment_wanted && pass_busy;
  assign clear_start = clear && !armed && !busy;
  assign refused_pulse = (arm && (!tables_valid || clear_busy)) || (clear && !clear_start);
  assign ended_by_switch_pulse = switch_pulse && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (stop || switch_pulse) begin
      armed <= 1'b0;
    end else if (arm && tables_valid && !clear_busy) begin
      armed <= 1'b1;
    end
  end

  // tables loaded and accumulators cleared since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_loaded <= 1'b0;
      twiddle_loaded <= 1'b0;
      cleared <= 1'b0;
    end else begin
      if (window_top_written) begin
        window_loaded <= 1'b1;
      end
      if (twiddle_top_written) begin
        twiddle_loaded <= 1'b1;
      end
      if (clear_done) begin
        cleared <= 1'b1;
      end
    end
  end

  assign tables_valid = window_loaded && twiddle_loaded && cleared;

  // pass phases
  assign last_stage = (stage == 4'd8);
  assign stage_start = load_done || (stage_done && !last_stage);
  assign split_start = stage_done && last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      loading <= 1'b0;
      stage <= '0;
    end else begin
      if (pass_start) begin
        pass_busy <= 1'b1;
        loading <= 1'b1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end
      if (load_done) begin
        loading <= 1'b0;
        stage <= '0;
      end else if (stage_done && !last_stage) begin
        stage <= stage + 4'd1;
      end
    end
  end

  assign busy = pass_busy || clear_busy;

  // engine clock gate
  // the strobes open the gate combinationally because the flops that take
  // them run on the gated clock themselves.
  assign engine_active = pass_busy || clear_busy || access_busy || arm || stop || clear
                         || switch_pulse || segment_ready || mem_request || seg_write;

endmodule
