`timescale 1ns / 1ps

module afu_tb;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_GATE = 8'h08;
  localparam logic [7:0] ADDR_FRACTION = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_ALIGN_CYCLES = 8'h14;
  localparam logic [7:0] ADDR_PRESENT = 8'h18;
  localparam logic [7:0] ADDR_SHIFT0 = 8'h20;
  localparam logic [7:0] ADDR_RP_STATUS = 8'hFC;

  localparam logic [31:0] CTRL_ARM = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_DONE = 32'h2;

  localparam int DONE = 0;
  localparam int ARMED = 1;
  localparam int CAPTURE = 2;
  localparam int PROCESS = 3;
  localparam int ARM_HELD = 4;
  localparam int OVERRUN = 6;
  localparam logic [31:0] CASE_FIELDS = 32'hFF3F_0060;  // EXTRA, PULSES, OVERRUN and SHORT

  localparam realtime RESET_NS = 100.0;  // minimum length of either reset
  localparam int IMAGE_SIZE = 4096;
  localparam int MAX_ERRORS = 40;

  // CLOCKS AND RESETS
  real period_ns = 8.333;
  real reg_period_ns = 25.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit reg_clock_running = 1'b1;  // cleared to stop reg_clk in test mode
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Edges are scheduled on absolute times so that the rounding of each half period
  // does not add up into a different frequency.
  initial begin
    realtime edge_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns += period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  // The register-port clock starts between two core edges and drifts slowly against
  // them, since 25 ns is not exactly three core periods.
  initial begin
    realtime edge_ns;
    edge_ns = 2.08;
    #(edge_ns);
    forever begin
      reg_clk = reg_clock_running ? ~reg_clk : 1'b0;
      edge_ns += reg_period_ns / 2.0;
      #(edge_ns - $realtime);
    end
  end

  // DESIGN
  logic [15:0] wi_i = '0;
  logic [15:0] wi_q = '0;
  logic wi_valid = 1'b0;
  logic wi_sop = 1'b0;
  logic wi_eod = 1'b0;
  wire [15:0] eo_i;
  wire [15:0] eo_q;
  wire eo_valid;
  wire eo_sop;
  wire eo_eod;
  wire [15:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [7:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire rp_done;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

`ifdef AFU_ROW_BENCH
  // The macro's runs drive the south ports of one instance of the row (+instance=N)
  // and the row's stream ports. The other instances are never requested and only pass
  // the stream on. The row's own runs (+test=row_NAME) drive the south ports of every
  // instance from the hosts and image sinks in afu_row_runs.svh, and tested is -1.
  localparam int STREAM_LATENCY = 8;  // two cycles in each of four instances
  localparam int INSTANCES = 4;

  int tested = 0;
  wire [15:0] row_res_data [INSTANCES];
  wire [INSTANCES-1:0] row_res_valid;
  wire [INSTANCES-1:0] row_rp_ack;
  wire [31:0] row_rp_rdata [INSTANCES];
  wire [INSTANCES-1:0] row_rp_done;
  wire [7:0] row_scan_out [INSTANCES];
  logic [INSTANCES-1:0] unit_ready = '1;
  logic [INSTANCES-1:0] unit_req = '0;
  logic [INSTANCES-1:0] unit_write = '0;
  logic [7:0] unit_addr [INSTANCES] = '{default: '0};
  logic [31:0] unit_wdata [INSTANCES] = '{default: '0};
  logic [7:0] unit_scan_in [INSTANCES] = '{default: '0};

  afu_row dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .wi_i         (wi_i),
    .wi_q         (wi_q),
    .wi_valid     (wi_valid),
    .wi_sop       (wi_sop),
    .wi_eod       (wi_eod),
    .eo_i         (eo_i),
    .eo_q         (eo_q),
    .eo_valid     (eo_valid),
    .eo_sop       (eo_sop),
    .eo_eod       (eo_eod),
    .i0_res_data  (row_res_data[0]),
    .i0_res_valid (row_res_valid[0]),
    .i0_res_ready (tested == 0 ? res_ready : unit_ready[0]),
    .i0_rp_req    (tested == 0 ? rp_req : unit_req[0]),
    .i0_rp_write  (tested == 0 ? rp_write : unit_write[0]),
    .i0_rp_addr   (tested == 0 ? rp_addr : unit_addr[0]),
    .i0_rp_wdata  (tested == 0 ? rp_wdata : unit_wdata[0]),
    .i0_rp_ack    (row_rp_ack[0]),
    .i0_rp_rdata  (row_rp_rdata[0]),
    .i0_rp_done   (row_rp_done[0]),
    .i0_scan_in   (tested == 0 ? scan_in : unit_scan_in[0]),
    .i0_scan_out  (row_scan_out[0]),
    .i1_res_data  (row_res_data[1]),
    .i1_res_valid (row_res_valid[1]),
    .i1_res_ready (tested == 1 ? res_ready : unit_ready[1]),
    .i1_rp_req    (tested == 1 ? rp_req : unit_req[1]),
    .i1_rp_write  (tested == 1 ? rp_write : unit_write[1]),
    .i1_rp_addr   (tested == 1 ? rp_addr : unit_addr[1]),
    .i1_rp_wdata  (tested == 1 ? rp_wdata : unit_wdata[1]),
    .i1_rp_ack    (row_rp_ack[1]),
    .i1_rp_rdata  (row_rp_rdata[1]),
    .i1_rp_done   (row_rp_done[1]),
    .i1_scan_in   (tested == 1 ? scan_in : unit_scan_in[1]),
    .i1_scan_out  (row_scan_out[1]),
    .i2_res_data  (row_res_data[2]),
    .i2_res_valid (row_res_valid[2]),
    .i2_res_ready (tested == 2 ? res_ready : unit_ready[2]),
    .i2_rp_req    (tested == 2 ? rp_req : unit_req[2]),
    .i2_rp_write  (tested == 2 ? rp_write : unit_write[2]),
    .i2_rp_addr   (tested == 2 ? rp_addr : unit_addr[2]),
    .i2_rp_wdata  (tested == 2 ? rp_wdata : unit_wdata[2]),
    .i2_rp_ack    (row_rp_ack[2]),
    .i2_rp_rdata  (row_rp_rdata[2]),
    .i2_rp_done   (row_rp_done[2]),
    .i2_scan_in   (tested == 2 ? scan_in : unit_scan_in[2]),
    .i2_scan_out  (row_scan_out[2]),
    .i3_res_data  (row_res_data[3]),
    .i3_res_valid (row_res_valid[3]),
    .i3_res_ready (tested == 3 ? res_ready : unit_ready[3]),
    .i3_rp_req    (tested == 3 ? rp_req : unit_req[3]),
    .i3_rp_write  (tested == 3 ? rp_write : unit_write[3]),
    .i3_rp_addr   (tested == 3 ? rp_addr : unit_addr[3]),
    .i3_rp_wdata  (tested == 3 ? rp_wdata : unit_wdata[3]),
    .i3_rp_ack    (row_rp_ack[3]),
    .i3_rp_rdata  (row_rp_rdata[3]),
    .i3_rp_done   (row_rp_done[3]),
    .i3_scan_in   (tested == 3 ? scan_in : unit_scan_in[3]),
    .i3_scan_out  (row_scan_out[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  wire tested_one = tested >= 0 && tested < INSTANCES;

  assign res_data = tested_one ? row_res_data[tested] : 16'h0;
  assign res_valid = tested_one ? row_res_valid[tested] : 1'b0;
  assign rp_ack = tested_one ? row_rp_ack[tested] : 1'b0;
  assign rp_rdata = tested_one ? row_rp_rdata[tested] : 32'h0;
  assign rp_done = tested_one ? row_rp_done[tested] : 1'b0;
  assign scan_out = tested_one ? row_scan_out[tested] : 8'h0;
`else
  localparam int STREAM_LATENCY = 2;

  afu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .wi_i      (wi_i),
    .wi_q      (wi_q),
    .wi_valid  (wi_valid),
    .wi_sop    (wi_sop),
    .wi_eod    (wi_eod),
    .eo_i      (eo_i),
    .eo_q      (eo_q),
    .eo_valid  (eo_valid),
    .eo_sop    (eo_sop),
    .eo_eod    (eo_eod),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .rp_done   (rp_done),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [31:0] noise_sample();
    logic [15:0] i = 16'(random_range(-4096, 4095));
    logic [15:0] q = 16'(random_range(-4096, 4095));
    return {i, q};
  endfunction

  // RESULT
  int errors = 0;
  longint unsigned cycle = 0;
  realtime watchdog_ns = 2.0e6;

  always @(posedge clk) cycle <= cycle + 1;

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  initial begin
    while ($realtime < watchdog_ns)
      #(10000.0);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // PROFILE STREAM
  typedef struct packed {
    logic [15:0] mark;
    logic        valid;
    logic        sop;
    logic        eod;
    logic [15:0] i;
    logic [15:0] q;
  } beat_t;

  beat_t stream_queue[$];
  bit boundary_at_tail = 1'b1;  // dwell boundary flag after the last queued beat
  bit background_on = 1'b0;
  int gap_percent = 0;
  int spacing = 560;
  int next_mark = 1;
  int marks_sent = 0;
  longint unsigned mark_cycle[int];

  beat_t sent[STREAM_LATENCY] = '{default: '0};  // sent[0] is the last beat driven
  int driven = 0;
  int beats_checked = 0;
  int valid_checked = 0;
  int core_reset_age = 0;       // core cycles since rst_n was last seen low
  bit core_reset_low = 1'b1;
  bit core_reset_held = 1'b1;   // rst_n low at this and the previous check

  function automatic int new_mark();
    next_mark++;
    return next_mark - 1;
  endfunction

  function automatic void push_beat(input bit valid, input bit sop, input bit eod,
                                    input logic [31:0] sample, input int mark);
    beat_t beat;
    beat.mark = 16'(mark);
    beat.valid = valid;
    beat.sop = sop;
    beat.eod = eod;
    beat.i = sample[31:16];
    beat.q = sample[15:0];
    stream_queue.push_back(beat);
    if (valid && sop)
      boundary_at_tail = 1'b0;
    if (valid && eod)
      boundary_at_tail = 1'b1;
  endfunction

  // Markers on a beat without wi_valid mean nothing, so idle beats carry random ones.
  function automatic void push_idle(input int count);
    repeat (count)
      push_beat(1'b0, random32() % 7 == 0, random32() % 7 == 0, random32(), 0);
  endfunction

  function automatic void flush_stream();
    stream_queue.delete();
    boundary_at_tail = 1'b1;
    marks_sent = next_mark - 1;
  endfunction

  // CASES
  typedef struct {
    string       name;
    int          gate;
    int          fraction;
    int          profiles;
    bit          eod;
    bit          has_image;
    logic [31:0] status;
    logic [31:0] present;
    logic [31:0] shifts[8];
    int          lengths[64];
  } case_t;

  case_t loaded;
  logic [31:0] setup_words[15];
  logic [15:0] length_words[64];
  logic [31:0] case_samples[32 * 128];
  logic [15:0] case_image[IMAGE_SIZE];
  int case_offset[32];

  function automatic bit readable(input string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Reads tests/cases/NAME. The samples and the image may come from another case.
  task automatic load_case(input string name, input string data_name, output case_t result);
    string folder = {"tests/cases/", name, "/"};
    string data = {"tests/cases/", (data_name == "") ? name : data_name, "/"};
    int total = 0;
    result.name = name;
    foreach (setup_words[n])
      setup_words[n] = 32'hDEAD_BEEF;
    foreach (length_words[n])
      length_words[n] = '0;
    foreach (case_image[n])
      case_image[n] = 16'hFFFF;
    if (!readable({folder, "setup.hex"}) || !readable({folder, "lengths.hex"})
        || !readable({data, "gate.hex"})) begin
      finish_run();
    end
    $readmemh({folder, "setup.hex"}, setup_words);
    $readmemh({folder, "lengths.hex"}, length_words);
    $readmemh({data, "gate.hex"}, case_samples);
    result.gate = int'(setup_words[0]);
    result.fraction = int'(setup_words[1]);
    result.profiles = int'(setup_words[2]);
    result.eod = setup_words[3][0];
    result.status = setup_words[4];
    result.present = setup_words[5];
    for (int n = 0; n < 8; n++)
      result.shifts[n] = setup_words[6 + n];
    result.has_image = setup_words[14][0];
    if (setup_words[14] === 32'hDEAD_BEEF || result.profiles < 1 || result.profiles > 64) begin
      fail($sformatf("case %s: setup.hex is incomplete", name));
      finish_run();
    end
    for (int p = 0; p < 64; p++)
      result.lengths[p] = int'(length_words[p]);
    for (int p = 0; p < result.profiles; p++) begin
      if (result.lengths[p] == 0) begin
        fail($sformatf("case %s: lengths.hex is incomplete", name));
        finish_run();
      end
    end
    for (int p = 0; p < 32; p++) begin
      int count = result.lengths[p] - result.gate;
      if (p >= result.profiles || count < 0)
        count = 0;
      if (count > 128)
        count = 128;
      case_offset[p] = total;
      total += count;
    end
    if (result.has_image) begin
      if (!readable({data, "image.hex"}))
        finish_run();
      $readmemh({data, "image.hex"}, case_image);
      if (case_image[IMAGE_SIZE - 1] === 16'hFFFF) begin
        fail($sformatf("case %s: image.hex is incomplete", name));
        finish_run();
      end
    end
    loaded = result;
  endtask

  // One profile at the current spacing. Gate bins of a loaded case's pulse come from
  // the case, every other sample is noise that the block must not use.
  function automatic void push_profile(input int profile, input int length, input bit eod,
                                       input bit from_case, input int mark_sop, input int mark_last);
    int idle_left = spacing - length;
    for (int index = 0; index < length; index++) begin
      logic [31:0] sample = noise_sample();
      int bin = index - loaded.gate;
      int mark = 0;
      if (index > 0 && idle_left > 1 && chance(gap_percent)) begin
        int gap = random_range(1, idle_left > 4 ? 3 : idle_left - 1);
        push_idle(gap);
        idle_left -= gap;
      end
      if (from_case && profile < 32 && bin >= 0 && bin < 128)
        sample = case_samples[case_offset[profile] + bin];
      if (index == 0)
        mark = mark_sop;
      if (index == length - 1 && mark_last != 0)
        mark = mark_last;
      push_beat(1'b1, index == 0, eod && index == length - 1, sample, mark);
    end
    if (idle_left > 0)
      push_idle(idle_left);
  endfunction

  function automatic void push_case_profiles(input int first, input int last, input bit allow_eod,
                                             input int mark_sop, input int mark_last);
    for (int p = first; p <= last; p++) begin
      bit eod = allow_eod && loaded.eod && p == loaded.profiles - 1;
      push_profile(p, loaded.lengths[p], eod, 1'b1, p == first ? mark_sop : 0,
                   p == last ? mark_last : 0);
    end
  endfunction

  // Checks that the dwell about to be pushed starts at a boundary, so that its first
  // profile is the one that an armed block captures.
  function automatic void require_boundary(input string what);
    if (!boundary_at_tail)
      fail($sformatf("bench: %s pushed without a dwell boundary before it", what));
  endfunction

  // A dwell of the traffic that other instances see, not meant to be captured
  function automatic void push_other_dwell(input int count, input int mark_sop);
    for (int p = 0; p < count; p++)
      push_profile(p, random_range(16, 520), p == count - 1, 1'b0, p == 1 ? mark_sop : 0, 0);
    if (chance(30)) begin
      push_idle(random_range(1, 20));
      repeat (random_range(1, 4))
        push_beat(1'b1, 1'b0, 1'b0, noise_sample(), 0);
      push_beat(1'b1, 1'b0, 1'b1, noise_sample(), 0);
      push_idle(random_range(1, 40));
    end
  endfunction

  // IMAGE SINK
  logic [15:0] image_want[IMAGE_SIZE];
  string image_name = "";
  bit image_armed = 1'b0;
  int image_index = 0;
  int image_mismatches = 0;
  int images_done = 0;
  int unexpected = 0;
  longint unsigned image_first_cycle = 0;
  longint unsigned image_last_cycle = 0;
  int ready_mode = 0;  // 0 always ready, 1 random with long stalls, 2 never ready
  int ready_percent = 100;
  int stall_left = 0;
  bit offer_pending = 1'b0;
  logic [15:0] offer_data = '0;

  function automatic void expect_image(input case_t source);
    if (image_armed)
      fail($sformatf("bench: %s image expected while %s is still read out", source.name, image_name));
    foreach (image_want[n])
      image_want[n] = case_image[n];
    image_name = source.name;
    image_index = 0;
    image_mismatches = 0;
    image_armed = 1'b1;
  endfunction

  function automatic void accept_magnitude(input logic [15:0] value);
    if (!image_armed) begin
      unexpected++;
      if (unexpected <= 5)
        fail($sformatf("magnitude %0d offered and taken while no dwell is read out", value));
      return;
    end
    if (image_index == 0)
      image_first_cycle = cycle + 1;
    if (value !== image_want[image_index]) begin
      image_mismatches++;
      if (image_mismatches <= 8)
        fail($sformatf("%s magnitude %0d (range bin %0d, Doppler bin %0d) is %0d, model %0d",
                       image_name, image_index, image_index / 32, image_index % 32, value,
                       image_want[image_index]));
    end
    image_index++;
    if (image_index == IMAGE_SIZE) begin
      image_armed = 1'b0;
      images_done++;
      image_last_cycle = cycle + 1;
      if (image_mismatches > 8)
        fail($sformatf("%s: %0d of 4096 magnitudes differ from the model", image_name, image_mismatches));
      $display("bench: %s read out at cycle %0d, %0d mismatches", image_name, image_last_cycle,
               image_mismatches);
    end
  endfunction

  function automatic bit choose_ready();
    if (ready_mode == 0)
      return 1'b1;
    if (ready_mode == 2)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (random32() % 3000 == 0)
      stall_left = random_range(300, 3000);
    return chance(ready_percent);
  endfunction

  // STREAM AND IMAGE CHECKS
  // eo_ must repeat wi_ from STREAM_LATENCY cycles earlier. The markers may be low for
  // a few cycles after rst_n rises, while the reset synchronizer and the register rows
  // refill.
  function automatic void check_stream();
    logic [2:0] control = {eo_valid, eo_sop, eo_eod};
    beat_t due = sent[STREAM_LATENCY - 1];
    logic [2:0] want = {due.valid, due.sop, due.eod};
    core_reset_held = !rst_n && core_reset_low;
    core_reset_low = !rst_n;
    if (!rst_n)
      core_reset_age = 0;
    else if (core_reset_age < 1000)
      core_reset_age++;
    if (driven < STREAM_LATENCY)
      return;
    beats_checked++;
    valid_checked += due.valid;
    if ({eo_i, eo_q} !== {due.i, due.q})
      fail($sformatf("eo_i/eo_q are %h/%h, wi_i/wi_q %0d cycles earlier were %h/%h",
                     eo_i, eo_q, STREAM_LATENCY, due.i, due.q));
    if (core_reset_held) begin
      if (control !== 3'b000)
        fail($sformatf("eo_valid/eo_sop/eo_eod are %b in core reset", control));
    end else if (core_reset_age <= STREAM_LATENCY + 4) begin
      if (control !== 3'b000 && control !== want)
        fail($sformatf("eo_valid/eo_sop/eo_eod are %b after core reset, wi_ gave %b", control, want));
    end else if (control !== want) begin
      fail($sformatf("eo_valid/eo_sop/eo_eod are %b, wi_ %0d cycles earlier gave %b", control,
                     STREAM_LATENCY, want));
    end
  endfunction

  function automatic void serve_image();
    bit ready;
    if (core_reset_held && res_valid !== 1'b0)
      fail("res_valid high in core reset");
    if (offer_pending && rst_n && core_reset_age > 1) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before its magnitude was taken");
      else if (res_data !== offer_data)
        fail($sformatf("res_data changed from %0d to %0d before it was taken", offer_data, res_data));
    end
    ready = choose_ready();
    res_ready = ready;
    offer_pending = 1'b0;
    if (res_valid === 1'b1 && rst_n && !core_reset_held) begin
      if (ready) begin
        accept_magnitude(res_data);
      end else begin
        offer_pending = 1'b1;
        offer_data = res_data;
      end
    end
  endfunction

  function automatic void drive_stream();
    beat_t beat;
    if (stream_queue.size() == 0 && background_on)
      push_other_dwell(random_range(1, 5), 0);
    if (stream_queue.size() > 0) begin
      beat = stream_queue.pop_front();
    end else begin
      logic [31:0] noise = random32();
      beat = '0;
      beat.sop = random32() % 7 == 0;
      beat.eod = random32() % 7 == 0;
      beat.i = noise[31:16];
      beat.q = noise[15:0];
    end
    if (beat.mark != 0) begin
      mark_cycle[int'(beat.mark)] = cycle + 1;
      marks_sent = int'(beat.mark);
    end
    wi_valid = beat.valid;
    wi_sop = beat.sop;
    wi_eod = beat.eod;
    wi_i = beat.i;
    wi_q = beat.q;
    scan_in = 8'(random32());
    for (int n = STREAM_LATENCY - 1; n > 0; n--)
      sent[n] = sent[n - 1];
    sent[0] = beat;
    driven++;
  endfunction

  // Either reset clears its domain's outputs at once, not at the next clock edge.
  always @(negedge rst_n) begin
    #(0.5);
    if (!rst_n && {eo_valid, eo_sop, eo_eod, res_valid} !== 4'b0000)
      fail($sformatf("eo_valid/eo_sop/eo_eod/res_valid are %b 0.5 ns into a core reset",
                     {eo_valid, eo_sop, eo_eod, res_valid}));
  end

  always @(negedge reg_rst_n) begin
    #(0.5);
    if (!reg_rst_n && rp_ack !== 1'b0)
      fail("rp_ack high 0.5 ns into a register-port reset");
  end

  // Everything on the core side is driven and sampled at the falling edge, half a
  // period away from the edge at which the block samples and changes.
  always @(negedge clk) begin
    check_stream();
    serve_image();
`ifdef AFU_ROW_BENCH
    serve_units();
`endif
    drive_stream();
  end

  // Ternaries of string literals of unequal length would be padded with zeros.
  function automatic string access_kind(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string when_held(input bit hold, input string text);
    if (hold)
      return text;
    return "";
  endfunction

  // REGISTER PORT
  bit host_busy = 1'b0;
  int reg_timeout = 400;
  bit access_acked = 1'b0;
  bit access_dropped = 1'b0;
  realtime access_ack_ns = 0.0;
  realtime access_raise_ns = 0.0;
  logic [31:0] access_data = '0;
  int access_cycles = 0;
  logic [31:0] id_value = '0;
  int lanes = 0;
  bit host_on_clk = 1'b0;  // the host follows clk, as in test mode

  task automatic host_edge();
    if (host_on_clk)
      @(negedge clk);
    else
      @(negedge reg_clk);
  endtask

  // Between transfers the address and data lines carry noise.
  always @(negedge reg_clk) begin
    if (!host_busy && !rp_req) begin
      rp_write = random32() % 2 == 0;
      rp_addr = 8'(random32());
      rp_wdata = random32();
    end
  end

  // A four-phase transfer. With immediate set the request rises now rather than at
  // the next falling edge (used at the release of a reset). The host lowers rp_req
  // when the register port is reset unless hold is set.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit immediate, input bit hold);
    int waited = 0;
    while (host_busy)
      host_edge();
    host_busy = 1'b1;
    if (!immediate)
      host_edge();
    rp_write = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    access_raise_ns = $realtime;
    access_acked = 1'b0;
    access_dropped = 1'b0;
    access_data = '0;
    forever begin
      host_edge();
      waited++;
      if (rp_req && rp_ack === 1'b1 && reg_rst_n) begin
        access_acked = 1'b1;
        access_ack_ns = $realtime;
        access_data = rp_rdata;
        access_cycles = waited;
        rp_req = 1'b0;
      end else if (rp_req && !reg_rst_n && !hold) begin
        rp_req = 1'b0;
        access_dropped = 1'b1;
      end
      if (!rp_req && rp_ack === 1'b0 && reg_rst_n)
        break;
      if (waited >= reg_timeout) begin
        fail($sformatf("register %s of 0x%02h: rp_ack %s after %0d host cycles",
                       access_kind(write), address, rp_req ? "never rose" : "stays high", waited));
        rp_req = 1'b0;
        break;
      end
    end
    host_busy = 1'b0;
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, random32(), 1'b0, 1'b0);
    value = access_data;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    reg_access(1'b1, address, value, 1'b0, 1'b0);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== want)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  // Protocol seen at the rising edge, where rp_ack and rp_rdata still hold the values
  // of the previous cycle.
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  bit port_reset_before = 1'b1;
  logic [31:0] rdata_before = '0;

  always @(posedge reg_clk) begin
    bit port_reset;
    port_reset = !reg_rst_n;
    if (port_reset && port_reset_before && rp_ack !== 1'b0)
      fail("rp_ack high in register-port reset");
    if (!port_reset && !port_reset_before) begin
      if (rp_ack === 1'b1 && !ack_before && !req_before)
        fail("rp_ack rose without a request");
      if (rp_ack === 1'b0 && ack_before && req_before)
        fail("rp_ack fell while rp_req was high");
      if (rp_ack === 1'b1 && ack_before && rp_rdata !== rdata_before)
        fail($sformatf("rp_rdata changed from %h to %h while rp_ack was high", rdata_before, rp_rdata));
    end
    ack_before = rp_ack === 1'b1;
    req_before = rp_req;
    port_reset_before = port_reset;
    rdata_before = rp_rdata;
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count)
      @(negedge reg_clk);
  endtask

  task automatic wait_mark(input int mark);
    int waited = 0;
    while (marks_sent < mark && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (marks_sent < mark)
      fail($sformatf("bench: stream mark %0d never sent", mark));
  endtask

  task automatic wait_stream_idle();
    while (stream_queue.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_image_done(input int limit);
    int waited = 0;
    limit = limit * 2 / lanes;
    while (image_armed && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (image_armed) begin
      fail($sformatf("%s: %0d of 4096 magnitudes taken %0d cycles after the wait began",
                     image_name, image_index, limit));
      image_armed = 1'b0;
    end
  endtask

  task automatic wait_magnitudes(input int count);
    int waited = 0;
    while (image_armed && image_index < count && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (image_index < count)
      fail($sformatf("%s: read-out did not reach magnitude %0d", image_name, count));
  endtask

  // STATUS AND CASE REGISTERS
  function automatic void check_field(input string what, input string field, input int value,
                                      input int want);
    if (want >= 0 && value != want)
      fail($sformatf("%s: STATUS.%s is %0d, expected %0d", what, field, value, want));
  endfunction

  // A negative expectation leaves that field unchecked.
  task automatic check_status(input string what, input int done, input int armed, input int capture,
                              input int processing, input int held, input int dwells,
                              input int overrun = 0);
    logic [31:0] status;
    read_reg(ADDR_STATUS, status);
    check_field(what, "DONE", int'(status[DONE]), done);
    check_field(what, "ARMED", int'(status[ARMED]), armed);
    check_field(what, "CAPTURE", int'(status[CAPTURE]), capture);
    check_field(what, "PROCESS", int'(status[PROCESS]), processing);
    check_field(what, "ARM_HELD", int'(status[ARM_HELD]), held);
    check_field(what, "OVERRUN", int'(status[OVERRUN]), overrun);
    check_field(what, "DWELLS", int'(status[15:8]), dwells);
    if (status[31:0] & ~(CASE_FIELDS | 32'h0000_FF5F))
      fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, status));
  endtask

  // Only the PRESENT bits in fixed_present are compared.
  task automatic check_case_registers(input case_t source, input string what,
                                      input logic [31:0] fixed_present = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    if ((value & CASE_FIELDS) !== source.status)
      fail($sformatf("%s: STATUS PULSES %0d SHORT %0d OVERRUN %0d EXTRA %0d, model %0d %0d %0d %0d",
                     what, value[21:16], value[5], value[6], value[31:24], source.status[21:16],
                     source.status[5], source.status[6], source.status[31:24]));
    read_reg(ADDR_PRESENT, value);
    if ((value & fixed_present) !== (source.present & fixed_present))
      fail($sformatf("%s: PRESENT reads 0x%08h, model 0x%08h in bits 0x%08h", what, value,
                     source.present, fixed_present));
    for (int n = 0; n < 8; n++) begin
      read_reg(ADDR_SHIFT0 + 8'(4 * n), value);
      for (int j = 0; j < 4; j++) begin
        logic signed [7:0] got = value[8 * j +: 8];
        logic signed [7:0] want = source.shifts[n][8 * j +: 8];
        if (got !== want)
          fail($sformatf("%s: shift of pulse %0d is %0d, model %0d", what, 4 * n + j, got, want));
      end
    end
  endtask

  task automatic write_gate_and_fraction(input case_t source);
    write_reg(ADDR_GATE, source.gate);
    write_reg(ADDR_FRACTION, source.fraction);
  endtask

  // rp_done follows STATUS.DONE through a two-flop synchronizer.
  task automatic check_done_pin(input bit want, input string what);
    wait_reg_cycles(4);
    if (rp_done !== want)
      fail($sformatf("%s: rp_done is %b, STATUS.DONE is %b", what, rp_done, want));
  endtask

  task automatic check_reset_values(input string what, input bit with_gate);
    expect_reg(ADDR_STATUS, 32'h0, {what, ", STATUS"});
    if (with_gate)
      expect_reg(ADDR_GATE, 32'h0, {what, ", GATE"});
    expect_reg(ADDR_FRACTION, 32'h0, {what, ", FRACTION"});
    expect_reg(ADDR_ALIGN_CYCLES, 32'h0, {what, ", ALIGN_CYCLES"});
    expect_reg(ADDR_PRESENT, 32'h0, {what, ", PRESENT"});
    for (int n = 0; n < 8; n++)
      expect_reg(ADDR_SHIFT0 + 8'(4 * n), 32'h0, $sformatf("%s, SHIFT%0d", what, n));
    if (rp_done !== 1'b0)
      fail($sformatf("%s: rp_done high after core reset", what));
  endtask

  // START
  task automatic power_on_resets();
    // The resets fall once with test_mode high, which hands the pins straight to every domain,
    // before the first clock edge. The simulator clears an asynchronous-reset flop only on a
    // falling edge of its reset, and a synchronizer that powers up low gives its domain none,
    // so clock-gated flops would keep their random start values.
    test_mode = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(0.5);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    #(248.5);
    @(negedge reg_clk);
    #(1.0);
    reg_rst_n = 1'b1;
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    wait_reg_cycles(3);
  endtask

  task automatic start_up();
    power_on_resets();
    read_reg(ADDR_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== 24'h4146_01 || (lanes != 1 && lanes != 2)) begin
      fail($sformatf("ID reads 0x%08h", id_value));
      lanes = 2;
    end
    spacing = 1120 / lanes;
    watchdog_ns = watchdog_ns * 2 / lanes;
  endtask

  // A dwell of a loaded case: ARM, push and expect its image. Returns the marks on its
  // first and last samples.
  task automatic arm_and_push(input case_t source, output int mark_sop, output int mark_last);
    write_reg(ADDR_CTRL, CTRL_ARM);
    require_boundary(source.name);
    if (source.has_image)
      expect_image(source);
    mark_sop = new_mark();
    mark_last = new_mark();
    push_case_profiles(0, source.profiles - 1, 1'b1, mark_sop, mark_last);
  endtask

  // WORKLOAD
  bit poll_stop = 1'b0;
  bit poll_running = 1'b0;

  // Register traffic during the workload dwell. Every value must be one that the
  // dwell can show at that time.
  task automatic poll_registers(input case_t source, input int mark_sop, input int mark_last);
    logic [31:0] value;
    int previous_pulses = 0;
    int previous_align = 0;
    logic [31:0] previous_present = '0;
    int round = 0;
    poll_running = 1'b1;
    while (!poll_stop) begin
      bit capturing = 1'b0;
      bit reading = image_armed && image_index > 0;
      if (marks_sent >= mark_sop)
        capturing = cycle > mark_cycle[mark_sop] + 20;
      read_reg(ADDR_STATUS, value);
      capturing = capturing && marks_sent < mark_last;
      reading = reading && image_armed;
      if (value[CAPTURE] && value[PROCESS])
        fail($sformatf("workload: STATUS 0x%08h shows capture and processing at once", value));
      if (value[DONE])
        fail("workload: DONE set before the last magnitude");
      if (int'(value[21:16]) < previous_pulses || value[21:16] > 32)
        fail($sformatf("workload: PULSES went from %0d to %0d", previous_pulses, value[21:16]));
      previous_pulses = int'(value[21:16]);
      if (capturing && (!value[CAPTURE] || value[ARMED] || value[PROCESS]))
        fail($sformatf("workload: STATUS 0x%08h during capture", value));
      if (reading && (!value[PROCESS] || value[CAPTURE]))
        fail($sformatf("workload: STATUS 0x%08h during read-out", value));
      case (round % 6)
        0: begin
          read_reg(ADDR_PRESENT, value);
          if ((value & ~source.present) != 0 || (previous_present & ~value) != 0)
            fail($sformatf("workload: PRESENT went from 0x%08h to 0x%08h", previous_present, value));
          previous_present = value;
        end
        1: begin
          int n = (round / 6) % 8;
          read_reg(ADDR_SHIFT0 + 8'(4 * n), value);
          for (int j = 0; j < 4; j++) begin
            if (value[8 * j +: 8] != 0 && value[8 * j +: 8] != source.shifts[n][8 * j +: 8])
              fail($sformatf("workload: shift of pulse %0d reads %0d during the dwell, model %0d",
                             4 * n + j, $signed(value[8 * j +: 8]), $signed(source.shifts[n][8 * j +: 8])));
          end
        end
        2: begin
          read_reg(ADDR_ALIGN_CYCLES, value);
          if (int'(value[15:0]) < previous_align || value[31:16] != 0)
            fail($sformatf("workload: ALIGN_CYCLES went from %0d to 0x%08h", previous_align, value));
          previous_align = int'(value[15:0]);
        end
        3: expect_reg(ADDR_ID, id_value, "workload, ID");
        4: begin
          write_reg(ADDR_GATE, source.gate);
          expect_reg(ADDR_GATE, source.gate, "workload, GATE written again with its value");
        end
        default: begin
          write_reg(ADDR_CTRL, 32'h0);
          expect_reg(ADDR_FRACTION, source.fraction, "workload, FRACTION");
        end
      endcase
      round++;
    end
    poll_running = 1'b0;
  endtask

  task automatic run_workload();
    case_t work;
    int mark_sop;
    int mark_last;
    logic [31:0] value;
    longint unsigned dwell_cycles;
    watchdog_ns = 1.0e6;
    start_up();
    $display("FIGURE lanes %0d", lanes);
    load_case("workload", "", work);
    write_gate_and_fraction(work);
    expect_reg(ADDR_GATE, work.gate, "workload, GATE");
    gap_percent = 2;
    background_on = 1'b1;
    wait_cycles(3000);
    background_on = 1'b0;
    wait_stream_idle();
    arm_and_push(work, mark_sop, mark_last);
    poll_stop = 1'b0;
    fork
      poll_registers(work, mark_sop, mark_last);
    join_none
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    poll_stop = 1'b1;
    while (poll_running)
      @(negedge reg_clk);
    dwell_cycles = image_last_cycle - mark_cycle[mark_last];
    check_status("workload done", 1, 0, 0, 0, 0, 1);
    check_case_registers(work, "workload");
    read_reg(ADDR_ALIGN_CYCLES, value);
    $display("FIGURE align_cycles %0d", value[15:0]);
    $display("FIGURE dwell_cycles %0d", dwell_cycles);
    check_done_pin(1'b1, "workload done");
    wait_cycles(500);
  endtask

  // FULL-SCALE DATA AND SHIFT LIMITS
  // A full-scale dwell, then a short dwell of spikes at the lag limits and ties whose
  // absent pulses must read as zero over the previous dwell's data. DONE is not cleared
  // in between.
  task automatic run_full_scale();
    case_t full;
    case_t spikes;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    load_case("full_scale", "", full);
    write_gate_and_fraction(full);
    arm_and_push(full, mark_sop, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("full_scale done", 1, 0, 0, 0, 0, 1);
    check_case_registers(full, "full_scale");
    background_on = 1'b0;
    wait_stream_idle();
    load_case("shift_limits", "", spikes);
    write_gate_and_fraction(spikes);
    arm_and_push(spikes, mark_sop, mark_last);
    check_status("armed with DONE set", 1, -1, -1, 0, 0, 1);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("shift_limits done", 1, 0, 0, 0, 0, 2);
    check_case_registers(spikes, "shift_limits");
    check_done_pin(1'b1, "shift_limits done");
    run_ties(2);
  endtask

  // TIES AT EVERY LAG
  // Each pulse of ties has two equal spikes whose correlations tie, and the lag order
  // alone decides its shift. Every lag but +8 wins at least once.
  task automatic run_ties(input int dwells_before);
    case_t tied;
    int mark_sop;
    int mark_last;
    watchdog_ns += 0.6e6;
    background_on = 1'b0;
    wait_stream_idle();
    load_case("ties", "", tied);
    write_gate_and_fraction(tied);
    arm_and_push(tied, mark_sop, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("ties done", 1, 0, 0, 0, 0, dwells_before + 1);
    check_case_registers(tied, "ties");
  endtask

  // SHORT PROFILES, A STRAY wi_eod, A DWELL WITHOUT wi_eod AND OVERRUNS
  task automatic run_profiles();
    case_t short_case;
    case_t open_case;
    case_t crowded_case;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    gap_percent = 10;
    load_case("short_profiles", "", short_case);
    write_gate_and_fraction(short_case);

    // Armed inside a profile, the block waits for a boundary, which a stray wi_eod gives.
    push_profile(0, 300, 1'b0, 1'b0, 0, 0);
    wait_cycles(100);
    write_reg(ADDR_CTRL, CTRL_ARM);
    wait_stream_idle();
    check_status("armed inside a profile", 0, 1, 0, 0, 0, 0);
    push_idle(20);
    push_beat(1'b1, 1'b0, 1'b1, noise_sample(), 0);
    push_idle(50);
    require_boundary("short_profiles");
    expect_image(short_case);
    mark_last = new_mark();
    push_case_profiles(0, short_case.profiles - 1, 1'b1, 0, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("short_profiles done", 1, 0, 0, 0, 0, 1);
    check_case_registers(short_case, "short_profiles");
    background_on = 1'b0;
    wait_stream_idle();

    // 35 profiles and no wi_eod: processing starts after pulse 31 and EXTRA counts
    // the three that follow. A later wi_eod ends the count, and profiles after it are
    // not counted.
    load_case("no_eod", "workload", open_case);
    write_gate_and_fraction(open_case);
    write_reg(ADDR_CTRL, CTRL_ARM);
    require_boundary("no_eod");
    expect_image(open_case);
    mark_last = new_mark();
    push_case_profiles(0, open_case.profiles - 1, 1'b0, 0, mark_last);
    push_beat(1'b1, 1'b0, 1'b1, noise_sample(), 0);
    push_idle(100);
    wait_mark(mark_last);
    check_status("no_eod, extra profiles", 1, 0, -1, -1, 0, 1);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("no_eod done", 1, 0, 0, 0, 0, 2);
    check_case_registers(open_case, "no_eod");
    background_on = 1'b0;
    wait_stream_idle();

    // Back-to-back profiles of 130 samples at gate 0. Pulses 2 and 3 overrun, and only
    // PRESENT bits 0 to 3 are fixed.
    load_case("overrun", "", crowded_case);
    write_gate_and_fraction(crowded_case);
    spacing = 130;
    gap_percent = 0;
    arm_and_push(crowded_case, mark_sop, mark_last);
    spacing = 1120 / lanes;
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("overrun done", 1, 0, 0, 0, 0, 3, 1);
    check_case_registers(crowded_case, "overrun", 32'h0000_000F);
    run_far_gate_and_tails(3);
  endtask

  // GATE START ABOVE 1024 AND ONE-SAMPLE PROFILES
  // far_gate needs all twelve GATE bits. In odd_tail the last profile, a single sample
  // with wi_eod, ends the previous pulse at an odd count in the same cycle as its own.
  // single_sample is a dwell that ends at its first sample.
  task automatic run_far_gate_and_tails(input int dwells_before);
    case_t dwell;
    int mark_sop;
    int mark_last;
    string names[3] = '{"far_gate", "odd_tail", "single_sample"};
    watchdog_ns += 1.0e6;
    foreach (names[n]) begin
      background_on = 1'b0;
      wait_stream_idle();
      load_case(names[n], "", dwell);
      write_gate_and_fraction(dwell);
      expect_reg(ADDR_GATE, dwell.gate, {names[n], ", GATE"});
      arm_and_push(dwell, mark_sop, mark_last);
      wait_mark(mark_last);
      background_on = 1'b1;
      wait_image_done(60000);
      check_status({names[n], " done"}, 1, 0, 0, 0, 0, dwells_before + n + 1);
      check_case_registers(dwell, names[n]);
    end
  endtask

  // 38 PROFILES
  task automatic run_long_dwell();
    case_t long_case;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.2e6;
    start_up();
    gap_percent = 5;
    ready_mode = 1;
    ready_percent = 90;
    load_case("long_dwell", "workload", long_case);
    write_gate_and_fraction(long_case);
    arm_and_push(long_case, mark_sop, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(80000);
    check_status("long_dwell done", 1, 0, 0, 0, 0, 1);
    check_case_registers(long_case, "long_dwell");
    run_arm_in_gate();
    run_drop_waiting(1);
  endtask

  // ARM IN THE GATE OF A PULSE
  // ARM lands among the gate samples of pulse 1 while it is correlated. The pulse is
  // dropped, so only pulse 0 stays present, and the block is armed again.
  task automatic run_arm_in_gate();
    case_t dropped;
    int mark_pulse;
    int mark_last;
    watchdog_ns += 0.2e6;
    background_on = 1'b0;
    ready_mode = 0;
    wait_stream_idle();
    load_case("control_b", "", dropped);
    write_gate_and_fraction(dropped);
    write_reg(ADDR_CTRL, CTRL_ARM);
    require_boundary("control_b");
    mark_pulse = new_mark();
    mark_last = new_mark();
    push_case_profiles(0, 0, 1'b0, 0, 0);
    push_case_profiles(1, dropped.profiles - 1, 1'b0, mark_pulse, mark_last);
    wait_mark(mark_pulse);
    wait_cycles(dropped.gate + 30);
    write_reg(ADDR_CTRL, CTRL_ARM);
    wait_stream_idle();
    wait_cycles(1500);
    check_status("ARM in the gate of pulse 1", 1, 1, 0, 0, 0, 1);
    expect_reg(ADDR_PRESENT, 32'h1, "ARM in the gate of pulse 1, PRESENT");
    expect_reg(ADDR_SHIFT0, 32'h0, "ARM in the gate of pulse 1, SHIFT0");
  endtask

  // ARM WHILE A PULSE WAITS FOR THE CORRELATOR
  // A pulse of 128 gate bins is captured in 128 cycles but correlated in about 404,
  // three cycles a bin. The next pulse comes right behind it, finds its own half free
  // and claims it, so its job waits for the correlator for about 270 cycles. ARM lands
  // about 60 cycles into that pulse's 128 gate samples and drops the waiting job. The
  // first dwell drops pulse 2 (half 0), the second pulse 3 (half 1).
  task automatic run_drop_waiting(input int dwells_before);
    case_t cut;
    int mark_cut;
    watchdog_ns += 0.1e6;
    background_on = 1'b0;
    ready_mode = 0;
    gap_percent = 0;
    wait_stream_idle();
    load_case("drop_waiting", "", cut);
    write_gate_and_fraction(cut);
    for (int dropped = 2; dropped <= 3; dropped++) begin
      logic [31:0] kept = cut.shifts[0] & ((32'h1 << (8 * dropped)) - 1);
      string what = $sformatf("ARM while pulse %0d waits for the correlator", dropped);

      // The block is armed inside a dwell, and a stray wi_eod ends it.
      push_idle(20);
      push_beat(1'b1, 1'b0, 1'b1, noise_sample(), 0);
      push_idle(50);
      require_boundary(cut.name);

      // 900 cycles at two lanes let a job finish, 128 puts the next pulse right behind it.
      mark_cut = new_mark();
      for (int p = 0; p <= dropped; p++) begin
        spacing = (p == dropped - 1) ? 128 : 1800 / lanes;
        push_case_profiles(p, p, 1'b0, (p == dropped) ? mark_cut : 0, 0);
      end
      spacing = 1120 / lanes;
      wait_mark(mark_cut);
      wait_cycles(50);
      write_reg(ADDR_CTRL, CTRL_ARM);
      wait_stream_idle();
      wait_cycles(1500);
      check_status(what, 1, 1, 0, 0, 0, dwells_before);
      expect_reg(ADDR_PRESENT, (32'h1 << dropped) - 1, {what, ", PRESENT"});
      expect_reg(ADDR_SHIFT0, kept, {what, ", SHIFT0"});
    end
  endtask

  // REGISTER MAP
  task automatic check_register_map();
    logic [31:0] value;
    for (int address = 0; address < 256; address += 4) begin
      logic [31:0] want = address == ADDR_ID ? id_value : 32'h0;
      read_reg(8'(address), value);
      if (value !== want)
        fail($sformatf("register map after reset: 0x%02h reads 0x%08h, expected 0x%08h", address, value, want));
    end
    for (int address = 0; address < 256; address += 4) begin
      if (address != ADDR_CTRL)
        write_reg(8'(address), 32'hFFFF_FFFF);
    end
    for (int address = 0; address < 256; address += 4) begin
      logic [31:0] want = 32'h0;
      if (address == ADDR_ID)
        want = id_value;
      if (address == ADDR_GATE)
        want = 32'hFFF;
      if (address == ADDR_FRACTION)
        want = 32'hFF;
      read_reg(8'(address), value);
      if (value !== want)
        fail($sformatf("register map after writing ones: 0x%02h reads 0x%08h, expected 0x%08h",
                       address, value, want));
    end
  endtask

  // TEST MODE
  // With test_mode high and scan_en low the front end runs on clk. Accesses are driven
  // from clk with reg_clk stopped, after both resets.
  task automatic check_test_mode_access();
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b1;
    reg_clock_running = 1'b0;
    host_on_clk = 1'b1;
    #(RESET_NS);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    expect_reg(ADDR_ID, id_value, "test mode, ID");
    write_reg(ADDR_GATE, 32'h0000_0A5C);
    expect_reg(ADDR_GATE, 32'h0000_0A5C, "test mode, GATE");
    expect_reg(ADDR_STATUS, 32'h0, "test mode after the resets, STATUS");
  endtask

  // DWELL CONTROL
  // Register writes in every phase of a dwell: A completes with a held ARM, B is
  // stopped by ARM during capture and D during alignment, C completes after CLEAR_DONE.
  task automatic run_control();
    case_t dwell_a;
    case_t dwell_b;
    case_t dwell_c;
    case_t dwell_d;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    gap_percent = 5;
    check_register_map();

    // Idle
    write_reg(ADDR_GATE, 32'h0000_05A5);
    write_reg(ADDR_FRACTION, 32'h0000_003C);
    expect_reg(ADDR_GATE, 32'h5A5, "idle, GATE");
    expect_reg(ADDR_FRACTION, 32'h3C, "idle, FRACTION");
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_CTRL, CTRL_CLEAR_DONE);
    check_status("idle after CTRL writes of 0 and CLEAR_DONE", 0, 0, 0, 0, 0, 0);
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM while idle", 0, 1, 0, 0, 0, 0);
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM while armed", 0, 1, 0, 0, 0, 0);

    // Dwell A takes the values written while armed.
    load_case("control_a", "", dwell_a);
    write_gate_and_fraction(dwell_a);
    require_boundary("control_a");
    expect_image(dwell_a);
    mark_sop = new_mark();
    mark_last = new_mark();
    push_case_profiles(0, dwell_a.profiles - 1, 1'b1, mark_sop, mark_last);
    wait_mark(mark_sop);
    wait_cycles(300);
    write_reg(ADDR_GATE, 32'h7FF);
    write_reg(ADDR_FRACTION, 32'h11);
    check_status("A in capture", 0, 0, 1, 0, 0, 0);
    wait_mark(mark_last);
    write_reg(ADDR_GATE, 32'h123);
    wait_cycles(3000);
    check_status("A in processing", 0, 0, 0, 1, 0, 0);
    load_case("control_b", "", dwell_b);
    write_gate_and_fraction(dwell_b);
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM while A is processed", 0, 0, 0, 1, 1, 0);
    wait_magnitudes(100);
    write_reg(ADDR_FRACTION, dwell_b.fraction);
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM again during A's read-out", 0, 0, 0, 1, 1, 0);
    wait_image_done(40000);
    check_status("A done with a held ARM", 1, 1, 0, 0, 0, 1);
    check_case_registers(dwell_a, "control_a");
    expect_reg(ADDR_GATE, dwell_b.gate, "after A, GATE");
    expect_reg(ADDR_FRACTION, dwell_b.fraction, "after A, FRACTION");
    check_done_pin(1'b1, "A done");

    // Dwell B: ARM after its third profile stops the capture. The rest of B passes
    // while the block waits for the next boundary.
    require_boundary("control_b");
    mark_last = new_mark();
    push_case_profiles(0, dwell_b.profiles - 1, 1'b0, 0, mark_last);
    wait_mark(mark_last);
    write_reg(ADDR_CTRL, CTRL_ARM);
    wait_cycles(1500);
    check_status("B stopped by ARM in capture", 1, 1, 0, 0, 0, 1);
    check_case_registers(dwell_b, "control_b as it stopped");
    load_case("control_d", "", dwell_d);
    write_gate_and_fraction(dwell_d);
    for (int p = 0; p < 3; p++)
      push_profile(3 + p, random_range(100, 520), p == 2, 1'b0, 0, 0);
    wait_stream_idle();
    check_status("armed after the rest of B", 1, 1, 0, 0, 0, 1);
    check_case_registers(dwell_b, "control_b after the rest of B");

    // Dwell D: ARM right after its last sample, while its pulses are aligned.
    require_boundary("control_d");
    mark_last = new_mark();
    push_case_profiles(0, dwell_d.profiles - 1, 1'b1, 0, mark_last);
    wait_mark(mark_last);
    write_reg(ADDR_CTRL, CTRL_ARM);
    wait_cycles(1500);
    check_status("D stopped by ARM in alignment", 1, 1, 0, 0, 0, 1);
    check_case_registers(dwell_d, "control_d as it stopped");

    // Dwell C: CLEAR_DONE during capture clears DONE alone.
    load_case("control_c", "", dwell_c);
    write_gate_and_fraction(dwell_c);
    require_boundary("control_c");
    expect_image(dwell_c);
    mark_sop = new_mark();
    mark_last = new_mark();
    push_case_profiles(0, dwell_c.profiles - 1, 1'b1, mark_sop, mark_last);
    wait_mark(mark_sop);
    wait_cycles(200);
    write_reg(ADDR_CTRL, CTRL_CLEAR_DONE);
    check_status("CLEAR_DONE during C's capture", 0, 0, 1, 0, 0, 1);
    check_done_pin(1'b0, "CLEAR_DONE");
    wait_mark(mark_last);
    background_on = 1'b1;
    write_reg(ADDR_GATE, 32'hABC);
    write_reg(ADDR_FRACTION, 32'h77);
    wait_image_done(40000);
    background_on = 1'b0;
    wait_stream_idle();
    check_status("C done", 1, 0, 0, 0, 0, 2);
    check_case_registers(dwell_c, "control_c");
    check_done_pin(1'b1, "C done");

    // ARM and CLEAR_DONE in one write
    write_reg(ADDR_CTRL, CTRL_ARM | CTRL_CLEAR_DONE);
    check_status("ARM and CLEAR_DONE together", 0, 1, 0, 0, 0, 2);
    check_done_pin(1'b0, "ARM and CLEAR_DONE together");
    check_test_mode_access();
  endtask

  // CONTINUOUS DWELLS AND BACKPRESSURE
  task automatic run_stream();
    case_t middle;
    case_t next_case;
    int mark_arm;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    gap_percent = 5;
    ready_mode = 1;
    ready_percent = 60;
    load_case("midstream", "", middle);
    write_gate_and_fraction(middle);

    // ARM in the second profile of a dwell: capture starts with the next dwell.
    mark_arm = new_mark();
    push_other_dwell(4, 0);
    push_other_dwell(4, mark_arm);
    require_boundary("midstream");
    expect_image(middle);
    mark_sop = new_mark();
    mark_last = new_mark();
    push_case_profiles(0, middle.profiles - 1, 1'b1, mark_sop, mark_last);
    wait_mark(mark_arm);
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("armed in the middle of a dwell", 0, 1, 0, 0, 0, 0);
    wait_mark(mark_last);
    background_on = 1'b1;

    // The read-out stalls. An ARM is held, and a dwell that arrives meanwhile is not
    // captured.
    wait_magnitudes(1000);
    ready_mode = 2;
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM during a stalled read-out", 0, 0, 0, 1, 1, 0);
    background_on = 1'b0;
    wait_stream_idle();
    mark_sop = new_mark();
    push_other_dwell(4, mark_sop);
    wait_mark(mark_sop);
    check_status("dwell during a stalled read-out", 0, 0, 0, 1, 1, 0);
    wait_stream_idle();
    ready_mode = 1;
    wait_image_done(60000);
    check_status("midstream done, held ARM taken", 1, 1, 0, 0, 0, 1);
    check_case_registers(middle, "midstream");
    check_done_pin(1'b1, "midstream done");

    // The held ARM captures the next dwell. DONE stays set and DWELLS counts on.
    load_case("control_a", "", next_case);
    write_gate_and_fraction(next_case);
    require_boundary("control_a");
    expect_image(next_case);
    mark_last = new_mark();
    push_case_profiles(0, next_case.profiles - 1, 1'b1, 0, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("second dwell done with DONE still set", 1, 0, 0, 0, 0, 2);
    check_case_registers(next_case, "control_a after a held ARM");
    write_reg(ADDR_CTRL, CTRL_CLEAR_DONE);
    check_status("CLEAR_DONE", 0, 0, 0, 0, 0, 2);
    check_done_pin(1'b0, "CLEAR_DONE");
  endtask

  // RESETS
  realtime reset_fall_ns = 0.0;
  realtime reset_rise_ns = 0.0;
  bit reset_active = 1'b0;
  logic [31:0] gate_value = '0;  // what GATE holds as far as the bench knows
  int transfer_cycles = 14;

  task automatic pulse_resets(input bit core, input bit port, input realtime length);
    reset_fall_ns = $realtime;
    reset_active = 1'b1;
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    #(length);
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
    reset_rise_ns = $realtime;
    reset_active = 1'b0;
  endtask

  // A transfer with a reset of minimum length asserted 1 ns after the given number of
  // reg_clk (port reset) or clk (core reset alone) falling edges from the request.
  task automatic transfer_with_reset(input bit write, input logic [7:0] address, input logic [31:0] data,
                                     input bit core, input bit port, input int offset, input bit hold);
    fork
      reg_access(write, address, data, 1'b0, hold);
      begin
        @(posedge rp_req);
        if (port) begin
          repeat (offset)
            @(negedge reg_clk);
        end else begin
          repeat (offset)
            @(negedge clk);
        end
        #(1.0);
        pulse_resets(core, port, RESET_NS);
      end
    join
  endtask

  // Nominal length of a transfer, in reg_clk cycles until rp_ack falls
  task automatic measure_transfer();
    realtime start;
    start = $realtime;
    expect_reg(ADDR_ID, id_value, "ID");
    transfer_cycles = int'(($realtime - start) / reg_period_ns) + 1;
    $display("bench: a transfer takes %0d reg_clk cycles, rp_ack after %0d", transfer_cycles,
             access_cycles);
  endtask

  function automatic logic [31:0] fresh_gate(input int salt);
    logic [31:0] value = 32'((salt * 613 + 29) & 12'hFFF);
    if (value == gate_value)
      value = value ^ 32'h800;
    return value;
  endfunction

  // The access raised right at the release of a register-port reset, or at the next
  // falling edge otherwise, is executed once. Odd offsets write FRACTION first. Returns
  // what GATE reads.
  task automatic first_access_after(input int offset, input bit at_release, input string what,
                                    output logic [31:0] gate);
    bit immediate = at_release && $realtime == reset_rise_ns;
    if (offset % 2 == 0) begin
      reg_access(1'b0, ADDR_GATE, 32'h0, immediate, 1'b0);
      gate = access_data;
    end else begin
      logic [31:0] fraction = 32'(random32() & 8'hFF);
      reg_access(1'b1, ADDR_FRACTION, fraction, immediate, 1'b0);
      expect_reg(ADDR_FRACTION, fraction, {what, ", FRACTION written in the first cycle after it"});
      read_reg(ADDR_GATE, gate);
    end
    if (!access_acked)
      fail($sformatf("%s: the first access after it was not answered", what));
  endtask

  task automatic sweep_port_reset(input bit write, input bit hold);
    logic [31:0] value;
    int answered_first = 0;
    int aborted = 0;
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      logic [31:0] previous = gate_value;
      logic [31:0] written = write ? fresh_gate(offset + 100 * hold) : previous;
      string what = $sformatf("register-port reset %0d cycles into a %s of GATE%s", offset,
                              access_kind(write), when_held(hold, ", request held"));
      bit acked_first;
      bit held_through;
      transfer_with_reset(write, ADDR_GATE, written, 1'b0, 1'b1, offset, hold);
      acked_first = access_acked && access_ack_ns < reset_fall_ns;
      held_through = hold && !acked_first;
      if (held_through && !access_acked)
        fail($sformatf("%s: the held request was not answered", what));
      if (!write && acked_first && access_data !== previous)
        fail($sformatf("%s: read 0x%08h, GATE held 0x%08h", what, access_data, previous));
      first_access_after(offset, !held_through, what, gate_value);
      if (write && acked_first && gate_value !== written)
        fail($sformatf("%s: answered before the reset, but GATE reads 0x%08h, not 0x%08h", what,
                       gate_value, written));
      if (gate_value !== previous && gate_value !== written)
        fail($sformatf("%s: GATE reads 0x%08h, neither 0x%08h nor 0x%08h", what, gate_value, previous,
                       written));
      read_reg(ADDR_RP_STATUS, value);
      if (value !== {31'b0, held_through})
        fail($sformatf("%s: RP_STATUS is 0x%08h", what, value));
      if (value[0]) begin
        write_reg(ADDR_RP_STATUS, 32'h1);
        expect_reg(ADDR_RP_STATUS, 32'h0, {what, ", RP_STATUS after clearing ABORTED"});
      end
      answered_first += acked_first;
      aborted += value[0];
    end
    $display("bench: %0d register-port resets in %ss%s, %0d answered before the reset, %0d ABORTED",
             transfer_cycles + 2, access_kind(write), when_held(hold, " held through them"),
             answered_first, aborted);
  endtask

  // A core reset delays the transfer, which is then executed on the reset state. An
  // answer within three reg_clk cycles of the reset's start was on its way before it.
  task automatic sweep_core_reset(input bit write);
    int delayed = 0;
    for (int offset = 0; offset <= 3 * transfer_cycles + 3; offset++) begin
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] want;
      string what = $sformatf("core reset %0d clk cycles into a %s of GATE", offset,
                              access_kind(write));
      bit answered_before;
      if (!write) begin
        write_reg(ADDR_GATE, fresh_gate(offset + 300));
        gate_value = fresh_gate(offset + 300);
      end
      previous = gate_value;
      written = write ? fresh_gate(offset + 200) : previous;
      transfer_with_reset(write, ADDR_GATE, written, 1'b1, 1'b0, offset, 1'b0);
      if (!access_acked) begin
        fail($sformatf("%s: no answer", what));
        continue;
      end
      answered_before = access_ack_ns <= reset_rise_ns;
      if (access_ack_ns > reset_fall_ns + 3.0 * reg_period_ns && answered_before)
        fail($sformatf("%s: answered %0.1f ns into the core reset", what, access_ack_ns - reset_fall_ns));
      if (!write && access_data !== (answered_before ? previous : 32'h0))
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, access_data,
                       answered_before ? previous : 32'h0));
      want = (write && !answered_before) ? written : 32'h0;
      first_access_after(0, 1'b0, what, gate_value);
      if (gate_value !== want)
        fail($sformatf("%s: GATE reads 0x%08h afterwards, expected 0x%08h", what, gate_value, want));
      if (offset % 16 == 5)
        check_reset_values($sformatf("%s, other registers", what), 1'b0);
      gate_value = want;
      delayed += !answered_before;
    end
    $display("bench: %0d core resets in %ss, %0d answered after the reset", 3 * transfer_cycles + 4,
             access_kind(write), delayed);
  endtask

  task automatic sweep_both_resets(input bit write);
    logic [31:0] value;
    for (int offset = 0; offset <= transfer_cycles + 1; offset++) begin
      logic [31:0] previous;
      logic [31:0] written;
      string what = $sformatf("both resets %0d cycles into a %s of GATE", offset,
                              access_kind(write));
      if (!write) begin
        write_reg(ADDR_GATE, fresh_gate(offset + 500));
        gate_value = fresh_gate(offset + 500);
      end
      previous = gate_value;
      written = write ? fresh_gate(offset + 400) : previous;
      transfer_with_reset(write, ADDR_GATE, written, 1'b1, 1'b1, offset, 1'b0);
      if (!write && access_acked && access_ack_ns < reset_fall_ns && access_data !== previous)
        fail($sformatf("%s: read 0x%08h previous the reset, GATE held 0x%08h", what, access_data, previous));
      first_access_after(offset, 1'b1, what, gate_value);
      if (gate_value !== 32'h0)
        fail($sformatf("%s: GATE reads 0x%08h after the core reset", what, gate_value));
      read_reg(ADDR_RP_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("%s: RP_STATUS is 0x%08h", what, value));
      if (offset % 8 == 2)
        check_reset_values(what, 1'b1);
    end
  endtask

  // Port resets in every cycle of reads and writes, with the request lowered and held,
  // while a dwell is captured and processed: the core is not disturbed.
  task automatic run_reset_port();
    case_t middle;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.0e6;
    start_up();
    gap_percent = 5;
    load_case("midstream", "", middle);
    write_gate_and_fraction(middle);
    gate_value = middle.gate;
    measure_transfer();
    arm_and_push(middle, mark_sop, mark_last);
    wait_mark(mark_sop);
    sweep_port_reset(1'b1, 1'b0);
    sweep_port_reset(1'b0, 1'b0);
    sweep_port_reset(1'b1, 1'b1);
    sweep_port_reset(1'b0, 1'b1);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("midstream done under register-port resets", 1, 0, 0, 0, 0, 1);
    check_case_registers(middle, "midstream under register-port resets");
  endtask

  // The core reset is released through two flops, so after rst_n rises the third clk
  // edge is the first to take wi_valid, and eo_valid shows it STREAM_LATENCY - 1 edges
  // later.
  task automatic check_core_release();
    repeat (40)
      push_beat(1'b1, 1'b0, 1'b0, noise_sample(), 0);
    wait_cycles(2);
    #(1.0);
    rst_n = 1'b0;
    #(RESET_NS);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    for (int edges = 1; edges <= STREAM_LATENCY + 2; edges++) begin
      @(negedge clk);
      if (eo_valid !== (edges == STREAM_LATENCY + 2))
        fail($sformatf("eo_valid is %b after clk edge %0d from the release of rst_n, with wi_valid high",
                       eo_valid, edges));
    end
    wait_stream_idle();
  endtask

  // Core resets in every cycle of reads and writes, then in the middle of a capture and
  // of a read-out, each followed by an access in the first cycle after it.
  task automatic run_reset_core();
    case_t middle;
    case_t written;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    gap_percent = 5;
    check_core_release();
    measure_transfer();
    background_on = 1'b1;
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    background_on = 1'b0;
    wait_stream_idle();
    check_reset_values("after the core reset sweeps", 1'b0);

    // In capture
    load_case("midstream", "", middle);
    write_gate_and_fraction(middle);
    arm_and_push(middle, mark_sop, mark_last);
    wait_mark(mark_sop);
    wait_cycles(spacing + 100);
    image_armed = 1'b0;
    @(negedge clk);
    #(1.0);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    flush_stream();
    write_reg(ADDR_CTRL, CTRL_ARM);
    check_status("ARM in the first cycle after a core reset in capture", 0, 1, 0, 0, 0, 0);
    expect_reg(ADDR_GATE, 32'h0, "after a core reset in capture, GATE");
    expect_reg(ADDR_PRESENT, 32'h0, "after a core reset in capture, PRESENT");

    // The reset sets the boundary flag, so the next wi_sop starts a capture.
    write_gate_and_fraction(middle);
    expect_image(middle);
    mark_last = new_mark();
    push_case_profiles(0, middle.profiles - 1, 1'b1, 0, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;

    // In read-out
    ready_mode = 1;
    ready_percent = 70;
    wait_magnitudes(1500);
    ready_mode = 2;
    @(negedge clk);
    image_armed = 1'b0;
    #(1.0);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    background_on = 1'b0;
    flush_stream();
    ready_mode = 1;
    check_reset_values("after a core reset in read-out", 1'b1);
    wait_cycles(2000);

    // A dwell after the resets
    load_case("control_a", "", written);
    write_gate_and_fraction(written);
    arm_and_push(written, mark_sop, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("control_a after core resets", 1, 0, 0, 0, 0, 1);
    check_case_registers(written, "control_a after core resets");
  endtask

  // Both resets in every cycle of a transfer, then from random states of a dwell with
  // random register traffic, then a dwell that must come out right.
  task automatic run_reset_both();
    case_t middle;
    case_t final_case;
    int mark_sop;
    int mark_last;
    watchdog_ns = 1.5e6;
    start_up();
    gap_percent = 5;
    measure_transfer();
    background_on = 1'b1;
    sweep_both_resets(1'b1);
    sweep_both_resets(1'b0);
    background_on = 1'b0;
    wait_stream_idle();
    load_case("midstream", "", middle);
    for (int start = 0; start < 3; start++) begin
      int delay = random_range(0, 30000);
      realtime core_length = RESET_NS + random_range(0, 200);
      realtime port_length = RESET_NS + random_range(0, 200);
      realtime lag = random_range(0, 50);
      string what = $sformatf("both resets from a random state %0d cycles into a dwell", delay);
      ready_mode = 1;
      ready_percent = 50;
      write_gate_and_fraction(middle);
      arm_and_push(middle, mark_sop, mark_last);
      background_on = 1'b1;
      for (int spent = 0; spent < delay;) begin
        int pause = random_range(50, 2000);
        wait_cycles(pause);
        spent += pause;
        if (!host_busy)
          fork
            reg_access(random32() % 2 == 0, ADDR_FRACTION, random32() & 32'hFF, 1'b0, 1'b0);
          join_none
      end
      ready_mode = 2;
      @(negedge clk);
      image_armed = 1'b0;
      fork
        begin
          if (random32() % 2 == 0)
            #(lag);
          pulse_resets(1'b1, 1'b0, core_length);
        end
        begin
          if (random32() % 2 == 0)
            #(lag);
          #(0.5);
          pulse_resets(1'b0, 1'b1, port_length);
        end
      join
      background_on = 1'b0;
      flush_stream();
      while (host_busy)
        @(negedge reg_clk);
      ready_mode = 1;
      check_reset_values(what, 1'b1);
      expect_reg(ADDR_RP_STATUS, 32'h0, {what, ", RP_STATUS"});
      wait_cycles(random_range(10, 3000));
    end
    ready_mode = 0;
    load_case("control_c", "", final_case);
    write_gate_and_fraction(final_case);
    arm_and_push(final_case, mark_sop, mark_last);
    wait_mark(mark_last);
    background_on = 1'b1;
    wait_image_done(60000);
    check_status("control_c after random resets", 1, 0, 0, 0, 0, 1);
    check_case_registers(final_case, "control_c after random resets");
  endtask

`ifdef AFU_ROW_BENCH
`include "afu_row_runs.svh"
`endif

  // RUN
  initial begin
    string test = "workload";
    int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    for (int n = 0; n < test.len(); n++)
      random_state = random_state * 33 + 32'(test[n]);
    if (random_state == 0)
      random_state = 1;
    $display("bench: test %s, seed %0d", test, seed);
`ifdef AFU_ROW_BENCH
    choose_instance(test);
`endif
    case (test)
      "workload": run_workload();
      "full_scale": run_full_scale();
      "profiles": run_profiles();
      "long_dwell": run_long_dwell();
      "control": run_control();
      "stream": run_stream();
      "reset_port": run_reset_port();
      "reset_core": run_reset_core();
      "reset_both": run_reset_both();
`ifdef AFU_ROW_BENCH
      "row_stream": run_row_stream();
      "row_registers": run_row_registers();
      "row_workload": run_row_workload();
`endif
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
