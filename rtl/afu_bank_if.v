// Request registers, arbitration and read register in front of one SRAM.
module afu_bank_if #(
  parameter AW   = 9,
  parameter DW   = 64,
  parameter KIND = 0              // 0: 512x64, 1: 256x32
) (
  input           clk,
  input           rst_n,
  input           cap_we,
  input  [AW-1:0] cap_addr,
  input  [DW-1:0] cap_wdata,
  input           aln_req,
  input           aln_we,
  input  [AW-1:0] aln_addr,
  input  [DW-1:0] aln_wdata,
  output          aln_gnt,
  input           foc_req,
  input           foc_we,
  input  [AW-1:0] foc_addr,
  input  [DW-1:0] foc_wdata,
  input           foc_zero,
  output [DW-1:0] rdata
);

  // ARBITRATION
  wire aln_win = aln_req & ~cap_we;
  wire foc_win = foc_req & ~cap_we & ~aln_req;

  wire          access = cap_we | aln_req | foc_req;
  wire          write = cap_we | (aln_win & aln_we) | (foc_win & foc_we);
  wire [AW-1:0] addr = cap_we ? cap_addr : (aln_req ? aln_addr : foc_addr);
  wire [DW-1:0] wdata = cap_we ? cap_wdata : (aln_req ? aln_wdata : foc_wdata);

  assign aln_gnt = aln_win;

  // REQUEST REGISTERS
  reg          men;
  reg          wen;
  reg          ren;
  reg          zero_request;
  reg [AW-1:0] addr_q;
  reg [DW-1:0] din_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men          <= 1'b0;
      wen          <= 1'b0;
      ren          <= 1'b0;
      zero_request <= 1'b0;
    end else begin
      men          <= access;
      wen          <= write;
      ren          <= access & ~write;
      zero_request <= foc_win & foc_zero;
    end
  end

  always @(posedge clk) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // MACRO
  wire [DW-1:0] dout;

  generate
    if (KIND == 0) begin : g_sram
      afu_sram_512x64 u_sram (
        .clk  (clk),
        .men  (men),
        .wen  (wen),
        .ren  (ren),
        .addr (addr_q),
        .din  (din_q),
        .dout (dout)
      );
    end else begin : g_sram
      afu_sram_256x32 u_sram (
        .clk  (clk),
        .men  (men),
        .wen  (wen),
        .ren  (ren),
        .addr (addr_q),
        .din  (din_q),
        .dout (dout)
      );
    end
  endgenerate

  // READ REGISTER
  // DOUT is registered every cycle without a mux in front, because the
  // macro holds its output between reads and leaves too little of the cycle.
  // A forced zero is applied behind the register instead.
  reg          read_done;
  reg          zero_done;
  reg          zero_data;
  reg [DW-1:0] dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      zero_done <= 1'b0;
      zero_data <= 1'b0;
    end else begin
      read_done <= men & ren;
      zero_done <= zero_request;
      if (read_done)
        zero_data <= zero_done;
    end
  end

  always @(posedge clk)
    dout_q <= dout;

  assign rdata = zero_data ? {DW{1'b0}} : dout_q;

endmodule
