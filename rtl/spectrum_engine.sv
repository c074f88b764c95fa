module spectrum_engine #(
  parameter int TRANSFORM_MULTIPLIERS = 4, parameter int SPEED_GRADE = 115
) (
  input  logic        clk,
  input  logic        clk_accumulate,
  input  logic        rst_n,

  input  logic        arm,
  input  logic        stop,
  input  logic        clear,
  input  logic        switch_pulse,

  input  logic        segment_ready,
  input  logic [8:0]  segment_base,
  input  logic        seg_write,
  input  logic [8:0]  seg_write_addr,
  input  logic [31:0] seg_write_data,

  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [11:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic        mem_error,
  output logic [31:0] mem_rdata,

  output logic        armed,
  output logic        busy,
  output logic        tables_valid,
  output logic        engine_active,
  output logic        accumulate_active,
  output logic        count_pulse,
  output logic        butterfly_saturation_pulse,
  output logic [3:0]  acc_saturation_pulse,
  output logic        overrun_pulse,
  output logic        ended_by_switch_pulse,
  output logic        refused_pulse,

  output logic        seg_en,
  output logic        seg_we,
  output logic [8:0]  seg_addr,
  output logic [31:0] seg_wdata,
  input  logic [31:0] seg_rdata,
  output logic        bank0_rd_en,
  output logic [7:0]  bank0_rd_addr,
  input  logic [31:0] bank0_rd_data,
  output logic        bank0_wr_en,
  output logic [7:0]  bank0_wr_addr,
  output logic [31:0] bank0_wr_data,
  output logic        bank1_rd_en,
  output logic [7:0]  bank1_rd_addr,
  input  logic [31:0] bank1_rd_data,
  output logic        bank1_wr_en,
  output logic [7:0]  bank1_wr_addr,
  output logic [31:0] bank1_wr_data,
  output logic        twiddle_en,
  output logic        twiddle_we,
  output logic [7:0]  twiddle_addr,
  output logic [31:0] twiddle_wdata,
  input  logic [31:0] twiddle_rdata,
  output logic        window_en,
  output logic        window_we,
  output logic [7:0]  window_addr,
  output logic [15:0] window_wdata,
  input  logic [15:0] window_rdata,
  output logic [3:0]  acc_en,
  output logic [3:0]  acc_we,
  output logic [7:0]  acc_addr,
  output logic [47:0] acc_wdata_aa,
  output logic [47:0] acc_wdata_bb,
  output logic [47:0] acc_wdata_re,
  output logic [47:0] acc_wdata_im,
  input  logic [47:0] acc_rdata_aa,
  input  logic [47:0] acc_rdata_bb,
  input  logic [47:0] acc_rdata_re,
  input  logic [47:0] acc_rdata_im
);

  logic               pass_start;
  logic               loading;
  logic               stage_start;
  logic [3:0]         stage;
  logic               split_start;
  logic               clear_start;
  logic               load_done;
  logic               stage_done;
  logic               pass_done;
  logic               clear_busy;
  logic               clear_done;
  logic               access_busy;
  logic               window_top_written;
  logic               twiddle_top_written;
  logic               loader_window_en;
  logic [7:0]         loader_window_addr;
  logic               load_valid;
  logic               address_twiddle_en;
  logic [7:0]         address_twiddle_addr;
  logic               read_swap;
  logic               transform_valid;
  logic               split_z_valid;
  logic               split_y_valid;
  logic [31:0]        u_word;
  logic [31:0]        v_word;
  logic               result_valid;
  logic [31:0]        load_result;
  logic [31:0]        sum_result;
  logic [31:0]        difference_result;
  logic               split_valid;
  logic [3:0]         split_select;
  logic signed [16:0] split_ar;
  logic signed [16:0] split_ai;
  logic signed [16:0] split_br;
  logic signed [16:0] split_bi;
  logic               product_valid;
  logic [1:0]         product_slot;
  logic signed [34:0] product_first;
  logic signed [34:0] product_second;
  logic               read_request;
  logic               bin_valid;
  logic signed [34:0] bin_aa;
  logic signed [34:0] bin_bb;
  logic signed [34:0] bin_re;
  logic signed [34:0] bin_im;
  logic               access_window_en;
  logic               access_twiddle_en;
  logic               access_we;
  logic [7:0]         access_addr;
  logic [31:0]        access_wdata;
  logic [3:0]         access_acc_en;
  logic [7:0]         access_acc_addr;
  logic               accumulate_access;
  logic               accumulate_busy;
  logic [9:0]         loader_request;
  engine_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .arm                   (arm),
    .stop                  (stop),
    .clear                 (clear),
    .switch_pulse          (switch_pulse),
    .segment_ready         (segment_ready),
    .mem_request           (mem_request),
    .seg_write             (seg_write),
    .access_busy           (access_busy),
    .window_top_written    (window_top_written),
    .twiddle_top_written   (twiddle_top_written),
    .load_done             (load_done),
    .stage_done            (stage_done),
    .pass_done             (pass_done),
    .clear_busy            (clear_busy),
    .clear_done            (clear_done),
    .armed                 (armed),
    .busy                  (busy),
    .tables_valid          (tables_valid),
    .engine_active         (engine_active),
    .pass_start            (pass_start),
    .loading               (loading),
    .stage_start           (stage_start),
    .stage                 (stage),
    .split_start           (split_start),
    .clear_start           (clear_start),
    .overrun_pulse         (overrun_pulse),
    .ended_by_switch_pulse (ended_by_switch_pulse),
    .refused_pulse         (refused_pulse)
  );
  engine_loader #(.TWO_CYCLE_READ (SPEED_GRADE == 125))
                u_loader (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     ((SPEED_GRADE == 125) ? loader_request[9] : pass_start),
    .segment_base   ((SPEED_GRADE == 125) ? loader_request[8:0] : segment_base),
    .seg_write      (seg_write),
    .seg_write_addr (seg_write_addr),
    .seg_write_data (seg_write_data),
    .seg_en         (seg_en),
    .seg_we         (seg_we),
    .seg_addr       (seg_addr),
    .seg_wdata      (seg_wdata),
    .window_en      (loader_window_en),
    .window_addr    (loader_window_addr),
    .load_valid     (load_valid)
  );

  engine_address #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS)
  ) u_address (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_start        (pass_start),
    .loading           (loading),
    .stage_start       (stage_start),
    .stage             (stage),
    .split_start       (split_start),
    .result_valid      (result_valid),
    .load_result       (load_result),
    .sum_result        (sum_result),
    .difference_result (difference_result),
    .twiddle_en        (address_twiddle_en),
    .twiddle_addr      (address_twiddle_addr),
    .bank0_rd_en       (bank0_rd_en),
    .bank0_rd_addr     (bank0_rd_addr),
    .bank1_rd_en       (bank1_rd_en),
    .bank1_rd_addr     (bank1_rd_addr),
    .read_swap         (read_swap),
    .transform_valid   (transform_valid),
    .split_z_valid     (split_z_valid),
    .split_y_valid     (split_y_valid),
    .bank0_wr_en       (bank0_wr_en),
    .bank0_wr_addr     (bank0_wr_addr),
    .bank0_wr_data     (bank0_wr_data),
    .bank1_wr_en       (bank1_wr_en),
    .bank1_wr_addr     (bank1_wr_addr),
    .bank1_wr_data     (bank1_wr_data),
    .load_done         (load_done),
    .stage_done        (stage_done)
  );

  // operand u sits in the bank named by the read tag
  assign u_word = read_swap ? bank1_rd_data : bank0_rd_data;
  assign v_word = read_swap ? bank0_rd_data : bank1_rd_data;

  butterfly #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS), .SPEED_GRADE (SPEED_GRADE)
  ) u_butterfly (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_valid         (load_valid),
    .segment_word       (seg_rdata),
    .window_word        (window_rdata),
    .transform_valid    (transform_valid),
    .u_word             (u_word),
    .v_word             (v_word),
    .twiddle_word       (twiddle_rdata),
    .split_valid        (split_valid),
    .split_select       (split_select),
    .split_ar           (split_ar),
    .split_ai           (split_ai),
    .split_br           (split_br),
    .split_bi           (split_bi),
    .result_valid       (result_valid),
    .load_result        (load_result),
    .sum_result         (sum_result),
    .difference_result  (difference_result),
    .split_result_valid (product_valid),
    .split_slot         (product_slot),
    .split_first        (product_first),
    .split_second       (product_second),
    .saturation_pulse   (butterfly_saturation_pulse)
  );

  spectrum_split #(
    .TRANSFORM_MULTIPLIERS (TRANSFORM_MULTIPLIERS), .SPEED_GRADE (SPEED_GRADE)
  ) u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .z_valid        (split_z_valid),
    .y_valid        (split_y_valid),
    .read_word      (u_word),
    .split_valid    (split_valid),
    .split_select   (split_select),
    .split_ar       (split_ar),
    .split_ai       (split_ai),
    .split_br       (split_br),
    .split_bi       (split_bi),
    .product_valid  (product_valid),
    .product_slot   (product_slot),
    .product_first  (product_first),
    .product_second (product_second),
    .read_request   (read_request),
    .bin_valid      (bin_valid),
    .bin_aa         (bin_aa),
    .bin_bb         (bin_bb),
    .bin_re         (bin_re),
    .bin_im         (bin_im)
  );
  spectrum_accumulate #(.SUM_STAGES ((SPEED_GRADE == 125) ? 2 : 0))
                      u_accumulate (
    .clk              (clk_accumulate),
    .rst_n            (rst_n),
    .read_request     (read_request),
    .bin_valid        (bin_valid),
    .bin_aa           (bin_aa),
    .bin_bb           (bin_bb),
    .bin_re           (bin_re),
    .bin_im           (bin_im),
    .clear_start      (clear_start),
    .access_en        (access_acc_en),
    .access_addr      (access_acc_addr),
    .acc_en           (acc_en),
    .acc_we           (acc_we),
    .acc_addr         (acc_addr),
    .acc_wdata_aa     (acc_wdata_aa),
    .acc_wdata_bb     (acc_wdata_bb),
    .acc_wdata_re     (acc_wdata_re),
    .acc_wdata_im     (acc_wdata_im),
    .acc_rdata_aa     (acc_rdata_aa),
    .acc_rdata_bb     (acc_rdata_bb),
    .acc_rdata_re     (acc_rdata_re),
    .acc_rdata_im     (acc_rdata_im),
    .saturation_pulse (acc_saturation_pulse),
    .pass_done        (pass_done),
    .clear_busy       (clear_busy),
    .clear_done       (clear_done),
    .active           (accumulate_busy)
  );

  engine_memory_access u_memory_access (
    .clk                 (clk),
    .rst_n               (rst_n),
    .mem_request         (mem_request),
    .mem_write           (mem_write),
    .mem_addr            (mem_addr),
    .mem_wdata           (mem_wdata),
    .armed               (armed),
    .busy                (busy),
    .window_rdata        (window_rdata),
    .twiddle_rdata       (twiddle_rdata),
    .acc_rdata_aa        (acc_rdata_aa),
    .acc_rdata_bb        (acc_rdata_bb),
    .acc_rdata_re        (acc_rdata_re),
    .acc_rdata_im        (acc_rdata_im),
    .mem_done            (mem_done),
    .mem_error           (mem_error),
    .mem_rdata           (mem_rdata),
    .window_en           (access_window_en),
    .twiddle_en          (access_twiddle_en),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .acc_en              (access_acc_en),
    .acc_addr            (access_acc_addr),
    .window_top_written  (window_top_written),
    .twiddle_top_written (twiddle_top_written),
    .access_busy         (access_busy),
    .accumulate_access   (accumulate_access)
  );

  // window and twiddle ports, shared with the bus while stopped
  assign window_en = loader_window_en || access_window_en;
  assign window_we = access_window_en && access_we;
  assign window_addr = access_window_en ? access_addr : loader_window_addr;
  assign window_wdata = access_wdata[15:0];

  assign twiddle_en = address_twiddle_en || access_twiddle_en;
  assign twiddle_we = access_twiddle_en && access_we;
  assign twiddle_addr = access_twiddle_en ? access_addr : address_twiddle_addr;
  assign twiddle_wdata = access_wdata;

  assign count_pulse = pass_done;
  assign accumulate_active = accumulate_busy || accumulate_access;

  // loader start, registered in the 125 MHz grade
  // pass_start is decoded in the sequencer from the source switch logic of core_control, far from the
  // loader, so the loader takes it and the segment base one cycle later. The load ends a cycle later too.
  if (SPEED_GRADE == 125) begin : g_loader_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loader_request <= '0;
      end else begin
        loader_request <= {pass_start, segment_base};
      end
    end
  end

endmodule
