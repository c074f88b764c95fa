module engine_memory_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic [11:0] mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic        armed,
  input  logic        busy,
  input  logic [15:0] window_rdata,
  input  logic [31:0] twiddle_rdata,
  input  logic [47:0] acc_rdata_aa,
  input  logic [47:0] acc_rdata_bb,
  input  logic [47:0] acc_rdata_re,
  input  logic [47:0] acc_rdata_im,
  output logic        mem_done,
  output logic        mem_error,
  output logic [31:0] mem_rdata,
  output logic        window_en,
  output logic        twiddle_en,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  acc_en,
  output logic [7:0]  acc_addr,
  output logic        window_top_written,
  output logic        twiddle_top_written,
  output logic        access_busy,
  output logic        accumulate_access
);

  logic        is_window;
  logic        is_twiddle;
  logic        is_accumulator;
  logic        refused;
  logic [3:0]  step;
  logic        error;
  logic        write;
  logic        window_selected;
  logic        twiddle_selected;
  logic        accumulator_selected;
  logic [10:0] address;
  logic [47:0] accumulator_word;
  logic [31:0] read_word;

  // address windows: 0x0400 window, 0x0800 twiddle, 0x2000 accumulators
  assign is_window = (mem_addr[11:8] == 4'h1);
  assign is_twiddle = (mem_addr[11:8] == 4'h2);
  assign is_accumulator = mem_addr[11];
  assign refused = armed || busy || !(is_window || is_twiddle || is_accumulator)
                   || (is_accumulator && mem_write);

  // request, memory cycle, registered read data, done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      error <= 1'b0;
      write <= 1'b0;
      window_selected <= 1'b0;
      twiddle_selected <= 1'b0;
      accumulator_selected <= 1'b0;
      address <= '0;
    end else begin
      step <= {step[2:0], mem_request};
      if (mem_request) begin
        error <= refused;
        write <= mem_write;
        window_selected <= is_window && !refused;
        twiddle_selected <= is_twiddle && !refused;
        accumulator_selected <= is_accumulator && !refused;
        address <= mem_addr[10:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_request) begin
      access_wdata <= mem_wdata;
    end
  end

  assign window_en = step[0] && window_selected;
  assign twiddle_en = step[0] && twiddle_selected;
  assign access_we = write;
  assign access_addr = address[7:0];
  assign acc_en = {4{step[0] && accumulator_selected}} & (4'b0001 << address[10:9]);
  assign acc_addr = address[8:1];

  assign window_top_written = window_en && write && (address[7:0] == 8'd255);
  assign twiddle_top_written = twiddle_en && write && (address[7:0] == 8'd255);

  // read data, high word of an accumulator sign-extended
  always_comb begin
    case (address[10:9])
      2'd0: accumulator_word = acc_rdata_aa;
      2'd1: accumulator_word = acc_rdata_bb;
      2'd2: accumulator_word = acc_rdata_re;
      default: accumulator_word = acc_rdata_im;
    endcase
    if (accumulator_selected) begin
      read_word = address[0] ? {{16{accumulator_word[47]}}, accumulator_word[47:32]} : accumulator_word[31:0];
    end else if (twiddle_selected && !write) begin
      read_word = twiddle_rdata;
    end else if (window_selected && !write) begin
      read_word = {16'h0000, window_rdata};
    end else begin
      read_word = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_error <= 1'b0;
      mem_rdata <= '0;
    end else if (step[2]) begin
      mem_error <= error;
      mem_rdata <= read_word;
    end
  end

  assign mem_done = step[3];
  assign access_busy = |step;
  assign accumulate_access = (step[0] || step[1]) && accumulator_selected;

endmodule
