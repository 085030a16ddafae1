// Prediction subsystem

module yav1_subsystem #(
  parameter int SDRAM_POWERUP_CYCLES = 20_000,
  parameter int SDRAM_CAPTURE_EDGE   = 2
) (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        clk_host,
  input  logic        arst_n,
  input  logic        trigger_in,
  output logic [3:0]  status_led,

  // USB FIFO bridge
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n,
  output logic        usb_siwu_n,
  output logic        usb_wakeup_n,
  output logic        usb_reset_n,
  output logic [1:0]  usb_gpio,

  // SDRAM channel A
  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_a,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  // SDRAM channel B
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_a,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq
);

  import yav1_host_pkg::*;

  // control domain: core clock with an enable every second cycle
  logic rst_ctrl_n;
  logic ctrl_phase;
  logic clk_ctrl, ce_ctrl;

  logic rst_ctrl_local_n;

  yav1_reset_sync u_ctrl_reset (.clk(clk_core), .arst_n, .rst_n(rst_ctrl_local_n));
  yav1_global_buffer #(.ACTIVE_LOW(1)) u_ctrl_reset_buffer (.in(rst_ctrl_local_n), .out(rst_ctrl_n));

  always_ff @(posedge clk_core or negedge rst_ctrl_n)
    if (!rst_ctrl_n)
      ctrl_phase <= 1'b0;
    else
      ctrl_phase <= !ctrl_phase;

  yav1_clock_gate u_ctrl_gate (.clk_in(clk_core), .enable(ctrl_phase), .clk_out(clk_ctrl), .ce(ce_ctrl));

  // core domain: run enable, reset from control
  logic core_reset_req;
  logic rst_core_n;
  logic clk_core_run, ce_core;
  logic core_run;
  localparam int LANE_FIFO_LOG2 = 10;

  logic [1:0][LANE_FIFO_LOG2:0] out_fill;

  logic rst_core_local_n;

  yav1_reset_sync u_core_reset (.clk(clk_core), .arst_n(arst_n && !core_reset_req), .rst_n(rst_core_local_n));
  yav1_global_buffer #(.ACTIVE_LOW(1)) u_core_reset_buffer (.in(rst_core_local_n), .out(rst_core_n));

  // Freeze the core while either output FIFO holds more than 1,008 of its
  // 1,024 words, or either capture queue passes its mark. The decision is taken only on control edges, so a freeze lasts
  // whole control cycles. A lane can add at most 3 words before a freeze
  // takes effect, and the fill seen here lags the host's reads, so out_ready
  // never falls because of a slow host.
  localparam int FREEZE_FILL = 1008;

  // The bridge sends one packet at a time. While it waits for the words of
  // one lane's packet, a freeze caused by the other lane would never end, so
  // no freeze is started or kept in that state.
  logic lane_wait, lane_wait_sync;
  logic capture_half;

  yav1_sync2 u_wait_sync (.clk(clk_core), .rst_n(rst_ctrl_n), .d(lane_wait), .q(lane_wait_sync));

  always_ff @(posedge clk_core or negedge rst_ctrl_n)
    if (!rst_ctrl_n)
      core_run <= 1'b1;
    else if (ctrl_phase)
      core_run <= lane_wait_sync || (out_fill[0] <= (LANE_FIFO_LOG2 + 1)'(FREEZE_FILL)
                                     && out_fill[1] <= (LANE_FIFO_LOG2 + 1)'(FREEZE_FILL) && !capture_half);

  logic ce_core_local;

  // Drive the run enable and the core reset over global networks, because each
  // reaches thousands of registers and would otherwise be the widest fabric net.
  yav1_clock_gate u_core_gate (.clk_in(clk_core), .enable(core_run), .clk_out(clk_core_run), .ce(ce_core_local));
  yav1_global_buffer u_core_enable_buffer (.in(ce_core_local), .out(ce_core));

  // sdram power-on reset; each channel adds its own
  logic rst_sdram_n;

  yav1_reset_sync u_sdram_reset (.clk(clk_sdram), .arst_n, .rst_n(rst_sdram_n));

  // control
  logic             req_valid, req_ready;
  reg_req_t         req;
  logic             pkt_valid, pkt_ready;
  logic [32:0]      pkt_data;
  logic             claim_valid, claim_ready, claim_granted;
  logic [LOAD_NUMBER_W-1:0] claim_number;
  logic             timeout_valid, timeout_ready, timed_out;
  logic [23:0]      timeout_cycles;
  logic             host_divider, host_reset_req, host_rst_n;
  logic             flush_req, flush_ack;
  logic             tbl_we;
  logic [15:0]      tbl_addr;
  logic [31:0]      tbl_data;
  logic             frame_start_toggle;
  logic [10:0]      frame_width_m1, frame_height_m1;
  logic [31:0]      frame_slots, frame_records;
  logic             frame_region, frame_depth12;
  logic [15:0]      frame_number;
  logic [1:0]       lane_eof_toggle;
  logic             core_ready;
  logic [1:0]       chan_reset_req, chan_in_reset;
  logic [1:0]       fence_valid;
  logic [1:0][31:0] fence_data;
  logic             link_up, frame_running, error_any;
  logic             trace_arm, trace_triggered, trace_dump_req;
  // TRACE_TRIGGER bits [7:6] are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      trace_trigger;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]      trace_control;
  logic             trace_pkt_valid, trace_pkt_ready;
  logic [32:0]      trace_pkt_data;
  logic             capture_arm, capture_running, capture_lost, abort_req;

  yav1_control u_control (
    .clk (clk_ctrl), .ce (ce_ctrl), .rst_n (rst_ctrl_n),
    .req_valid, .req_ready, .req,
    .pkt_valid, .pkt_ready, .pkt_data,
    .claim_valid, .claim_ready, .claim_granted, .claim_number,
    .timeout_valid, .timeout_ready, .timeout_cycles, .host_timed_out (timed_out),
    .host_divider,
    .host_reset_req,
    .flush_req, .flush_ack,
    .tbl_we, .tbl_addr, .tbl_data,
    .frame_start_toggle, .frame_width_m1, .frame_height_m1,
    .frame_slots, .frame_region, .frame_depth12, .frame_records, .frame_number,
    .lane_eof_toggle,
    .core_reset_req,
    .core_in_reset  (!rst_core_n),
    .core_ready,
    .chan_reset_req, .chan_in_reset,
    .fence_valid, .fence_data,
    .trace_arm, .trace_trigger, .trace_control, .trace_triggered, .trace_dump_req,
    .trace_pkt_valid, .trace_pkt_ready, .trace_pkt_data,
    .capture_arm, .capture_running, .capture_lost, .abort_req,
    .link_up, .frame_running, .error_any
  );

  // host bridge with the output FIFOs
  logic [1:0]       wq_valid, wq_ready;
  logic [1:0][33:0] wq_entry;
  logic [1:0]       out_valid, out_ready, out_last;
  logic [1:0][31:0] out_data;
  logic             capture_valid, capture_ready;
  logic [31:0]      capture_data;
  logic [5:0]       capture_sent;

  yav1_host_bridge #(.LANE_FIFO_LOG2(LANE_FIFO_LOG2)) u_bridge (
    .usb_clk (clk_host),
    .por_n   (arst_n),
    .host_reset_req, .host_rst_n, .host_divider,
    .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n,
    .usb_siwu_n, .usb_wakeup_n, .usb_reset_n, .usb_gpio,
    .wq_valid, .wq_ready, .wq_entry,
    .chan_reset_req,
    // The output FIFOs' core side runs on the free clock with the run enable,
    // so that its fill count keeps following the host's reads while the
    // gated clock is stopped.
    .core_clk   (clk_core),
    .core_ce    (ce_core && core_run),
    .core_rst_n (rst_core_n),
    .out_valid, .out_ready, .out_data, .out_last, .out_fill, .lane_wait,
    .capture_valid, .capture_ready, .capture_data, .capture_sent,
    .ctrl_clk   (clk_ctrl),
    .ctrl_rst_n (rst_ctrl_n),
    .ctrl_req_valid (req_valid), .ctrl_req_ready (req_ready), .ctrl_req (req),
    .ctrl_pkt_valid (pkt_valid), .ctrl_pkt_ready (pkt_ready), .ctrl_pkt_data (pkt_data),
    .ctrl_claim_valid (claim_valid), .ctrl_claim_ready (claim_ready), .ctrl_claim_granted (claim_granted),
    .ctrl_claim_number (claim_number),
    .ctrl_timeout_valid (timeout_valid), .ctrl_timeout_ready (timeout_ready),
    .ctrl_timeout_cycles (timeout_cycles), .timed_out,
    .flush_req, .flush_ack,
    .frame_start_toggle, .frame_number
  );

  // core
  logic [1:0]       rd_req_valid, rd_req_ready;
  logic [1:0][19:0] rd_req_addr;
  logic [1:0][7:0]  rd_req_tag;
  logic [1:0]       rd_ret_valid, rd_ret_last, rd_ret_error;
  logic [1:0]       rd_flush;
  logic [1:0][63:0] rd_ret_data;
  logic [1:0][7:0]  rd_ret_tag;
  logic [9:0]       trace_valid;
  logic [9:0][3:0]  trace_event;
  logic [9:0][23:0] trace_block;

  yav1_core u_core (
    .clk (clk_core_run), .ce (ce_core), .rst_n (rst_core_n),
    .frame_start_toggle, .frame_width_m1, .frame_height_m1,
    .frame_slots, .frame_region, .frame_depth12, .frame_records, .frame_number,
    .lane_eof_toggle, .core_ready,
    .tbl_we, .tbl_addr, .tbl_data,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_tag,
    .rd_ret_valid, .rd_ret_data, .rd_ret_tag, .rd_ret_last, .rd_ret_error,
    .out_valid, .out_ready, .out_data, .out_last,
    .trace_valid, .trace_event, .trace_block
  );

  // SDRAM channels
  yav1_sdram_channel #(
    .POWERUP_CYCLES (SDRAM_POWERUP_CYCLES),
    .CAPTURE_EDGE   (SDRAM_CAPTURE_EDGE)
  ) u_sdram_a (
    .clk_core (clk_core_run), .ce_core (ce_core), .rst_core_n (rst_core_n),
    .rd_req_valid (rd_req_valid[0]), .rd_req_ready (rd_req_ready[0]),
    .rd_req_addr (rd_req_addr[0]), .rd_req_tag (rd_req_tag[0]),
    .rd_ret_valid (rd_ret_valid[0]), .rd_ret_data (rd_ret_data[0]), .rd_ret_tag (rd_ret_tag[0]),
    .rd_ret_last (rd_ret_last[0]), .rd_ret_error (rd_ret_error[0]), .rd_flush (rd_flush[0]),
    .clk_host, .rst_host_n (host_rst_n),
    .wq_valid (wq_valid[0]), .wq_ready (wq_ready[0]), .wq_entry (wq_entry[0]),
    .clk_ctrl, .ce_ctrl, .rst_ctrl_n,
    .fence_valid (fence_valid[0]), .fence_data (fence_data[0]),
    .chan_reset_req (chan_reset_req[0]), .chan_in_reset (chan_in_reset[0]),
    .clk_sdram, .rst_sdram_n,
    .sdram_clk (sdram_a_clk), .sdram_cke (sdram_a_cke), .sdram_cs_n (sdram_a_cs_n),
    .sdram_ras_n (sdram_a_ras_n), .sdram_cas_n (sdram_a_cas_n), .sdram_we_n (sdram_a_we_n),
    .sdram_ba (sdram_a_ba), .sdram_a (sdram_a_a), .sdram_dqm (sdram_a_dqm), .sdram_dq (sdram_a_dq)
  );

  yav1_sdram_channel #(
    .POWERUP_CYCLES (SDRAM_POWERUP_CYCLES),
    .CAPTURE_EDGE   (SDRAM_CAPTURE_EDGE)
  ) u_sdram_b (
    .clk_core (clk_core_run), .ce_core (ce_core), .rst_core_n (rst_core_n),
    .rd_req_valid (rd_req_valid[1]), .rd_req_ready (rd_req_ready[1]),
    .rd_req_addr (rd_req_addr[1]), .rd_req_tag (rd_req_tag[1]),
    .rd_ret_valid (rd_ret_valid[1]), .rd_ret_data (rd_ret_data[1]), .rd_ret_tag (rd_ret_tag[1]),
    .rd_ret_last (rd_ret_last[1]), .rd_ret_error (rd_ret_error[1]), .rd_flush (rd_flush[1]),
    .clk_host, .rst_host_n (host_rst_n),
    .wq_valid (wq_valid[1]), .wq_ready (wq_ready[1]), .wq_entry (wq_entry[1]),
    .clk_ctrl, .ce_ctrl, .rst_ctrl_n,
    .fence_valid (fence_valid[1]), .fence_data (fence_data[1]),
    .chan_reset_req (chan_reset_req[1]), .chan_in_reset (chan_in_reset[1]),
    .clk_sdram, .rst_sdram_n,
    .sdram_clk (sdram_b_clk), .sdram_cke (sdram_b_cke), .sdram_cs_n (sdram_b_cs_n),
    .sdram_ras_n (sdram_b_ras_n), .sdram_cas_n (sdram_b_cas_n), .sdram_we_n (sdram_b_we_n),
    .sdram_ba (sdram_b_ba), .sdram_a (sdram_b_a), .sdram_dqm (sdram_b_dqm), .sdram_dq (sdram_b_dq)
  );

  // status lights: lock, link, frame, error
  always_ff @(posedge clk_core or negedge rst_ctrl_n)
    if (!rst_ctrl_n)
      status_led <= '0;
    else
      status_led <= {error_any, frame_running, link_up, 1'b1};

  // trace buffer
  logic trigger_sync;

  yav1_sync2 u_trigger_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(trigger_in), .q(trigger_sync));

  // Keep 5,120 events, which fit two banks of nine block RAMs, to leave room
  // for the output FIFOs.
  yav1_trace #(.EVENTS(5120)) u_trace (
    .clk (clk_core_run), .ce (ce_core), .rst_n (rst_core_n),
    .trace_valid, .trace_event, .trace_block,
    .frame_start_toggle,
    .clk_ctrl, .ce_ctrl, .rst_ctrl_n,
    .arm              (trace_arm),
    .trigger_event    (trace_trigger[3:0]),
    .trigger_lane     (trace_trigger[5:4]),
    .trigger_block    (trace_trigger[31:8]),
    .post_count       (trace_control),
    .external_trigger (trigger_sync),
    .triggered        (trace_triggered),
    .dump_req         (trace_dump_req),
    .pkt_valid        (trace_pkt_valid),
    .pkt_ready        (trace_pkt_ready),
    .pkt_data         (trace_pkt_data)
  );

  // Replay capture on the free core clock. It takes the control reset, so
  // that it can record a core reset, and it counts unfrozen cycles from the
  // same run enable as the output FIFOs.
  yav1_capture u_capture (
    .clk                (clk_core),
    .rst_n              (rst_ctrl_n),
    .core_ce            (ce_core && core_run),
    .core_rst_n         (rst_core_n),
    .arm                (capture_arm),
    .link_up,
    .abort_req,
    .frame_start_toggle,
    .frame_number       (frame_number[7:0]),
    .rd_ret_valid, .rd_ret_last, .rd_ret_error,
    .chan_flush         (rd_flush),
    .out_ready,
    .running            (capture_running),
    .lost               (capture_lost),
    .above_mark         (capture_half),
    .pkt_valid          (capture_valid),
    .pkt_ready          (capture_ready),
    .pkt_data           (capture_data),
    .pkt_sent           (capture_sent)
  );

endmodule
