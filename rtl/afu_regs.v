// Core side of the register port: register map, DONE and the dwell count.
module afu_regs #(
  parameter LANES = 2
) (
  input          clk,
  input          rst_n,
  input          test_en,
  input          req,             // front end request, synchronized
  input          front_run,       // front end out of reset, synchronized
  input          hold_write,
  input  [7:0]   hold_addr,
  input  [11:0]  hold_wdata,
  output         ack,
  output [31:0]  hold_rdata,
  output         done,
  output         arm_cmd,
  output [11:0]  gate,
  output [7:0]   fraction,
  input          dwell_done,
  input          st_armed,
  input          st_capture,
  input          st_process,
  input          st_arm_held,
  input          st_short,
  input          st_overrun,
  input  [5:0]   st_pulses,
  input  [7:0]   st_extra,
  input  [15:0]  st_align_cycles,
  input  [31:0]  st_present,
  input  [159:0] st_shifts
);

  localparam [7:0] ADDR_ID           = 8'h00;
  localparam [7:0] ADDR_CTRL         = 8'h04;
  localparam [7:0] ADDR_GATE         = 8'h08;
  localparam [7:0] ADDR_FRACTION     = 8'h0C;
  localparam [7:0] ADDR_STATUS       = 8'h10;
  localparam [7:0] ADDR_ALIGN_CYCLES = 8'h14;
  localparam [7:0] ADDR_PRESENT      = 8'h18;

  localparam [15:0] ID_CODE    = 16'h4146;
  localparam [7:0]  ID_VERSION = 8'd1;
  localparam [7:0]  ID_LANES   = LANES;

  // ACCESS
  reg ack_out;

  // An access is not started once the front end's reset is seen, even while
  // the request level still shows high through its synchronizer.
  wire exec        = req & ~ack_out & front_run;
  wire write       = exec & hold_write;
  wire write_ctrl  = write & (hold_addr == ADDR_CTRL);
  wire write_gate  = write & (hold_addr == ADDR_GATE);
  wire write_frac  = write & (hold_addr == ADDR_FRACTION);
  wire clear_done  = write_ctrl & hold_wdata[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_out <= 1'b0;
    end else if (exec) begin
      ack_out <= 1'b1;
    end else if (!req) begin
      ack_out <= 1'b0;
    end
  end

  reg arm_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_out <= 1'b0;
    end else begin
      arm_out <= write_ctrl & hold_wdata[0];
    end
  end

  // READ MUX
  wire [31:0] shift_word [0:7];

  genvar word;
  genvar lane;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_shift_word
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_shift_byte
        wire [4:0] shift = st_shifts[5 * (4 * word + lane) +: 5];
        assign shift_word[word][8 * lane +: 8] = {{3{shift[4]}}, shift};
      end
    end
  endgenerate

  reg  [11:0] gate_reg;
  reg  [7:0]  fraction_reg;
  reg         done_reg;
  reg  [7:0]  dwells;
  reg  [31:0] read_value;

  wire [31:0] status_word = {st_extra,
                             2'd0,
                             st_pulses,
                             dwells,
                             1'b0,
                             st_overrun,
                             st_short,
                             st_arm_held,
                             st_process,
                             st_capture,
                             st_armed,
                             done_reg};

  always @(*) begin
    read_value = 32'd0;
    case (hold_addr)
      ADDR_ID:           read_value = {ID_CODE, ID_VERSION, ID_LANES};
      ADDR_GATE:         read_value = {20'd0, gate_reg};
      ADDR_FRACTION:     read_value = {24'd0, fraction_reg};
      ADDR_STATUS:       read_value = status_word;
      ADDR_ALIGN_CYCLES: read_value = {16'd0, st_align_cycles};
      ADDR_PRESENT:      read_value = st_present;
      8'h20:             read_value = shift_word[0];
      8'h24:             read_value = shift_word[1];
      8'h28:             read_value = shift_word[2];
      8'h2C:             read_value = shift_word[3];
      8'h30:             read_value = shift_word[4];
      8'h34:             read_value = shift_word[5];
      8'h38:             read_value = shift_word[6];
      8'h3C:             read_value = shift_word[7];
      default:           read_value = 32'd0;
    endcase
  end

  // REGISTER FILE
  wire gclk;

  afu_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (exec | dwell_done),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gate_reg     <= 12'd0;
      fraction_reg <= 8'd0;
    end else begin
      if (write_gate) begin
        gate_reg <= hold_wdata[11:0];
      end
      if (write_frac) begin
        fraction_reg <= hold_wdata[7:0];
      end
    end
  end

  // A completion in the same cycle as CLEAR_DONE leaves DONE set, so that it is never lost.
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_reg <= 1'b0;
      dwells   <= 8'd0;
    end else begin
      if (dwell_done) begin
        done_reg <= 1'b1;
        dwells   <= dwells + 8'd1;
      end else if (clear_done) begin
        done_reg <= 1'b0;
      end
    end
  end

  reg [31:0] rdata_reg;

  always @(posedge gclk) begin
    if (exec) begin
      rdata_reg <= read_value;
    end
  end

  assign ack        = ack_out;
  assign hold_rdata = rdata_reg;
  assign done       = done_reg;
  assign arm_cmd    = arm_out;
  assign gate       = gate_reg;
  assign fraction   = fraction_reg;

endmodule
