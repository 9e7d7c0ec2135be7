`timescale 1ns / 10ps

module scan_shift_tb;

  localparam MAX_CYCLES = 65536;

  // SHIFT CLOCK, 25 MHZ
  reg clk = 1'b0;

  always #20 clk = ~clk;

  // DESIGN IN SHIFT MODE
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  afu dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (1'b0),
    .reg_rst_n (1'b1),
    .wi_i      (16'd0),
    .wi_q      (16'd0),
    .wi_valid  (1'b0),
    .wi_sop    (1'b0),
    .wi_eod    (1'b0),
    .eo_i      (),
    .eo_q      (),
    .eo_valid  (),
    .eo_sop    (),
    .eo_eod    (),
    .res_data  (),
    .res_valid (),
    .res_ready (1'b0),
    .rp_req    (1'b0),
    .rp_write  (1'b0),
    .rp_addr   (8'd0),
    .rp_wdata  (32'd0),
    .rp_ack    (),
    .rp_rdata  (),
    .rp_done   (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // FLOP STATES IN DESCRIPTION ORDER
  integer response;

  `include "scan_flops.vh"

  // STIMULUS AND RESPONSE
  // Each stimulus word holds the eight scan_in bits and, in bit 8, a request to record every
  // described flop. scan_in changes 10 ns after a rising edge, and scan_out and the flops are
  // read 5 ns before the next one, after the falling edge.
  reg [8:0] stimulus [0:MAX_CYCLES-1];
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;
  integer cycles;
  integer cycle;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: +stimulus, +response and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #10;
      scan_in = stimulus[cycle][7:0];
      #25;
      $fwrite(response, "out %b\n", scan_out);
      if (stimulus[cycle][8]) begin
        record_flops;
      end
    end

    $fwrite(response, "end %0d\n", cycles);
    $fclose(response);
    $finish;
  end

endmodule
