// Host write path timing harness

module yav1_ooc_host_path
  import yav1_host_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_sdram,
  input  logic              clk_host,
  input  logic              arst_n,
  input  logic              ce_core,
  input  logic              rst_core_n,
  input  logic              ce_ctrl,
  input  logic              rst_ctrl_n,
  input  logic              rst_sdram_n,

  // USB FIFO bridge
  input  logic              host_reset_req,
  output logic              host_divider,
  inout  wire  [31:0]       usb_data,
  inout  wire  [3:0]        usb_be,
  input  logic              usb_rxf_n,
  input  logic              usb_txe_n,
  output logic              usb_rd_n,
  output logic              usb_oe_n,
  output logic              usb_wr_n,
  output logic              usb_siwu_n,
  output logic              usb_wakeup_n,
  output logic              usb_reset_n,
  output logic [1:0]        usb_gpio,

  // output streams and capture
  input  logic [1:0]        out_valid,
  output logic [1:0]        out_ready,
  input  logic [1:0][31:0]  out_data,
  input  logic [1:0]        out_last,
  output logic [1:0][10:0]  out_fill,
  output logic              lane_wait,
  input  logic              capture_valid,
  output logic              capture_ready,
  input  logic [31:0]       capture_data,

  // control
  output logic              ctrl_req_valid,
  input  logic              ctrl_req_ready,
  output reg_req_t          ctrl_req,
  input  logic              ctrl_pkt_valid,
  output logic              ctrl_pkt_ready,
  input  logic [32:0]       ctrl_pkt_data,
  input  logic              ctrl_claim_valid,
  output logic              ctrl_claim_ready,
  input  logic              ctrl_claim_granted,
  input  logic [LOAD_NUMBER_W-1:0] ctrl_claim_number,
  input  logic              ctrl_timeout_valid,
  output logic              ctrl_timeout_ready,
  input  logic [23:0]       ctrl_timeout_cycles,
  output logic              timed_out,
  input  logic              flush_req,
  output logic              flush_ack,
  input  logic              frame_start_toggle,
  input  logic [15:0]       frame_number,
  input  logic [1:0]        chan_reset_req,
  output logic [1:0]        chan_in_reset,
  output logic [1:0]        fence_valid,
  output logic [1:0][31:0]  fence_data,

  // core read ports of both channels
  input  logic [1:0]        rd_req_valid,
  output logic [1:0]        rd_req_ready,
  input  logic [1:0][19:0]  rd_req_addr,
  input  logic [1:0][7:0]   rd_req_tag,
  output logic [1:0]        rd_ret_valid,
  output logic [1:0][63:0]  rd_ret_data,
  output logic [1:0][7:0]   rd_ret_tag,
  output logic [1:0]        rd_ret_last,
  output logic [1:0]        rd_ret_error,
  output logic [1:0]        rd_flush,

  // SDRAM pins, channel A then B
  output logic [1:0]        sdram_clk,
  output logic [1:0]        sdram_cke,
  output logic [1:0]        sdram_cs_n,
  output logic [1:0]        sdram_ras_n,
  output logic [1:0]        sdram_cas_n,
  output logic [1:0]        sdram_we_n,
  output logic [1:0][1:0]   sdram_ba,
  output logic [1:0][11:0]  sdram_a,
  output logic [1:0][3:0]   sdram_dqm,
  inout  wire  [31:0]       sdram_a_dq,
  inout  wire  [31:0]       sdram_b_dq
);

  // Take the enables and core and control resets from ports, as in the read
  // path harness. The control clock is the core clock with its enable.
  logic clk_ctrl;

  assign clk_ctrl = clk_core;

  logic             host_rst_n;
  logic [1:0]       wq_valid, wq_ready;
  logic [1:0][33:0] wq_entry;

  yav1_host_bridge u_bridge (
    .usb_clk (clk_host),
    .por_n   (arst_n),
    .host_reset_req, .host_rst_n, .host_divider,
    .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n,
    .usb_siwu_n, .usb_wakeup_n, .usb_reset_n, .usb_gpio,
    .wq_valid, .wq_ready, .wq_entry, .chan_reset_req,
    .core_clk   (clk_core),
    .core_ce    (ce_core),
    .core_rst_n (rst_core_n),
    .out_valid, .out_ready, .out_data, .out_last, .out_fill, .lane_wait,
    .capture_valid, .capture_ready, .capture_data,
    .ctrl_clk   (clk_ctrl),
    .ctrl_rst_n (rst_ctrl_n),
    .ctrl_req_valid, .ctrl_req_ready, .ctrl_req,
    .ctrl_pkt_valid, .ctrl_pkt_ready, .ctrl_pkt_data,
    .ctrl_claim_valid, .ctrl_claim_ready, .ctrl_claim_granted, .ctrl_claim_number,
    .ctrl_timeout_valid, .ctrl_timeout_ready, .ctrl_timeout_cycles, .timed_out,
    .flush_req, .flush_ack,
    .frame_start_toggle, .frame_number
  );

  // SDRAM channels
  yav1_sdram_channel u_sdram_a (
    .clk_core, .ce_core, .rst_core_n,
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
    .sdram_clk (sdram_clk[0]), .sdram_cke (sdram_cke[0]), .sdram_cs_n (sdram_cs_n[0]),
    .sdram_ras_n (sdram_ras_n[0]), .sdram_cas_n (sdram_cas_n[0]), .sdram_we_n (sdram_we_n[0]),
    .sdram_ba (sdram_ba[0]), .sdram_a (sdram_a[0]), .sdram_dqm (sdram_dqm[0]), .sdram_dq (sdram_a_dq)
  );

  yav1_sdram_channel u_sdram_b (
    .clk_core, .ce_core, .rst_core_n,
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
    .sdram_clk (sdram_clk[1]), .sdram_cke (sdram_cke[1]), .sdram_cs_n (sdram_cs_n[1]),
    .sdram_ras_n (sdram_ras_n[1]), .sdram_cas_n (sdram_cas_n[1]), .sdram_we_n (sdram_we_n[1]),
    .sdram_ba (sdram_ba[1]), .sdram_a (sdram_a[1]), .sdram_dqm (sdram_dqm[1]), .sdram_dq (sdram_b_dq)
  );

endmodule
