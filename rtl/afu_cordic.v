// Iterative CORDIC for the angle of a vector and the phasor of an angle.
module afu_cordic (
  input         clk,
  input         rst_n,
  input         test_en,
  input         start,
  input         vector,   // 1: angle of (x_in, y_in), 0: phasor of z_in
  input  [23:0] x_in,
  input  [23:0] y_in,
  input  [15:0] z_in,
  output        busy,
  output        done,     // results valid from this cycle until the next start
  output [15:0] angle,
  output [15:0] cosine,
  output [15:0] sine
);

  // CONTROL
  reg       busy_q;
  reg       done_q;
  reg       vector_q;
  reg       zero_q;
  reg [3:0] step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      vector_q <= 1'b0;
      zero_q <= 1'b0;
      step <= 4'd0;
    end else begin
      done_q <= busy_q & (step == 4'd15);
      if (start) begin
        busy_q <= 1'b1;
        vector_q <= vector;
        zero_q <= vector & (x_in == 24'd0) & (y_in == 24'd0);
        step <= 4'd0;
      end else if (busy_q) begin
        busy_q <= (step != 4'd15);
        step <= step + 4'd1;
      end
    end
  end

  wire gclk;

  afu_clock_gate u_gate (
    .clk     (clk),
    .en      (start | busy_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // ANGLE TABLE
  reg [17:0] atan;

  always @(*) begin
    case (step)
      4'd0:    atan = 18'd8192;
      4'd1:    atan = 18'd4836;
      4'd2:    atan = 18'd2555;
      4'd3:    atan = 18'd1297;
      4'd4:    atan = 18'd651;
      4'd5:    atan = 18'd326;
      4'd6:    atan = 18'd163;
      4'd7:    atan = 18'd81;
      4'd8:    atan = 18'd41;
      4'd9:    atan = 18'd20;
      4'd10:   atan = 18'd10;
      4'd11:   atan = 18'd5;
      4'd12:   atan = 18'd3;
      4'd13:   atan = 18'd1;
      4'd14:   atan = 18'd1;
      default: atan = 18'd0;
    endcase
  end

  // START VALUES
  wire        x_negative = x_in[23];
  wire [25:0] x_wide = {{2{x_in[23]}}, x_in};
  wire [25:0] y_wide = {{2{y_in[23]}}, y_in};

  // An angle between 90 and 270 degrees starts from the negative axis, and
  // subtracting half a turn from it only flips bit 15.
  wire        z_flip = z_in[15] ^ z_in[14];
  wire [15:0] z_start = {z_in[15] ^ z_flip, z_in[14:0]};

  wire [25:0] vector_x = x_negative ? (26'd0 - x_wide) : x_wide;
  wire [25:0] vector_y = x_negative ? (26'd0 - y_wide) : y_wide;
  wire [17:0] vector_z = x_negative ? 18'd32768 : 18'd0;
  wire [25:0] rotate_x = z_flip ? -26'sd19898 : 26'sd19898;
  wire [17:0] rotate_z = {{2{z_start[15]}}, z_start};

  // ITERATION
  reg signed [25:0] x;
  reg signed [25:0] y;
  reg signed [17:0] z;

  // turn: x - (y >> i), y + (x >> i), z - atan; otherwise the opposite
  wire turn = vector_q ? y[25] : ~z[17];
  wire signed [25:0] x_shift = x >>> step;
  wire signed [25:0] y_shift = y >>> step;

  always @(posedge gclk) begin
    if (start) begin
      x <= vector ? vector_x : rotate_x;
      y <= vector ? vector_y : 26'd0;
      z <= vector ? vector_z : rotate_z;
    end else if (busy_q) begin
      x <= turn ? (x - y_shift) : (x + y_shift);
      y <= turn ? (y + x_shift) : (y - x_shift);
      z <= turn ? (z - atan) : (z + atan);
    end
  end

  // RESULTS
  wire [15:0] cosine_sat = (x > 26'sd32767) ? 16'h7FFF :
                           (x < -26'sd32768) ? 16'h8000 : x[15:0];
  wire [15:0] sine_sat = (y > 26'sd32767) ? 16'h7FFF :
                         (y < -26'sd32768) ? 16'h8000 : y[15:0];

  assign busy = busy_q;
  assign done = done_q;
  assign angle = zero_q ? 16'd0 : z[15:0];
  assign cosine = cosine_sat;
  assign sine = sine_sat;

endmodule
