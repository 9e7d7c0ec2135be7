// Complex multiplier lane with butterfly adders and two product accumulators.
module afu_lane (
  input          clk,
  input          rst_n,
  input          test_en,

  // real multipliers lent to the correlator
  input          aln_sel,
  input  [63:0]  aln_x,
  input  [63:0]  aln_y,
  output [127:0] aln_prod,  // three cycles after the operands

  // complex operands from the focus sequencer, {I[31:16], Q[15:0]}
  input          load,
  input  [1:0]   op,        // 0: u * conj(v), 1: u * w, 2: butterfly of u and v, twiddle w
  input  [31:0]  u,
  input  [31:0]  v,
  input  [31:0]  w,
  input          acc_add,   // add this product to the sums
  input          acc_first, // first product of a sum
  input          acc_last,  // last product of a sum

  output [31:0]  sum,       // (u + v + 1) >> 1, one cycle after load
  output [31:0]  product,   // rounded product, three cycles after load
  output [23:0]  acc_i,
  output [23:0]  acc_q,
  output         acc_done   // acc_i and acc_q hold a finished sum
);

  localparam OP_CONJ = 2'd0;
  localparam OP_BFLY = 2'd2;

  // CONTROL PIPELINE
  reg       aln_sel_q;
  reg [2:0] valid_q;
  reg       conj_q;
  reg       negate_i;   // subtract m_qq from m_ii
  reg       negate_q;   // subtract m_iq from m_qi
  reg [2:0] add_q;
  reg [2:0] first_q;
  reg [2:0] last_q;
  reg       done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aln_sel_q <= 1'b0;
      valid_q <= 3'b000;
      conj_q <= 1'b0;
      negate_i <= 1'b0;
      negate_q <= 1'b0;
      add_q <= 3'b000;
      first_q <= 3'b000;
      last_q <= 3'b000;
      done_q <= 1'b0;
    end else begin
      aln_sel_q <= aln_sel;
      valid_q <= {valid_q[1:0], load};
      conj_q <= op == OP_CONJ;
      negate_i <= ~conj_q;
      negate_q <= conj_q;
      add_q <= {add_q[1:0], acc_add};
      first_q <= {first_q[1:0], acc_first};
      last_q <= {last_q[1:0], acc_last};
      done_q <= valid_q[2] & last_q[2];
    end
  end

  wire gclk;

  afu_clock_gate u_gate (
    .clk     (clk),
    .en      (aln_sel | aln_sel_q | load | (|valid_q)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // BUTTERFLY ADDERS
  wire signed [17:0] u_i = {{2{u[31]}}, u[31:16]};
  wire signed [17:0] u_q = {{2{u[15]}}, u[15:0]};
  wire signed [17:0] v_i = {{2{v[31]}}, v[31:16]};
  wire signed [17:0] v_q = {{2{v[15]}}, v[15:0]};

  wire signed [17:0] total_i = u_i + v_i + 18'sd1;
  wire signed [17:0] total_q = u_q + v_q + 18'sd1;
  wire signed [17:0] diff_i = u_i - v_i + 18'sd1;
  wire signed [17:0] diff_q = u_q - v_q + 18'sd1;

  wire signed [16:0] half_diff_i = diff_i[17:1];
  wire signed [16:0] half_diff_q = diff_q[17:1];

  // The only value out of range is +32768, from a full-scale difference.
  wire [15:0] d_i = (half_diff_i > 17'sd32767) ? 16'h7FFF : half_diff_i[15:0];
  wire [15:0] d_q = (half_diff_q > 17'sd32767) ? 16'h7FFF : half_diff_q[15:0];

  // OPERAND STAGE
  wire [31:0] a = (op == OP_BFLY) ? {d_i, d_q} : u;
  wire [31:0] b = (op == OP_CONJ) ? v : w;

  // multipliers: aI*bI, aQ*bQ, aI*bQ, aQ*bI
  wire [63:0] complex_x = {a[15:0], a[31:16], a[15:0], a[31:16]};
  wire [63:0] complex_y = {b[31:16], b[15:0], b[15:0], b[31:16]};

  reg [63:0] operand_x;
  reg [63:0] operand_y;
  reg [31:0] sum_q;

  always @(posedge gclk) begin
    operand_x <= aln_sel ? aln_x : complex_x;
    operand_y <= aln_sel ? aln_y : complex_y;
    sum_q <= {total_i[16:1], total_q[16:1]};
  end

  // PARTIAL PRODUCTS
  // Each product is kept as x * y[15:8] and x * y[7:0], and the two halves
  // are added with the rounding, so that neither stage holds a full multiply.
  // The rows are summed explicitly because synthesis then builds a
  // carry-save tree, which is faster here than its own multiplier.
  reg [191:0] partial;    // multiplier m: high half [48m+24 +: 24], low half [48m +: 24]

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_mul
      wire [23:0] x = {{8{operand_x[16*m + 15]}}, operand_x[16*m +: 16]};
      wire [7:0]  y_high = operand_y[16*m + 8 +: 8];
      wire [7:0]  y_low = operand_y[16*m +: 8];
      reg  [23:0] high_rows;
      reg  [23:0] low_rows;
      integer     row;

      // the top row of the signed high byte has negative weight
      always @(*) begin
        high_rows = 24'd0;
        low_rows = 24'd0;
        for (row = 0; row < 7; row = row + 1) begin
          high_rows = high_rows + (y_high[row] ? (x << row) : 24'd0);
          low_rows = low_rows + (y_low[row] ? (x << row) : 24'd0);
        end
        high_rows = high_rows - (y_high[7] ? (x << 7) : 24'd0);
        low_rows = low_rows + (y_low[7] ? (x << 7) : 24'd0);
      end

      always @(posedge gclk) begin
        partial[48*m + 24 +: 24] <= high_rows;
        partial[48*m +: 24] <= low_rows;
      end

      wire [31:0] high = {partial[48*m + 24 +: 24], 8'd0};
      wire [31:0] low = {{8{partial[48*m + 23]}}, partial[48*m +: 24]};
      reg  [31:0] product_q;

      // The lent product is registered here, so that the correlator's
      // accumulate starts from a register next to it and not from the
      // partial products of a lane across the block.
      always @(posedge gclk)
        product_q <= high + low;

      assign aln_prod[32*m +: 32] = product_q;
    end
  endgenerate

  // FINAL ADD AND ROUNDING
  // I = m_ii -/+ m_qq and Q = m_iq + m_qi or m_qi - m_iq. A subtracted product
  // enters as its inverted halves plus two, so that the whole sum with the
  // rounding constant is one carry-save addition.
  function [33:0] high_term;
    input [23:0] half;
    begin
      high_term = {{2{half[23]}}, half, 8'd0};
    end
  endfunction

  function [33:0] low_term;
    input [23:0] half;
    begin
      low_term = {{10{half[23]}}, half};
    end
  endfunction

  wire [33:0] invert_i = {34{negate_i}};
  wire [33:0] invert_q = {34{negate_q}};

  wire [33:0] biased_i = high_term(partial[23+24 -: 24]) + low_term(partial[23:0])
                       + (high_term(partial[48+47 -: 24]) ^ invert_i) + (low_term(partial[48+23 -: 24]) ^ invert_i)
                       + 34'd16384 + {32'd0, negate_i, 1'b0};
  wire [33:0] biased_q = high_term(partial[144+47 -: 24]) + low_term(partial[144+23 -: 24])
                       + (high_term(partial[96+47 -: 24]) ^ invert_q) + (low_term(partial[96+23 -: 24]) ^ invert_q)
                       + 34'd16384 + {32'd0, negate_q, 1'b0};

  // Saturation follows the register, where the accumulators and the
  // write-back have time for it.
  reg signed [18:0] rounded_i;
  reg signed [18:0] rounded_q;

  always @(posedge gclk) begin
    rounded_i <= biased_i[33:15];
    rounded_q <= biased_q[33:15];
  end

  wire [15:0] narrow_i = (rounded_i > 19'sd32767) ? 16'h7FFF :
                         (rounded_i < -19'sd32768) ? 16'h8000 : rounded_i[15:0];
  wire [15:0] narrow_q = (rounded_q > 19'sd32767) ? 16'h7FFF :
                         (rounded_q < -19'sd32768) ? 16'h8000 : rounded_q[15:0];
  wire [31:0] product_out = {narrow_i, narrow_q};

  // ACCUMULATORS
  // The sums take the registered product a cycle later, so that rounding and
  // accumulation do not share one cycle.
  reg [23:0] acc_i_q;
  reg [23:0] acc_q_q;

  wire [23:0] term_i = add_q[2] ? {{8{product_out[31]}}, product_out[31:16]} : 24'd0;
  wire [23:0] term_q = add_q[2] ? {{8{product_out[15]}}, product_out[15:0]} : 24'd0;

  always @(posedge gclk) begin
    if (valid_q[2]) begin
      acc_i_q <= (first_q[2] ? 24'd0 : acc_i_q) + term_i;
      acc_q_q <= (first_q[2] ? 24'd0 : acc_q_q) + term_q;
    end
  end

  // OUTPUTS
  assign sum = sum_q;
  assign product = product_out;
  assign acc_i = acc_i_q;
  assign acc_q = acc_q_q;
  assign acc_done = done_q;

endmodule
