module engine_address #(
  parameter int TRANSFORM_MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        loading,
  input  logic        stage_start,
  input  logic [3:0]  stage,
  input  logic        split_start,
  input  logic        result_valid,
  input  logic [31:0] load_result,
  input  logic [31:0] sum_result,
  input  logic [31:0] difference_result,
  output logic        twiddle_en,
  output logic [7:0]  twiddle_addr,
  output logic        bank0_rd_en,
  output logic [7:0]  bank0_rd_addr,
  output logic        bank1_rd_en,
  output logic [7:0]  bank1_rd_addr,
  output logic        read_swap,
  output logic        transform_valid,
  output logic        split_z_valid,
  output logic        split_y_valid,
  output logic        bank0_wr_en,
  output logic [7:0]  bank0_wr_addr,
  output logic [31:0] bank0_wr_data,
  output logic        bank1_wr_en,
  output logic [7:0]  bank1_wr_addr,
  output logic [31:0] bank1_wr_data,
  output logic        load_done,
  output logic        stage_done
);

  localparam int BIN_CYCLES = (TRANSFORM_MULTIPLIERS == 4) ? 2 : 4;
  localparam int SLOT_BITS = $clog2(BIN_CYCLES);

  // lower operand of butterfly j, a zero inserted at the span bit
  function automatic logic [8:0] spread(input logic [7:0] index, input logic [3:0] stage_number);
    logic [8:0] low;
    low = {1'b0, 8'hff >> stage_number};
    return ({index, 1'b0} & ~{low[7:0], 1'b1}) | ({1'b0, index} & low);
  endfunction

  function automatic logic [8:0] span_bit(input logic [3:0] stage_number);
    return {1'b0, 8'hff >> stage_number} + 9'd1;
  endfunction

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    logic [8:0] reversed;
    for (int b = 0; b < 9; b++) begin
      reversed[b] = value[8 - b];
    end
    return reversed;
  endfunction

  logic                 transform_reading;
  logic                 transform_issue;
  logic [7:0]           butterfly;
  logic                 index_valid;
  logic [7:0]           index;
  logic [8:0]           read_first;
  logic [8:0]           read_pair;
  logic                 read_parity;
  logic                 split_reading;
  logic [7:0]           bin;
  logic [SLOT_BITS-1:0] slot;
  logic                 split_read;
  logic                 split_second;
  logic [8:0]           split_addr;
  logic                 split_parity;
  logic [2:0]           tag_transform;
  logic [2:0]           tag_z;
  logic [2:0]           tag_y;
  logic [2:0]           tag_swap;
  logic [8:0]           write_count;
  logic [8:0]           write_first;
  logic [8:0]           write_pair;
  logic                 write_parity;
  logic                 load_parity;

  // butterfly pacing
  generate
    if (TRANSFORM_MULTIPLIERS == 2) begin : g_two_cycle
      logic pace;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pace <= 1'b0;
        end else if (stage_start) begin
          pace <= 1'b0;
        end else if (transform_reading) begin
          pace <= !pace;
        end
      end

      assign transform_issue = transform_reading && !pace;
    end else begin : g_one_cycle
      assign transform_issue = transform_reading;
    end
  endgenerate

  // transform reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_reading <= 1'b0;
      butterfly <= '0;
    end else if (stage_start) begin
      transform_reading <= 1'b1;
      butterfly <= '0;
    end else if (transform_issue) begin
      butterfly <= butterfly + 8'd1;
      if (butterfly == 8'd255) begin
        transform_reading <= 1'b0;
      end
    end
  end

  // twiddle one cycle ahead of the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_en <= 1'b0;
      twiddle_addr <= '0;
      index_valid <= 1'b0;
      index <= '0;
    end else begin
      twiddle_en <= transform_issue;
      index_valid <= transform_issue;
      if (transform_issue) begin
        twiddle_addr <= butterfly << stage;
        index <= butterfly;
      end
    end
  end

  assign read_first = spread(index, stage);
  assign read_pair = read_first | span_bit(stage);
  assign read_parity = ^read_first;

  // split reads, Z[k] then Z[512 - k]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_reading <= 1'b0;
      bin <= '0;
      slot <= '0;
    end else if (split_start) begin
      split_reading <= 1'b1;
      bin <= '0;
      slot <= '0;
    end else if (split_reading) begin
      slot <= slot + 1'b1;
      if (slot == SLOT_BITS'(BIN_CYCLES - 1)) begin
        bin <= bin + 8'd1;
        if (bin == 8'd255) begin
          split_reading <= 1'b0;
        end
      end
    end
  end

  assign split_read = split_reading && ((slot >> 1) == '0);
  assign split_second = slot[0];
  assign split_addr = split_second ? bitrev9(9'd0 - {1'b0, bin}) : bitrev9({1'b0, bin});
  assign split_parity = ^split_addr;

  // bank read ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_rd_en <= 1'b0;
      bank1_rd_en <= 1'b0;
      bank0_rd_addr <= '0;
      bank1_rd_addr <= '0;
    end else if (index_valid) begin
      bank0_rd_en <= 1'b1;
      bank1_rd_en <= 1'b1;
      bank0_rd_addr <= read_parity ? read_pair[8:1] : read_first[8:1];
      bank1_rd_addr <= read_parity ? read_first[8:1] : read_pair[8:1];
    end else if (split_read) begin
      bank0_rd_en <= !split_parity;
      bank1_rd_en <= split_parity;
      bank0_rd_addr <= split_addr[8:1];
      bank1_rd_addr <= split_addr[8:1];
    end else begin
      bank0_rd_en <= 1'b0;
      bank1_rd_en <= 1'b0;
    end
  end

  // read tags, aligned with the registered read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_transform <= '0;
      tag_z <= '0;
      tag_y <= '0;
      tag_swap <= '0;
    end else begin
      tag_transform <= {tag_transform[1:0], index_valid};
      tag_z <= {tag_z[1:0], split_read && !split_second};
      tag_y <= {tag_y[1:0], split_read && split_second};
      tag_swap <= {tag_swap[1:0], index_valid ? read_parity : split_parity};
    end
  end

  assign transform_valid = tag_transform[2];
  assign split_z_valid = tag_z[2];
  assign split_y_valid = tag_y[2];
  assign read_swap = tag_swap[2];

  // bank writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (pass_start || stage_start) begin
      write_count <= '0;
    end else if (result_valid) begin
      write_count <= write_count + 9'd1;
    end
  end

  assign write_first = spread(write_count[7:0], stage);
  assign write_pair = write_first | span_bit(stage);
  assign write_parity = ^write_first;
  assign load_parity = ^write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_wr_en <= 1'b0;
      bank1_wr_en <= 1'b0;
      bank0_wr_addr <= '0;
      bank1_wr_addr <= '0;
      load_done <= 1'b0;
      stage_done <= 1'b0;
    end else begin
      load_done <= result_valid && loading && (write_count == 9'd511);
      stage_done <= result_valid && !loading && (write_count[7:0] == 8'd255);
      if (!result_valid) begin
        bank0_wr_en <= 1'b0;
        bank1_wr_en <= 1'b0;
      end else if (loading) begin
        bank0_wr_en <= !load_parity;
        bank1_wr_en <= load_parity;
        bank0_wr_addr <= write_count[8:1];
        bank1_wr_addr <= write_count[8:1];
      end else begin
        bank0_wr_en <= 1'b1;
        bank1_wr_en <= 1'b1;
        bank0_wr_addr <= write_parity ? write_pair[8:1] : write_first[8:1];
        bank1_wr_addr <= write_parity ? write_first[8:1] : write_pair[8:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      if (loading) begin
        bank0_wr_data <= load_result;
        bank1_wr_data <= load_result;
      end else begin
        bank0_wr_data <= write_parity ? difference_result : sum_result;
        bank1_wr_data <= write_parity ? sum_result : difference_result;
      end
    end
  end

endmodule
