// Processing of a dwell: bin mask, autofocus passes, FFT and image read-out.
module afu_focus #(
  parameter LANES = 2
) (
  input                   clk,
  input                   rst_n,
  input                   test_en,
  input                   proc_start,
  input  [31:0]           present,
  input  [7:0]            fraction,
  output                  proc_busy,
  output                  dwell_done,

  // lane multipliers lent to the correlator
  input                   aln_sel,
  input  [64*LANES-1:0]   aln_x,
  input  [64*LANES-1:0]   aln_y,
  output [128*LANES-1:0]  aln_prod,

  // history banks, bank b in [b*W +: W]
  output [3:0]            hist_req,
  output [3:0]            hist_we,
  output [35:0]           hist_addr,
  output [255:0]          hist_wdata,
  output [3:0]            hist_zero,
  input  [255:0]          hist_rdata,

  // envelope buffer (phasor table) and reference buffer (dwell energy)
  output                  env_req,
  output                  env_we,
  output [7:0]            env_addr,
  output [31:0]           env_wdata,
  input  [31:0]           env_rdata,
  output                  ref_req,
  output [7:0]            ref_addr,
  input  [31:0]           ref_rdata,

  // image
  output [15:0]           res_data,
  output                  res_valid,
  input                   res_ready
);

  // Bank read data arrives three cycles after the read and is registered
  // before the lanes, which take it a cycle later (one bin a cycle with one
  // lane). Write-back follows its read by an odd number of cycles with two
  // lanes, and by a number of cycles that is not a multiple of four with one
  // lane, so that a bank is never read and written in the same cycle. The
  // stages below are those whose requests are registered for that cycle.
  localparam SUM_STAGE = (LANES == 2) ? 4 : 5;
  localparam PROD_STAGE = (LANES == 2) ? 6 : 8;
  localparam STAGES = PROD_STAGE + 1;

  localparam OP_PROD = 2'd0;
  localparam OP_CORR = 2'd1;
  localparam OP_FFT = 2'd2;
  localparam OP_READ = 2'd3;

  localparam ST_IDLE = 4'd0;
  localparam ST_MAX = 4'd1;
  localparam ST_MAX_WAIT = 4'd2;
  localparam ST_THRESHOLD = 4'd3;
  localparam ST_SELECT = 4'd4;
  localparam ST_SELECT_WAIT = 4'd5;
  localparam ST_PRODUCT = 4'd6;
  localparam ST_PHASORS = 4'd7;
  localparam ST_CORRECT = 4'd8;
  localparam ST_CORRECT_WAIT = 4'd9;
  localparam ST_FFT = 4'd10;
  localparam ST_FFT_WAIT = 4'd11;
  localparam ST_READ = 4'd12;
  localparam ST_READ_WAIT = 4'd13;

  // slot descriptor fields
  localparam DW = 27;
  localparam F_OP = 25;
  localparam F_PA = 20;
  localparam F_PB = 15;
  localparam F_BANK_A = 13;
  localparam F_BANK_B = 11;
  localparam F_WORD = 5;
  localparam F_FIRST = 4;
  localparam F_LAST = 3;
  localparam F_MASK0 = 2;
  localparam F_MASK1 = 1;
  localparam F_HALF = 0;

  // HELPERS
  function [1:0] bank_of;
    input [4:0] pulse;
    begin
      bank_of = pulse[1:0] + pulse[3:2] + {1'b0, pulse[4]};
    end
  endfunction

  // The j-th pulse p (j = 0 to 3) with p & m = 0 and bank_of(p) = bank.
  // The bits of p other than m and the bank field are j.
  function [4:0] fft_pulse;
    input [2:0] stage_index;
    input [1:0] bank;
    input [1:0] j;
    reg   [1:0] low;
    reg   [1:0] mid;
    begin
      case (stage_index)
        3'd0: begin
          low = bank - j;
          fft_pulse = {1'b0, j, low};
        end
        3'd1: begin
          low = bank - {1'b0, j[0]} - {1'b0, j[1]};
          fft_pulse = {j[1], 1'b0, j[0], low};
        end
        3'd2: begin
          low = bank - {j[0], 1'b0} - {1'b0, j[1]};
          fft_pulse = {j[1], j[0], 1'b0, low};
        end
        3'd3: begin
          mid = bank - {1'b0, j[0]} - {1'b0, j[1]};
          fft_pulse = {j[1], mid, 1'b0, j[0]};
        end
        default: begin
          mid = bank - {j[0], 1'b0} - {1'b0, j[1]};
          fft_pulse = {j[1], mid, j[0], 1'b0};
        end
      endcase
    end
  endfunction

  function [3:0] twiddle_index;
    input [2:0] stage_index;
    input [4:0] pulse;
    begin
      case (stage_index)
        3'd0:    twiddle_index = pulse[3:0];
        3'd1:    twiddle_index = {pulse[2:0], 1'b0};
        3'd2:    twiddle_index = {pulse[1:0], 2'b00};
        3'd3:    twiddle_index = {pulse[0], 3'b000};
        default: twiddle_index = 4'd0;
      endcase
    end
  endfunction

  // exp(-j 2 pi t / 32) times 32768, {I, Q}
  function [31:0] twiddle;
    input [3:0] t;
    begin
      case (t)
        4'd0:    twiddle = {16'sd32767, 16'sd0};
        4'd1:    twiddle = {16'sd32138, -16'sd6393};
        4'd2:    twiddle = {16'sd30274, -16'sd12540};
        4'd3:    twiddle = {16'sd27246, -16'sd18205};
        4'd4:    twiddle = {16'sd23170, -16'sd23170};
        4'd5:    twiddle = {16'sd18205, -16'sd27246};
        4'd6:    twiddle = {16'sd12540, -16'sd30274};
        4'd7:    twiddle = {16'sd6393, -16'sd32138};
        4'd8:    twiddle = {16'sd0, -16'sd32768};
        4'd9:    twiddle = {-16'sd6393, -16'sd32138};
        4'd10:   twiddle = {-16'sd12540, -16'sd30274};
        4'd11:   twiddle = {-16'sd18205, -16'sd27246};
        4'd12:   twiddle = {-16'sd23170, -16'sd23170};
        4'd13:   twiddle = {-16'sd27246, -16'sd18205};
        4'd14:   twiddle = {-16'sd30274, -16'sd12540};
        default: twiddle = {-16'sd32138, -16'sd6393};
      endcase
    end
  endfunction

  function [63:0] bank_word;
    input [255:0] words;
    input [1:0]   bank;
    begin
      bank_word = words[64*bank +: 64];
    end
  endfunction

  // SEQUENCER STATE
  reg [3:0] state;
  reg [6:0] count_n;     // energy word, threshold step
  reg [5:0] count_k;     // history word
  reg [4:0] count_j;     // pulse pair, butterfly group, Doppler bin
  reg       count_ab;    // slot of the interleaved pair, read-out half
  reg [1:0] pass;
  reg [2:0] stage;
  reg       half;        // butterfly groups of the first or second bank pattern

  reg [STAGES-1:0] d_valid;
  reg [3:0]        ref_pipe;
  reg              rot_pending;
  reg              cordic_vector_q;
  reg [5:0]        phasor_count;

  wire pipe_empty = ~|d_valid;
  wire slot_ready = (LANES == 2) | ~d_valid[0];
  wire last_word = count_k == 6'd63;
  wire selecting = (state == ST_SELECT) | (state == ST_SELECT_WAIT);

  wire cordic_busy;
  wire cordic_done;
  wire image_space;
  wire image_last;

  // SLOT GENERATION
  reg          issue;
  reg          ref_issue;
  reg [1:0]    slot_op;
  reg [4:0]    slot_pa;
  reg [4:0]    slot_pb;
  reg          slot_read_b;
  reg          slot_first;
  reg          slot_last;
  reg          slot_half;
  reg          issue_done;

  reg  [127:0] mask;
  wire [4:0]   pair_low = {count_j[3:0], 1'b0};
  wire [1:0]   pair_bank = bank_of(pair_low);
  wire         pair_flip = pair_bank[0];
  wire [1:0]   fft_bank = stage[0] ? {half, count_ab} : {count_ab, half};
  wire [4:0]   fft_p = fft_pulse(stage, fft_bank, count_j[1:0]);
  wire [4:0]   fft_m = 5'd16 >> stage;
  wire [4:0]   doppler_pulse = {count_j[0], count_j[1], count_j[2], count_j[3], count_j[4]};

  always @(*) begin
    issue = 1'b0;
    ref_issue = 1'b0;
    slot_op = OP_PROD;
    slot_pa = count_j + 5'd1;
    slot_pb = count_j;
    slot_read_b = 1'b1;
    slot_first = 1'b0;
    slot_last = 1'b0;
    slot_half = 1'b0;
    issue_done = 1'b0;
    case (state)
      ST_MAX, ST_SELECT: begin
        ref_issue = 1'b1;
        issue_done = count_n == 7'd127;
      end
      ST_PRODUCT: begin
        issue = slot_ready;
        slot_first = count_k == 6'd0;
        slot_last = last_word;
        issue_done = last_word & (count_j == 5'd30);
      end
      ST_CORRECT: begin
        issue = slot_ready;
        slot_op = OP_CORR;
        slot_pa = {count_j[3:0], count_ab ^ pair_flip};
        slot_read_b = 1'b0;
        issue_done = last_word & count_ab & (count_j[3:0] == 4'd15);
      end
      ST_FFT: begin
        issue = slot_ready;
        slot_op = OP_FFT;
        slot_pa = fft_p;
        slot_pb = fft_p | fft_m;
        issue_done = last_word & count_ab & (count_j[1:0] == 2'd3);
      end
      ST_READ: begin
        issue = image_space;
        slot_op = OP_READ;
        slot_pa = doppler_pulse;
        slot_read_b = 1'b0;
        slot_half = count_ab;
        slot_last = last_word & count_ab & (count_j == 5'd31);
        issue_done = slot_last;
      end
      default: begin
      end
    endcase
  end

  wire [1:0] slot_bank_a = bank_of(slot_pa);
  wire [1:0] slot_bank_b = bank_of(slot_pb);
  wire       first_pass = (pass == 2'd0) & ((state == ST_PRODUCT) | (state == ST_CORRECT));
  wire       slot_zero_a = first_pass & ~present[slot_pa];
  wire       slot_zero_b = first_pass & ~present[slot_pb];
  wire       slot_mask_even = mask[{count_k, 1'b0}];
  wire       slot_mask_odd = mask[{count_k, 1'b1}];

  wire [DW-1:0] slot_desc = {slot_op, slot_pa, slot_pb, slot_bank_a, slot_bank_b, count_k,
                             slot_first, slot_last, slot_mask_even, slot_mask_odd, slot_half};

  // MAIN SEQUENCE
  wire       step_done = issue_done & (issue | ref_issue);
  wire [3:0] threshold_bit = 4'd7 - count_n[3:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      count_n <= 7'd0;
      count_k <= 6'd0;
      count_j <= 5'd0;
      count_ab <= 1'b0;
      pass <= 2'd0;
      stage <= 3'd0;
      half <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (proc_start) begin
            state <= ST_MAX;
            count_n <= 7'd0;
          end
        end

        // bin mask
        ST_MAX: begin
          count_n <= count_n + 7'd1;
          if (step_done) begin
            state <= ST_MAX_WAIT;
          end
        end
        ST_MAX_WAIT: begin
          count_n <= 7'd0;
          if (ref_pipe == 4'd0) begin
            state <= ST_THRESHOLD;
          end
        end
        ST_THRESHOLD: begin
          count_n <= count_n + 7'd1;
          if (count_n == 7'd7) begin
            state <= ST_SELECT;
            count_n <= 7'd0;
          end
        end
        ST_SELECT: begin
          count_n <= count_n + 7'd1;
          if (step_done) begin
            state <= ST_SELECT_WAIT;
          end
        end
        ST_SELECT_WAIT: begin
          if (ref_pipe == 4'd0) begin
            state <= ST_PRODUCT;
            pass <= 2'd0;
            count_k <= 6'd0;
            count_j <= 5'd0;
          end
        end

        // autofocus passes
        ST_PRODUCT: begin
          if (issue) begin
            count_k <= count_k + 6'd1;
            if (last_word) begin
              count_j <= count_j + 5'd1;
            end
            if (issue_done) begin
              state <= ST_PHASORS;
              count_j <= 5'd0;
            end
          end
        end
        ST_PHASORS: begin
          if (phasor_count == 6'd32) begin
            state <= ST_CORRECT;
            count_ab <= 1'b0;
          end
        end
        ST_CORRECT: begin
          if (issue) begin
            count_ab <= ~count_ab;
            if (count_ab) begin
              count_k <= count_k + 6'd1;
            end
            if (count_ab & last_word) begin
              count_j <= count_j + 5'd1;
            end
            if (issue_done) begin
              state <= ST_CORRECT_WAIT;
              count_j <= 5'd0;
            end
          end
        end
        ST_CORRECT_WAIT: begin
          if (pipe_empty) begin
            pass <= pass + 2'd1;
            state <= (pass == 2'd3) ? ST_FFT : ST_PRODUCT;
            stage <= 3'd0;
            half <= 1'b0;
          end
        end

        // FFT, one bank pattern at a time
        ST_FFT: begin
          if (issue) begin
            count_ab <= ~count_ab;
            if (count_ab) begin
              count_k <= count_k + 6'd1;
            end
            if (count_ab & last_word) begin
              count_j <= count_j + 5'd1;
            end
            if (issue_done) begin
              state <= ST_FFT_WAIT;
              count_j <= 5'd0;
            end
          end
        end
        ST_FFT_WAIT: begin
          if (pipe_empty) begin
            half <= ~half;
            if (half) begin
              stage <= stage + 3'd1;
            end
            state <= (half & (stage == 3'd4)) ? ST_READ : ST_FFT;
          end
        end

        // image read-out
        ST_READ: begin
          if (issue) begin
            count_j <= count_j + 5'd1;
            if (count_j == 5'd31) begin
              count_ab <= ~count_ab;
            end
            if ((count_j == 5'd31) & count_ab) begin
              count_k <= count_k + 6'd1;
            end
            if (issue_done) begin
              state <= ST_READ_WAIT;
            end
          end
        end
        ST_READ_WAIT: begin
          if (image_last) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // FOCUS DATAPATH CLOCK
  wire gclk;

  afu_clock_gate u_gate (
    .clk     (clk),
    .en      (proc_start | (state != ST_IDLE)),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // SLOT PIPELINE
  reg [DW*STAGES-1:0] desc_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= {STAGES{1'b0}};
      ref_pipe <= 4'd0;
    end else begin
      d_valid <= {d_valid[STAGES-2:0], issue};
      ref_pipe <= {ref_pipe[2:0], ref_issue};
    end
  end

  always @(posedge gclk) begin
    desc_pipe <= {desc_pipe[DW*(STAGES-1)-1:0], slot_desc};
  end

  wire [DW-1:0] d3 = desc_pipe[DW*3 +: DW];
  wire [DW-1:0] d4 = desc_pipe[DW*4 +: DW];
  wire [DW-1:0] d_sum = desc_pipe[DW*SUM_STAGE +: DW];
  wire [DW-1:0] d_prod = desc_pipe[DW*PROD_STAGE +: DW];

  wire d3_read = d_valid[3] & (d3[F_OP +: 2] == OP_READ);

  // BIN MASK
  reg  [19:0] energy_max;
  reg  [27:0] threshold;
  wire [19:0] energy = ref_rdata[19:0];
  wire        mask_shift = ref_pipe[3] & selecting;

  always @(posedge gclk) begin
    if (proc_start) begin
      energy_max <= 20'd0;
    end else if (ref_pipe[3] & ~selecting & (energy > energy_max)) begin
      energy_max <= energy;
    end
    if (state == ST_MAX_WAIT) begin
      threshold <= 28'd0;
    end else if (state == ST_THRESHOLD) begin
      threshold <= {threshold[26:0], 1'b0} + (fraction[threshold_bit[2:0]] ? {8'd0, energy_max} : 28'd0);
    end
  end

  wire mask_clk;

  afu_clock_gate u_mask_gate (
    .clk     (clk),
    .en      (mask_shift),
    .test_en (test_en),
    .gclk    (mask_clk)
  );

  always @(posedge mask_clk) begin
    mask <= {{energy, 8'd0} >= threshold, mask[127:1]};
  end

  // LANE OPERANDS
  reg  [63:0] word_u;
  reg  [63:0] word_v;
  reg  [31:0] factor;
  wire        d3_lane = d_valid[3] & ~d3_read;

  always @(posedge gclk) begin
    if (d3_lane) begin
      word_u <= bank_word(hist_rdata, d3[F_BANK_A +: 2]);
      word_v <= bank_word(hist_rdata, d3[F_BANK_B +: 2]);
      factor <= (d3[F_OP +: 2] == OP_CORR) ? env_rdata : twiddle(twiddle_index(stage, d3[F_PA +: 5]));
    end
  end

  // LANES
  wire [31:0] lane_sum [0:1];
  wire [31:0] lane_product [0:1];
  wire [23:0] lane_acc_i [0:1];
  wire [23:0] lane_acc_q [0:1];
  wire [1:0]  lane_done;
  wire        acc_done = lane_done[0];
  wire [23:0] total_i;
  wire [23:0] total_q;
  reg  [23:0] pair_sum_i;
  reg  [23:0] pair_sum_q;
  reg         pair_ready;
  wire [63:0] write_sum;
  wire [63:0] write_product;
  wire        d4_lane = d_valid[4] & (d4[F_OP +: 2] != OP_READ);

  genvar j;
  generate
    if (LANES == 2) begin : g_two
      for (j = 0; j < 2; j = j + 1) begin : g_lane
        afu_lane u_lane (
          .clk       (clk),
          .rst_n     (rst_n),
          .test_en   (test_en),
          .aln_sel   (aln_sel),
          .aln_x     (aln_x[64*j +: 64]),
          .aln_y     (aln_y[64*j +: 64]),
          .aln_prod  (aln_prod[128*j +: 128]),
          .load      (d4_lane),
          .op        (d4[F_OP +: 2]),
          .u         (word_u[32*j +: 32]),
          .v         (word_v[32*j +: 32]),
          .w         (factor),
          .acc_add   (d4[F_MASK0 - j]),
          .acc_first (d4[F_FIRST]),
          .acc_last  (d4[F_LAST]),
          .sum       (lane_sum[j]),
          .product   (lane_product[j]),
          .acc_i     (lane_acc_i[j]),
          .acc_q     (lane_acc_q[j]),
          .acc_done  (lane_done[j])
        );
      end

      assign total_i = lane_acc_i[0] + lane_acc_i[1];
      assign total_q = lane_acc_q[0] + lane_acc_q[1];

      // the lane registers are written back in the cycle that they hold the data
      assign write_sum = {lane_sum[1], lane_sum[0]};
      assign write_product = {lane_product[1], lane_product[0]};
    end else begin : g_one
      // The operands are held for two cycles, the even bin goes first.
      wire [DW-1:0] d5 = desc_pipe[DW*5 +: DW];
      wire          odd_bin = d_valid[5] & (d5[F_OP +: 2] != OP_READ);
      wire [DW-1:0] lane_desc = d4_lane ? d4 : d5;
      wire [DW-1:0] d7 = desc_pipe[DW*7 +: DW];
      wire [DW-1:0] d8 = desc_pipe[DW*8 +: DW];
      wire          d5_fft = d_valid[5] & (d5[F_OP +: 2] == OP_FFT);
      wire          d7_back = d_valid[7] & ((d7[F_OP +: 2] == OP_CORR) | (d7[F_OP +: 2] == OP_FFT));
      wire          d8_back = d_valid[8] & ((d8[F_OP +: 2] == OP_CORR) | (d8[F_OP +: 2] == OP_FFT));
      reg  [31:0]   sum_even;
      reg  [63:0]   product_word;

      afu_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_en   (test_en),
        .aln_sel   (aln_sel),
        .aln_x     (aln_x),
        .aln_y     (aln_y),
        .aln_prod  (aln_prod),
        .load      (d4_lane | odd_bin),
        .op        (lane_desc[F_OP +: 2]),
        .u         (odd_bin ? word_u[63:32] : word_u[31:0]),
        .v         (odd_bin ? word_v[63:32] : word_v[31:0]),
        .w         (factor),
        .acc_add   (odd_bin ? lane_desc[F_MASK1] : lane_desc[F_MASK0]),
        .acc_first (lane_desc[F_FIRST] & ~odd_bin),
        .acc_last  (lane_desc[F_LAST] & odd_bin),
        .sum       (lane_sum[0]),
        .product   (lane_product[0]),
        .acc_i     (lane_acc_i[0]),
        .acc_q     (lane_acc_q[0]),
        .acc_done  (lane_done[0])
      );

      assign lane_sum[1] = 32'd0;
      assign lane_product[1] = 32'd0;
      assign lane_acc_i[1] = 24'd0;
      assign lane_acc_q[1] = 24'd0;
      assign lane_done[1] = 1'b0;
      assign total_i = lane_acc_i[0];
      assign total_q = lane_acc_q[0];

      // a sum is written while its odd bin leaves the lane, a product a cycle later
      always @(posedge gclk) begin
        if (d5_fft) begin
          sum_even <= lane_sum[0];
        end
        if (d7_back) begin
          product_word[31:0] <= lane_product[0];
        end
        if (d8_back) begin
          product_word[63:32] <= lane_product[0];
        end
      end

      assign write_sum = {lane_sum[0], sum_even};
      assign write_product = product_word;
    end
  endgenerate

  // ANGLES AND PHASORS
  // Vectoring of one pair and rotation of the next phasor take 36 cycles,
  // fewer than the 64 slots of a pulse pair, so the CORDIC is always free
  // when a sum is finished.
  reg  [15:0] theta_neg;   // minus the integrated phase error
  wire [15:0] cordic_angle;
  wire [15:0] cordic_cosine;
  wire [15:0] cordic_sine;
  wire        vector_start = pair_ready;
  wire        rotate_start = rot_pending & ~cordic_busy & ~cordic_done & ~vector_start;
  wire        product_entry = ((state == ST_SELECT_WAIT) & (ref_pipe == 4'd0)) |
                              ((state == ST_CORRECT_WAIT) & pipe_empty & (pass != 2'd3));
  wire        phasor_write = cordic_done & ~cordic_vector_q;

  // The lane sums are held a cycle before the CORDIC takes them, because
  // adding the two lanes and negating the result do not fit one cycle.
  always @(posedge gclk) begin
    if (acc_done) begin
      pair_sum_i <= total_i;
      pair_sum_q <= total_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_pending <= 1'b0;
      pair_ready <= 1'b0;
      cordic_vector_q <= 1'b0;
      phasor_count <= 6'd0;
      theta_neg <= 16'd0;
    end else begin
      pair_ready <= acc_done;
      if (vector_start | rotate_start) begin
        cordic_vector_q <= vector_start;
      end
      if (product_entry) begin
        rot_pending <= 1'b1;
        phasor_count <= 6'd0;
        theta_neg <= 16'd0;
      end else begin
        if (rotate_start) begin
          rot_pending <= 1'b0;
        end else if (cordic_done & cordic_vector_q) begin
          rot_pending <= 1'b1;
        end
        if (cordic_done & cordic_vector_q) begin
          theta_neg <= theta_neg - cordic_angle;
        end
        if (phasor_write) begin
          phasor_count <= phasor_count + 6'd1;
        end
      end
    end
  end

  afu_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (vector_start | rotate_start),
    .vector  (vector_start),
    .x_in    (pair_sum_i),
    .y_in    (pair_sum_q),
    .z_in    (theta_neg),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .angle   (cordic_angle),
    .cosine  (cordic_cosine),
    .sine    (cordic_sine)
  );

  // MEMORY REQUESTS
  // Every request leaves from a register. Writes take the slots that the
  // schedule keeps free, so a read and a write never meet in one bank.
  wire       sum_write = d_valid[SUM_STAGE] & (d_sum[F_OP +: 2] == OP_FFT);
  wire [1:0] sum_bank = d_sum[F_BANK_A +: 2];
  wire [8:0] sum_addr = {d_sum[F_PA + 2 +: 3], d_sum[F_WORD +: 6]};

  wire       product_corr = d_prod[F_OP +: 2] == OP_CORR;
  wire       product_write = d_valid[PROD_STAGE] & (product_corr | (d_prod[F_OP +: 2] == OP_FFT));
  wire [1:0] product_bank = product_corr ? d_prod[F_BANK_A +: 2] : d_prod[F_BANK_B +: 2];
  wire [2:0] product_group = product_corr ? d_prod[F_PA + 2 +: 3] : d_prod[F_PB + 2 +: 3];
  wire [8:0] product_addr = {product_group, d_prod[F_WORD +: 6]};

  wire [8:0] read_addr_a = {slot_pa[4:2], count_k};
  wire [8:0] read_addr_b = {slot_pb[4:2], count_k};

  reg [3:0]  hist_req_q;
  reg [3:0]  hist_we_q;
  reg [3:0]  hist_zero_q;
  reg [3:0]  hist_sum_q;
  reg [35:0] hist_addr_q;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire read_a = issue & (slot_bank_a == b);
      wire read_b = issue & slot_read_b & (slot_bank_b == b);
      wire write_s = sum_write & (sum_bank == b);
      wire write_p = product_write & (product_bank == b);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hist_req_q[b] <= 1'b0;
          hist_we_q[b] <= 1'b0;
          hist_zero_q[b] <= 1'b0;
          hist_sum_q[b] <= 1'b0;
          hist_addr_q[9*b +: 9] <= 9'd0;
        end else begin
          hist_req_q[b] <= read_a | read_b | write_s | write_p;
          hist_we_q[b] <= write_s | write_p;
          hist_zero_q[b] <= (read_a & slot_zero_a) | (read_b & slot_zero_b);
          hist_sum_q[b] <= write_s;
          if (write_s) begin
            hist_addr_q[9*b +: 9] <= sum_addr;
          end else if (write_p) begin
            hist_addr_q[9*b +: 9] <= product_addr;
          end else if (read_a) begin
            hist_addr_q[9*b +: 9] <= read_addr_a;
          end else if (read_b) begin
            hist_addr_q[9*b +: 9] <= read_addr_b;
          end
        end
      end

      assign hist_wdata[64*b +: 64] = hist_sum_q[b] ? write_sum : write_product;
    end
  endgenerate

  // phasor table: the CORDIC writes it, the correction reads it with its samples
  wire       env_read = issue & (slot_op == OP_CORR);

  reg        env_req_q;
  reg        env_we_q;
  reg  [7:0] env_addr_q;
  reg [31:0] env_wdata_q;
  reg        ref_req_q;
  reg  [7:0] ref_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_req_q <= 1'b0;
      env_we_q <= 1'b0;
      env_addr_q <= 8'd0;
      ref_req_q <= 1'b0;
      ref_addr_q <= 8'd0;
    end else begin
      env_req_q <= phasor_write | env_read;
      env_we_q <= phasor_write;
      if (phasor_write) begin
        env_addr_q <= {3'b100, phasor_count[4:0]};
      end else if (env_read) begin
        env_addr_q <= {3'b100, slot_pa};
      end
      ref_req_q <= ref_issue;
      if (ref_issue) begin
        ref_addr_q <= 8'd64 + {1'b0, count_n};
      end
    end
  end

  always @(posedge gclk) begin
    if (phasor_write) begin
      env_wdata_q <= {cordic_cosine, cordic_sine};
    end
  end

  // IMAGE OUT
  wire [63:0] word_read = bank_word(hist_rdata, d3[F_BANK_A +: 2]);

  afu_image_out u_image_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .issue         (issue & (slot_op == OP_READ)),
    .space         (image_space),
    .in_valid      (d3_read),
    .in_sample     (d3[F_HALF] ? word_read[63:32] : word_read[31:0]),
    .in_last       (d3[F_LAST]),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .last_accepted (image_last)
  );

  // OUTPUTS
  assign proc_busy = state != ST_IDLE;
  assign dwell_done = image_last;
  assign hist_req = hist_req_q;
  assign hist_we = hist_we_q;
  assign hist_addr = hist_addr_q;
  assign hist_zero = hist_zero_q;
  assign env_req = env_req_q;
  assign env_we = env_we_q;
  assign env_addr = env_addr_q;
  assign env_wdata = env_wdata_q;
  assign ref_req = ref_req_q;
  assign ref_addr = ref_addr_q;

endmodule
