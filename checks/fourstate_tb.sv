`timescale 1ns / 1ps

module fourstate_tb;

  localparam real RESET_NS = 400.0;
  localparam real RUN_NS = 5000.0;
  localparam real APB_LAUNCH = 4.0;
  localparam int APB_LIMIT = 200;

  localparam logic [13:0] ID = 14'h000;
  localparam logic [13:0] CONTROL = 14'h004;
  localparam logic [13:0] CLOCK = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] WINDOW = 14'h0400;

  logic clk_syn = 1'b0;
  logic clk_ref = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [13:0] adc_a_data = 14'h0123;
  logic [13:0] adc_b_data = 14'h3ABC;
  logic adc_a_ovr = 1'b0;
  logic adc_b_ovr = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [13:0] paddr = 14'h0000;
  logic [31:0] pwdata = 32'h0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [31:0] res_data;
  wire res_valid;
  wire adc_clock_select;
  wire res_clock_select;
  wire [7:0] scan_out;

  canakkale_pns dut (.*);

  // clocks
  initial begin
    #1.3;
    forever #(`SYN_PERIOD_NS / 2.0) clk_syn = !clk_syn;
  end

  initial begin
    #0.6;
    forever #5.0 clk_ref = !clk_ref;
  end

  initial begin
    #2.9;
    forever #10.0 pclk = !pclk;
  end

  initial begin
    #7.0;
    forever #20.0 scan_clk = !scan_clk;
  end

  // control outputs, one bit at a time
  // each bit is compared with === because $isunknown misreads some concatenations in Icarus
  wire [12:0] controls = {res_valid, adc_clock_select, res_clock_select, pready, pslverr, scan_out};
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;
  int errors = 0;

  function automatic string control_name(input int bit_index);
    case (bit_index)
      12: return "res_valid";
      11: return "adc_clock_select";
      10: return "res_clock_select";
      9: return "pready";
      8: return "pslverr";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  task automatic inspect();
    samples++;
    for (int i = 0; i < 13; i++) begin
      if (controls[i] === 1'bx || controls[i] === 1'bz) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown: %s is %b at %0.3f ns", control_name(i), controls[i], $realtime);
      end
    end
  endtask

  always @(controls) begin
    if (checking)
      inspect();
  end

  initial forever begin
    #0.5;
    if (checking)
      inspect();
  end

  // apb
  task automatic apb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #(APB_LAUNCH);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #(APB_LAUNCH);
    penable = 1'b1;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < APB_LIMIT) begin
      waits++;
      @(posedge pclk);
    end
    rdata = prdata;
    if (waits >= APB_LIMIT) begin
      errors++;
      $display("access to %h never completes", address);
    end else if (pslverr !== 1'b0) begin
      errors++;
      $display("access to %h ends with pslverr %b", address, pslverr);
    end
    #(APB_LAUNCH);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    apb(1'b0, address, 32'h0, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      errors++;
      $display("%h reads %h, expected %h under mask %h", address, rdata, expected, mask);
    end
  endtask

  // both resets with every clock running, then traffic
  logic [31:0] ignored;
  real checked_from;

  initial begin
    #(RESET_NS / 2.0);
    checking = 1'b1;
    checked_from = $realtime;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    presetn = 1'b1;

    #1000.0;
    expect_read(ID, 32'h504E5301, 32'hFFFFFFFF);
    expect_read(STATUS, 32'h0, 32'h20);
    apb(1'b1, CONTROL, 32'h1, ignored);
    apb(1'b1, WINDOW + 14'h10, 32'h0000BEEF, ignored);
    expect_read(WINDOW + 14'h10, 32'h0000BEEF, 32'hFFFFFFFF);
    apb(1'b1, CLOCK, 32'h1, ignored);
    #1000.0;
    expect_read(STATUS, 32'h1, 32'h3);
    #(RESET_NS + RUN_NS - $realtime);

    $display("controls checked from %0.1f to %0.1f ns in %0d samples, %0d unknown", checked_from,
             $realtime, samples, unknown);
    if (unknown == 0 && errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #(RESET_NS + 3.0 * RUN_NS);
    $display("watchdog: the run does not finish");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
