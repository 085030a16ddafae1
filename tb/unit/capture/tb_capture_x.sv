// Replay capture four-state check

`timescale 1ns / 1ps

module tb_capture_x;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ce = 1'b1, core_rst_n = 1'b1, arm = 1'b0, link_up = 1'b1, abort_req = 1'b0;
  logic frame_start_toggle = 1'b0;
  logic [7:0] frame_number = 8'd3;
  logic [1:0] rd_ret_valid = '0, rd_ret_last = '0, rd_ret_error = '0, chan_flush = '0, out_ready = 2'b11;
  logic pkt_ready = 1'b1;
  logic running, lost, above_mark, pkt_valid;
  logic [31:0] pkt_data;
  logic [5:0] pkt_sent = '0;
  int unknown = 0, words = 0;

  always #5 clk = !clk;

  yav1_capture dut (.*);

  // Every control output must be known after reset, and so must the data of
  // every word sent. The reduction is used because this Icarus reports a
  // concatenation of known nets as unknown.
  always @(posedge clk)
    if (rst_n) begin
      if ((^{running, lost, above_mark, pkt_valid}) === 1'bx || (pkt_valid && (^pkt_data) === 1'bx)) begin
        if (unknown++ < 5)
          $display("capture-x: FAIL unknown output at %0t: running %b lost %b mark %b valid %b data %h",
                   $time, running, lost, above_mark, pkt_valid, pkt_data);
      end
      if (pkt_valid && pkt_ready)
        words++;
    end

  // every word handed over reaches the chip two cycles later
  logic [5:0] sent_delay = '0;

  always @(posedge clk) begin
    sent_delay <= 6'(words);
    pkt_sent   <= sent_delay;
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // arm, start a frame, return one burst and change out_ready
    arm = 1'b1;
    repeat (3) @(posedge clk);
    frame_start_toggle = 1'b1;
    repeat (5) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      rd_ret_valid = 2'b01;
      rd_ret_last = {1'b0, k == 3};
    end
    @(negedge clk);
    rd_ret_valid = '0;
    rd_ret_last = '0;
    out_ready = 2'b10;
    repeat (5) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    arm = 1'b0;
    repeat (400) @(posedge clk);

    $display("capture-x: %0d words sent, %0d samples with an unknown output", words, unknown);
    if (unknown == 0 && words > 0)
      $display("capture-x: PASS");
    else
      $display("capture-x: FAIL");
    $finish;
  end

endmodule
