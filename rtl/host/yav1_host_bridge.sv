// USB FIFO host bridge

module yav1_host_bridge
  import yav1_host_pkg::*;
#(
  parameter int LANE_FIFO_LOG2    = 10,
  parameter int OUTPUT_FIRST_FILL = 512
) (
  input  logic             usb_clk,
  input  logic             por_n,
  input  logic             host_reset_req,
  output logic             host_rst_n,
  output logic             host_divider,

  inout  wire  [31:0]      usb_data,
  inout  wire  [3:0]       usb_be,
  input  logic             usb_rxf_n,
  input  logic             usb_txe_n,
  output logic             usb_rd_n,
  output logic             usb_oe_n,
  output logic             usb_wr_n,
  output logic             usb_siwu_n,
  output logic             usb_wakeup_n,
  output logic             usb_reset_n,
  output logic [1:0]       usb_gpio,

  output logic [1:0]       wq_valid,
  input  logic [1:0]       wq_ready,
  output logic [1:0][33:0] wq_entry,
  input  logic [1:0]       chan_reset_req,

  input  logic             core_clk,
  input  logic             core_ce,
  input  logic             core_rst_n,
  input  logic [1:0]       out_valid,
  output logic [1:0]       out_ready,
  input  logic [1:0][31:0] out_data,
  input  logic [1:0]       out_last,
  output logic [1:0][LANE_FIFO_LOG2:0] out_fill,
  output logic             lane_wait,
  input  logic             capture_valid,
  output logic             capture_ready,
  input  logic [31:0]      capture_data,
  output logic [5:0]       capture_sent,

  input  logic             ctrl_clk,
  input  logic             ctrl_rst_n,
  output logic             ctrl_req_valid,
  input  logic             ctrl_req_ready,
  output reg_req_t         ctrl_req,
  input  logic             ctrl_pkt_valid,
  output logic             ctrl_pkt_ready,
  input  logic [32:0]      ctrl_pkt_data,
  input  logic             ctrl_claim_valid,
  output logic             ctrl_claim_ready,
  input  logic             ctrl_claim_granted,
  input  logic [LOAD_NUMBER_W-1:0] ctrl_claim_number,
  input  logic             ctrl_timeout_valid,
  output logic             ctrl_timeout_ready,
  input  logic [23:0]      ctrl_timeout_cycles,
  output logic             timed_out,
  input  logic             flush_req,
  output logic             flush_ack,
  input  logic             frame_start_toggle,
  input  logic [15:0]      frame_number
);

  logic por_host_n;

  // synchronize the host clock resets
  yav1_reset_sync u_por_sync (.clk(usb_clk), .arst_n(por_n), .rst_n(por_host_n));
  yav1_reset_sync u_host_sync (.clk(usb_clk), .arst_n(por_n && !host_reset_req), .rst_n(host_rst_n));

  // Run the clock monitor on the power-on reset only, so that the control side
  // can still see the clock while it holds the rest of the bridge in reset.
  logic [3:0] divider;

  always_ff @(posedge usb_clk or negedge por_host_n)
    if (!por_host_n)
      divider <= '0;
    else
      divider <= divider + 1'b1;

  assign host_divider = divider[3];

  // drive the bridge bus
  logic        rx_valid, rx_ready, tx_valid, tx_ready;
  logic [31:0] rx_data, tx_data;
  logic        output_first;
  logic        tx_capture, capture_taken;

  yav1_host_phy u_phy (
    .clk          (usb_clk),
    .rst_n        (host_rst_n),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_wr_n     (usb_wr_n),
    .usb_siwu_n   (usb_siwu_n),
    .usb_wakeup_n (usb_wakeup_n),
    .usb_reset_n  (usb_reset_n),
    .usb_gpio     (usb_gpio),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_mark      (tx_capture),
    .mark_taken   (capture_taken),
    .output_first (output_first)
  );

  // The fill counts of the other FIFOs are left open, because every reader here uses r_valid.
  /* verilator lint_off PINCONNECTEMPTY */

  // pass register requests to control
  logic     req_valid, req_ready;
  reg_req_t req;

  yav1_async_fifo #(.WIDTH(REQ_W), .DEPTH_LOG2(3)) u_req_fifo (
    .wclk    (usb_clk),
    .wrst_n  (host_rst_n),
    .w_valid (req_valid),
    .w_ready (req_ready),
    .w_data  (req),
    .wr_count (),
    .rclk    (ctrl_clk),
    .rrst_n  (ctrl_rst_n),
    .r_valid (ctrl_req_valid),
    .r_ready (ctrl_req_ready),
    .r_data  (ctrl_req)
  );

  // return claim results from control
  logic claim_valid, claim_ready, claim_granted;
  logic [LOAD_NUMBER_W-1:0] claim_number;

  yav1_async_fifo #(.WIDTH(1 + LOAD_NUMBER_W), .DEPTH_LOG2(2)) u_claim_fifo (
    .wclk    (ctrl_clk),
    .wrst_n  (ctrl_rst_n),
    .w_valid (ctrl_claim_valid),
    .w_ready (ctrl_claim_ready),
    .w_data  ({ctrl_claim_granted, ctrl_claim_number}),
    .wr_count (),
    .rclk    (usb_clk),
    .rrst_n  (host_rst_n),
    .r_valid (claim_valid),
    .r_ready (claim_ready),
    .r_data  ({claim_granted, claim_number})
  );

  // Take the packet time-out from control. The copy is kept through a host
  // reset, and control sends the register again after every host reset. The
  // host side of this crossing takes the power-on reset, like the copy that
  // decodes its valid.
  logic        timeout_valid;
  logic [23:0] timeout_word, timeout_cycles;

  yav1_handshake #(.WIDTH(24)) u_timeout_crossing (
    .src_clk   (ctrl_clk),
    .src_rst_n (ctrl_rst_n),
    .src_valid (ctrl_timeout_valid),
    .src_ready (ctrl_timeout_ready),
    .src_data  (ctrl_timeout_cycles),
    .dst_clk   (usb_clk),
    .dst_rst_n (por_host_n),
    .dst_valid (timeout_valid),
    .dst_ready (1'b1),
    .dst_data  (timeout_word)
  );

  always_ff @(posedge usb_clk or negedge por_host_n)
    if (!por_host_n)
      timeout_cycles <= LINK_TIMEOUT_RESET;
    else if (timeout_valid)
      timeout_cycles <= timeout_word;

  // Tell the parser which channels control holds in reset, so that it drops
  // their writes and never waits on their closed queues.
  logic [1:0] chan_held;

  yav1_sync2 #(.WIDTH(2)) u_channel_sync (.clk(usb_clk), .rst_n(host_rst_n), .d(chan_reset_req), .q(chan_held));

  // parse host packets
  yav1_host_parser u_parser (
    .clk           (usb_clk),
    .rst_n         (host_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req           (req),
    .claim_valid   (claim_valid),
    .claim_ready   (claim_ready),
    .claim_granted (claim_granted),
    .claim_number  (claim_number),
    .timeout_cycles (timeout_cycles),
    .timed_out     (timed_out),
    .chan_held     (chan_held),
    .wq_valid      (wq_valid),
    .wq_ready      (wq_ready),
    .wq_entry      (wq_entry)
  );

  // queue device packets per source
  logic [3:0]       src_valid, src_ready;
  logic [2:0][32:0] src_word;
  logic [3:0][31:0] src_data;
  logic [3:0]       src_empty;
  logic [1:0]       src_eof;

  logic [1:0][LANE_FIFO_LOG2:0] lane_count;

  // Decode the header fields of every lane word on its way in and keep the
  // flags beside it in block RAM. The RAM's data arrive late in the host
  // cycle (4.26 ns from the clock without its output register), so the
  // transmitter must not compare fields of a lane word itself.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [34:0] lane_word;

    yav1_deep_fifo #(.WIDTH(35), .DEPTH_LOG2(LANE_FIFO_LOG2)) u_out_fifo (
      .wclk     (core_clk),
      .wrst_n   (core_rst_n),
      .w_valid  (out_valid[lane] && core_ce),
      .w_ready  (out_ready[lane]),
      .w_data   ({out_data[lane][31:28] == PKT_EOF, out_data[lane][15:0] == 16'd0,
                  out_last[lane], out_data[lane]}),
      .wr_count (out_fill[lane]),
      .rclk     (usb_clk),
      .rrst_n   (host_rst_n),
      .r_valid  (src_valid[lane]),
      .r_ready  (src_ready[lane]),
      .r_data   (lane_word),
      .rd_count (lane_count[lane])
    );

    assign src_word[lane]  = lane_word[32:0];
    assign src_empty[lane] = lane_word[33];
    assign src_eof[lane]   = lane_word[34];
  end

  yav1_async_fifo #(.WIDTH(33), .DEPTH_LOG2(3)) u_pkt_fifo (
    .wclk    (ctrl_clk),
    .wrst_n  (ctrl_rst_n),
    .w_valid (ctrl_pkt_valid),
    .w_ready (ctrl_pkt_ready),
    .w_data  (ctrl_pkt_data),
    .wr_count (),
    .rclk    (usb_clk),
    .rrst_n  (host_rst_n),
    .r_valid (src_valid[2]),
    .r_ready (src_ready[2]),
    .r_data  (src_word[2])
  );

  // The capture side runs on the free core clock with the control reset,
  // because a core reset must not cut a capture.
  yav1_async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) u_capture_fifo (
    .wclk    (core_clk),
    .wrst_n  (ctrl_rst_n),
    .w_valid (capture_valid),
    .w_ready (capture_ready),
    .w_data  (capture_data),
    .wr_count (),
    .rclk    (usb_clk),
    .rrst_n  (host_rst_n),
    .r_valid (src_valid[3]),
    .r_ready (src_ready[3]),
    .r_data  (src_data[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Mark capture words on their way to the chip. The transmitter loads its
  // output register whenever the register is free, so the mark follows the
  // same rule.
  always_ff @(posedge usb_clk or negedge host_rst_n)
    if (!host_rst_n)
      tx_capture <= 1'b0;
    else if (!tx_valid || tx_ready)
      tx_capture <= src_valid[SRC_CAPTURE] && src_ready[SRC_CAPTURE];

  // Count the capture words that the chip has taken, in Gray code towards the
  // capture. Only power-on clears the count, because the capture compares it
  // with its own count of words handed over across a host reset.
  logic [5:0] sent_binary, sent_gray, sent_gray_core, sent_step;
  logic       capture_counted;

  // Take the mark through two registers of its own before the count. A host
  // reset clears the mark at any phase of usb_clk, and the count that only
  // power-on clears must never see it change between two edges.
  yav1_sync2 u_capture_taken_sync (
    .clk   (usb_clk),
    .rst_n (por_host_n),
    .d     (capture_taken),
    .q     (capture_counted)
  );

  assign sent_step = sent_binary + 1'b1;

  always_ff @(posedge usb_clk or negedge por_host_n)
    if (!por_host_n) begin
      sent_binary <= '0;
      sent_gray   <= '0;
    end else if (capture_counted) begin
      sent_binary <= sent_step;
      sent_gray   <= sent_step ^ (sent_step >> 1);
    end

  yav1_sync2 #(.WIDTH(6)) u_capture_sent_sync (
    .clk   (core_clk),
    .rst_n (ctrl_rst_n),
    .d     (sent_gray),
    .q     (sent_gray_core)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sent_binary
    assign capture_sent[bit_index] = ^sent_gray_core[5:bit_index];
  end

  // Packets are framed by their length field, so the last flags are not needed here.
  for (genvar source = 0; source < 3; source++) begin : g_source
    assign src_data[source] = src_word[source][31:0];
  end

  // length fields of the distributed RAM sources
  assign src_empty[SRC_CONTROL] = src_data[SRC_CONTROL][15:0] == 16'd0;
  assign src_empty[SRC_CAPTURE] = src_data[SRC_CAPTURE][15:0] == 16'd0;

  // synchronize flush and frame status
  logic       flush_active;
  logic       start_seen, start_last;
  logic [1:0] settle;

  yav1_sync2 #(.WIDTH(2)) u_status_sync (
    .clk   (usb_clk),
    .rst_n (host_rst_n),
    .d     ({flush_req, frame_start_toggle}),
    .q     ({flush_active, start_seen})
  );

  // Ignore the start toggle until the synchronizer has filled after a reset,
  // because its value then is that of an old frame.
  always_ff @(posedge usb_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      start_last <= 1'b0;
      settle     <= '0;
    end else begin
      start_last <= start_seen;
      if (settle != 2'd3)
        settle <= settle + 1'b1;
    end

  // Send output first while either lane holds OUTPUT_FIRST_FILL words at this
  // side. A packet that waits for a lane's words lets host words in, because
  // the core then runs and the bus would otherwise sit idle.
  always_ff @(posedge usb_clk or negedge host_rst_n)
    if (!host_rst_n)
      output_first <= 1'b0;
    else
      output_first <= !lane_wait && (lane_count[0] >= (LANE_FIFO_LOG2 + 1)'(OUTPUT_FIRST_FILL)
                                     || lane_count[1] >= (LANE_FIFO_LOG2 + 1)'(OUTPUT_FIRST_FILL));

  yav1_host_tx u_tx (
    .clk          (usb_clk),
    .rst_n        (host_rst_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_empty    (src_empty),
    .src_eof      (src_eof),
    .flush_active (flush_active),
    .flush_ack    (flush_ack),
    .frame_opened (settle == 2'd3 && start_seen != start_last),
    .frame_number (frame_number),
    .lane_wait    (lane_wait),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data)
  );

endmodule
