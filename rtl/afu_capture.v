// Range-gate capture and dwell controller.
module afu_capture (
  input         clk,
  input         rst_n,
  input         test_en,
  input  [15:0] w_i,
  input  [15:0] w_q,
  input         w_valid,
  input         w_sop,
  input         w_eod,
  input         arm_cmd,
  input  [11:0] gate,
  input  [7:0]  fraction,
  output        st_armed,
  output        st_capture,
  output        st_process,
  output        st_arm_held,
  output        st_short,
  output        st_overrun,
  output [5:0]  st_pulses,
  output [7:0]  st_extra,
  output [31:0] present,
  output        proc_start,
  output [7:0]  fraction_latched,
  input         dwell_done,
  output        dwell_start,
  output [1:0]  job_start,
  output [1:0]  job_end,
  output        job_drop,
  output [9:0]  job_pulse,
  output [15:0] job_count,
  output [13:0] job_fill,
  input  [1:0]  job_done,
  input         align_idle,
  output [3:0]  hist_we,
  output [8:0]  hist_addr,
  output [63:0] hist_wdata,
  output        env_we,
  output [7:0]  env_addr,
  output [31:0] env_wdata,
  output        ref_we,
  output [7:0]  ref_addr,
  output [31:0] ref_wdata
);

  localparam IDLE    = 3'd0;
  localparam ARMED   = 3'd1;
  localparam CAPTURE = 3'd2;
  localparam ALIGN   = 3'd3;
  localparam ABORT   = 3'd4;
  localparam PROCESS = 3'd5;

  reg  [2:0]  state;
  reg         arm_held;
  reg         boundary;
  reg  [11:0] gate_latched;
  reg  [7:0]  fraction_hold;
  reg  [4:0]  pulse;          // current pulse number
  reg         live;           // current pulse still being captured
  reg         claimed;        // current pulse owns its envelope half
  reg         dwell_open;     // more pulses may follow
  reg         extra_open;     // profiles beyond pulse 31 are counted
  reg  [12:0] rel;            // next sample's index minus the gate start, held at 128
  reg  [1:0]  half_busy;
  reg  [31:0] empty_queue;    // pulses of count 0 waiting for their half
  reg  [5:0]  pulses;
  reg  [7:0]  extra;
  reg         short_seen;
  reg         overrun_seen;
  reg  [31:0] present_mask;
  reg         start_pulse;
  reg         proc_pulse;
  reg  [1:0]  start_q;        // jobs started in the previous cycle

  // SAMPLE EVENTS
  wire sop = w_valid & w_sop;
  wire eod = w_valid & w_eod;

  wire abort = arm_cmd & ((state == CAPTURE) | (state == ALIGN));
  wire capturing = (state == CAPTURE) & ~arm_cmd;
  wire start_dwell = (state == ARMED) & sop & boundary;
  wire next_pulse = capturing & sop & dwell_open;
  wire new_pulse = start_dwell | next_pulse;

  wire [4:0] cur_pulse = start_dwell ? 5'd0 : (next_pulse ? pulse + 5'd1 : pulse);
  wire       cur_live = new_pulse | (capturing & live & ~sop);
  wire       cur_claimed = ~new_pulse & claimed;
  wire       cur_half = cur_pulse[0];

  // GATE POSITION
  wire [12:0] gate_start = start_dwell ? {1'b0, gate} : {1'b0, gate_latched};
  wire [12:0] rel_now = sop ? 13'd0 - gate_start : rel;
  wire        rel_full = ~rel_now[12] & rel_now[7];
  wire [12:0] rel_next = rel_full ? rel_now : rel_now + 13'd1;
  wire        in_gate = w_valid & cur_live & ~rel_now[12] & ~rel_now[7];
  wire [6:0]  bin = rel_now[6:0];
  wire        first_gate = in_gate & (bin == 7'd0);

  wire claim_gate = first_gate & ~half_busy[cur_half];
  wire miss_gate = first_gate & half_busy[cur_half];
  wire take = in_gate & (cur_claimed | claim_gate);
  wire last_gate = take & (bin == 7'd127);

  // END OF THE CURRENT PULSE
  wire       new_end = cur_live & ~miss_gate & (last_gate | eod);
  wire       new_empty = new_end & ~take & ~cur_claimed;
  wire       new_job = new_end & ~new_empty;
  wire [7:0] new_count = take ? {1'b0, bin} + 8'd1 : 8'd0;

  // END OF THE PREVIOUS PULSE AT A WI_SOP
  wire       old_end = capturing & sop & live;
  wire [7:0] old_count = rel[12] ? 8'd0 : rel[7:0];
  wire       old_empty = old_end & ~claimed;
  wire       old_job = old_end & claimed;
  wire       old_flush = old_end & claimed & old_count[0];

  // EMPTY PULSES
  // A pulse of count 0 never overruns. It queues at its end and claims its
  // half once the half is free, after any first gate sample that wants the
  // same half. No claim is made beside a dropped job, because job_drop would
  // mark the claim's end as well.
  function [4:0] position;
    input [31:0] one_hot;
    integer n;
    begin
      position = 5'd0;
      for (n = 0; n < 32; n = n + 1)
        if (one_hot[n])
          position = position | n[4:0];
    end
  endfunction

  wire        drop = abort & live & claimed;
  wire [31:0] empty_now = (new_empty ? (32'd1 << cur_pulse) : 32'd0)
                        | (old_empty ? (32'd1 << pulse) : 32'd0);
  wire [31:0] queue0 = empty_queue & 32'h5555_5555;
  wire [31:0] queue1 = empty_queue & 32'hAAAA_AAAA;
  wire [31:0] oldest0 = queue0 & (~queue0 + 32'd1);
  wire [31:0] oldest1 = queue1 & (~queue1 + 32'd1);
  wire [4:0]  queue_pulse0 = position(oldest0);
  wire [4:0]  queue_pulse1 = position(oldest1);
  wire        gate_claim0 = claim_gate & ~cur_half;
  wire        gate_claim1 = claim_gate & cur_half;
  wire        queue_claim0 = (queue0 != 32'd0) & ~half_busy[0] & ~gate_claim0 & ~drop;
  wire        queue_claim1 = (queue1 != 32'd0) & ~half_busy[1] & ~gate_claim1 & ~drop;
  wire [31:0] queue_taken = (queue_claim0 ? oldest0 : 32'd0) | (queue_claim1 ? oldest1 : 32'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      empty_queue <= 32'd0;
    else
      empty_queue <= (empty_queue & ~queue_taken) | empty_now;
  end

  // HALF OWNERSHIP
  wire [1:0] claim_new = {gate_claim1, gate_claim0};
  wire [1:0] claim_queue = {queue_claim1, queue_claim0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half_busy <= 2'b00;
    else
      half_busy <= (half_busy & ~job_done) | claim_new | claim_queue;
  end

  // PULSE TRACKING
  wire live_next = cur_live & ~miss_gate & ~new_end;
  wire dwell_open_next = (new_pulse ? (cur_pulse != 5'd31) : dwell_open & ~abort) & ~eod;
  wire closed = ~dwell_open_next & ~live_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary   <= 1'b1;
      rel        <= 13'd128;
      pulse      <= 5'd0;
      live       <= 1'b0;
      claimed    <= 1'b0;
      dwell_open <= 1'b0;
      extra_open <= 1'b0;
    end else begin
      if (eod)
        boundary <= 1'b1;
      else if (sop)
        boundary <= 1'b0;

      if (w_valid)
        rel <= rel_next;

      pulse <= cur_pulse;
      live <= live_next;
      claimed <= cur_claimed | claim_gate;
      dwell_open <= dwell_open_next;

      if (eod | abort)
        extra_open <= 1'b0;
      else if (new_pulse & (cur_pulse == 5'd31))
        extra_open <= 1'b1;
    end
  end

  // LATCHED SETTINGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_latched  <= 12'd0;
      fraction_hold <= 8'd0;
    end else if (start_dwell) begin
      gate_latched  <= gate;
      fraction_hold <= fraction;
    end
  end

  // DWELL STATUS
  wire [31:0] present_old = old_end ? (32'd1 << pulse) : 32'd0;
  wire [31:0] present_new = new_end ? (32'd1 << cur_pulse) : 32'd0;
  wire        short_old = old_end & (old_count != 8'd128);
  wire        short_new = new_end & (new_count != 8'd128);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulses       <= 6'd0;
      extra        <= 8'd0;
      short_seen   <= 1'b0;
      overrun_seen <= 1'b0;
      present_mask <= 32'd0;
    end else if (start_dwell) begin
      pulses       <= 6'd1;
      extra        <= 8'd0;
      short_seen   <= short_new;
      overrun_seen <= 1'b0;
      present_mask <= present_new;
    end else begin
      if (next_pulse)
        pulses <= pulses + 6'd1;
      if (sop & extra_open & (extra != 8'd255))
        extra <= extra + 8'd1;
      short_seen <= short_seen | short_old | short_new;
      overrun_seen <= overrun_seen | miss_gate;
      present_mask <= present_mask | present_old | present_new;
    end
  end

  // DWELL CONTROL
  wire jobs_clear = align_idle & (start_q == 2'b00) & (empty_queue == 32'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      arm_held    <= 1'b0;
      start_pulse <= 1'b0;
      proc_pulse  <= 1'b0;
    end else begin
      start_pulse <= start_dwell;
      proc_pulse  <= 1'b0;
      case (state)
        IDLE:
          if (arm_cmd)
            state <= ARMED;
        ARMED:
          if (start_dwell)
            state <= closed ? ALIGN : CAPTURE;
        CAPTURE:
          if (abort)
            state <= ABORT;
          else if (closed)
            state <= ALIGN;
        ALIGN:
          if (abort)
            state <= ABORT;
          else if (jobs_clear) begin
            state <= PROCESS;
            proc_pulse <= 1'b1;
          end
        ABORT:
          if (jobs_clear)
            state <= ARMED;
        PROCESS: begin
          if (arm_cmd)
            arm_held <= 1'b1;
          if (dwell_done) begin
            state <= (arm_held | arm_cmd) ? ARMED : IDLE;
            arm_held <= 1'b0;
          end
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  assign st_armed = (state == ARMED);
  assign st_capture = (state == CAPTURE) | (state == ALIGN) | (state == ABORT);
  assign st_process = (state == PROCESS);
  assign st_arm_held = arm_held;
  assign st_short = short_seen;
  assign st_overrun = overrun_seen;
  assign st_pulses = pulses;
  assign st_extra = extra;
  assign present = present_mask;
  assign proc_start = proc_pulse;
  assign fraction_latched = fraction_hold;
  assign dwell_start = start_pulse;

  // WRITE PLAN
  // Words are written at odd bins. The even bin of a pulse that ends there
  // is written alone, and when that happens for two pulses on one sample
  // the later write is repeated from the sample register a cycle later.
  reg       s1_hold;
  reg       s1_pair;
  reg       s1_half;
  reg       s1_flush;
  reg       s1_late;
  reg [4:0] s1_pulse;
  reg [5:0] s1_word;

  wire odd_bin = bin[0];
  wire end_even = take & ~odd_bin & eod;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_hold  <= 1'b0;
      s1_pair  <= 1'b0;
      s1_half  <= 1'b0;
      s1_flush <= 1'b0;
      s1_late  <= 1'b0;
      s1_pulse <= 5'd0;
      s1_word  <= 6'd0;
    end else if (s1_late) begin
      s1_hold  <= 1'b0;
      s1_pair  <= 1'b0;
      s1_half  <= 1'b1;
      s1_flush <= 1'b0;
      s1_late  <= 1'b0;
      s1_pulse <= pulse;
      s1_word  <= 6'd0;
    end else begin
      s1_hold  <= take & ~odd_bin & ~eod;
      s1_pair  <= take & odd_bin;
      s1_half  <= end_even & ~old_flush;
      s1_flush <= old_flush;
      s1_late  <= end_even & old_flush;
      s1_pulse <= old_flush ? pulse : cur_pulse;
      s1_word  <= old_flush ? old_count[6:1] : bin[6:1];
    end
  end

  reg       e1_hold;
  reg       e1_pair;
  reg       e1_half;
  reg       e1_flush;
  reg [4:0] e1_pulse;
  reg [5:0] e1_word;
  reg       e2_hold;
  reg       e2_pair;
  reg       e2_half;
  reg       e2_flush;
  reg [4:0] e2_pulse;
  reg [5:0] e2_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_hold  <= 1'b0;
      e1_pair  <= 1'b0;
      e1_half  <= 1'b0;
      e1_flush <= 1'b0;
      e1_pulse <= 5'd0;
      e1_word  <= 6'd0;
      e2_hold  <= 1'b0;
      e2_pair  <= 1'b0;
      e2_half  <= 1'b0;
      e2_flush <= 1'b0;
      e2_pulse <= 5'd0;
      e2_word  <= 6'd0;
    end else begin
      e1_hold  <= s1_hold;
      e1_pair  <= s1_pair;
      e1_half  <= s1_half;
      e1_flush <= s1_flush;
      e1_pulse <= s1_pulse;
      e1_word  <= s1_word;
      e2_hold  <= e1_hold;
      e2_pair  <= e1_pair;
      e2_half  <= e1_half;
      e2_flush <= e1_flush;
      e2_pulse <= e1_pulse;
      e2_word  <= e1_word;
    end
  end

  // DATAPATH CLOCK GATE
  // The gate opens on every valid sample, a superset of the samples taken,
  // because the take decision is too deep to reach the gate's latch ahead of
  // the edge. The sample register loads only on a take, so the envelope
  // registers see the same inputs on the extra edges and keep their values.
  wire pipe_busy = s1_hold | s1_pair | s1_half | s1_flush | s1_late
                 | e1_hold | e1_pair | e1_half | e1_flush
                 | e2_hold | e2_pair | e2_half | e2_flush;
  wire gclk;

  afu_clock_gate u_gate (
    .clk     (clk),
    .en      (w_valid | pipe_busy),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // SAMPLES AND ENVELOPES
  reg [31:0] sample;
  reg [31:0] even_sample;
  reg [16:0] env_high;
  reg [16:0] env_low;
  reg [14:0] envelope;
  reg [14:0] even_envelope;

  function [16:0] absolute;
    input [15:0] value;
    absolute = value[15] ? 17'd0 - {value[15], value} : {1'b0, value};
  endfunction

  wire [16:0] abs_i = absolute(sample[31:16]);
  wire [16:0] abs_q = absolute(sample[15:0]);
  wire [17:0] low_triple = {1'b0, env_low} + {env_low, 1'b0};
  wire [17:0] magnitude = {1'b0, env_high} + {3'b000, low_triple[17:3]};

  always @(posedge gclk) begin
    if (take)
      sample <= {w_i, w_q};
    if (s1_hold)
      even_sample <= sample;
    env_high <= (abs_i > abs_q) ? abs_i : abs_q;
    env_low <= (abs_i > abs_q) ? abs_q : abs_i;
    envelope <= magnitude[15:1];
    if (e2_hold)
      even_envelope <= envelope;
  end

  // MEMORY WRITES
  wire [1:0] s1_bank = s1_pulse[1:0] + s1_pulse[3:2] + {1'b0, s1_pulse[4]};
  wire       hist_write = s1_pair | s1_half | s1_flush;

  assign hist_we = hist_write ? (4'd1 << s1_bank) : 4'd0;
  assign hist_addr = {s1_pulse[4:2], s1_word};
  assign hist_wdata = s1_pair ? {sample, even_sample}
                    : s1_half ? {32'd0, sample}
                    : {32'd0, even_sample};

  wire        env_write = e2_pair | e2_half | e2_flush;
  wire [31:0] env_word = e2_pair ? {1'b0, envelope, 1'b0, even_envelope}
                       : e2_half ? {17'd0, envelope}
                       : {17'd0, even_envelope};

  assign env_we = env_write;
  assign env_addr = {1'b0, e2_pulse[0], e2_word};
  assign env_wdata = env_word;
  assign ref_we = env_write & (e2_pulse == 5'd0);
  assign ref_addr = {2'b00, e2_word};
  assign ref_wdata = env_word;

  // JOB HAND-OFF
  // A job starts when its pulse claims an envelope half and ends with the
  // pulse's count, so a queued pulse of count 0 starts and ends at its claim.
  // The fill count of each half tells the correlator how many envelope words
  // of its pulse are in the buffer, so that it can follow the capture. A
  // pulse cut short by ARM ends as a dropped job.
  reg  [1:0] end_q;
  reg        drop_q;
  reg  [4:0] pulse0;
  reg  [4:0] pulse1;
  reg  [7:0] count0;
  reg  [7:0] count1;
  reg  [6:0] fill0;
  reg  [6:0] fill1;

  wire [1:0] start_now = claim_new | claim_queue;
  wire [1:0] end_old = (old_job | drop) ? (pulse[0] ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] end_new = new_job ? (cur_half ? 2'b10 : 2'b01) : 2'b00;
  wire [7:0] end_old_count = drop ? 8'd0 : old_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 2'b00;
      end_q   <= 2'b00;
      drop_q  <= 1'b0;
      pulse0  <= 5'd0;
      pulse1  <= 5'd0;
      count0  <= 8'd0;
      count1  <= 8'd0;
      fill0   <= 7'd0;
      fill1   <= 7'd0;
    end else begin
      start_q <= start_now;
      end_q   <= end_old | end_new | claim_queue;
      drop_q  <= drop;

      if (claim_queue[0])
        pulse0 <= queue_pulse0;
      else if (claim_new[0])
        pulse0 <= cur_pulse;
      if (claim_queue[1])
        pulse1 <= queue_pulse1;
      else if (claim_new[1])
        pulse1 <= cur_pulse;

      if (end_old[0])
        count0 <= end_old_count;
      else if (end_new[0])
        count0 <= new_count;
      else if (claim_queue[0])
        count0 <= 8'd0;
      if (end_old[1])
        count1 <= end_old_count;
      else if (end_new[1])
        count1 <= new_count;
      else if (claim_queue[1])
        count1 <= 8'd0;

      if (start_now[0])
        fill0 <= 7'd0;
      else if (env_write & ~e2_pulse[0])
        fill0 <= fill0 + 7'd1;
      if (start_now[1])
        fill1 <= 7'd0;
      else if (env_write & e2_pulse[0])
        fill1 <= fill1 + 7'd1;
    end
  end

  assign job_start = start_q;
  assign job_end = end_q;
  assign job_drop = drop_q;
  assign job_pulse = {pulse1, pulse0};
  assign job_count = {count1, count0};
  assign job_fill = {fill1, fill0};

endmodule
