// Profile pass-through from the west pins to the east pins, two cycles deep.
module afu_stream (
  input         clk,
  input         rst_n,
  input  [15:0] wi_i,
  input  [15:0] wi_q,
  input         wi_valid,
  input         wi_sop,
  input         wi_eod,
  output [15:0] eo_i,
  output [15:0] eo_q,
  output        eo_valid,
  output        eo_sop,
  output        eo_eod,
  output [15:0] w_i,
  output [15:0] w_q,
  output        w_valid,
  output        w_sop,
  output        w_eod
);

  // WEST ROW
  reg [15:0] west_i;
  reg [15:0] west_q;
  reg        west_valid;
  reg        west_sop;
  reg        west_eod;

  always @(posedge clk) begin
    west_i <= wi_i;
    west_q <= wi_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_sop   <= 1'b0;
      west_eod   <= 1'b0;
    end else begin
      west_valid <= wi_valid;
      west_sop   <= wi_sop;
      west_eod   <= wi_eod;
    end
  end

  // EAST ROW
  reg [15:0] east_i;
  reg [15:0] east_q;
  reg        east_valid;
  reg        east_sop;
  reg        east_eod;

  always @(posedge clk) begin
    east_i <= west_i;
    east_q <= west_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_sop   <= 1'b0;
      east_eod   <= 1'b0;
    end else begin
      east_valid <= west_valid;
      east_sop   <= west_sop;
      east_eod   <= west_eod;
    end
  end

  assign w_i      = west_i;
  assign w_q      = west_q;
  assign w_valid  = west_valid;
  assign w_sop    = west_sop;
  assign w_eod    = west_eod;

  assign eo_i     = east_i;
  assign eo_q     = east_q;
  assign eo_valid = east_valid;
  assign eo_sop   = east_sop;
  assign eo_eod   = east_eod;

endmodule
