`timescale 1ns / 1ps

module four_state_tb;

  // REGISTER MAP
  localparam [7:0] ADDR_ID       = 8'h00;
  localparam [7:0] ADDR_CTRL     = 8'h04;
  localparam [7:0] ADDR_GATE     = 8'h08;
  localparam [7:0] ADDR_FRACTION = 8'h0C;
  localparam [7:0] ADDR_STATUS   = 8'h10;

  // RUN
  localparam RESET_NS     = 100;     // minimum length of either reset
  localparam GATE         = 20;
  localparam FRACTION     = 64;
  localparam PROFILES     = 5;
  localparam SPACING      = 600;     // clk cycles from one wi_sop to the next
  localparam IMAGE_SIZE   = 4096;
  localparam DWELL_LIMIT  = 60000;   // clk cycles from the last profile to DONE
  localparam ACCESS_LIMIT = 100;     // reg_clk cycles for each phase of a transfer
  localparam MAX_REPORTS  = 20;

  // CLOCKS
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #4.1665 clk = ~clk;

  initial begin
    #2.08;
    forever #12.5 reg_clk = ~reg_clk;
  end

  // DESIGN
  reg         rst_n = 1'b1;
  reg         reg_rst_n = 1'b1;
  reg  [15:0] wi_i = 16'hxxxx;
  reg  [15:0] wi_q = 16'hxxxx;
  reg         wi_valid = 1'b0;
  reg         wi_sop = 1'b0;
  reg         wi_eod = 1'b0;
  reg         res_ready = 1'b0;
  reg         rp_req = 1'b0;
  reg         rp_write = 1'bx;
  reg  [7:0]  rp_addr = 8'hxx;
  reg  [31:0] rp_wdata = 32'hxxxxxxxx;
  wire [15:0] eo_i;
  wire [15:0] eo_q;
  wire        eo_valid;
  wire        eo_sop;
  wire        eo_eod;
  wire [15:0] res_data;
  wire        res_valid;
  wire        rp_ack;
  wire [31:0] rp_rdata;
  wire        rp_done;
  wire [7:0]  scan_out;

  afu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .wi_i      (wi_i),
    .wi_q      (wi_q),
    .wi_valid  (wi_valid),
    .wi_sop    (wi_sop),
    .wi_eod    (wi_eod),
    .eo_i      (eo_i),
    .eo_q      (eo_q),
    .eo_valid  (eo_valid),
    .eo_sop    (eo_sop),
    .eo_eod    (eo_eod),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .rp_done   (rp_done),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // PROBLEMS
  reg [8*14-1:0] checking_phase = "";
  reg checking = 1'b0;
  integer unknowns = 0;
  integer errors = 0;
  integer seed = 7;

  task report_unknown;
    input [8*12-1:0] clock_name;
    input [8*12-1:0] signal_name;
    input [15:0]     value;
    input            wide;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= MAX_REPORTS && wide) begin
        $display("X %0.3f ns, %0s edge %0s: %0s is %h", $realtime, clock_name, checking_phase, signal_name, value);
      end else if (unknowns <= MAX_REPORTS) begin
        $display("X %0.3f ns, %0s edge %0s: %0s is %b", $realtime, clock_name, checking_phase, signal_name, value[0]);
      end
    end
  endtask

  task error;
    input [8*80-1:0] message;
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // CONTROL OUTPUTS AT EVERY EDGE
  // The values seen at an edge are those a neighbour samples there, before the design's
  // own registers change.
  integer clk_edges = 0;
  integer reg_clk_edges = 0;
  integer accepted = 0;

  task check_controls;
    input [8*12-1:0] clock_name;
    begin
      if (^eo_valid === 1'bx) begin
        report_unknown(clock_name, "eo_valid", {15'd0, eo_valid}, 1'b0);
      end
      if (^eo_sop === 1'bx) begin
        report_unknown(clock_name, "eo_sop", {15'd0, eo_sop}, 1'b0);
      end
      if (^eo_eod === 1'bx) begin
        report_unknown(clock_name, "eo_eod", {15'd0, eo_eod}, 1'b0);
      end
      if (^res_valid === 1'bx) begin
        report_unknown(clock_name, "res_valid", {15'd0, res_valid}, 1'b0);
      end
      if (^rp_ack === 1'bx) begin
        report_unknown(clock_name, "rp_ack", {15'd0, rp_ack}, 1'b0);
      end
      if (^rp_done === 1'bx) begin
        report_unknown(clock_name, "rp_done", {15'd0, rp_done}, 1'b0);
      end
      if (res_valid === 1'b1 && ^res_data === 1'bx) begin
        report_unknown(clock_name, "res_data", res_data, 1'b1);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      clk_edges = clk_edges + 1;
      check_controls("clk");
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        accepted = accepted + 1;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (checking) begin
      reg_clk_edges = reg_clk_edges + 1;
      check_controls("reg_clk");
    end
  end

  // IMAGE SINK
  // res_ready is high three cycles in four, at random.
  always @(negedge clk) begin
    if (checking_phase == "after release") begin
      res_ready = ($random(seed) & 3) != 0;
    end
  end

  // REGISTER PORT HOST
  // Address, write data and rp_write are unknown whenever no request is up.
  reg [31:0] read_value;

  task reg_access;
    input        write;
    input [7:0]  address;
    input [31:0] data;
    integer waited;
    begin
      @(negedge reg_clk);
      rp_write = write;
      rp_addr = address;
      rp_wdata = data;
      rp_req = 1'b1;
      waited = 0;
      while (rp_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (rp_ack !== 1'b1) begin
        error("rp_ack never rose");
      end
      read_value = rp_rdata;
      rp_req = 1'b0;
      rp_write = 1'bx;
      rp_addr = 8'hxx;
      rp_wdata = 32'hxxxxxxxx;
      waited = 0;
      while (rp_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
        @(negedge reg_clk);
        waited = waited + 1;
      end
      if (rp_ack !== 1'b0) begin
        error("rp_ack never fell");
      end
    end
  endtask

  // PROFILE SOURCE
  // Samples between profiles and in the gaps of a profile are unknown, since they are
  // meaningful only with wi_valid high.
  task send_profile;
    input integer length;
    input         last;
    integer sent;
    integer elapsed;
    begin
      sent = 0;
      elapsed = 0;
      while (sent < length) begin
        @(negedge clk);
        if (sent > 0 && ($random(seed) & 7) == 0) begin
          wi_valid = 1'b0;
          wi_sop = 1'b0;
          wi_eod = 1'b0;
          wi_i = 16'hxxxx;
          wi_q = 16'hxxxx;
        end else begin
          wi_valid = 1'b1;
          wi_sop = sent == 0;
          wi_eod = last && sent == length - 1;
          wi_i = $random(seed);
          wi_q = $random(seed);
          sent = sent + 1;
        end
        elapsed = elapsed + 1;
      end
      @(negedge clk);
      wi_valid = 1'b0;
      wi_sop = 1'b0;
      wi_eod = 1'b0;
      wi_i = 16'hxxxx;
      wi_q = 16'hxxxx;
      while (elapsed < SPACING - 1) begin
        @(negedge clk);
        elapsed = elapsed + 1;
      end
    end
  endtask

  // SEQUENCE
  integer profile;
  integer waited;
  integer lengths [0:PROFILES-1];

  initial begin
    // gate of 20 to 147: full, short, exactly full, ending before the gate, short and last
    lengths[0] = 160;
    lengths[1] = 90;
    lengths[2] = 148;
    lengths[3] = 12;
    lengths[4] = 120;

    // power-up with both resets high, then both low for the minimum length
    repeat (3) @(posedge reg_clk);
    #3.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    checking_phase = "in reset";
    checking = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking_phase = "after release";

    // a short dwell
    reg_access(1'b0, ADDR_ID, 32'hxxxxxxxx);
    if (read_value[31:16] !== 16'h4146) begin
      error("ID does not read 0x4146");
    end
    reg_access(1'b1, ADDR_GATE, GATE);
    reg_access(1'b1, ADDR_FRACTION, FRACTION);
    reg_access(1'b1, ADDR_CTRL, 32'h1);
    reg_access(1'b0, ADDR_STATUS, 32'hxxxxxxxx);
    if (read_value[1] !== 1'b1) begin
      error("STATUS.ARMED is not set after ARM");
    end

    for (profile = 0; profile < PROFILES; profile = profile + 1) begin
      send_profile(lengths[profile], profile == PROFILES - 1);
    end

    waited = 0;
    while (rp_done !== 1'b1 && waited < DWELL_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (rp_done !== 1'b1) begin
      error("rp_done did not rise within the dwell limit");
    end
    reg_access(1'b0, ADDR_STATUS, 32'hxxxxxxxx);
    if (read_value[0] !== 1'b1) begin
      error("STATUS.DONE is not set");
    end
    if (^read_value[21:0] === 1'bx) begin
      error("STATUS holds unknown bits");
    end
    if (read_value[21:16] !== PROFILES || read_value[5] !== 1'b1) begin
      error("STATUS.PULSES or STATUS.SHORT does not match the dwell sent");
    end
    if (accepted != IMAGE_SIZE) begin
      $display("ERROR %0.3f ns: %0d magnitudes accepted, %0d expected", $realtime, accepted, IMAGE_SIZE);
      errors = errors + 1;
    end
    repeat (20) @(posedge clk);

    // VERDICT
    if (unknowns == 0 && errors == 0) begin
      $display("FOUR-STATE PASS: no X or Z on eo_valid, eo_sop, eo_eod, res_valid, rp_ack, rp_done at %0d clk and %0d reg_clk edges, %0d magnitudes without X, DONE set",
               clk_edges, reg_clk_edges, accepted);
    end else begin
      $display("FOUR-STATE FAIL: %0d X or Z values at clock edges, %0d other errors", unknowns, errors);
    end
    $finish;
  end

  // TIME-OUT
  initial begin
    #2000000;
    $display("FOUR-STATE FAIL: time-out");
    $finish;
  end

endmodule
