module canakkale_pns #(
  parameter int TRANSFORM_MULTIPLIERS = 2, parameter int SPEED_GRADE = `ifdef CANAKKALE_PNS_125 125 `else 115 `endif
) (
  // west edge
  input  logic [13:0] adc_a_data,
  input  logic        adc_a_ovr,
  input  logic [13:0] adc_b_data,
  input  logic        adc_b_ovr,
  output logic        adc_clock_select,

  // east edge
  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_clock_select,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        presetn,

  // south edge
  input  logic        clk_syn,
  input  logic        clk_ref,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic         clk_core;
  logic         clk_apb;
  logic         clk_syn_dft;
  logic         clk_ref_dft;
  logic         clk_front_a;
  logic         clk_front_b;
  logic         clk_phase;
  logic         clk_engine;
  logic         clk_accumulate;
  logic         syn_enable;
  logic         rst_syn_n;
  logic         rst_ref_n;
  logic         rst_core_n;
  logic         rst_core_apb_n;
  logic         rst_apb_n;

  // core control
  logic         source_select;
  logic         path_enable;
  logic         engine_enable;
  logic         accumulate_enable;
  logic         path_clocked;
  logic         restart;
  logic         restart_front_a;
  logic         restart_front_b;
  logic         restart_phase;
  logic         restart_align;
  logic         restart_writer;
  logic         hold;
  logic         residual_hold;
  logic         core_held;
  logic         arm;
  logic         stop;
  logic         clear;
  logic         switch_pulse;
  logic [31:0]  nco_word_a;
  logic [31:0]  nco_word_b;
  logic [3:0]   phase_shift;
  logic [4:0]   freq_shift;
  logic [5:0]   mu_shift;
  logic [5:0]   gain_shift;
  logic [4:0]   enter_shift;
  logic [4:0]   exit_shift;
  logic [7:0]   hold_count;
  logic [15:0]  init_mu;
  logic [15:0]  init_gain;
  logic [4:0]   segment_shift;
  logic [6:0]   core_status;
  logic [10:0]  core_flags;
  logic [95:0]  core_snapshot;

  // crossings
  logic         bundle_idle;
  logic         bundle_load;
  logic [219:0] bundle_load_data;
  logic         bundle_capture;
  logic [219:0] bundle_data;
  logic         access_idle;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;
  logic         access_busy;
  logic         access_start;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_cancel;
  logic         access_pending;
  logic [95:0]  apb_snapshot;

  // front ends
  logic         sample_valid_a;
  logic [13:0]  sample_a;
  logic         ovr_pulse_a;
  logic [19:0]  angle_a;
  logic         mix_valid_a;
  logic [15:0]  mix_i_a;
  logic [15:0]  mix_q_a;
  logic         cic_valid_a;
  logic [23:0]  cic_i_a;
  logic [23:0]  cic_q_a;
  logic         sample_valid_b;
  logic [13:0]  sample_b;
  logic         ovr_pulse_b;
  logic [19:0]  angle_b;
  logic         mix_valid_b;
  logic [15:0]  mix_i_b;
  logic [15:0]  mix_q_b;
  logic [23:0]  cic_i_b;
  logic [23:0]  cic_q_b;

  // phase path
  logic         phase_valid_a;
  logic [23:0]  phase_a;
  logic         phase_valid_b;
  logic [23:0]  phase_b;
  logic         unwrap_valid_a;
  logic [31:0]  unwrapped_a;
  logic         unwrap_valid_b;
  logic [31:0]  unwrapped_b;
  logic         decimated_valid_a;
  logic [31:0]  decimated_a;
  logic         decimated_valid_b;
  logic [31:0]  decimated_b;
  logic [23:0]  fluctuation_a;
  logic         fluctuation_valid_b;
  logic [23:0]  fluctuation_b;
  logic         align_valid;
  logic         converged;
  logic [31:0]  residual;
  logic [23:0]  align_a;
  logic [25:0]  align_b;
  logic [15:0]  align_mu;
  logic [15:0]  align_gain;
  logic         residual_valid;
  logic         seg_write;
  logic [8:0]   seg_write_addr;
  logic [31:0]  seg_write_data;
  logic         segment_ready;
  logic [8:0]   segment_base;
  logic         segment_saturation_pulse;

  // spectrum engine
  logic         mem_request;
  logic         mem_write;
  logic [11:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_done;
  logic         mem_error;
  logic [31:0]  mem_rdata;
  logic         armed;
  logic         busy;
  logic         tables_valid;
  logic         engine_active;
  logic         accumulate_active;
  logic         count_pulse;
  logic         butterfly_saturation_pulse;
  logic [3:0]   acc_saturation_pulse;
  logic         overrun_pulse;
  logic         ended_by_switch_pulse;
  logic         refused_pulse;
  logic         seg_en;
  logic         seg_we;
  logic [8:0]   seg_addr;
  logic [31:0]  seg_wdata;
  logic [31:0]  seg_rdata;
  logic         bank0_rd_en;
  logic [7:0]   bank0_rd_addr;
  logic [31:0]  bank0_rd_data;
  logic         bank0_wr_en;
  logic [7:0]   bank0_wr_addr;
  logic [31:0]  bank0_wr_data;
  logic         bank1_rd_en;
  logic [7:0]   bank1_rd_addr;
  logic [31:0]  bank1_rd_data;
  logic         bank1_wr_en;
  logic [7:0]   bank1_wr_addr;
  logic [31:0]  bank1_wr_data;
  logic         twiddle_en;
  logic         twiddle_we;
  logic [7:0]   twiddle_addr;
  logic [31:0]  twiddle_wdata;
  logic [31:0]  twiddle_rdata;
  logic         window_en;
  logic         window_we;
  logic [7:0]   window_addr;
  logic [15:0]  window_wdata;
  logic [15:0]  window_rdata;
  logic [3:0]   acc_en;
  logic [3:0]   acc_we;
  logic [7:0]   acc_addr;
  logic [47:0]  acc_wdata_aa;
  logic [47:0]  acc_wdata_bb;
  logic [47:0]  acc_wdata_re;
  logic [47:0]  acc_wdata_im;
  logic [47:0]  acc_rdata_aa;
  logic [47:0]  acc_rdata_bb;
  logic [47:0]  acc_rdata_re;
  logic [47:0]  acc_rdata_im;

  clock_control u_clock_control (
    .clk_syn           (clk_syn),
    .clk_ref           (clk_ref),
    .pclk              (pclk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .source_select     (source_select),
    .core_held         (core_held),
    .rst_syn_n         (rst_syn_n),
    .rst_ref_n         (rst_ref_n),
    .path_enable       (path_enable),
    .engine_enable     (engine_enable),
    .accumulate_enable (accumulate_enable),
    .clk_core          (clk_core),
    .clk_apb           (clk_apb),
    .clk_syn_dft       (clk_syn_dft),
    .clk_ref_dft       (clk_ref_dft),
    .clk_front_a       (clk_front_a),
    .clk_front_b       (clk_front_b),
    .clk_phase         (clk_phase),
    .clk_engine        (clk_engine),
    .clk_accumulate    (clk_accumulate),
    .syn_enable        (syn_enable)
  );

  reset_control u_reset_control (
    .rst_n          (rst_n),
    .presetn        (presetn),
    .clk_syn        (clk_syn_dft),
    .clk_ref        (clk_ref_dft),
    .clk_core       (clk_core),
    .clk_apb        (clk_apb),
    .test_mode      (test_mode),
    .rst_syn_n      (rst_syn_n),
    .rst_ref_n      (rst_ref_n),
    .rst_core_n     (rst_core_n),
    .rst_core_apb_n (rst_core_apb_n),
    .rst_apb_n      (rst_apb_n)
  );

  // register file and crossings
  apb_regfile u_apb_regfile (
    .clk            (clk_apb),
    .rst_n          (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .source_select  (source_select),
    .bundle_idle    (bundle_idle),
    .bundle_load    (bundle_load),
    .bundle_data    (bundle_load_data),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .access_busy    (access_busy),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_cancel  (access_cancel),
    .core_status    (core_status),
    .core_flags     (core_flags),
    .snapshot       (apb_snapshot)
  );

  cdc_bundle #(
    .BITS (220)
  ) u_cdc_bundle (
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .load           (bundle_load),
    .load_data      (bundle_load_data),
    .idle           (bundle_idle),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .capture        (bundle_capture),
    .data           (bundle_data)
  );

  cdc_access u_cdc_access (
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .rst_core_apb_n (rst_core_apb_n),
    .start          (access_start),
    .write          (access_write),
    .addr           (access_addr),
    .wdata          (access_wdata),
    .cancel         (access_cancel),
    .idle           (access_idle),
    .done           (access_done),
    .error          (access_error),
    .rdata          (access_rdata),
    .timed_out      (access_busy),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .mem_request    (mem_request),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_done       (mem_done),
    .mem_error      (mem_error),
    .mem_rdata      (mem_rdata),
    .pending        (access_pending)
  );

  cdc_snapshot #(
    .BITS (96)
  ) u_cdc_snapshot (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .core_data  (core_snapshot),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .apb_data   (apb_snapshot)
  );

  core_control u_core_control (
    .clk                        (clk_core),
    .rst_n                      (rst_core_n),
    .syn_enable                 (syn_enable),
    .source_select              (source_select),
    .bundle_capture             (bundle_capture),
    .bundle_data                (bundle_data),
    .access_pending             (access_pending),
    .access_accumulator         (mem_addr[11]),
    .ovr_pulse_a                (ovr_pulse_a),
    .ovr_pulse_b                (ovr_pulse_b),
    .segment_saturation_pulse   (segment_saturation_pulse),
    .converged                  (converged),
    .align_mu                   (align_mu),
    .align_gain                 (align_gain),
    .armed                      (armed),
    .busy                       (busy),
    .tables_valid               (tables_valid),
    .engine_active              (engine_active),
    .accumulate_active          (accumulate_active),
    .count_pulse                (count_pulse),
    .butterfly_saturation_pulse (butterfly_saturation_pulse),
    .acc_saturation_pulse       (acc_saturation_pulse),
    .overrun_pulse              (overrun_pulse),
    .ended_by_switch_pulse      (ended_by_switch_pulse),
    .refused_pulse              (refused_pulse),
    .nco_word_a                 (nco_word_a),
    .nco_word_b                 (nco_word_b),
    .phase_shift                (phase_shift),
    .freq_shift                 (freq_shift),
    .mu_shift                   (mu_shift),
    .gain_shift                 (gain_shift),
    .enter_shift                (enter_shift),
    .exit_shift                 (exit_shift),
    .hold_count                 (hold_count),
    .init_mu                    (init_mu),
    .init_gain                  (init_gain),
    .segment_shift              (segment_shift),
    .restart                    (restart),
    .restart_front_a            (restart_front_a),
    .restart_front_b            (restart_front_b),
    .restart_phase              (restart_phase),
    .restart_align              (restart_align),
    .restart_writer             (restart_writer),
    .hold                       (hold),
    .residual_hold              (residual_hold),
    .core_held                  (core_held),
    .arm                        (arm),
    .stop                       (stop),
    .clear                      (clear),
    .switch_pulse               (switch_pulse),
    .adc_clock_select           (adc_clock_select),
    .res_clock_select           (res_clock_select),
    .path_enable                (path_enable),
    .engine_enable              (engine_enable),
    .accumulate_enable          (accumulate_enable),
    .path_clocked               (path_clocked),
    .status                     (core_status),
    .flags                      (core_flags),
    .snapshot                   (core_snapshot)
  );

  // front end A
  adc_capture u_adc_a (
    .clk          (clk_front_a),
    .rst_n        (rst_core_n),
    .restart      (restart_front_a),
    .hold         (hold),
    .data_in      (adc_a_data),
    .ovr_in       (adc_a_ovr),
    .sample_valid (sample_valid_a),
    .sample       (sample_a),
    .ovr_pulse    (ovr_pulse_a)
  );

  nco u_nco_a (
    .clk     (clk_front_a),
    .rst_n   (rst_core_n),
    .restart (restart_front_a),
    .step    (sample_valid_a),
    .word    (nco_word_a),
    .angle   (angle_a)
  );

  cordic_rotate u_mixer_a (
    .clk       (clk_front_a),
    .rst_n     (rst_core_n),
    .restart   (restart_front_a),
    .in_valid  (sample_valid_a),
    .sample    (sample_a),
    .angle     (angle_a),
    .out_valid (mix_valid_a),
    .i_out     (mix_i_a),
    .q_out     (mix_q_a)
  );

  cic_decimator u_cic_i_a (
    .clk       (clk_front_a),
    .rst_n     (rst_core_n),
    .restart   (restart_front_a),
    .in_valid  (mix_valid_a),
    .data_in   (mix_i_a),
    .out_valid (cic_valid_a),
    .data_out  (cic_i_a)
  );

  cic_decimator u_cic_q_a (
    .clk       (clk_front_a),
    .rst_n     (rst_core_n),
    .restart   (restart_front_a),
    .in_valid  (mix_valid_a),
    .data_in   (mix_q_a),
    .out_valid (),
    .data_out  (cic_q_a)
  );

  // front end B
  adc_capture u_adc_b (
    .clk          (clk_front_b),
    .rst_n        (rst_core_n),
    .restart      (restart_front_b),
    .hold         (hold),
    .data_in      (adc_b_data),
    .ovr_in       (adc_b_ovr),
    .sample_valid (sample_valid_b),
    .sample       (sample_b),
    .ovr_pulse    (ovr_pulse_b)
  );

  nco u_nco_b (
    .clk     (clk_front_b),
    .rst_n   (rst_core_n),
    .restart (restart_front_b),
    .step    (sample_valid_b),
    .word    (nco_word_b),
    .angle   (angle_b)
  );

  cordic_rotate u_mixer_b (
    .clk       (clk_front_b),
    .rst_n     (rst_core_n),
    .restart   (restart_front_b),
    .in_valid  (sample_valid_b),
    .sample    (sample_b),
    .angle     (angle_b),
    .out_valid (mix_valid_b),
    .i_out     (mix_i_b),
    .q_out     (mix_q_b)
  );

  cic_decimator u_cic_i_b (
    .clk       (clk_front_b),
    .rst_n     (rst_core_n),
    .restart   (restart_front_b),
    .in_valid  (mix_valid_b),
    .data_in   (mix_i_b),
    .out_valid (),
    .data_out  (cic_i_b)
  );

  cic_decimator u_cic_q_b (
    .clk       (clk_front_b),
    .rst_n     (rst_core_n),
    .restart   (restart_front_b),
    .in_valid  (mix_valid_b),
    .data_in   (mix_q_b),
    .out_valid (),
    .data_out  (cic_q_b)
  );

  // phase path
  cordic_vector u_cordic_vector (
    .clk      (clk_phase),
    .rst_n    (rst_core_n),
    .restart  (restart_phase),
    .in_valid (cic_valid_a),
    .i_a      (cic_i_a),
    .q_a      (cic_q_a),
    .i_b      (cic_i_b),
    .q_b      (cic_q_b),
    .valid_a  (phase_valid_a),
    .phase_a  (phase_a),
    .valid_b  (phase_valid_b),
    .phase_b  (phase_b)
  );

  phase_unwrap u_unwrap_a (
    .clk       (clk_phase),
    .rst_n     (rst_core_n),
    .restart   (restart_phase),
    .in_valid  (phase_valid_a),
    .phase     (phase_a),
    .out_valid (unwrap_valid_a),
    .unwrapped (unwrapped_a)
  );

  phase_unwrap u_unwrap_b (
    .clk       (clk_phase),
    .rst_n     (rst_core_n),
    .restart   (restart_phase),
    .in_valid  (phase_valid_b),
    .phase     (phase_b),
    .out_valid (unwrap_valid_b),
    .unwrapped (unwrapped_b)
  );

  phase_decimator u_decimator_a (
    .clk       (clk_phase),
    .rst_n     (rst_core_n),
    .restart   (restart_phase),
    .in_valid  (unwrap_valid_a),
    .unwrapped (unwrapped_a),
    .out_valid (decimated_valid_a),
    .phase_out (decimated_a)
  );

  phase_decimator u_decimator_b (
    .clk       (clk_phase),
    .rst_n     (rst_core_n),
    .restart   (restart_phase),
    .in_valid  (unwrap_valid_b),
    .unwrapped (unwrapped_b),
    .out_valid (decimated_valid_b),
    .phase_out (decimated_b)
  );

  drift_remover u_drift_a (
    .clk         (clk_phase),
    .rst_n       (rst_core_n),
    .restart     (restart_phase),
    .in_valid    (decimated_valid_a),
    .phase_in    (decimated_a),
    .phase_shift (phase_shift),
    .freq_shift  (freq_shift),
    .out_valid   (),
    .fluctuation (fluctuation_a)
  );

  drift_remover u_drift_b (
    .clk         (clk_phase),
    .rst_n       (rst_core_n),
    .restart     (restart_phase),
    .in_valid    (decimated_valid_b),
    .phase_in    (decimated_b),
    .phase_shift (phase_shift),
    .freq_shift  (freq_shift),
    .out_valid   (fluctuation_valid_b),
    .fluctuation (fluctuation_b)
  );
  align_loop #(.SPEED_GRADE (SPEED_GRADE))
             u_align_loop (
    .clk         (clk_phase),
    .rst_n       (rst_core_n),
    .restart     (restart_align),
    .in_valid    (fluctuation_valid_b),
    .a_in        (fluctuation_a),
    .b_in        (fluctuation_b),
    .mu_shift    (mu_shift),
    .gain_shift  (gain_shift),
    .enter_shift (enter_shift),
    .exit_shift  (exit_shift),
    .hold_count  (hold_count),
    .init_mu     (init_mu),
    .init_gain   (init_gain),
    .out_valid   (align_valid),
    .converged   (converged),
    .residual    (residual),
    .a_out       (align_a),
    .b_aligned   (align_b),
    .mu          (align_mu),
    .gain        (align_gain)
  );

  residual_out u_residual_out (
    .clk       (clk_phase),
    .rst_n     (rst_core_n),
    .in_valid  (align_valid),
    .converged (converged),
    .residual  (residual),
    .hold      (residual_hold),
    .res_data  (res_data),
    .res_valid (residual_valid)
  );

  segment_writer u_segment_writer (
    .clk              (clk_phase),
    .rst_n            (rst_core_n),
    .restart          (restart_writer),
    .in_valid         (align_valid),
    .converged        (converged),
    .a_in             (align_a),
    .b_in             (align_b),
    .shift            (segment_shift),
    .seg_write        (seg_write),
    .seg_write_addr   (seg_write_addr),
    .seg_write_data   (seg_write_data),
    .segment_ready    (segment_ready),
    .segment_base     (segment_base),
    .saturation_pulse (segment_saturation_pulse)
  );

  // the phase path keeps its last outputs while its gate is shut, so its
  // pulses leave the gated domain only after an open cycle
  assign res_valid = residual_valid && path_clocked;

  // spectrum engine
  spectrum_engine #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS), .SPEED_GRADE (SPEED_GRADE)
  ) u_spectrum_engine (
    .clk                        (clk_engine),
    .clk_accumulate             (clk_accumulate),
    .rst_n                      (rst_core_n),
    .arm                        (arm),
    .stop                       (stop),
    .clear                      (clear),
    .switch_pulse               (switch_pulse),
    .segment_ready              (segment_ready && path_clocked),
    .segment_base               (segment_base),
    .seg_write                  (seg_write && path_clocked),
    .seg_write_addr             (seg_write_addr),
    .seg_write_data             (seg_write_data),
    .mem_request                (mem_request),
    .mem_write                  (mem_write),
    .mem_addr                   (mem_addr),
    .mem_wdata                  (mem_wdata),
    .mem_done                   (mem_done),
    .mem_error                  (mem_error),
    .mem_rdata                  (mem_rdata),
    .armed                      (armed),
    .busy                       (busy),
    .tables_valid               (tables_valid),
    .engine_active              (engine_active),
    .accumulate_active          (accumulate_active),
    .count_pulse                (count_pulse),
    .butterfly_saturation_pulse (butterfly_saturation_pulse),
    .acc_saturation_pulse       (acc_saturation_pulse),
    .overrun_pulse              (overrun_pulse),
    .ended_by_switch_pulse      (ended_by_switch_pulse),
    .refused_pulse              (refused_pulse),
    .seg_en                     (seg_en),
    .seg_we                     (seg_we),
    .seg_addr                   (seg_addr),
    .seg_wdata                  (seg_wdata),
    .seg_rdata                  (seg_rdata),
    .bank0_rd_en                (bank0_rd_en),
    .bank0_rd_addr              (bank0_rd_addr),
    .bank0_rd_data              (bank0_rd_data),
    .bank0_wr_en                (bank0_wr_en),
    .bank0_wr_addr              (bank0_wr_addr),
    .bank0_wr_data              (bank0_wr_data),
    .bank1_rd_en                (bank1_rd_en),
    .bank1_rd_addr              (bank1_rd_addr),
    .bank1_rd_data              (bank1_rd_data),
    .bank1_wr_en                (bank1_wr_en),
    .bank1_wr_addr              (bank1_wr_addr),
    .bank1_wr_data              (bank1_wr_data),
    .twiddle_en                 (twiddle_en),
    .twiddle_we                 (twiddle_we),
    .twiddle_addr               (twiddle_addr),
    .twiddle_wdata              (twiddle_wdata),
    .twiddle_rdata              (twiddle_rdata),
    .window_en                  (window_en),
    .window_we                  (window_we),
    .window_addr                (window_addr),
    .window_wdata               (window_wdata),
    .window_rdata               (window_rdata),
    .acc_en                     (acc_en),
    .acc_we                     (acc_we),
    .acc_addr                   (acc_addr),
    .acc_wdata_aa               (acc_wdata_aa),
    .acc_wdata_bb               (acc_wdata_bb),
    .acc_wdata_re               (acc_wdata_re),
    .acc_wdata_im               (acc_wdata_im),
    .acc_rdata_aa               (acc_rdata_aa),
    .acc_rdata_bb               (acc_rdata_bb),
    .acc_rdata_re               (acc_rdata_re),
    .acc_rdata_im               (acc_rdata_im)
  );

  // memories
  sram_sp #(
    .WORDS (512),
    .BITS  (32)
  ) u_segment_ram (
    .clk   (clk_engine),
    .en    (seg_en),
    .we    (seg_we),
    .addr  (seg_addr),
    .wdata (seg_wdata),
    .rdata (seg_rdata)
  );

  sram_dp u_bank0_ram (
    .clk     (clk_engine),
    .rd_en   (bank0_rd_en),
    .rd_addr (bank0_rd_addr),
    .wr_en   (bank0_wr_en),
    .wr_addr (bank0_wr_addr),
    .wr_data (bank0_wr_data),
    .rd_data (bank0_rd_data)
  );

  sram_dp u_bank1_ram (
    .clk     (clk_engine),
    .rd_en   (bank1_rd_en),
    .rd_addr (bank1_rd_addr),
    .wr_en   (bank1_wr_en),
    .wr_addr (bank1_wr_addr),
    .wr_data (bank1_wr_data),
    .rd_data (bank1_rd_data)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_twiddle_ram (
    .clk   (clk_engine),
    .en    (twiddle_en),
    .we    (twiddle_we),
    .addr  (twiddle_addr),
    .wdata (twiddle_wdata),
    .rdata (twiddle_rdata)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (16)
  ) u_window_ram (
    .clk   (clk_engine),
    .en    (window_en),
    .we    (window_we),
    .addr  (window_addr),
    .wdata (window_wdata),
    .rdata (window_rdata)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (48)
  ) u_acc_aa_ram (
    .clk   (clk_accumulate),
    .en    (acc_en[0]),
    .we    (acc_we[0]),
    .addr  (acc_addr),
    .wdata (acc_wdata_aa),
    .rdata (acc_rdata_aa)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (48)
  ) u_acc_bb_ram (
    .clk   (clk_accumulate),
    .en    (acc_en[1]),
    .we    (acc_we[1]),
    .addr  (acc_addr),
    .wdata (acc_wdata_bb),
    .rdata (acc_rdata_bb)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (48)
  ) u_acc_re_ram (
    .clk   (clk_accumulate),
    .en    (acc_en[2]),
    .we    (acc_we[2]),
    .addr  (acc_addr),
    .wdata (acc_wdata_re),
    .rdata (acc_rdata_re)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (48)
  ) u_acc_im_ram (
    .clk   (clk_accumulate),
    .en    (acc_en[3]),
    .we    (acc_we[3]),
    .addr  (acc_addr),
    .wdata (acc_wdata_im),
    .rdata (acc_rdata_im)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
