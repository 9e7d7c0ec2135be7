// Image magnitudes and their buffer towards the result stream.
module afu_image_out #(
  parameter DEPTH = 8              // buffer entries, a power of two
) (
  input         clk,
  input         rst_n,
  input         test_en,

  input         issue,             // a read for one magnitude was issued
  output        space,             // another read may be issued

  input         in_valid,
  input  [31:0] in_sample,         // {I[31:16], Q[15:0]}
  input         in_last,

  output [15:0] res_data,
  output        res_valid,
  input         res_ready,
  output        last_accepted
);

  localparam PW = $clog2(DEPTH);

  // CREDITS
  // Every issued read holds a place until its magnitude is accepted, so the
  // buffer never overflows whatever res_ready does.
  reg  [PW:0] pending;
  wire        accept = res_valid & res_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= {(PW + 1){1'b0}};
    end else begin
      pending <= pending + {{PW{1'b0}}, issue} - {{PW{1'b0}}, accept};
    end
  end

  // The output register holds one magnitude beside the buffer, so DEPTH + 1
  // reads may be in flight, which covers the nine cycles from a read's issue
  // to its credit coming back.
  assign space = pending <= DEPTH;

  // CONTROL
  reg          abs_valid;
  reg          abs_last;
  reg          mag_valid;
  reg          mag_last;
  reg [PW:0]   write_ptr;
  reg [PW:0]   read_ptr;
  reg          out_valid;
  reg          done_q;
  reg [16:0]   entry [0:DEPTH-1];
  reg [15:0]   res_data_q;
  reg          res_last;

  wire fifo_empty = write_ptr == read_ptr;
  wire out_load = ~fifo_empty & (~out_valid | res_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_last <= 1'b0;
      mag_valid <= 1'b0;
      mag_last <= 1'b0;
      write_ptr <= {(PW + 1){1'b0}};
      read_ptr <= {(PW + 1){1'b0}};
      out_valid <= 1'b0;
      done_q <= 1'b0;
    end else begin
      abs_valid <= in_valid;
      abs_last <= in_valid & in_last;
      mag_valid <= abs_valid;
      mag_last <= abs_valid & abs_last;
      if (mag_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (out_load) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (res_ready) begin
        out_valid <= 1'b0;
      end
      done_q <= accept & res_last;
    end
  end

  wire gclk;

  afu_clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid | abs_valid | mag_valid | ~fifo_empty),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // MAGNITUDE
  wire [15:0] sample_i = in_sample[31:16];
  wire [15:0] sample_q = in_sample[15:0];

  reg [16:0] abs_i;
  reg [16:0] abs_q;

  always @(posedge gclk) begin
    if (in_valid) begin
      abs_i <= sample_i[15] ? (17'd0 - {1'b1, sample_i}) : {1'b0, sample_i};
      abs_q <= sample_q[15] ? (17'd0 - {1'b1, sample_q}) : {1'b0, sample_q};
    end
  end

  wire [16:0] high = (abs_i > abs_q) ? abs_i : abs_q;
  wire [16:0] low = (abs_i > abs_q) ? abs_q : abs_i;
  wire [18:0] low_x3 = {2'b00, low} + {1'b0, low, 1'b0};
  wire [16:0] mag = high + {1'b0, low_x3[18:3]};

  reg [15:0] mag_q;

  always @(posedge gclk) begin
    if (abs_valid) begin
      mag_q <= mag[15:0];
    end
  end

  // BUFFER
  always @(posedge gclk) begin
    if (mag_valid) begin
      entry[write_ptr[PW-1:0]] <= {mag_last, mag_q};
    end
    if (out_load) begin
      {res_last, res_data_q} <= entry[read_ptr[PW-1:0]];
    end
  end

  assign res_data = res_data_q;
  assign res_valid = out_valid;
  assign last_accepted = done_q;

endmodule
