--- a/tb/afu_tb.sv
+++ b/tb/afu_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [7:0] ADDR_STATUS = 8'h10;
   localparam logic [7:0] ADDR_ALIGN_CYCLES = 8'h14;
   localparam logic [7:0] ADDR_PRESENT = 8'h18;
+  localparam logic [7:0] ADDR_SKIPPED = 8'h1C;
   localparam logic [7:0] ADDR_SHIFT0 = 8'h20;
   localparam logic [7:0] ADDR_RP_STATUS = 8'hFC;
 
@@ -287,12 +288,14 @@
     logic        valid;
     logic        sop;
     logic        eod;
+    logic        start;  // the wi_sop that starts a capture
     logic [15:0] i;
     logic [15:0] q;
   } beat_t;
 
   beat_t stream_queue[$];
   bit boundary_at_tail = 1'b1;  // dwell boundary flag after the last queued beat
+  bit start_pending = 1'b0;     // the next valid wi_sop queued starts a capture
   bit background_on = 1'b0;
   int gap_percent = 0;
   int spacing = 560;
@@ -320,9 +323,12 @@
     beat.valid = valid;
     beat.sop = sop;
     beat.eod = eod;
+    beat.start = valid && sop && start_pending;
     beat.i = sample[31:16];
     beat.q = sample[15:0];
     stream_queue.push_back(beat);
+    if (beat.start)
+      start_pending = 1'b0;
     if (valid && sop)
       boundary_at_tail = 1'b0;
     if (valid && eod)
@@ -338,6 +344,7 @@
   function automatic void flush_stream();
     stream_queue.delete();
     boundary_at_tail = 1'b1;
+    start_pending = 1'b0;
     marks_sent = next_mark - 1;
   endfunction
 
@@ -469,10 +476,12 @@
   endfunction
 
   // Checks that the dwell about to be pushed starts at a boundary, so that its first
-  // profile is the one that an armed block captures.
+  // profile is the one that an armed block captures. Its wi_sop is marked as a capture
+  // start for the SKIPPED reference.
   function automatic void require_boundary(input string what);
     if (!boundary_at_tail)
       fail($sformatf("bench: %s pushed without a dwell boundary before it", what));
+    start_pending = 1'b1;
   endfunction
 
   // A dwell of the traffic that other instances see, not meant to be captured
@@ -613,6 +622,81 @@
     end
   endfunction
 
