  // ROW HOSTS AND IMAGE SINKS
  // In the macro's runs the instances that are not tested keep res_ready high, put noise
  // on their register lines and must offer no magnitude.
  bit row_run = 1'b0;

  function automatic void choose_instance(input string test);
    if (test.len() > 4 && test.substr(0, 3) == "row_") begin
      tested = -1;
      row_run = 1'b1;
      return;
    end
    void'($value$plusargs("instance=%d", tested));
    if (tested < 0 || tested >= INSTANCES) begin
      fail($sformatf("no instance %0d in the row", tested));
      finish_run();
    end
  endfunction

  bit unit_armed [INSTANCES] = '{default: 1'b0};
  int unit_index [INSTANCES] = '{default: 0};
  int unit_mismatches [INSTANCES] = '{default: 0};
  longint unsigned unit_done_cycle [INSTANCES] = '{default: 0};
  int unit_ready_percent [INSTANCES] = '{default: 100};
  bit unit_stalls [INSTANCES] = '{default: 1'b0};
  int unit_stall_left [INSTANCES] = '{default: 0};
  bit unit_offer_pending [INSTANCES] = '{default: 1'b0};
  logic [15:0] unit_offer_data [INSTANCES] = '{default: '0};
  int unit_unexpected [INSTANCES] = '{default: 0};

  function automatic void unit_accept(input int unit, input logic [15:0] value);
    int index = unit_index[unit];
    if (!unit_armed[unit]) begin
      unit_unexpected[unit]++;
      if (unit_unexpected[unit] <= 3)
        fail($sformatf("instance %0d: magnitude %0d taken while no dwell is read out", unit, value));
      return;
    end
    if (value !== case_image[index]) begin
      unit_mismatches[unit]++;
      if (unit_mismatches[unit] <= 4)
        fail($sformatf("instance %0d: magnitude %0d (range bin %0d, Doppler bin %0d) is %0d, model %0d",
                       unit, index, index / 32, index % 32, value, case_image[index]));
    end
    unit_index[unit]++;
    if (unit_index[unit] == IMAGE_SIZE) begin
      unit_armed[unit] = 1'b0;
      unit_done_cycle[unit] = cycle + 1;
      if (unit_mismatches[unit] > 4)
        fail($sformatf("instance %0d: %0d of 4096 magnitudes differ from the model", unit,
                       unit_mismatches[unit]));
    end
  endfunction

  function automatic bit unit_choose_ready(input int unit);
    if (!row_run)
      return 1'b1;
    if (unit_stall_left[unit] > 0) begin
      unit_stall_left[unit]--;
      return 1'b0;
    end
    if (unit_stalls[unit] && random32() % 3000 == 0)
      unit_stall_left[unit] = random_range(300, 3000);
    return chance(unit_ready_percent[unit]);
  endfunction

  // Once raised, res_valid and res_data hold until the transfer.
  function automatic void serve_unit(input int unit);
    bit ready;
    if (core_reset_held && row_res_valid[unit] !== 1'b0)
      fail($sformatf("instance %0d: res_valid high in core reset", unit));
    if (unit_offer_pending[unit] && rst_n && core_reset_age > 1) begin
      if (row_res_valid[unit] !== 1'b1)
        fail($sformatf("instance %0d: res_valid fell before its magnitude was taken", unit));
      else if (row_res_data[unit] !== unit_offer_data[unit])
        fail($sformatf("instance %0d: res_data changed from %0d to %0d before it was taken", unit,
                       unit_offer_data[unit], row_res_data[unit]));
    end
    ready = unit_choose_ready(unit);
    unit_ready[unit] = ready;
    unit_offer_pending[unit] = 1'b0;
    if (row_res_valid[unit] === 1'b1 && rst_n && !core_reset_held) begin
      if (ready) begin
        unit_accept(unit, row_res_data[unit]);
      end else begin
        unit_offer_pending[unit] = 1'b1;
        unit_offer_data[unit] = row_res_data[unit];
      end
    end
  endfunction

  function automatic void serve_units();
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (unit != tested)
        serve_unit(unit);
      unit_scan_in[unit] = row_run ? 8'(random32()) : 8'h00;
    end
  endfunction

  // Either reset clears the outputs of every instance at once.
  always @(negedge rst_n) begin
    #(0.5);
    if (!rst_n && row_res_valid !== '0)
      fail($sformatf("res_valid of the instances is %b 0.5 ns into a core reset", row_res_valid));
  end

  always @(negedge reg_rst_n) begin
    #(0.5);
    if (!reg_rst_n && row_rp_ack !== '0)
      fail($sformatf("rp_ack of the instances is %b 0.5 ns into a register-port reset", row_rp_ack));
  end

  bit unit_busy [INSTANCES] = '{default: 1'b0};
  bit unit_ack_before [INSTANCES] = '{default: 1'b0};
  bit unit_req_before [INSTANCES] = '{default: 1'b0};
  logic [31:0] unit_rdata_before [INSTANCES] = '{default: '0};
  bit unit_port_reset_before = 1'b1;

  always @(negedge reg_clk) begin
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (unit != tested && !unit_busy[unit] && !unit_req[unit]) begin
        unit_write[unit] = random32() % 2 == 0;
        unit_addr[unit] = 8'(random32());
        unit_wdata[unit] = random32();
      end
    end
  end

  always @(posedge reg_clk) begin
    bit port_reset = !reg_rst_n;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (unit == tested)
        continue;
      if (port_reset && unit_port_reset_before && row_rp_ack[unit] !== 1'b0)
        fail($sformatf("instance %0d: rp_ack high in register-port reset", unit));
      if (!port_reset && !unit_port_reset_before) begin
        if (row_rp_ack[unit] === 1'b1 && !unit_ack_before[unit] && !unit_req_before[unit])
          fail($sformatf("instance %0d: rp_ack rose without a request", unit));
        if (row_rp_ack[unit] === 1'b0 && unit_ack_before[unit] && unit_req_before[unit])
          fail($sformatf("instance %0d: rp_ack fell while rp_req was high", unit));
        if (row_rp_ack[unit] === 1'b1 && unit_ack_before[unit]
            && row_rp_rdata[unit] !== unit_rdata_before[unit])
          fail($sformatf("instance %0d: rp_rdata changed while rp_ack was high", unit));
      end
      unit_ack_before[unit] = row_rp_ack[unit] === 1'b1;
      unit_req_before[unit] = unit_req[unit];
      unit_rdata_before[unit] = row_rp_rdata[unit];
    end
    unit_port_reset_before = port_reset;
  end

  task automatic unit_access(input int unit, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    while (unit_busy[unit])
      host_edge();
    unit_busy[unit] = 1'b1;
    host_edge();
    unit_write[unit] = write;
    unit_addr[unit] = address;
    unit_wdata[unit] = data;
    unit_req[unit] = 1'b1;
    read_data = '0;
    forever begin
      host_edge();
      waited++;
      if (unit_req[unit] && row_rp_ack[unit] === 1'b1) begin
        read_data = row_rp_rdata[unit];
        unit_req[unit] = 1'b0;
      end
      if (!unit_req[unit] && row_rp_ack[unit] === 1'b0)
        break;
      if (waited >= reg_timeout) begin
        fail($sformatf("instance %0d: register %s of 0x%02h, rp_ack %s after %0d host cycles",
                       unit, access_kind(write), address,
                       unit_req[unit] ? "never rose" : "stays high", waited));
        unit_req[unit] = 1'b0;
        break;
      end
    end
    unit_busy[unit] = 1'b0;
  endtask

  task automatic unit_write_reg(input int unit, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    unit_access(unit, 1'b1, address, value, unused);
  endtask

  task automatic unit_read_reg(input int unit, input logic [7:0] address, output logic [31:0] value);
    unit_access(unit, 1'b0, address, random32(), value);
  endtask

  task automatic unit_expect_reg(input int unit, input logic [7:0] address, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    unit_read_reg(unit, address, value);
    if (value !== want)
      fail($sformatf("instance %0d, %s: register 0x%02h reads 0x%08h, expected 0x%08h", unit, what,
                     address, value, want));
  endtask


  // JOBS ON EVERY PORT
  // A job runs on the four register ports at once and returns when all are done. The
  // four calls are written out because a fork that copies a loop variable into an
  // automatic keeps Verilator from inlining the bench into the top, and the bench's
  // long file then takes minutes to compile.
  typedef enum {
    JOB_RESET_VALUES,  // ID into port_id, and the reset values
    JOB_TRAFFIC,       // random GATE and FRACTION traffic
    JOB_GATE_AND_ARM,  // a GATE of the port's own, then ARM
    JOB_ARM,
    JOB_SETTINGS,      // GATE and FRACTION of the loaded case, GATE read back
    JOB_SETTINGS_ARM,  // GATE and FRACTION of the loaded case, then ARM
    JOB_ARM_CHECKED,   // ARM, then STATUS shows ARMED without DONE
    JOB_INSTANCE,      // the workload's registers, ALIGN_CYCLES into port_align
    JOB_DWELL          // a further dwell's registers, then CLEAR_DONE
  } port_job_t;

  logic [31:0] port_id [INSTANCES];
  logic [31:0] port_align [INSTANCES];
  int dwell_number = 0;
  string dwell_name = "";
  logic [31:0] dwell_fixed = '0;

  task automatic port_job(input int unit, input port_job_t job);
    logic [31:0] status;
    case (job)
      JOB_RESET_VALUES: begin
        unit_read_reg(unit, ADDR_ID, port_id[unit]);
        unit_expect_reg(unit, ADDR_STATUS, 32'h0, "after reset, STATUS");
        unit_expect_reg(unit, ADDR_GATE, 32'h0, "after reset, GATE");
        unit_expect_reg(unit, ADDR_FRACTION, 32'h0, "after reset, FRACTION");
      end
      JOB_TRAFFIC: register_traffic(unit, 24);
      JOB_GATE_AND_ARM: begin
        gate_held[unit] = 32'h20 + 32'(unit);
        unit_write_reg(unit, ADDR_GATE, gate_held[unit]);
        unit_write_reg(unit, ADDR_CTRL, CTRL_ARM);
      end
      JOB_ARM: unit_write_reg(unit, ADDR_CTRL, CTRL_ARM);
      JOB_SETTINGS: begin
        unit_write_reg(unit, ADDR_GATE, loaded.gate);
        unit_write_reg(unit, ADDR_FRACTION, loaded.fraction);
        unit_expect_reg(unit, ADDR_GATE, loaded.gate, "workload, GATE");
      end
      JOB_SETTINGS_ARM: begin
        unit_write_reg(unit, ADDR_GATE, loaded.gate);
        unit_write_reg(unit, ADDR_FRACTION, loaded.fraction);
        unit_write_reg(unit, ADDR_CTRL, CTRL_ARM);
      end
      JOB_ARM_CHECKED: begin
        unit_write_reg(unit, ADDR_CTRL, CTRL_ARM);
        unit_read_reg(unit, ADDR_STATUS, status);
        if (status[ARMED] !== 1'b1 || status[DONE] !== 1'b0)
          fail($sformatf("instance %0d: STATUS 0x%08h after ARM", unit, status));
      end
      JOB_INSTANCE: check_instance(unit, port_align[unit]);
      default: check_dwell(unit, dwell_number, dwell_name, dwell_fixed);
    endcase
  endtask

  task automatic on_every_port(input port_job_t job);
    fork
      port_job(0, job);
      port_job(1, job);
      port_job(2, job);
      port_job(3, job);
    join
  endtask

  task automatic row_start_up();
    power_on_resets();
    unit_read_reg(0, ADDR_ID, id_value);
    lanes = int'(id_value[7:0]);
    if (id_value[31:8] !== 24'h4146_01 || (lanes != 1 && lanes != 2)) begin
      fail($sformatf("instance 0: ID reads 0x%08h", id_value));
      lanes = 2;
    end
    spacing = 1120 / lanes;
    watchdog_ns = watchdog_ns * 2 / lanes;
  endtask

  // STREAM THROUGH THE ROW
  // Traffic with gaps runs through core resets of the minimum length and longer, a
  // register-port reset alone and both together. Instances 1 and 3 are armed again
  // after every reset, so they capture and process while the stream passes.
  task automatic arm_odd_instances();
    fork
      unit_write_reg(1, ADDR_CTRL, CTRL_ARM);
      unit_write_reg(3, ADDR_CTRL, CTRL_ARM);
    join
  endtask

  task automatic run_row_stream();
    int resets = 0;
    watchdog_ns = 3.0e5;
    row_start_up();
    gap_percent = 10;
    background_on = 1'b1;
    arm_odd_instances();
    wait_cycles(random_range(1500, 2500));

    for (int round = 0; round < 4; round++) begin
      realtime length = (round == 1) ? 3.0 * RESET_NS : RESET_NS;
      bit core = round != 2;
      bit port = round >= 2;
      @(negedge clk);
      #(real'(random_range(0, 8000)) / 1000.0);
      pulse_resets(core, port, length);
      resets++;
      for (int unit = 0; unit < INSTANCES; unit++)
        unit_expect_reg(unit, ADDR_ID, id_value, $sformatf("ID after reset %0d", round));
      arm_odd_instances();
      wait_cycles(random_range(800, 1200));
    end

    background_on = 1'b0;
    wait_stream_idle();
    wait_cycles(STREAM_LATENCY + 10);
    $display("bench: %0d beats through the row checked, %0d of them valid, across %0d resets",
             beats_checked, valid_checked, resets);
  endtask

  // REGISTER PORT OF EVERY INSTANCE
  logic [31:0] gate_held [INSTANCES] = '{default: '0};
  logic [31:0] fraction_held [INSTANCES] = '{default: '0};

  task automatic compare_all(input string what);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_expect_reg(unit, ADDR_GATE, gate_held[unit], what);
      unit_expect_reg(unit, ADDR_FRACTION, fraction_held[unit], what);
    end
  endtask

  // Random reads and writes of GATE and FRACTION on one port
  task automatic register_traffic(input int unit, input int count);
    for (int n = 0; n < count; n++) begin
      logic [31:0] value = random32();
      wait_reg_cycles(random_range(0, 3));
      case (random32() % 4)
        0: begin
          unit_write_reg(unit, ADDR_GATE, value);
          gate_held[unit] = value & 32'hFFF;
        end
        1: begin
          unit_write_reg(unit, ADDR_FRACTION, value);
          fraction_held[unit] = value & 32'hFF;
        end
        2: unit_expect_reg(unit, ADDR_GATE, gate_held[unit], "concurrent traffic");
        default: unit_expect_reg(unit, ADDR_FRACTION, fraction_held[unit], "concurrent traffic");
      endcase
    end
  endtask

  task automatic run_row_registers();
    watchdog_ns = 3.0e5;
    row_start_up();
    background_on = 1'b1;

    // ID and reset values, all ports at once
    on_every_port(JOB_RESET_VALUES);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (port_id[unit] !== id_value)
        fail($sformatf("instance %0d: ID reads 0x%08h", unit, port_id[unit]));
      gate_held[unit] = '0;
      fraction_held[unit] = '0;
    end

    // One port at a time, so a write that reaches the wrong instance shows
    for (int unit = 0; unit < INSTANCES; unit++) begin
      gate_held[unit] = 32'h100 * (unit + 1) + 32'h5A;
      unit_write_reg(unit, ADDR_GATE, gate_held[unit]);
      compare_all($sformatf("after a GATE write to instance %0d", unit));
    end
    for (int unit = INSTANCES - 1; unit >= 0; unit--) begin
      fraction_held[unit] = 32'h11 * (unit + 3);
      unit_write_reg(unit, ADDR_FRACTION, fraction_held[unit]);
      compare_all($sformatf("after a FRACTION write to instance %0d", unit));
    end

    // Every port at once, with staggered starts
    on_every_port(JOB_TRAFFIC);
    compare_all("after concurrent traffic");

    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (row_rp_done[unit] !== 1'b0)
        fail($sformatf("instance %0d: rp_done high with no dwell done", unit));
    end
    $display("bench: ID, GATE and FRACTION checked on %0d register ports", INSTANCES);
    check_row_arm_in_capture();
    check_row_held_requests();
    check_row_test_mode();
  endtask

  // ARM DURING CAPTURE IN EVERY INSTANCE
  // Each instance captures profiles of noise without wi_eod and is armed again during
  // the second one. Only pulse 0 stays present, and every instance is armed.
  task automatic check_row_arm_in_capture();
    background_on = 1'b0;
    wait_stream_idle();
    require_boundary("dwell for ARM in capture");
    on_every_port(JOB_GATE_AND_ARM);
    for (int p = 0; p < 3; p++)
      push_profile(p, 300, 1'b0, 1'b0, 0, 0);
    wait_cycles(spacing + 60);
    on_every_port(JOB_ARM);
    wait_stream_idle();
    wait_cycles(1500);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      logic [31:0] status;
      unit_read_reg(unit, ADDR_STATUS, status);
      if (status[ARMED] !== 1'b1 || status[CAPTURE] !== 1'b0 || status[PROCESS] !== 1'b0
          || status[DONE] !== 1'b0)
        fail($sformatf("instance %0d: STATUS 0x%08h after ARM in capture", unit, status));
      unit_expect_reg(unit, ADDR_PRESENT, 32'h1, "after ARM in capture, PRESENT");
    end
  endtask

  // REQUESTS HELD THROUGH A REGISTER-PORT RESET
  // Every port raises a read of GATE one nanosecond before a register-port reset of
  // the minimum length and holds it until it is answered. Each is answered once, with
  // RP_STATUS.ABORTED, instead of being executed.
  task automatic check_row_held_requests();
    bit [INSTANCES-1:0] answered = '0;
    int waited = 0;
    for (int unit = 0; unit < INSTANCES; unit++) begin
      while (unit_busy[unit])
        @(negedge reg_clk);
      unit_busy[unit] = 1'b1;
    end
    @(negedge reg_clk);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_write[unit] = 1'b0;
      unit_addr[unit] = ADDR_GATE;
      unit_req[unit] = 1'b1;
    end
    #(1.0);
    pulse_resets(1'b0, 1'b1, RESET_NS);
    while (unit_req != '0 && waited < reg_timeout) begin
      @(negedge reg_clk);
      waited++;
      for (int unit = 0; unit < INSTANCES; unit++) begin
        if (unit_req[unit] && row_rp_ack[unit] === 1'b1) begin
          unit_req[unit] = 1'b0;
          answered[unit] = 1'b1;
        end
      end
    end
    while (row_rp_ack != '0 && waited < reg_timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (!answered[unit])
        fail($sformatf("instance %0d: a request held through a register-port reset was not answered",
                       unit));
      unit_req[unit] = 1'b0;
      unit_busy[unit] = 1'b0;
    end
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_expect_reg(unit, ADDR_RP_STATUS, 32'h1, "after a request held through a register-port reset");
      unit_write_reg(unit, ADDR_RP_STATUS, 32'h1);
      unit_expect_reg(unit, ADDR_RP_STATUS, 32'h0, "after clearing ABORTED");
      unit_expect_reg(unit, ADDR_GATE, gate_held[unit], "after a held request");
    end
  endtask

  // TEST MODE
  // With test_mode high and scan_en low every front end runs on clk. The hosts follow
  // clk with reg_clk stopped, after both resets.
  task automatic check_row_test_mode();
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
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_expect_reg(unit, ADDR_ID, id_value, "test mode, ID");
      unit_write_reg(unit, ADDR_GATE, 32'h0A50 + 32'(unit));
    end
    for (int unit = 0; unit < INSTANCES; unit++)
      unit_expect_reg(unit, ADDR_GATE, 32'h0A50 + 32'(unit), "test mode, GATE");
  endtask

  // WORKLOAD DWELL IN EVERY INSTANCE
  // All four instances capture the same profiles, each two cycles after its west
  // neighbour. The image sinks differ, so a crossed res_ready or res_data is seen.
  task automatic check_instance(input int unit, output logic [31:0] align_cycles);
    logic [31:0] value;
    unit_read_reg(unit, ADDR_STATUS, value);
    if ((value & ~CASE_FIELDS) !== 32'h0000_0101 || (value & CASE_FIELDS) !== loaded.status)
      fail($sformatf("instance %0d: STATUS is 0x%08h after the dwell, model fields 0x%08h", unit,
                     value, loaded.status));
    unit_expect_reg(unit, ADDR_PRESENT, loaded.present, "after the dwell, PRESENT");
    for (int n = 0; n < 8; n++) begin
      unit_read_reg(unit, ADDR_SHIFT0 + 8'(4 * n), value);
      for (int j = 0; j < 4; j++) begin
        logic signed [7:0] got = value[8 * j +: 8];
        logic signed [7:0] want = loaded.shifts[n][8 * j +: 8];
        if (got !== want)
          fail($sformatf("instance %0d: shift of pulse %0d is %0d, model %0d", unit, 4 * n + j, got,
                         want));
      end
    end
    unit_read_reg(unit, ADDR_ALIGN_CYCLES, align_cycles);
    wait_reg_cycles(4);
    if (row_rp_done[unit] !== 1'b1)
      fail($sformatf("instance %0d: rp_done low after the dwell", unit));
  endtask

  task automatic run_row_workload();
    case_t work;
    longint unsigned last_sample_cycle;
    int mark_last;
    int limit;
    int waited = 0;
    watchdog_ns = 1.0e6;
    row_start_up();
    load_case("workload", "", work);

    gap_percent = 2;
    background_on = 1'b1;
    on_every_port(JOB_SETTINGS);
    wait_cycles(2000);
    background_on = 1'b0;
    wait_stream_idle();
    require_boundary("workload");

    on_every_port(JOB_ARM_CHECKED);

    // Instances 0 and 2 always take, 1 and 3 stall at random.
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_armed[unit] = 1'b1;
      unit_index[unit] = 0;
      unit_mismatches[unit] = 0;
      unit_ready_percent[unit] = (unit % 2 == 0) ? 100 : 50 + 20 * (unit / 2);
      unit_stalls[unit] = unit % 2 == 1;
    end
    mark_last = new_mark();
    push_case_profiles(0, work.profiles - 1, 1'b1, 0, mark_last);
    wait_stream_idle();
    last_sample_cycle = mark_cycle[mark_last];
    background_on = 1'b1;

    limit = 80000 * 2 / lanes;
    while (unit_armed.or() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (unit_armed[unit])
        fail($sformatf("instance %0d: %0d of 4096 magnitudes taken %0d cycles after the last profile",
                       unit, unit_index[unit], limit));
      else
        $display("bench: instance %0d read out %0d cycles after its last sample, %0d mismatches", unit,
                 unit_done_cycle[unit] - last_sample_cycle - 2 * unit, unit_mismatches[unit]);
    end

    on_every_port(JOB_INSTANCE);

    // Every instance aligned the same profiles, so all report the same time.
    for (int unit = 1; unit < INSTANCES; unit++) begin
      if (port_align[unit] !== port_align[0])
        fail($sformatf("instance %0d: ALIGN_CYCLES %0d, instance 0 %0d", unit, port_align[unit],
                       port_align[0]));
    end
    if (port_align[0] > 1120 / lanes)
      fail($sformatf("ALIGN_CYCLES %0d is above the limit of %0d", port_align[0], 1120 / lanes));
    $display("bench: workload dwell in %0d instances, ALIGN_CYCLES %0d", INSTANCES, port_align[0]);

    // Instance 0 takes every magnitude when offered, so its read-out gives the dwell time.
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE align_cycles %0d", port_align[0][15:0]);
    $display("FIGURE dwell_cycles %0d", unit_done_cycle[0] - last_sample_cycle);

    // DONE cleared one instance at a time, so a crossed rp_done shows
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_write_reg(unit, ADDR_CTRL, CTRL_CLEAR_DONE);
      wait_reg_cycles(4);
      for (int other = 0; other < INSTANCES; other++) begin
        if (row_rp_done[other] !== (other > unit))
          fail($sformatf("instance %0d: rp_done is %b after CLEAR_DONE to instances 0 to %0d", other,
                         row_rp_done[other], unit));
      end
      unit_expect_reg(unit, ADDR_STATUS, work.status | 32'h0000_0100, "after CLEAR_DONE, STATUS");
    end
    wait_cycles(200);

    // shift_limits shifts odd pulses up and leaves pulses 13 to 31 absent over the
    // workload's history. In ties every lag but +8 wins a tie in the lag order.
    // far_gate needs all twelve GATE bits. overrun comes back to back, so alignment
    // falls behind the capture, and only its pulses 0 to 3 are fixed. midstream has five
    // idle cycles after every gate sample, so the correlator waits for each envelope word.
    watchdog_ns += 2.5e6;
    run_dwell_everywhere("shift_limits", 2, spacing, 0, 32'hFFFF_FFFF);
    run_dwell_everywhere("ties", 3, spacing, 0, 32'hFFFF_FFFF);
    run_dwell_everywhere("far_gate", 4, spacing, 0, 32'hFFFF_FFFF);
    run_dwell_everywhere("overrun", 5, 130, 0, 32'h0000_000F);
    run_dwell_everywhere("midstream", 6, spacing, 5, 32'hFFFF_FFFF);
  endtask

  // A profile with idle cycles after each of its gate samples
  function automatic void push_spread_profile(input int profile, input int length, input bit eod,
                                              input int gap);
    for (int index = 0; index < length; index++) begin
      logic [31:0] sample = noise_sample();
      int bin = index - loaded.gate;
      if (bin >= 0 && bin < 128)
        sample = case_samples[case_offset[profile] + bin];
      push_beat(1'b1, index == 0, eod && index == length - 1, sample, 0);
      if (bin >= 0 && bin < 128)
        push_idle(gap);
    end
    push_idle(spacing);
  endfunction

  // FURTHER DWELLS IN EVERY INSTANCE
  // Only the PRESENT bits in fixed_present are compared.
  task automatic check_dwell(input int unit, input int dwells, input string name,
                             input logic [31:0] fixed_present);
    logic [31:0] value;
    logic [31:0] fixed_fields = 32'h1 | 32'(dwells) << 8;
    unit_read_reg(unit, ADDR_STATUS, value);
    if ((value & ~CASE_FIELDS) !== fixed_fields || (value & CASE_FIELDS) !== loaded.status)
      fail($sformatf("instance %0d: STATUS is 0x%08h after %s, model 0x%08h", unit, value, name,
                     loaded.status | fixed_fields));
    unit_read_reg(unit, ADDR_PRESENT, value);
    if ((value & fixed_present) !== (loaded.present & fixed_present))
      fail($sformatf("instance %0d: PRESENT is 0x%08h after %s, model 0x%08h in bits 0x%08h", unit,
                     value, name, loaded.present, fixed_present));
    for (int n = 0; n < 8; n++) begin
      unit_read_reg(unit, ADDR_SHIFT0 + 8'(4 * n), value);
      for (int j = 0; j < 4; j++) begin
        logic signed [7:0] got = value[8 * j +: 8];
        logic signed [7:0] want = loaded.shifts[n][8 * j +: 8];
        if (got !== want)
          fail($sformatf("instance %0d, %s: shift of pulse %0d is %0d, model %0d", unit, name,
                         4 * n + j, got, want));
      end
    end
    wait_reg_cycles(4);
    if (row_rp_done[unit] !== 1'b1)
      fail($sformatf("instance %0d: rp_done low after %s", unit, name));
    unit_write_reg(unit, ADDR_CTRL, CTRL_CLEAR_DONE);
  endtask

  // With sample_gap above 0 every gate sample is followed by that many idle cycles.
  task automatic run_dwell_everywhere(input string name, input int dwells, input int dwell_spacing,
                                      input int sample_gap, input logic [31:0] fixed_present);
    case_t dwell;
    int normal_spacing = spacing;
    int normal_gaps = gap_percent;
    int limit = 80000 * 2 / lanes;
    int waited = 0;
    load_case(name, "", dwell);
    background_on = 1'b0;
    wait_stream_idle();
    require_boundary(name);
    on_every_port(JOB_SETTINGS_ARM);
    for (int unit = 0; unit < INSTANCES; unit++) begin
      unit_armed[unit] = 1'b1;
      unit_index[unit] = 0;
      unit_mismatches[unit] = 0;
    end
    spacing = dwell_spacing;
    gap_percent = 0;
    for (int p = 0; p < dwell.profiles; p++) begin
      bit eod = dwell.eod && p == dwell.profiles - 1;
      if (sample_gap > 0)
        push_spread_profile(p, dwell.lengths[p], eod, sample_gap);
      else
        push_profile(p, dwell.lengths[p], eod, 1'b1, 0, 0);
    end
    spacing = normal_spacing;
    gap_percent = normal_gaps;
    wait_stream_idle();
    background_on = 1'b1;
    while (unit_armed.or() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    for (int unit = 0; unit < INSTANCES; unit++) begin
      if (unit_armed[unit]) begin
        fail($sformatf("instance %0d: %0d of 4096 magnitudes of %s taken in %0d cycles", unit,
                       unit_index[unit], name, limit));
        unit_armed[unit] = 1'b0;
      end
    end
    dwell_number = dwells;
    dwell_name = name;
    dwell_fixed = fixed_present;
    on_every_port(JOB_DWELL);
    $display("bench: %s in %0d instances, %0d mismatches in instance 0", name, INSTANCES,
             unit_mismatches[0]);
  endtask
