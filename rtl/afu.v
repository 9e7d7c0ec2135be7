// Range-alignment and autofocus integrator, one instance of the row.
module afu #(
  parameter LANES = 2
) (
  input         clk,
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input  [15:0] wi_i,
  input  [15:0] wi_q,
  input         wi_valid,
  input         wi_sop,
  input         wi_eod,
  output [15:0] eo_i,
  output [15:0] eo_q,
  output        eo_valid,
  output        eo_sop,
  output        eo_eod,
  output [15:0] res_data,
  output        res_valid,
  input         res_ready,
  input         rp_req,
  input         rp_write,
  input  [7:0]  rp_addr,
  input  [31:0] rp_wdata,
  output        rp_ack,
  output [31:0] rp_rdata,
  output        rp_done,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // CLOCKS AND RESETS
  wire front_clk;
  wire core_rst_n;
  wire front_rst_n;

  afu_clock_mux u_reg_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (front_clk)
  );

  afu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  afu_reset_sync u_reg_reset_sync (
    .clk       (front_clk),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (front_rst_n)
  );

  // Chains are stitched after synthesis, so the scan outputs stand tied low until then.
  assign scan_out = 8'd0;

  // STREAM
  wire [15:0] w_i;
  wire [15:0] w_q;
  wire        w_valid;
  wire        w_sop;
  wire        w_eod;

  afu_stream u_stream (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .wi_i     (wi_i),
    .wi_q     (wi_q),
    .wi_valid (wi_valid),
    .wi_sop   (wi_sop),
    .wi_eod   (wi_eod),
    .eo_i     (eo_i),
    .eo_q     (eo_q),
    .eo_valid (eo_valid),
    .eo_sop   (eo_sop),
    .eo_eod   (eo_eod),
    .w_i      (w_i),
    .w_q      (w_q),
    .w_valid  (w_valid),
    .w_sop    (w_sop),
    .w_eod    (w_eod)
  );

  // REGISTER PORT CROSSING
  wire        front_req;
  wire        core_req;
  wire        front_run;
  wire        core_ack;
  wire        front_ack;
  wire        core_run;
  wire        core_done;
  wire        hold_write;
  wire [7:0]  hold_addr;
  wire [11:0] hold_wdata;
  wire [31:0] hold_rdata;

  afu_sync u_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (front_req),
    .q     (core_req)
  );

  afu_sync u_front_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (front_rst_n),
    .q     (front_run)
  );

  afu_sync u_ack_sync (
    .clk   (front_clk),
    .rst_n (front_rst_n),
    .d     (core_ack),
    .q     (front_ack)
  );

  afu_sync u_core_run_sync (
    .clk   (front_clk),
    .rst_n (front_rst_n),
    .d     (core_rst_n),
    .q     (core_run)
  );

  afu_sync u_done_sync (
    .clk   (front_clk),
    .rst_n (front_rst_n),
    .d     (core_done),
    .q     (rp_done)
  );

  afu_rp_sync u_rp_sync (
    .clk        (front_clk),
    .rst_n      (front_rst_n),
    .rp_req     (rp_req),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .req        (front_req),
    .hold_write (hold_write),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .ack        (front_ack),
    .core_run   (core_run),
    .hold_rdata (hold_rdata)
  );

  // REGISTERS
  wire         arm_cmd;
  wire [11:0]  gate;
  wire [7:0]   fraction;
  wire         dwell_done;
  wire         st_armed;
  wire         st_capture;
  wire         st_process;
  wire         st_arm_held;
  wire         st_short;
  wire         st_overrun;
  wire [5:0]   st_pulses;
  wire [7:0]   st_extra;
  wire [15:0]  st_align_cycles;
  wire [31:0]  present;
  wire [159:0] st_shifts;

  afu_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .req             (core_req),
    .front_run       (front_run),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack             (core_ack),
    .hold_rdata      (hold_rdata),
    .done            (core_done),
    .arm_cmd         (arm_cmd),
    .gate            (gate),
    .fraction        (fraction),
    .dwell_done      (dwell_done),
    .st_armed        (st_armed),
    .st_capture      (st_capture),
    .st_process      (st_process),
    .st_arm_held     (st_arm_held),
    .st_short        (st_short),
    .st_overrun      (st_overrun),
    .st_pulses       (st_pulses),
    .st_extra        (st_extra),
    .st_align_cycles (st_align_cycles),
    .st_present      (present),
    .st_shifts       (st_shifts)
  );

  // CAPTURE
  wire         proc_start;
  wire [7:0]   fraction_latched;
  wire         dwell_start;
  wire [1:0]   job_start;
  wire [1:0]   job_end;
  wire         job_drop;
  wire [9:0]   job_pulse;
  wire [15:0]  job_count;
  wire [13:0]  job_fill;
  wire [1:0]   job_done;
  wire         align_idle;
  wire [3:0]   cap_hist_we;
  wire [8:0]   cap_hist_addr;
  wire [63:0]  cap_hist_wdata;
  wire         cap_env_we;
  wire [7:0]   cap_env_addr;
  wire [31:0]  cap_env_wdata;
  wire         cap_ref_we;
  wire [7:0]   cap_ref_addr;
  wire [31:0]  cap_ref_wdata;

  afu_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .w_i              (w_i),
    .w_q              (w_q),
    .w_valid          (w_valid),
    .w_sop            (w_sop),
    .w_eod            (w_eod),
    .arm_cmd          (arm_cmd),
    .gate             (gate),
    .fraction         (fraction),
    .st_armed         (st_armed),
    .st_capture       (st_capture),
    .st_process       (st_process),
    .st_arm_held      (st_arm_held),
    .st_short         (st_short),
    .st_overrun       (st_overrun),
    .st_pulses        (st_pulses),
    .st_extra         (st_extra),
    .present          (present),
    .proc_start       (proc_start),
    .fraction_latched (fraction_latched),
    .dwell_done       (dwell_done),
    .dwell_start      (dwell_start),
    .job_start        (job_start),
    .job_end          (job_end),
    .job_drop         (job_drop),
    .job_pulse        (job_pulse),
    .job_count        (job_count),
    .job_fill         (job_fill),
    .job_done         (job_done),
    .align_idle       (align_idle),
    .hist_we          (cap_hist_we),
    .hist_addr        (cap_hist_addr),
    .hist_wdata       (cap_hist_wdata),
    .env_we           (cap_env_we),
    .env_addr         (cap_env_addr),
    .env_wdata        (cap_env_wdata),
    .ref_we           (cap_ref_we),
    .ref_addr         (cap_ref_addr),
    .ref_wdata        (cap_ref_wdata)
  );

  // ALIGNMENT
  wire                  aln_env_req;
  wire [7:0]            aln_env_addr;
  wire                  aln_env_gnt;
  wire                  aln_ref_req;
  wire                  aln_ref_we;
  wire [7:0]            aln_ref_addr;
  wire [31:0]           aln_ref_wdata;
  wire                  aln_ref_gnt;
  wire [3:0]            aln_hist_req;
  wire                  aln_hist_we;
  wire [8:0]            aln_hist_addr;
  wire [63:0]           aln_hist_wdata;
  wire [3:0]            aln_hist_gnt;
  wire                  aln_sel;
  wire [64*LANES-1:0]   aln_x;
  wire [64*LANES-1:0]   aln_y;
  wire [128*LANES-1:0]  aln_prod;
  wire [255:0]          hist_rdata;
  wire [31:0]           env_rdata;
  wire [31:0]           ref_rdata;

  afu_align #(
    .LANES (LANES)
  ) u_align (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .dwell_start     (dwell_start),
    .job_start       (job_start),
    .job_end         (job_end),
    .job_drop        (job_drop),
    .job_pulse       (job_pulse),
    .job_count       (job_count),
    .job_fill        (job_fill),
    .job_done        (job_done),
    .align_idle      (align_idle),
    .st_align_cycles (st_align_cycles),
    .st_shifts       (st_shifts),
    .env_req         (aln_env_req),
    .env_addr        (aln_env_addr),
    .env_gnt         (aln_env_gnt),
    .env_rdata       (env_rdata),
    .ref_req         (aln_ref_req),
    .ref_we          (aln_ref_we),
    .ref_addr        (aln_ref_addr),
    .ref_wdata       (aln_ref_wdata),
    .ref_gnt         (aln_ref_gnt),
    .ref_rdata       (ref_rdata),
    .hist_req        (aln_hist_req),
    .hist_we         (aln_hist_we),
    .hist_addr       (aln_hist_addr),
    .hist_wdata      (aln_hist_wdata),
    .hist_gnt        (aln_hist_gnt),
    .hist_rdata      (hist_rdata),
    .aln_sel         (aln_sel),
    .aln_x           (aln_x),
    .aln_y           (aln_y),
    .aln_prod        (aln_prod)
  );

  // PROCESSING
  wire [3:0]   foc_hist_req;
  wire [3:0]   foc_hist_we;
  wire [35:0]  foc_hist_addr;
  wire [255:0] foc_hist_wdata;
  wire [3:0]   foc_hist_zero;
  wire         foc_env_req;
  wire         foc_env_we;
  wire [7:0]   foc_env_addr;
  wire [31:0]  foc_env_wdata;
  wire         foc_ref_req;
  wire [7:0]   foc_ref_addr;

  afu_focus #(
    .LANES (LANES)
  ) u_focus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .proc_start (proc_start),
    .present    (present),
    .fraction   (fraction_latched),
    .proc_busy  (),
    .dwell_done (dwell_done),
    .aln_sel    (aln_sel),
    .aln_x      (aln_x),
    .aln_y      (aln_y),
    .aln_prod   (aln_prod),
    .hist_req   (foc_hist_req),
    .hist_we    (foc_hist_we),
    .hist_addr  (foc_hist_addr),
    .hist_wdata (foc_hist_wdata),
    .hist_zero  (foc_hist_zero),
    .hist_rdata (hist_rdata),
    .env_req    (foc_env_req),
    .env_we     (foc_env_we),
    .env_addr   (foc_env_addr),
    .env_wdata  (foc_env_wdata),
    .env_rdata  (env_rdata),
    .ref_req    (foc_ref_req),
    .ref_addr   (foc_ref_addr),
    .ref_rdata  (ref_rdata),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready)
  );

  // HISTORY BANKS
  afu_bank_if #(
    .AW   (9),
    .DW   (64),
    .KIND (0)
  ) u_hist0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_hist_we[0]),
    .cap_addr  (cap_hist_addr),
    .cap_wdata (cap_hist_wdata),
    .aln_req   (aln_hist_req[0]),
    .aln_we    (aln_hist_we),
    .aln_addr  (aln_hist_addr),
    .aln_wdata (aln_hist_wdata),
    .aln_gnt   (aln_hist_gnt[0]),
    .foc_req   (foc_hist_req[0]),
    .foc_we    (foc_hist_we[0]),
    .foc_addr  (foc_hist_addr[8:0]),
    .foc_wdata (foc_hist_wdata[63:0]),
    .foc_zero  (foc_hist_zero[0]),
    .rdata     (hist_rdata[63:0])
  );

  afu_bank_if #(
    .AW   (9),
    .DW   (64),
    .KIND (0)
  ) u_hist1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_hist_we[1]),
    .cap_addr  (cap_hist_addr),
    .cap_wdata (cap_hist_wdata),
    .aln_req   (aln_hist_req[1]),
    .aln_we    (aln_hist_we),
    .aln_addr  (aln_hist_addr),
    .aln_wdata (aln_hist_wdata),
    .aln_gnt   (aln_hist_gnt[1]),
    .foc_req   (foc_hist_req[1]),
    .foc_we    (foc_hist_we[1]),
    .foc_addr  (foc_hist_addr[17:9]),
    .foc_wdata (foc_hist_wdata[127:64]),
    .foc_zero  (foc_hist_zero[1]),
    .rdata     (hist_rdata[127:64])
  );

  afu_bank_if #(
    .AW   (9),
    .DW   (64),
    .KIND (0)
  ) u_hist2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_hist_we[2]),
    .cap_addr  (cap_hist_addr),
    .cap_wdata (cap_hist_wdata),
    .aln_req   (aln_hist_req[2]),
    .aln_we    (aln_hist_we),
    .aln_addr  (aln_hist_addr),
    .aln_wdata (aln_hist_wdata),
    .aln_gnt   (aln_hist_gnt[2]),
    .foc_req   (foc_hist_req[2]),
    .foc_we    (foc_hist_we[2]),
    .foc_addr  (foc_hist_addr[26:18]),
    .foc_wdata (foc_hist_wdata[191:128]),
    .foc_zero  (foc_hist_zero[2]),
    .rdata     (hist_rdata[191:128])
  );

  afu_bank_if #(
    .AW   (9),
    .DW   (64),
    .KIND (0)
  ) u_hist3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_hist_we[3]),
    .cap_addr  (cap_hist_addr),
    .cap_wdata (cap_hist_wdata),
    .aln_req   (aln_hist_req[3]),
    .aln_we    (aln_hist_we),
    .aln_addr  (aln_hist_addr),
    .aln_wdata (aln_hist_wdata),
    .aln_gnt   (aln_hist_gnt[3]),
    .foc_req   (foc_hist_req[3]),
    .foc_we    (foc_hist_we[3]),
    .foc_addr  (foc_hist_addr[35:27]),
    .foc_wdata (foc_hist_wdata[255:192]),
    .foc_zero  (foc_hist_zero[3]),
    .rdata     (hist_rdata[255:192])
  );

  // ENVELOPE AND REFERENCE BUFFERS
  afu_bank_if #(
    .AW   (8),
    .DW   (32),
    .KIND (1)
  ) u_env (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_env_we),
    .cap_addr  (cap_env_addr),
    .cap_wdata (cap_env_wdata),
    .aln_req   (aln_env_req),
    .aln_we    (1'b0),
    .aln_addr  (aln_env_addr),
    .aln_wdata (32'd0),
    .aln_gnt   (aln_env_gnt),
    .foc_req   (foc_env_req),
    .foc_we    (foc_env_we),
    .foc_addr  (foc_env_addr),
    .foc_wdata (foc_env_wdata),
    .foc_zero  (1'b0),
    .rdata     (env_rdata)
  );

  afu_bank_if #(
    .AW   (8),
    .DW   (32),
    .KIND (1)
  ) u_ref (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .cap_we    (cap_ref_we),
    .cap_addr  (cap_ref_addr),
    .cap_wdata (cap_ref_wdata),
    .aln_req   (aln_ref_req),
    .aln_we    (aln_ref_we),
    .aln_addr  (aln_ref_addr),
    .aln_wdata (aln_ref_wdata),
    .aln_gnt   (aln_ref_gnt),
    .foc_req   (foc_ref_req),
    .foc_we    (1'b0),
    .foc_addr  (foc_ref_addr),
    .foc_wdata (32'd0),
    .foc_zero  (1'b0),
    .rdata     (ref_rdata)
  );

endmodule
