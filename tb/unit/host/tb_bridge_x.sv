// Four-state reset check of the host bridge

`timescale 1ns / 1ps

module tb_bridge_x;

  import yav1_host_pkg::*;

  logic             usb_clk = 1'b0;
  logic             core_clk = 1'b0;
  logic             por_n = 1'b1;
  wire  [31:0]      usb_data;
  wire  [3:0]       usb_be;
  logic             usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, usb_wakeup_n, usb_reset_n;
  logic [1:0]       usb_gpio;
  logic             host_rst_n, host_divider;
  logic [1:0]       wq_valid, out_ready;
  logic [1:0]       chan_reset_req = 2'b00;
  logic [1:0][33:0] wq_entry;
  logic             req_valid, pkt_ready, claim_ready, flush_ack, timeout_ready, timed_out;
  reg_req_t         req;
  int               errors = 0;

  always #5 usb_clk = !usb_clk;
  always #10 core_clk = !core_clk;

  yav1_host_bridge dut (
    .usb_clk            (usb_clk),
    .por_n              (por_n),
    .host_reset_req     (1'b0),
    .host_rst_n         (host_rst_n),
    .host_divider       (host_divider),
    .usb_data           (usb_data),
    .usb_be             (usb_be),
    .usb_rxf_n          (1'b1),
    .usb_txe_n          (1'b1),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .usb_wr_n           (usb_wr_n),
    .usb_siwu_n         (usb_siwu_n),
    .usb_wakeup_n       (usb_wakeup_n),
    .usb_reset_n        (usb_reset_n),
    .usb_gpio           (usb_gpio),
    .wq_valid           (wq_valid),
    .wq_ready           (2'b11),
    .wq_entry           (wq_entry),
    .chan_reset_req     (chan_reset_req),
    .core_clk           (core_clk),
    .core_ce            (1'b1),
    .core_rst_n         (por_n),
    .out_valid          (2'b00),
    .out_ready          (out_ready),
    .out_data           ('0),
    .out_last           (2'b00),
    .out_fill           (),
    .lane_wait          (),
    .capture_valid      (1'b0),
    .capture_ready      (),
    .capture_data       ('0),
    .ctrl_clk           (core_clk),
    .ctrl_rst_n         (por_n),
    .ctrl_req_valid     (req_valid),
    .ctrl_req_ready     (1'b0),
    .ctrl_req           (req),
    .ctrl_pkt_valid     (1'b0),
    .ctrl_pkt_ready     (pkt_ready),
    .ctrl_pkt_data      ('0),
    .ctrl_claim_valid   (1'b0),
    .ctrl_claim_ready   (claim_ready),
    .ctrl_claim_granted (1'b0),
    .ctrl_claim_number  (8'd0),
    .ctrl_timeout_valid (1'b0),
    .ctrl_timeout_ready (timeout_ready),
    .ctrl_timeout_cycles (24'd0),
    .timed_out          (timed_out),
    .flush_req          (1'b0),
    .flush_ack          (flush_ack),
    .frame_start_toggle (1'b0),
    .frame_number       (16'd0)
  );

  task automatic check_known(input string when);
    logic [31:0] outputs;
    outputs = {usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, usb_wakeup_n, usb_reset_n, usb_gpio,
               host_rst_n, host_divider, wq_valid, out_ready, req_valid, pkt_ready, claim_ready, flush_ack,
               timeout_ready, timed_out};
    if ($isunknown(outputs)) begin
      errors++;
      $display("host-xcheck: unknown bridge output %s: %b", when, outputs);
    end else
      $display("host-xcheck: bridge outputs known %s", when);
    if (usb_data !== 32'hzzzz_zzzz || usb_be !== 4'hz) begin
      errors++;
      $display("host-xcheck: bridge drives the data bus %s", when);
    end
  endtask

  // The pad registers take their reset values without a clock edge.
  task automatic check_inactive(input string when);
    if ({usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, usb_wakeup_n, usb_reset_n, usb_gpio} !== 8'b1111_1100) begin
      errors++;
      $display("host-xcheck: strobes not inactive %s: %b", when,
               {usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, usb_wakeup_n, usb_reset_n, usb_gpio});
    end else
      $display("host-xcheck: strobes inactive %s", when);
    if (usb_data !== 32'hzzzz_zzzz || usb_be !== 4'hz) begin
      errors++;
      $display("host-xcheck: bridge drives the data bus %s", when);
    end
  endtask

  initial begin
    #1 por_n = 1'b0;
    #1 check_inactive("in reset before the first bridge clock edge");
    #9 check_known("while reset is asserted");
    repeat (4) @(posedge usb_clk);
    #1 por_n = 1'b1;
    @(posedge usb_clk);
    #1 check_known("in the first cycle after reset");
    repeat (50) @(posedge usb_clk);
    #1 check_known("after reset");
    $display("host-xcheck: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
