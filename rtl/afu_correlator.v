// Envelope correlation over lags -8 to +8 on the lane multipliers.
module afu_correlator #(
  parameter LANES = 2
) (
  input                   clk,
  input                   rst_n,
  input                   test_en,
  input                   start,
  input                   ended,
  input  [7:0]            count,
  input  [7:0]            ref_count,
  input                   env_valid,
  input  [31:0]           env_word,
  output                  env_pop,
  input                   ref_valid,
  input  [31:0]           ref_word,
  output                  ref_pop,
  output                  done,
  output [4:0]            shift,
  output                  aln_sel,
  output [64*LANES-1:0]   aln_x,
  output [64*LANES-1:0]   aln_y,
  input  [128*LANES-1:0]  aln_prod
);

  localparam M      = 4 * LANES;               // multipliers
  localparam PHASES = (LANES == 2) ? 3 : 5;     // cycles a bin
  localparam TAPS   = 17;

  localparam [2:0] LAST_PHASE = (LANES == 2) ? 3'd2 : 3'd4;

  localparam IDLE  = 3'd0;
  localparam WARM  = 3'd1;
  localparam BINS  = 3'd2;
  localparam DRAIN = 3'd3;
  localparam PICK  = 3'd4;

  reg [2:0]  state;
  reg [4:0]  warm_count;
  reg        some_bins;
  reg [7:0]  ref_index;       // bin of the next reference value
  reg [6:0]  bin;
  reg [2:0]  phase;
  reg [4:0]  rank;
  reg [3:0]  tag_valid;
  reg [11:0] tag_phase;
  reg [3:0]  tag_first;
  reg        done_pulse;
  reg [4:0]  best_lag;
  reg [37:0] best;

  // STREAM VALUES
  wire [15:0] ref_raw = ref_index[0] ? ref_word[31:16] : ref_word[15:0];
  wire [14:0] ref_value = (ref_index < ref_count) ? ref_raw[14:0] : 15'd0;
  wire [15:0] env_raw = bin[0] ? env_word[31:16] : env_word[15:0];
  wire [14:0] env_value = env_raw[14:0];

  // SEQUENCE
  // Bins are taken as the capture delivers them. Bins at or beyond the
  // pulse's count hold zero envelopes, so the sequence stops there once the
  // count is known.
  wire last_bin = (bin == 7'd127);
  wire last_phase = (phase == LAST_PHASE);
  wire bin_ready = env_valid & (ref_valid | last_bin);
  wire bins_over = ended & ({1'b0, bin} >= count) & (phase == 3'd0);
  wire issue = (state == BINS) & ~bins_over & ((phase != 3'd0) | bin_ready);
  wire bin_end = issue & last_phase;

  // The window starts with eight zeros for r[-8] to r[-1], then takes r[0]
  // to r[8] before the first bin.
  wire warm_zero = (state == WARM) & ~warm_count[4] & ~warm_count[3];
  wire warm_shift = warm_zero | ((state == WARM) & ref_valid);
  wire ref_take = (warm_shift & ~warm_zero) | (bin_end & ~last_bin);
  wire window_shift = warm_shift | ref_take;

  assign ref_pop = ref_take & ref_index[0];
  assign env_pop = bin_end & bin[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      warm_count <= 5'd0;
      some_bins  <= 1'b0;
      ref_index  <= 8'd0;
      bin        <= 7'd0;
      phase      <= 3'd0;
      rank       <= 5'd0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      if (ref_take)
        ref_index <= ref_index + 8'd1;
      case (state)
        IDLE:
          if (start) begin
            state      <= WARM;
            warm_count <= 5'd0;
            some_bins  <= 1'b0;
            ref_index  <= 8'd0;
            bin        <= 7'd0;
            phase      <= 3'd0;
          end
        WARM:
          if (warm_shift) begin
            warm_count <= warm_count + 5'd1;
            if (warm_count == 5'd16)
              state <= BINS;
          end
        BINS:
          if (bins_over)
            state <= DRAIN;
          else if (issue) begin
            phase <= last_phase ? 3'd0 : phase + 3'd1;
            if (bin_end) begin
              bin <= bin + 7'd1;
              some_bins <= 1'b1;
              if (last_bin)
                state <= DRAIN;
            end
          end
        DRAIN:
          if (tag_valid == 4'd0) begin
            state <= PICK;
            rank  <= 5'd0;
          end
        PICK: begin
          rank <= rank + 5'd1;
          if (rank == TAPS - 1) begin
            state      <= IDLE;
            done_pulse <= 1'b1;
          end
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  // PRODUCT TAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
      tag_phase <= 12'd0;
      tag_first <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue};
      tag_phase <= {tag_phase[8:0], phase};
      tag_first <= {tag_first[2:0], ~some_bins};
    end
  end

  wire       product_valid = tag_valid[3];
  wire [2:0] product_phase = tag_phase[11:9];
  wire       product_first = tag_first[3];

  // CLOCK GATES
  wire busy = (state != IDLE);
  wire gclk_busy;
  wire gclk_window;

  afu_clock_gate u_gate_busy (
    .clk     (clk),
    .en      (busy | start),
    .test_en (test_en),
    .gclk    (gclk_busy)
  );

  afu_clock_gate u_gate_window (
    .clk     (clk),
    .en      (window_shift),
    .test_en (test_en),
    .gclk    (gclk_window)
  );

  // REFERENCE WINDOW
  // Tap t holds r[n + 8 - t] while bin n is correlated, so lag L reads tap L + 8.
  reg [15*TAPS-1:0] window;

  wire [14:0] window_in = warm_zero ? 15'd0 : ref_value;

  always @(posedge gclk_window)
    window <= {window[15*(TAPS-1)-1:0], window_in};

  // OPERANDS
  reg  [14:0]     x_operand;
  wire [15*M-1:0] y_next;
  reg  [15*M-1:0] y_operand;

  genvar i;
  genvar g;

  generate
    for (i = 0; i < M; i = i + 1) begin : g_operand
      wire [15*PHASES-1:0] taps;
      for (g = 0; g < PHASES; g = g + 1) begin : g_tap
        if (g * M + i < TAPS) begin : g_used
          assign taps[15*g +: 15] = window[15*(g*M+i) +: 15];
        end else begin : g_unused
          assign taps[15*g +: 15] = 15'd0;
        end
      end
      assign y_next[15*i +: 15] = taps[15*phase +: 15];
      assign aln_x[16*i +: 16] = {1'b0, x_operand};
      assign aln_y[16*i +: 16] = {1'b0, y_operand[15*i +: 15]};
    end
  endgenerate

  always @(posedge gclk_busy) begin
    x_operand <= env_value;
    y_operand <= y_next;
  end

  // ACCUMULATORS
  // Multiplier i feeds lag g*M + i - 8 in phase g, so each multiplier has
  // one adder that is shared by its lags. The first bin overwrites the
  // totals of the previous pulse. In PICK a mux of its own reads the
  // accumulators out in rank order, so that the adders' select comes
  // straight from the product tags.
  wire [4:0]        pick_tap = rank[0] ? 5'd7 - {1'b0, rank[4:1]} : 5'd8 + {1'b0, rank[4:1]};
  wire [38*M-1:0]   routed;
  wire [38*M-1:0]   sums;
  wire [38*TAPS-1:0] accumulators;

  generate
    for (i = 0; i < M; i = i + 1) begin : g_adder
      wire [38*PHASES-1:0] choices;
      wire [31:0]          product = aln_prod[32*i +: 32];
      for (g = 0; g < PHASES; g = g + 1) begin : g_choice
        if (g * M + i < TAPS) begin : g_used
          assign choices[38*g +: 38] = accumulators[38*(g*M+i) +: 38];
        end else begin : g_unused
          assign choices[38*g +: 38] = 38'd0;
        end
      end
      assign routed[38*i +: 38] = choices[38*product_phase +: 38];
      assign sums[38*i +: 38] = (product_first ? 38'd0 : routed[38*i +: 38]) + {{6{product[31]}}, product};
    end

    for (g = 0; g < PHASES; g = g + 1) begin : g_group
      wire gclk_group;

      afu_clock_gate u_gate (
        .clk     (clk),
        .en      (product_valid & (product_phase == g)),
        .test_en (test_en),
        .gclk    (gclk_group)
      );

      for (i = 0; i < M; i = i + 1) begin : g_lag
        if (g * M + i < TAPS) begin : g_used
          reg [37:0] total;

          always @(posedge gclk_group)
            total <= sums[38*i +: 38];

          assign accumulators[38*(g*M+i) +: 38] = total;
        end
      end
    end
  endgenerate

  // ARGMAX
  // Lags are visited as 0, -1, +1, -2, +2 and so on, and only a strictly
  // larger value replaces the best, which gives the tie order.
  wire signed [37:0] candidate = accumulators[38*pick_tap +: 38];
  wire               better = (rank == 5'd0) | (candidate > $signed(best));

  always @(posedge gclk_busy) begin
    if ((state == PICK) & better) begin
      best     <= candidate;
      best_lag <= pick_tap - 5'd8;
    end
  end

  assign done = done_pulse;
  // A pulse that delivered no bin has only zero correlations.
  assign shift = some_bins ? best_lag : 5'd0;
  assign aln_sel = busy;

endmodule
