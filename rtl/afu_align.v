// Alignment jobs: correlation, shift, dwell energy and history fix-up.
module afu_align #(
  parameter LANES = 2
) (
  input                   clk,
  input                   rst_n,
  input                   test_en,
  input                   dwell_start,
  input  [1:0]            job_start,
  input  [1:0]            job_end,
  input                   job_drop,
  input  [9:0]            job_pulse,
  input  [15:0]           job_count,
  input  [13:0]           job_fill,
  output [1:0]            job_done,
  output                  align_idle,
  output [15:0]           st_align_cycles,
  output [159:0]          st_shifts,
  output                  env_req,
  output [7:0]            env_addr,
  input                   env_gnt,
  input  [31:0]           env_rdata,
  output                  ref_req,
  output                  ref_we,
  output [7:0]            ref_addr,
  output [31:0]           ref_wdata,
  input                   ref_gnt,
  input  [31:0]           ref_rdata,
  output [3:0]            hist_req,
  output                  hist_we,
  output [8:0]            hist_addr,
  output [63:0]           hist_wdata,
  input  [3:0]            hist_gnt,
  input  [255:0]          hist_rdata,
  output                  aln_sel,
  output [64*LANES-1:0]   aln_x,
  output [64*LANES-1:0]   aln_y,
  input  [128*LANES-1:0]  aln_prod
);

  // The pulse's last sample was on the west pins this many cycles before
  // the cycle that follows job_end. A pulse of count 0 that waited for its
  // half is timed from its claim instead.
  localparam [15:0] HANDOFF_AGE = 16'd3;

  // JOBS
  // Each envelope half carries at most one job, from the claim of the half
  // to its release, so jobs are kept per half. Capture holds the pulse
  // number, count and fill of each half. A job waits, is correlated, and
  // then has its energy accumulation and fix-up done while the next job is
  // correlated. Pulse 0 is the reference and only waits for its last word.
  reg  [1:0]   waiting;
  reg  [1:0]   ended;
  reg  [1:0]   dropped;
  reg  [15:0]  age0;
  reg  [15:0]  age1;
  reg          corr_valid;
  reg          corr_half;
  reg          corr_ready;
  reg  [4:0]   corr_shift;
  reg          post_valid;
  reg          post_half;
  reg  [4:0]   post_shift;
  reg  [7:0]   post_count;
  reg          energy_done;
  reg          fix_done;
  reg  [1:0]   done_q;
  reg  [7:0]   ref_count;
  reg  [15:0]  align_cycles;
  reg  [159:0] shifts;

  wire [4:0]  pulse0 = job_pulse[4:0];
  wire [4:0]  pulse1 = job_pulse[9:5];
  wire [7:0]  count0 = job_count[7:0];
  wire [7:0]  count1 = job_count[15:8];

  wire        take_half = waiting[1] & (~waiting[0] | (pulse1 < pulse0));
  wire        corr_take = (waiting != 2'b00) & ~corr_valid;
  wire [4:0]  take_pulse = take_half ? pulse1 : pulse0;
  wire        corr_start = corr_take & (take_pulse != 5'd0);
  wire        drop_waiting0 = job_end[0] & job_drop & waiting[0] & ~(corr_take & ~take_half);
  wire        drop_waiting1 = job_end[1] & job_drop & waiting[1] & ~(corr_take & take_half);

  wire [4:0]  corr_pulse = corr_half ? pulse1 : pulse0;
  wire [7:0]  corr_count = corr_half ? count1 : count0;
  wire [6:0]  corr_fill = corr_half ? job_fill[13:7] : job_fill[6:0];
  wire        corr_ended = corr_half ? ended[1] : ended[0];
  wire        corr_dropped = corr_half ? dropped[1] : dropped[0];
  wire [15:0] corr_age = corr_half ? age1 : age0;
  wire [7:0]  corr_words = corr_count + 8'd1;
  wire        reference_done = corr_ended & ({1'b0, corr_fill} >= {1'b0, corr_words[7:1]});

  wire        correlator_done;
  wire [4:0]  correlator_shift;
  wire        corr_reference = (corr_pulse == 5'd0);
  wire        corr_over = corr_reference ? reference_done : correlator_done;
  wire        corr_finish = corr_valid & ~corr_ready & corr_over;
  wire        record = corr_finish & ~corr_dropped;
  wire [4:0]  record_shift = corr_reference ? 5'd0 : correlator_shift;
  wire        post_take = corr_ready & ~post_valid;
  wire        post_end = post_valid & energy_done & fix_done;

  wire [4:0]  post_pulse = post_half ? pulse1 : pulse0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 2'b00;
      ended   <= 2'b00;
      dropped <= 2'b00;
      age0    <= 16'd0;
      age1    <= 16'd0;
    end else begin
      if (job_start[0])
        waiting[0] <= 1'b1;
      else if ((corr_take & ~take_half) | drop_waiting0)
        waiting[0] <= 1'b0;
      if (job_start[1])
        waiting[1] <= 1'b1;
      else if ((corr_take & take_half) | drop_waiting1)
        waiting[1] <= 1'b0;

      if (job_end[0]) begin
        ended[0]   <= 1'b1;
        dropped[0] <= job_drop;
        age0       <= HANDOFF_AGE;
      end else begin
        if (job_start[0])
          ended[0] <= 1'b0;
        if (age0 != 16'hFFFF)
          age0 <= age0 + 16'd1;
      end
      if (job_end[1]) begin
        ended[1]   <= 1'b1;
        dropped[1] <= job_drop;
        age1       <= HANDOFF_AGE;
      end else begin
        if (job_start[1])
          ended[1] <= 1'b0;
        if (age1 != 16'hFFFF)
          age1 <= age1 + 16'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_half  <= 1'b0;
      corr_ready <= 1'b0;
      corr_shift <= 5'd0;
      post_valid <= 1'b0;
      post_half  <= 1'b0;
      post_shift <= 5'd0;
      post_count <= 8'd0;
      done_q     <= 2'b00;
      ref_count  <= 8'd0;
    end else begin
      done_q <= 2'b00;

      if (corr_take) begin
        corr_valid <= 1'b1;
        corr_half  <= take_half;
        corr_ready <= 1'b0;
      end else if (corr_finish & corr_dropped) begin
        corr_valid <= 1'b0;
        done_q[corr_half] <= 1'b1;
      end else if (corr_finish) begin
        corr_ready <= 1'b1;
        corr_shift <= record_shift;
        if (corr_reference)
          ref_count <= corr_count;
      end else if (post_take) begin
        corr_valid <= 1'b0;
        corr_ready <= 1'b0;
      end

      if (post_take) begin
        post_valid <= 1'b1;
        post_half  <= corr_half;
        post_shift <= corr_shift;
        post_count <= corr_count;
      end else if (post_end) begin
        post_valid <= 1'b0;
        done_q[post_half] <= 1'b1;
      end

      if (drop_waiting0)
        done_q[0] <= 1'b1;
      if (drop_waiting1)
        done_q[1] <= 1'b1;
    end
  end

  // SHIFTS AND ALIGNMENT TIME
  // Each shift field has its own pulse compare. A part-select write at a
  // variable offset becomes a shift by a negative amount in the Verilog that
  // Yosys writes, and Verilator simulates that wrongly.
  integer slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_cycles <= 16'd0;
      shifts       <= 160'd0;
    end else if (dwell_start) begin
      align_cycles <= 16'd0;
      shifts       <= 160'd0;
    end else if (record) begin
      for (slot = 0; slot < 32; slot = slot + 1)
        if (corr_pulse == slot[4:0])
          shifts[5*slot +: 5] <= record_shift;
      if (corr_age >= align_cycles)
        align_cycles <= (corr_age == 16'hFFFF) ? corr_age : corr_age + 16'd1;
    end
  end

  assign st_align_cycles = align_cycles;
  assign st_shifts = shifts;
  assign job_done = done_q;
  assign align_idle = (waiting == 2'b00) & ~corr_valid & ~post_valid;

  // CORRELATION STREAMS
  wire        corr_env_req;
  wire [6:0]  corr_env_index;
  wire        corr_env_valid;
  wire [31:0] corr_env_word;
  wire        corr_env_pop;
  wire        corr_ref_req;
  wire [6:0]  corr_ref_index;
  wire        corr_ref_valid;
  wire [31:0] corr_ref_word;
  wire        corr_ref_pop;

  afu_align_reader #(
    .WIDTH (32),
    .LAST  (63)
  ) u_corr_env (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (corr_start),
    .first  (8'd0),
    .length (8'd64),
    .zero   (1'b0),
    .limit  ({1'b0, corr_fill}),
    .req    (corr_env_req),
    .index  (corr_env_index),
    .gnt    (env_gnt),
    .rdata  (env_rdata),
    .valid  (corr_env_valid),
    .data   (corr_env_word),
    .pop    (corr_env_pop)
  );

  // The reference runs four words past the gate, which read as zero.
  afu_align_reader #(
    .WIDTH (32),
    .LAST  (63)
  ) u_corr_ref (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (corr_start),
    .first  (8'd0),
    .length (8'd68),
    .zero   (1'b0),
    .limit  (8'd128),
    .req    (corr_ref_req),
    .index  (corr_ref_index),
    .gnt    (ref_gnt),
    .rdata  (ref_rdata),
    .valid  (corr_ref_valid),
    .data   (corr_ref_word),
    .pop    (corr_ref_pop)
  );

  afu_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .start     (corr_start),
    .ended     (corr_ended),
    .count     (corr_count),
    .ref_count (ref_count),
    .env_valid (corr_env_valid),
    .env_word  (corr_env_word),
    .env_pop   (corr_env_pop),
    .ref_valid (corr_ref_valid),
    .ref_word  (corr_ref_word),
    .ref_pop   (corr_ref_pop),
    .done      (correlator_done),
    .shift     (correlator_shift),
    .aln_sel   (aln_sel),
    .aln_x     (aln_x),
    .aln_y     (aln_y),
    .aln_prod  (aln_prod)
  );

  // ENERGY STREAMS
  // Bin n of the aligned envelope is e[n + s], so the envelope is read from
  // word s >> 1 on, one word further when s is odd.
  wire        post_env_req;
  wire [6:0]  post_env_index;
  wire        post_env_valid;
  wire [31:0] post_env_word;
  wire        post_env_pop;
  wire        energy_req;
  wire [6:0]  energy_index;
  wire        energy_valid;
  wire [19:0] energy_word;
  wire        energy_pop;
  wire        energy_write;

  afu_align_reader #(
    .WIDTH (32),
    .LAST  (63)
  ) u_post_env (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (post_take),
    .first  ({{4{corr_shift[4]}}, corr_shift[4:1]}),
    .length (8'd64 + {7'd0, corr_shift[0]}),
    .zero   (1'b0),
    .limit  (8'd128),
    .req    (post_env_req),
    .index  (post_env_index),
    .gnt    (env_gnt & ~corr_env_req),
    .rdata  (env_rdata),
    .valid  (post_env_valid),
    .data   (post_env_word),
    .pop    (post_env_pop)
  );

  // Pulse 0 starts the energy, so its old values are not read.
  afu_align_reader #(
    .WIDTH (20),
    .LAST  (127)
  ) u_energy (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (post_take),
    .first  (8'd0),
    .length (8'd128),
    .zero   (corr_reference),
    .limit  (8'd128),
    .req    (energy_req),
    .index  (energy_index),
    .gnt    (ref_gnt & ~corr_ref_req & ~energy_write),
    .rdata  (ref_rdata[19:0]),
    .valid  (energy_valid),
    .data   (energy_word),
    .pop    (energy_pop)
  );

  // ENERGY ACCUMULATION
  reg  [6:0]  energy_bin;
  reg  [8:0]  source_bin;      // n + s for bin n
  wire        source_inside = ~source_bin[8] & (source_bin[7:0] < post_count);
  wire [15:0] source_raw = source_bin[0] ? post_env_word[31:16] : post_env_word[15:0];
  wire [14:0] aligned = source_inside ? source_raw[14:0] : 15'd0;
  wire [19:0] energy_sum = energy_word + {5'd0, aligned};
  wire        energy_granted = energy_write & ref_gnt & ~corr_ref_req;

  assign energy_write = post_valid & ~energy_done & post_env_valid & energy_valid;
  assign energy_pop = energy_granted;
  assign post_env_pop = energy_granted & (source_bin[0] | (energy_bin == 7'd127));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_bin  <= 7'd0;
      source_bin  <= 9'd0;
      energy_done <= 1'b0;
    end else if (post_take) begin
      energy_bin  <= 7'd0;
      source_bin  <= {{4{corr_shift[4]}}, corr_shift};
      energy_done <= 1'b0;
    end else if (energy_granted) begin
      energy_bin <= energy_bin + 7'd1;
      source_bin <= source_bin + 9'd1;
      if (energy_bin == 7'd127)
        energy_done <= 1'b1;
    end
  end

  // REFERENCE BUFFER PORT
  // The correlation's reads come first, then energy writes, then energy reads.
  assign ref_req = corr_ref_req | energy_write | energy_req;
  assign ref_we = ~corr_ref_req & energy_write;
  assign ref_addr = corr_ref_req ? {2'b00, corr_ref_index[5:0]}
                  : energy_write ? 8'd64 + {1'b0, energy_bin}
                  : 8'd64 + {1'b0, energy_index};
  assign ref_wdata = {12'd0, energy_sum};

  // ENVELOPE BUFFER PORT
  assign env_req = corr_env_req | post_env_req;
  assign env_addr = corr_env_req ? {1'b0, corr_pulse[0], corr_env_index[5:0]}
                  : {1'b0, post_pulse[0], post_env_index[5:0]};

  // FIX-UP
  // One source word at a time: read, wait for the data, write the new word.
  // The read data is used straight from the bank's read register, which
  // holds it because nothing else reads this bank during alignment.
  localparam F_IDLE  = 2'd0;
  localparam F_ISSUE = 2'd1;
  localparam F_WAIT  = 2'd2;
  localparam F_LAND  = 2'd3;

  reg  [1:0]  fix_state;
  reg  [1:0]  fix_wait;
  reg  [7:0]  fix_word;        // signed source word
  reg  [6:0]  fix_left;
  reg  [5:0]  fix_out;
  reg         fix_first;
  reg         fix_outside;
  reg  [31:0] fix_prev;

  wire [1:0]  fix_bank = post_pulse[1:0] + post_pulse[3:2] + {1'b0, post_pulse[4]};
  wire        fix_up = ~post_shift[4];
  wire        fix_odd = post_shift[0];
  wire        word_outside = fix_word[7] | (fix_word[6:0] > 7'd63);
  wire [63:0] bank_word = hist_rdata[64*fix_bank +: 64];
  wire [7:0]  even_bin = {fix_word[6:0], 1'b0};
  wire [7:0]  odd_bin = {fix_word[6:0], 1'b1};
  wire [31:0] even_part = (fix_outside | (even_bin >= post_count)) ? 32'd0 : bank_word[31:0];
  wire [31:0] odd_part = (fix_outside | (odd_bin >= post_count)) ? 32'd0 : bank_word[63:32];
  wire [63:0] new_word = ~fix_odd ? {odd_part, even_part}
                       : fix_up ? {even_part, fix_prev}
                       : {fix_prev, odd_part};
  wire        fix_read = (fix_state == F_ISSUE) & ~word_outside;
  wire        fix_write = (fix_state == F_LAND) & ~(fix_odd & fix_first);
  wire        fix_granted = hist_gnt[fix_bank];
  wire        fix_next = (fix_state == F_LAND) & (~fix_write | fix_granted);
  wire [7:0]  fix_start_word = ~corr_shift[4] ? {{4{corr_shift[4]}}, corr_shift[4:1]}
                             : 8'd63 + {{4{corr_shift[4]}}, corr_shift[4:1]} + {7'd0, corr_shift[0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_state   <= F_IDLE;
      fix_wait    <= 2'd0;
      fix_word    <= 8'd0;
      fix_left    <= 7'd0;
      fix_out     <= 6'd0;
      fix_first   <= 1'b0;
      fix_outside <= 1'b0;
      fix_done    <= 1'b0;
    end else if (post_take) begin
      fix_state <= F_ISSUE;
      fix_word  <= fix_start_word;
      fix_left  <= 7'd64 + {6'd0, corr_shift[0]};
      fix_out   <= corr_shift[4] ? 6'd63 : 6'd0;
      fix_first <= 1'b1;
      fix_done  <= 1'b0;
    end else begin
      case (fix_state)
        F_ISSUE:
          if (word_outside) begin
            fix_state   <= F_LAND;
            fix_outside <= 1'b1;
          end else if (fix_granted) begin
            fix_state   <= F_WAIT;
            fix_wait    <= 2'd1;
            fix_outside <= 1'b0;
          end
        F_WAIT: begin
          fix_wait <= fix_wait - 2'd1;
          if (fix_wait == 2'd0)
            fix_state <= F_LAND;
        end
        F_LAND:
          if (fix_next) begin
            fix_first <= 1'b0;
            fix_word  <= fix_up ? fix_word + 8'd1 : fix_word - 8'd1;
            fix_left  <= fix_left - 7'd1;
            if (fix_write)
              fix_out <= fix_up ? fix_out + 6'd1 : fix_out - 6'd1;
            if (fix_left == 7'd1) begin
              fix_state <= F_IDLE;
              fix_done  <= 1'b1;
            end else
              fix_state <= F_ISSUE;
          end
        default:
          fix_state <= F_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (fix_next)
      fix_prev <= fix_up ? odd_part : even_part;
  end

  assign hist_req = (fix_read | fix_write) ? (4'd1 << fix_bank) : 4'd0;
  assign hist_we = fix_write;
  assign hist_addr = {post_pulse[4:2], fix_write ? fix_out : fix_word[5:0]};
  assign hist_wdata = new_word;

endmodule