+  // SKIPPED REFERENCE
+  // The bench counts the valid wi_sop that it drives since the last capture start or core
+  // reset. At a capture start SKIPPED takes that count less the PULSES and EXTRA of the
+  // dwell before, read from STATUS once that dwell can number no more profiles. Whether a
+  // wi_sop in the first cycles after rst_n rises is seen depends on the release
+  // synchronizers, so those widen the reference to a range.
+  localparam int RELEASE_UNSURE = STREAM_LATENCY + 6;
+
+  int sops_low = 0;
+  int sops_high = 0;
+  int numbered = 0;  // PULSES + EXTRA of the dwell since the last capture start
+  bit numbered_known = 1'b1;
+  int skipped_low = 0;
+  int skipped_high = 0;
+  bit skipped_known = 1'b1;
+  int captures_seen = 0;
+
+  function automatic int saturate_count(input int value);
+    if (value < 0)
+      return 0;
+    if (value > 255)
+      return 255;
+    return value;
+  endfunction
+
+  function automatic void count_sop(input beat_t beat);
+    if (!beat.valid || !beat.sop || !rst_n)
+      return;
+    if (beat.start) begin
+      if (core_reset_age <= RELEASE_UNSURE)
+        fail("bench: a capture starts right after the release of rst_n");
+      skipped_low = saturate_count(sops_low - numbered);
+      skipped_high = saturate_count(sops_high - numbered);
+      skipped_known = numbered_known;
+      sops_low = 1;
+      sops_high = 1;
+      numbered_known = 1'b0;
+      captures_seen++;
+      return;
+    end
+    if (core_reset_age > RELEASE_UNSURE)
+      sops_low++;
+    sops_high++;
+  endfunction
+
+  // The core reset clears the count and SKIPPED, and no capture starts without a new ARM.
+  always @(negedge rst_n) begin
+    sops_low = 0;
+    sops_high = 0;
+    numbered = 0;
+    numbered_known = 1'b1;
+    skipped_low = 0;
+    skipped_high = 0;
+    skipped_known = 1'b1;
+    start_pending = 1'b0;
+    foreach (stream_queue[n])
+      stream_queue[n].start = 1'b0;
+  end
+
+  function automatic void note_numbered(input logic [31:0] status);
+    numbered = int'(status[21:16]) + int'(status[31:24]);
+    numbered_known = 1'b1;
+  endfunction
+
+  function automatic void compare_skipped(input logic [31:0] value, input string what);
+    string want = $sformatf("%0d", skipped_low);
+    if (skipped_high != skipped_low)
+      want = $sformatf("%0d to %0d", skipped_low, skipped_high);
+    if (!skipped_known)
+      fail($sformatf("bench: %s: SKIPPED has no reference, since STATUS was not read after the dwell before",
+                     what));
+    else if (value[31:8] !== 24'h0 || int'(value[7:0]) < skipped_low || int'(value[7:0]) > skipped_high)
+      fail($sformatf("%s: SKIPPED reads 0x%08h, expected %s", what, value, want));
+  endfunction
+
   function automatic void drive_stream();
     beat_t beat;
     if (stream_queue.size() == 0 && background_on)
@@ -631,6 +715,7 @@
       mark_cycle[int'(beat.mark)] = cycle + 1;
       marks_sent = int'(beat.mark);
     end
+    count_sop(beat);
     wi_valid = beat.valid;
     wi_sop = beat.sop;
     wi_eod = beat.eod;
@@ -875,6 +960,7 @@
                                       input logic [31:0] fixed_present = 32'hFFFF_FFFF);
     logic [31:0] value;
     read_reg(ADDR_STATUS, value);
+    note_numbered(value);
     if ((value & CASE_FIELDS) !== source.status)
       fail($sformatf("%s: STATUS PULSES %0d SHORT %0d OVERRUN %0d EXTRA %0d, model %0d %0d %0d %0d",
                      what, value[21:16], value[5], value[6], value[31:24], source.status[21:16],
@@ -892,6 +978,21 @@
           fail($sformatf("%s: shift of pulse %0d is %0d, model %0d", what, 4 * n + j, got, want));
       end
     end
+    check_skipped(what);
+  endtask
+
+  task automatic check_skipped(input string what);
+    logic [31:0] value;
+    read_reg(ADDR_SKIPPED, value);
+    compare_skipped(value, what);
+  endtask
+
+  // For a dwell that can number no more profiles: its PULSES and EXTRA, then SKIPPED
+  task automatic check_dwell_counts(input string what);
+    logic [31:0] value;
+    read_reg(ADDR_STATUS, value);
+    note_numbered(value);
+    check_skipped(what);
   endtask
 
   task automatic write_gate_and_fraction(input case_t source);
@@ -915,6 +1016,7 @@
     expect_reg(ADDR_PRESENT, 32'h0, {what, ", PRESENT"});
     for (int n = 0; n < 8; n++)
       expect_reg(ADDR_SHIFT0 + 8'(4 * n), 32'h0, $sformatf("%s, SHIFT%0d", what, n));
+    expect_reg(ADDR_SKIPPED, 32'h0, {what, ", SKIPPED"});
     if (rp_done !== 1'b0)
       fail($sformatf("%s: rp_done high after core reset", what));
   endtask
@@ -947,7 +1049,7 @@
     power_on_resets();
     read_reg(ADDR_ID, id_value);
     lanes = int'(id_value[7:0]);
-    if (id_value[31:8] !== 24'h4146_01 || (lanes != 1 && lanes != 2)) begin
+    if (id_value[31:8] !== 24'h4146_02 || (lanes != 1 && lanes != 2)) begin
       fail($sformatf("ID reads 0x%08h", id_value));
       lanes = 2;
     end
@@ -1271,6 +1373,7 @@
     wait_stream_idle();
     wait_cycles(1500);
     check_status("ARM in the gate of pulse 1", 1, 1, 0, 0, 0, 1);
+    check_dwell_counts("ARM in the gate of pulse 1");
     expect_reg(ADDR_PRESENT, 32'h1, "ARM in the gate of pulse 1, PRESENT");
     expect_reg(ADDR_SHIFT0, 32'h0, "ARM in the gate of pulse 1, SHIFT0");
   endtask
@@ -1314,6 +1417,7 @@
       wait_stream_idle();
       wait_cycles(1500);
       check_status(what, 1, 1, 0, 0, 0, dwells_before);
+      check_dwell_counts(what);
       expect_reg(ADDR_PRESENT, (32'h1 << dropped) - 1, {what, ", PRESENT"});
       expect_reg(ADDR_SHIFT0, kept, {what, ", SHIFT0"});
     end
@@ -1364,6 +1468,7 @@
     rst_n = 1'b1;
     reg_rst_n = 1'b1;
     expect_reg(ADDR_ID, id_value, "test mode, ID");
+    expect_reg(ADDR_SKIPPED, 32'h0, "test mode, SKIPPED");
     write_reg(ADDR_GATE, 32'h0000_0A5C);
     expect_reg(ADDR_GATE, 32'h0000_0A5C, "test mode, GATE");
     expect_reg(ADDR_STATUS, 32'h0, "test mode after the resets, STATUS");
@@ -1755,8 +1860,16 @@
     write_gate_and_fraction(middle);
     gate_value = middle.gate;
     measure_transfer();
+
+    // Profiles lost before the dwell are counted through a register-port reset.
+    push_other_dwell(3, 0);
+    wait_stream_idle();
+    @(negedge reg_clk);
+    #(1.0);
+    pulse_resets(1'b0, 1'b1, RESET_NS);
     arm_and_push(middle, mark_sop, mark_last);
     wait_mark(mark_sop);
+    check_skipped("midstream after a register-port reset in mid-count");
     sweep_port_reset(1'b1, 1'b0);
     sweep_port_reset(1'b0, 1'b0);
     sweep_port_reset(1'b1, 1'b1);
@@ -1813,7 +1926,8 @@
     write_gate_and_fraction(middle);
     arm_and_push(middle, mark_sop, mark_last);
     wait_mark(mark_sop);
-    wait_cycles(spacing + 100);
+    check_skipped("midstream after core resets in traffic");
+    wait_cycles(spacing + 60);
     image_armed = 1'b0;
     @(negedge clk);
     #(1.0);
@@ -1826,10 +1940,12 @@
 
     // The reset sets the boundary flag, so the next wi_sop starts a capture.
     write_gate_and_fraction(middle);
+    require_boundary("midstream after a core reset in capture");
     expect_image(middle);
     mark_last = new_mark();
     push_case_profiles(0, middle.profiles - 1, 1'b1, 0, mark_last);
     wait_mark(mark_last);
+    check_skipped("midstream after a core reset in capture");
     background_on = 1'b1;
 
     // In read-out
@@ -1847,7 +1963,10 @@
     check_reset_values("after a core reset in read-out", 1'b1);
     wait_cycles(2000);
 
-    // A dwell after the resets
+    // A dwell after the resets, with two lost dwells before it. The reset cleared the
+    // profiles lost during the read-out.
+    push_other_dwell(2, 0);
+    wait_stream_idle();
     load_case("control_a", "", written);
     write_gate_and_fraction(written);
     arm_and_push(written, mark_sop, mark_last);
@@ -1885,6 +2004,8 @@
       ready_percent = 50;
       write_gate_and_fraction(middle);
       arm_and_push(middle, mark_sop, mark_last);
+      wait_mark(mark_sop);
+      check_skipped($sformatf("midstream %0d after both resets", start));
       background_on = 1'b1;
       for (int spent = 0; spent < delay;) begin
         int pause = random_range(50, 2000);
@@ -1921,6 +2042,8 @@
       wait_cycles(random_range(10, 3000));
     end
     ready_mode = 0;
+    push_other_dwell(2, 0);
+    wait_stream_idle();
     load_case("control_c", "", final_case);
     write_gate_and_fraction(final_case);
     arm_and_push(final_case, mark_sop, mark_last);
@@ -1931,6 +2054,224 @@
     check_case_registers(final_case, "control_c after random resets");
   endtask
 
+  // LOST PROFILES
+  // Listed registers whose values a dwell changes are left out.
+  task automatic check_register_space(input string what);
+    logic [31:0] value;
+    for (int address = 0; address < 256; address += 4) begin
+      logic [31:0] want = 32'h0;
+      read_reg(8'(address), value);
+      case (8'(address))
+        ADDR_STATUS, ADDR_ALIGN_CYCLES, ADDR_PRESENT: continue;
+        ADDR_SKIPPED: begin
+          compare_skipped(value, {what, ", register space"});
+          continue;
+        end
+        ADDR_ID: want = id_value;
+        ADDR_GATE: want = loaded.gate;
+        ADDR_FRACTION: want = loaded.fraction;
+        default: begin
+          if (address >= ADDR_SHIFT0 && address < ADDR_SHIFT0 + 32)
+            continue;
+        end
+      endcase
+      if (value !== want)
+        fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, want));
+    end
+  endtask
+
+  // The workload's profiles as dwells of 64, each 560 cycles apart at two lanes. ARM is
+  // written while the first dwell is processed, so the block waits armed for a boundary
+  // once it is done, and the second dwell passes whole. The third dwell must report all
+  // 64 of its profiles.
+  task automatic run_skipped_waiting();
+    case_t doubled;
+    int mark_sop;
+    int mark_arm;
+    int mark_third;
+    watchdog_ns = 1.5e6;
+    start_up();
+    load_case("workload", "", doubled);
+    doubled.name = "workload in 64 profiles";
+    doubled.profiles = 64;
+    for (int p = 32; p < 64; p++)
+      doubled.lengths[p] = doubled.lengths[p - 32];
+    doubled.status[31:24] = 8'd32;
+    loaded = doubled;
+    write_gate_and_fraction(doubled);
+    gap_percent = 2;
+
+    // Three profiles lost before the first dwell
+    push_other_dwell(3, 0);
+    wait_stream_idle();
+
+    // First and second dwell, ARM during the first one's processing
+    write_reg(ADDR_CTRL, CTRL_ARM);
+    require_boundary("first dwell of 64 profiles");
+    expect_image(doubled);
+    mark_sop = new_mark();
+    mark_arm = new_mark();
+    push_case_profiles(0, 39, 1'b1, mark_sop, 0);
+    push_case_profiles(40, 63, 1'b1, mark_arm, 0);
+    push_case_profiles(0, 63, 1'b1, 0, 0);
+    wait_mark(mark_sop);
+    check_skipped("first dwell of 64 profiles");
+    wait_mark(mark_arm);
+    write_reg(ADDR_CTRL, CTRL_ARM);
+    check_status("ARM while the first dwell of 64 profiles is processed", 0, 0, 0, 1, 1, 0);
+    wait_image_done(60000);
+    check_status("first dwell of 64 profiles done with a held ARM", 1, 1, 0, 0, 0, 1);
+    check_case_registers(doubled, "first dwell of 64 profiles, during the second");
+
+    // Third dwell
+    require_boundary("third dwell of 64 profiles");
+    expect_image(doubled);
+    mark_third = new_mark();
+    push_case_profiles(0, 63, 1'b1, mark_third, 0);
+    wait_mark(mark_third);
+    check_skipped("third dwell of 64 profiles, the second lost while armed");
+    check_register_space("third dwell of 64 profiles");
+    wait_image_done(60000);
+    check_status("third dwell of 64 profiles done", 1, 0, 0, 0, 0, 2);
+    check_case_registers(doubled, "third dwell of 64 profiles");
+    $display("bench: %0d captures, SKIPPED %0d in the last", captures_seen, skipped_low);
+  endtask
+
+  // A dwell opens with a profile of 200 samples, followed after BURST_GAP idle cycles by
+  // BURST profiles of one sample, so that every cycle of the burst carries a wi_sop. ARM
+  // is written so that it reaches the capture unit inside the burst. The wi_sop that it
+  // meets gets no pulse number, so PULSES gives its place, and it is lost with the rest
+  // of the dwell. Each trial's dwell reports the trial before it. The delays of the ARM
+  // writes put it on wi_sop 5, 11, 17 and 23 of the burst, and a trial whose ARM misses
+  // the burst fails, since the crossing of the register port sets the place.
+  localparam int BURST = 28;
+  localparam int BURST_GAP = 12;
+
+  task automatic run_skipped_arm();
+    case_t single;
+    int mark_first;
+    int mark_sop;
+    int mark_last;
+    int arm_delay[4] = '{8, 14, 20, 26};  // cycles from the end of the first profile to the write
+    int normal_spacing;
+    watchdog_ns = 1.0e6;
+    start_up();
+    load_case("single_sample", "", single);
+    write_gate_and_fraction(single);
+    normal_spacing = spacing;
+    push_other_dwell(2, 0);
+    wait_stream_idle();
+    write_reg(ADDR_CTRL, CTRL_ARM);
+
+    foreach (arm_delay[trial]) begin
+      logic [31:0] status;
+      int pulses;
+      string what = $sformatf("ARM on a wi_sop of the burst, trial %0d", trial);
+      require_boundary(what);
+      mark_first = new_mark();
+      spacing = 200;
+      push_profile(0, 200, 1'b0, 1'b0, 0, mark_first);
+      spacing = normal_spacing;
+      push_idle(BURST_GAP);
+      repeat (BURST)
+        push_beat(1'b1, 1'b1, 1'b0, noise_sample(), 0);
+      push_idle(300);
+      for (int p = 0; p < 3; p++)
+        push_profile(p, random_range(100, 400), p == 2, 1'b0, 0, 0);
+      wait_mark(mark_first);
+      wait_cycles(arm_delay[trial]);
+`ifdef AFU_ROW_BENCH
+      // The stream reaches instance N two cycles a hop later than instance 0.
+      wait_cycles(2 * tested);
+`endif
+      write_reg(ADDR_CTRL, CTRL_ARM);
+      wait_stream_idle();
+      wait_cycles(1500);
+      check_status({what, ", after the dwell"}, 0, 1, 0, 0, 0, 0, -1);
+      read_reg(ADDR_STATUS, status);
+      pulses = int'(status[21:16]);
+      if (pulses < 2 || pulses > BURST)
+        fail($sformatf("bench: %s: ARM reached the capture unit outside the burst, PULSES %0d", what,
+                       pulses));
+      else
+        $display("bench: %s: ARM met wi_sop %0d of the burst", what, pulses);
+      note_numbered(status);
+      check_skipped(what);
+    end
+
+    // A dwell with an image reports the last trial.
+    arm_and_push(single, mark_sop, mark_last);
+    wait_mark(mark_last);
+    check_skipped("single_sample after the last trial");
+    wait_image_done(60000);
+    check_status("single_sample after the trials", 1, 0, 0, 0, 0, 1);
+    check_case_registers(single, "single_sample after the trials");
+  endtask
+
+  // Profiles of four samples, eight cycles apart
+  function automatic void push_short_profiles(input int count, input bit eod);
+    int normal_spacing = spacing;
+    spacing = 8;
+    for (int p = 0; p < count; p++)
+      push_profile(p, 4, eod && p == count - 1, 1'b0, 0, 0);
+    spacing = normal_spacing;
+  endfunction
+
+  // 300 lost profiles saturate the count. Profiles right behind a dwell's last sample are
+  // counted while it is aligned and processed. A dwell without wi_eod that goes on for
+  // 262 profiles beyond its 32nd saturates EXTRA, and the seven after that are lost.
+  task automatic run_skipped_limits();
+    case_t single;
+    case_t tied;
+    int mark_sop;
+    int mark_last;
+    int normal_spacing;
+    watchdog_ns = 1.5e6;
+    start_up();
+    load_case("single_sample", "", single);
+    write_gate_and_fraction(single);
+    normal_spacing = spacing;
+
+    // Saturation
+    push_short_profiles(300, 1'b1);
+    wait_stream_idle();
+    spacing = 1;
+    arm_and_push(single, mark_sop, mark_last);
+    spacing = normal_spacing;
+    push_short_profiles(40, 1'b1);
+    wait_mark(mark_last);
+    check_skipped("single_sample after 300 lost profiles");
+    wait_image_done(60000);
+    check_status("single_sample done", 1, 0, 0, 0, 0, 1);
+    check_case_registers(single, "single_sample after 300 lost profiles");
+
+    // EXTRA saturates first
+    load_case("ties", "", tied);
+    tied.name = "ties with 262 profiles more";
+    tied.status[31:24] = 8'd255;
+    loaded = tied;
+    write_gate_and_fraction(tied);
+    write_reg(ADDR_CTRL, CTRL_ARM);
+    require_boundary(tied.name);
+    expect_image(tied);
+    mark_last = new_mark();
+    push_case_profiles(0, 31, 1'b0, 0, mark_last);
+    push_short_profiles(262, 1'b1);
+    wait_mark(mark_last);
+    check_skipped("ties after the profiles behind single_sample");
+    wait_image_done(60000);
+    check_status("ties done", 1, 0, 0, 0, 0, 2);
+    check_case_registers(tied, tied.name);
+
+    // The seven profiles beyond EXTRA's limit
+    load_case("single_sample", "", single);
+    write_gate_and_fraction(single);
+    arm_and_push(single, mark_sop, mark_last);
+    wait_image_done(60000);
+    check_status("single_sample after ties", 1, 0, 0, 0, 0, 3);
+    check_case_registers(single, "single_sample after ties");
+  endtask
+
 `ifdef AFU_ROW_BENCH
 `include "afu_row_runs.svh"
 `endif
@@ -1960,6 +2301,9 @@
       "reset_port": run_reset_port();
       "reset_core": run_reset_core();
       "reset_both": run_reset_both();
+      "skipped_waiting": run_skipped_waiting();
+      "skipped_arm": run_skipped_arm();
+      "skipped_limits": run_skipped_limits();
 `ifdef AFU_ROW_BENCH
       "row_stream": run_row_stream();
       "row_registers": run_row_registers();
--- a/tb/afu_row_runs.svh
+++ b/tb/afu_row_runs.svh
@@ -228,6 +228,7 @@
       JOB_RESET_VALUES: begin
         unit_read_reg(unit, ADDR_ID, port_id[unit]);
         unit_expect_reg(unit, ADDR_STATUS, 32'h0, "after reset, STATUS");
+        unit_expect_reg(unit, ADDR_SKIPPED, 32'h0, "after reset, SKIPPED");
         unit_expect_reg(unit, ADDR_GATE, 32'h0, "after reset, GATE");
         unit_expect_reg(unit, ADDR_FRACTION, 32'h0, "after reset, FRACTION");
       end
@@ -272,7 +273,7 @@
     power_on_resets();
     unit_read_reg(0, ADDR_ID, id_value);
     lanes = int'(id_value[7:0]);
-    if (id_value[31:8] !== 24'h4146_01 || (lanes != 1 && lanes != 2)) begin
+    if (id_value[31:8] !== 24'h4146_02 || (lanes != 1 && lanes != 2)) begin
       fail($sformatf("instance 0: ID reads 0x%08h", id_value));
       lanes = 2;
     end
@@ -308,8 +309,12 @@
       #(real'(random_range(0, 8000)) / 1000.0);
       pulse_resets(core, port, length);
       resets++;
-      for (int unit = 0; unit < INSTANCES; unit++)
+      for (int unit = 0; unit < INSTANCES; unit++) begin
         unit_expect_reg(unit, ADDR_ID, id_value, $sformatf("ID after reset %0d", round));
+        // Instances 1 and 3 keep the count of their last capture through a port reset.
+        if (core || unit % 2 == 0)
+          unit_expect_reg(unit, ADDR_SKIPPED, 32'h0, $sformatf("SKIPPED after reset %0d", round));
+      end
       arm_odd_instances();
       wait_cycles(random_range(800, 1200));
     end
@@ -483,6 +488,7 @@
     reg_rst_n = 1'b1;
     for (int unit = 0; unit < INSTANCES; unit++) begin
       unit_expect_reg(unit, ADDR_ID, id_value, "test mode, ID");
+      unit_expect_reg(unit, ADDR_SKIPPED, 32'h0, "test mode, SKIPPED");
       unit_write_reg(unit, ADDR_GATE, 32'h0A50 + 32'(unit));
     end
     for (int unit = 0; unit < INSTANCES; unit++)
@@ -495,6 +501,7 @@
   task automatic check_instance(input int unit, output logic [31:0] align_cycles);
     logic [31:0] value;
     unit_read_reg(unit, ADDR_STATUS, value);
+    note_numbered(value);
     if ((value & ~CASE_FIELDS) !== 32'h0000_0101 || (value & CASE_FIELDS) !== loaded.status)
       fail($sformatf("instance %0d: STATUS is 0x%08h after the dwell, model fields 0x%08h", unit,
                      value, loaded.status));
@@ -510,6 +517,8 @@
       end
     end
     unit_read_reg(unit, ADDR_ALIGN_CYCLES, align_cycles);
+    unit_read_reg(unit, ADDR_SKIPPED, value);
+    compare_skipped(value, $sformatf("instance %0d after the workload", unit));
     wait_reg_cycles(4);
     if (row_rp_done[unit] !== 1'b1)
       fail($sformatf("instance %0d: rp_done low after the dwell", unit));
@@ -628,6 +637,7 @@
     logic [31:0] value;
     logic [31:0] fixed_fields = 32'h1 | 32'(dwells) << 8;
     unit_read_reg(unit, ADDR_STATUS, value);
+    note_numbered(value);
     if ((value & ~CASE_FIELDS) !== fixed_fields || (value & CASE_FIELDS) !== loaded.status)
       fail($sformatf("instance %0d: STATUS is 0x%08h after %s, model 0x%08h", unit, value, name,
                      loaded.status | fixed_fields));
@@ -645,6 +655,8 @@
                          4 * n + j, got, want));
       end
     end
+    unit_read_reg(unit, ADDR_SKIPPED, value);
+    compare_skipped(value, $sformatf("instance %0d after %s", unit, name));
     wait_reg_cycles(4);
     if (row_rp_done[unit] !== 1'b1)
       fail($sformatf("instance %0d: rp_done low after %s", unit, name));
