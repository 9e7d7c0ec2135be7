// Register-port front end on the register clock, with the four-phase handshake to the core.
module afu_rp_sync (
  input         clk,
  input         rst_n,
  input         rp_req,
  input         rp_write,
  input  [7:0]  rp_addr,
  input  [31:0] rp_wdata,
  output        rp_ack,
  output [31:0] rp_rdata,
  output        req,          // request level to the core
  output        hold_write,
  output [7:0]  hold_addr,
  output [11:0] hold_wdata,
  input         ack,          // core acknowledge, synchronized
  input         core_run,     // core out of reset, synchronized
  input  [31:0] hold_rdata    // core read data, stable while ack is high
);

  localparam [7:0] ADDR_RP_STATUS = 8'hFC;

  // INPUT REGISTERS
  // No register is wider than 12 bits, so rp_wdata[31:12] is left unread.
  reg        req_in;
  reg        write_in;
  reg [7:0]  addr_in;
  reg [11:0] wdata_in;

  always @(posedge clk) begin
    req_in   <= rp_req;
    write_in <= rp_write;
    addr_in  <= rp_addr;
    wdata_in <= rp_wdata[11:0];
  end

  // REQUEST HELD THROUGH RESET
  // Both flops run without reset. seen_low notes a low rp_req at any edge of
  // the reset from the second one on, so that the edge before the reset does
  // not count. A request that is high at the first edge after the release
  // without such a note was held through the reset, and it is answered with
  // ABORTED instead of being executed again.
  reg in_reset_last;
  reg seen_low;

  always @(posedge clk) begin
    in_reset_last <= ~rst_n;
    seen_low      <= ~rst_n & in_reset_last & (seen_low | ~req_in);
  end

  // HANDSHAKE
  reg        req_out;
  reg        ack_out;
  reg        aborted;
  reg [31:0] rdata_out;
  reg        write_held;
  reg [7:0]  addr_held;
  reg [11:0] wdata_held;

  wire idle   = ~req_out & ~ack_out;
  wire held   = idle & in_reset_last & req_in & ~seen_low;
  wire status = addr_held == ADDR_RP_STATUS;

  // core_run is also low during this domain's own reset, which keeps the
  // holding registers still while the core may be executing the last request.
  wire start  = idle & req_in & ~held & ~ack & core_run;

  // An acknowledge seen while the core is in reset is ignored, and the core
  // then repeats the access on its reset state.
  wire finish = req_out & ack & core_run;
  wire close  = ack_out & ~req_in & ~ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_out <= 1'b0;
      ack_out <= 1'b0;
    end else begin
      if (start) begin
        req_out <= 1'b1;
      end else if (finish) begin
        req_out <= 1'b0;
      end

      if (held | finish) begin
        ack_out <= 1'b1;
      end else if (close) begin
        ack_out <= 1'b0;
      end
    end
  end

  // RP_STATUS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (held) begin
      aborted <= 1'b1;
    end else if (finish & status & write_held & wdata_held[0]) begin
      aborted <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  always @(posedge clk) begin
    if (start) begin
      write_held <= write_in;
      addr_held  <= addr_in;
      wdata_held <= wdata_in;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      rdata_out <= status ? {31'd0, aborted} : hold_rdata;
    end
  end

  assign req        = req_out;
  assign hold_write = write_held;
  assign hold_addr  = addr_held;
  assign hold_wdata = wdata_held;
  assign rp_ack     = ack_out;
  assign rp_rdata   = rdata_out;

endmodule
