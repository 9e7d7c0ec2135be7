// Sequential word reader with a two-entry queue for the alignment engines.
module afu_align_reader #(
  parameter WIDTH = 32,
  parameter LAST  = 63            // highest word index held in memory
) (
  input              clk,
  input              rst_n,
  input              start,
  input  [7:0]       first,       // signed first word index
  input  [7:0]       length,
  input              zero,        // every word reads as zero
  input  [7:0]       limit,       // words below this index may be read
  output             req,
  output [6:0]       index,
  input              gnt,
  input  [WIDTH-1:0] rdata,
  output             valid,
  output [WIDTH-1:0] data,
  input              pop
);

  reg [7:0]       next_index;
  reg [7:0]       remaining;
  reg             zero_all;
  reg [2:0]       flight;         // a read in each cycle of the bank latency
  reg [2:0]       flight_zero;
  reg [1:0]       count;
  reg [WIDTH-1:0] head;
  reg [WIDTH-1:0] tail;

  // ISSUE
  // Words outside the memory, and every word of a zero stream, take the same
  // three-cycle path without a request, so that the order is kept.
  wire [1:0] in_flight = {1'b0, flight[0]} + {1'b0, flight[1]} + {1'b0, flight[2]};
  wire       room = ({1'b0, count} + {1'b0, in_flight}) < 3'd2;
  wire       outside = next_index[7] | (next_index[6:0] > LAST);
  wire       ready = outside | ({1'b0, next_index[6:0]} < limit);
  wire       want = (remaining != 8'd0) & room & ready;
  wire       skip = zero_all | outside;
  wire       issue = want & (skip | gnt);

  assign req = want & ~skip;
  assign index = next_index[6:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index  <= 8'd0;
      remaining   <= 8'd0;
      zero_all    <= 1'b0;
      flight      <= 3'd0;
      flight_zero <= 3'd0;
    end else begin
      if (start) begin
        next_index <= first;
        remaining  <= length;
        zero_all   <= zero;
      end else if (issue) begin
        next_index <= next_index + 8'd1;
        remaining  <= remaining - 8'd1;
      end
      flight      <= start ? 3'd0 : {flight[1:0], issue};
      flight_zero <= {flight_zero[1:0], skip};
    end
  end

  // QUEUE
  wire             push = flight[2];
  wire [WIDTH-1:0] arrived = flight_zero[2] ? {WIDTH{1'b0}} : rdata;
  wire             take = pop & (count != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count <= 2'd0;
    else if (start)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, take};
  end

  always @(posedge clk) begin
    if (push & ((count == 2'd0) | ((count == 2'd1) & take)))
      head <= arrived;
    else if (take)
      head <= tail;
    if (push & (((count == 2'd1) & ~take) | (count == 2'd2)))
      tail <= arrived;
  end

  assign valid = (count != 2'd0);
  assign data = head;

endmodule
