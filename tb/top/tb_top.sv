// Top-level testbench

`timescale 1ps / 1ps

module tb_top;

  import "DPI-C" function int tb_setup(input string scenario, input int seed);
  import "DPI-C" function int tb_host_word(input longint now_ps, output int unsigned word);
  import "DPI-C" function void tb_host_poll(input longint now_ps);
  import "DPI-C" function int tb_knob(output int kind, output int value);
  import "DPI-C" function void tb_device_word(input int unsigned word);
  import "DPI-C" function int tb_status();
  import "DPI-C" function void tb_report(input int model_errors);
  import "DPI-C" function void tb_probe(input int frozen_cycles, input int odd_freezes, input int output_stalls);
  import "DPI-C" function void tb_capture_probe(input int bursts_a, input int bursts_b);
  import "DPI-C" function void tb_load_probe(input int stale_fences);
  import "DPI-C" function void tb_pin_probe(input int reads_a, input int reads_b, input int error_bursts_a,
                                            input int error_bursts_b, input int pending_b, input longint host_words);

  parameter int CAPTURE_EDGE = 2;

  // The FPGA build runs the FPGA top from its oscillator, and the subsystem
  // sits one level down.
`ifdef FPGA_TOP
  `define DUT board.u_subsystem
  `define DATA_DRIVEN !board.u_subsystem.u_bridge.u_phy.u_data.tristate_reg[0]
`else
  `define DUT dut
  `define DATA_DRIVEN dut.u_bridge.u_phy.u_data.oe_reg
`endif

  // clocks: core and sdram from the board, the bridge clock from its chip
  real core_period_ps  = 20000.0;
  real core_drift_ppm  = 0.0;
  real sdram_period_ps = 10000.0;
  bit  sdram_paused    = 1'b0;
  logic clk_core  = 1'b0;
  logic clk_sdram = 1'b0;
  logic arst_n    = 1'b0;

`ifndef FPGA_TOP
  initial forever begin
    #(core_period_ps * (1.0 + core_drift_ppm * 1.0e-6) / 2.0);
    clk_core = !clk_core;
  end

  initial forever begin
    #(sdram_period_ps / 2.0);
    if (clk_sdram || !sdram_paused)
      clk_sdram = !clk_sdram;
  end
`endif

  // pins
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_oe_n, usb_wr_n;
  logic        usb_siwu_n, usb_wakeup_n, usb_reset_n;
  logic [1:0]  usb_gpio;
  logic [3:0]  status_led;
  logic        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic [1:0]  sdram_a_ba;
  logic [11:0] sdram_a_a;
  logic [3:0]  sdram_a_dqm;
  wire  [31:0] sdram_a_dq;
  logic        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0]  sdram_b_ba;
  logic [11:0] sdram_b_a;
  logic [3:0]  sdram_b_dqm;
  wire  [31:0] sdram_b_dq;

`ifdef FPGA_TOP
  // Board oscillator, which moves both PLL outputs. +osc_ppm sets its offset
  // for the whole run, negative for a fast oscillator, and the core drift
  // knob adds its size in the same direction. Without +osc_ppm the knob
  // only slows it.
  real  osc_period_ps = 40000.0;
  int   osc_ppm       = 0;
  logic osc_25m       = 1'b0;

  initial if ($value$plusargs("osc_ppm=%d", osc_ppm))
    $display("tb: board oscillator offset %0d ppm", osc_ppm);

  initial forever begin
    #(osc_period_ps * (1.0 + (osc_ppm < 0 ? real'(osc_ppm) - (core_drift_ppm < 0.0 ? -core_drift_ppm : core_drift_ppm)
                                          : real'(osc_ppm) + (core_drift_ppm < 0.0 ? -core_drift_ppm : core_drift_ppm)) * 1.0e-6) / 2.0);
    osc_25m = !osc_25m;
  end

  always @(sdram_paused)
    board.u_pll.hold_clkop = sdram_paused;

  yav1_fpga_top board (
    .osc_25m,
    .board_reset_n (arst_n),
    .trigger_in (1'b0),
    .status_led,
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n,
    .usb_siwu_n, .usb_wakeup_n, .usb_reset_n, .usb_gpio,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n,
    .sdram_a_we_n, .sdram_a_ba, .sdram_a_a, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n,
    .sdram_b_we_n, .sdram_b_ba, .sdram_b_a, .sdram_b_dqm, .sdram_b_dq
  );
`else
  yav1_subsystem #(
    .SDRAM_POWERUP_CYCLES (2000),
    .SDRAM_CAPTURE_EDGE   (CAPTURE_EDGE)
  ) dut (
    .clk_core, .clk_sdram,
    .clk_host (usb_clk),
    .arst_n,
    .trigger_in (1'b0),
    .status_led,
    .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n,
    .usb_siwu_n, .usb_wakeup_n, .usb_reset_n, .usb_gpio,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n,
    .sdram_a_we_n, .sdram_a_ba, .sdram_a_a, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n,
    .sdram_b_we_n, .sdram_b_ba, .sdram_b_a, .sdram_b_dqm, .sdram_b_dq
  );
`endif

  // external chips
  int errors_a, errors_b;

  sdram_model #(.POWERUP_NS(15_000.0)) u_sdram_a (
    .clk (sdram_a_clk), .cke (sdram_a_cke), .cs_n (sdram_a_cs_n), .ras_n (sdram_a_ras_n),
    .cas_n (sdram_a_cas_n), .we_n (sdram_a_we_n), .ba (sdram_a_ba), .a (sdram_a_a),
    .dqm (sdram_a_dqm), .dq (sdram_a_dq), .errors (errors_a)
  );

  sdram_model #(.POWERUP_NS(15_000.0)) u_sdram_b (
    .clk (sdram_b_clk), .cke (sdram_b_cke), .cs_n (sdram_b_cs_n), .ras_n (sdram_b_ras_n),
    .cas_n (sdram_b_cas_n), .we_n (sdram_b_we_n), .ba (sdram_b_ba), .a (sdram_b_a),
    .dqm (sdram_b_dqm), .dq (sdram_b_dq), .errors (errors_b)
  );

  usb_fifo_model u_usb (
    .usb_clk, .usb_data, .usb_be, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_oe_n, .usb_wr_n,
    .device_drive (`DATA_DRIVEN)
  );

  // check read words against the SDRAM arrays
  int          read_errors = 0;
  int unsigned read_queue [2][$];
  int          read_word [2] = '{0, 0};
  int          beat_gap [2] = '{0, 0};

  function automatic logic [31:0] stored_word(input int channel, input int unsigned address);
    return channel == 0 ? u_sdram_a.peek(23'(address)) : u_sdram_b.peek(23'(address));
  endfunction

  // Returns come back in request order on each channel. A core reset empties
  // the queues, because the channel closes its read port until no stale word can follow.
  always @(posedge `DUT.clk_core_run or negedge `DUT.rst_core_n)
    if (!`DUT.rst_core_n) begin
      for (int c = 0; c < 2; c++) begin
        read_queue[c].delete();
        read_word[c] = 0;
        beat_gap[c] = 0;
      end
    end else if (`DUT.ce_core) begin
      for (int c = 0; c < 2; c++) begin
        if (`DUT.rd_ret_valid[c]) begin
          if (read_queue[c].size() == 0) begin
            read_errors++;
            $display("%0t tb: FAIL channel %s returned a beat with no read outstanding", $time, c ? "B" : "A");
          end else begin
            int unsigned address;
            logic [63:0] wanted;
            address = read_queue[c][0] * 8 + 2 * read_word[c];
            wanted  = {stored_word(c, address + 1), stored_word(c, address)};
            if (!`DUT.rd_ret_error[c] && `DUT.rd_ret_data[c] !== wanted) begin
              read_errors++;
              if (read_errors <= 5)
                $display("%0t tb: FAIL channel %s read words 0x%06x and up as %016x, the SDRAM holds %016x",
                         $time, c ? "B" : "A", address, `DUT.rd_ret_data[c], wanted);
            end
            read_word[c]++;
            if (`DUT.rd_ret_last[c]) begin
              void'(read_queue[c].pop_front());
              read_word[c] = 0;
            end
          end
        end
        // Beats of a burst must follow on consecutive cycles unless a flush
        // retires the burst. The flush can show a cycle after the gap.
        if (`DUT.rd_flush[c])
          beat_gap[c] = 0;
        else if (!`DUT.rd_ret_valid[c] && read_word[c] != 0 && beat_gap[c] == 0)
          beat_gap[c] = read_word[c];
        if (`DUT.rd_ret_valid[c] && `DUT.rd_ret_last[c] && beat_gap[c] != 0) begin
          read_errors++;
          if (read_errors <= 5)
            $display("%0t tb: FAIL channel %s left a gap after beat %0d of a burst", $time, c ? "B" : "A",
                     beat_gap[c] - 1);
        end
        if (`DUT.rd_ret_valid[c] && `DUT.rd_ret_last[c])
          beat_gap[c] = 0;
        if (`DUT.rd_req_valid[c] && `DUT.rd_req_ready[c])
          read_queue[c].push_back(int'(`DUT.rd_req_addr[c]));
      end
    end

  // Count frozen core cycles, and freezes that start or end off a control-cycle
  // boundary or last an odd number of cycles. Count the
  // cycles in which a running core saw a lane's out_ready low outside a core
  // reset, and separately those in which the bridge had not waited for a
  // lane's words for 8 cycles, when only a missing freeze explains the stall.
  int         frozen_cycles = 0;
  int         odd_freezes   = 0;
  int         all_stalls    = 0;
  int         output_stalls = 0;
  int         freeze_length = 0;
  logic [7:0] wait_history  = '0;
  logic       run_last      = 1'b1;
  logic       phase_last    = 1'b0;

  always @(posedge `DUT.clk_core) begin
    if (`DUT.rst_ctrl_n && `DUT.core_run !== run_last && !phase_last) begin
      odd_freezes++;
      $display("%0t tb: FAIL core_run changed off a control-cycle boundary", $time);
    end
    run_last   = `DUT.core_run;
    phase_last = `DUT.ctrl_phase;
  end

  always @(posedge `DUT.clk_core)
    if (!`DUT.rst_ctrl_n)
      freeze_length = 0;
    else if (!`DUT.core_run) begin
      frozen_cycles++;
      freeze_length++;
    end else begin
      if (freeze_length % 2 != 0) begin
        odd_freezes++;
        $display("%0t tb: FAIL a freeze lasted %0d core cycles", $time, freeze_length);
      end
      freeze_length = 0;
      for (int lane = 0; lane < 2; lane++)
        if (`DUT.rst_core_n && `DUT.out_valid[lane] && !`DUT.out_ready[lane]) begin
          all_stalls++;
          if (wait_history == '0)
            output_stalls++;
        end
      wait_history = {wait_history[6:0], `DUT.lane_wait_sync};
    end

  // Count the read bursts that end at the core port while the replay capture
  // records, for the host to compare with the decoded capture.
  int capture_bursts [2] = '{0, 0};
  int capture_peak = 0;

  always @(posedge `DUT.clk_core_run)
    if (`DUT.ce_core && `DUT.rst_core_n && `DUT.u_capture.recording)
      for (int c = 0; c < 2; c++)
        if (`DUT.rd_ret_valid[c] && `DUT.rd_ret_last[c])
          capture_bursts[c]++;

  always @(posedge `DUT.clk_core)
    for (int s = 0; s < 2; s++)
      if (int'(`DUT.u_capture.fill[s]) > capture_peak)
        capture_peak = int'(`DUT.u_capture.fill[s]);

  // Count READ commands at each channel's pins, and the bursts with an error
  // beat that reach the core port while the replay capture records.
  int pin_reads [2]    = '{0, 0};
  int error_bursts [2] = '{0, 0};
  bit burst_error [2]  = '{0, 0};

  always @(posedge sdram_a_clk)
    if (sdram_a_cke && {sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n} == 4'b0101)
      pin_reads[0]++;

  always @(posedge sdram_b_clk)
    if (sdram_b_cke && {sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n} == 4'b0101)
      pin_reads[1]++;

  always @(posedge `DUT.clk_core_run)
    if (`DUT.ce_core && `DUT.rst_core_n && `DUT.u_capture.recording)
      for (int c = 0; c < 2; c++)
        if (`DUT.rd_ret_valid[c]) begin
          burst_error[c] = burst_error[c] || `DUT.rd_ret_error[c];
          if (`DUT.rd_ret_last[c]) begin
            error_bursts[c] += int'(burst_error[c]);
            burst_error[c] = 1'b0;
          end
        end

  // While the bridge clock is stopped and the bridge is held in reset, the
  // strobes must be inactive and the data bus released without a clock edge.
  int strobe_errors = 0;

  always #10ns
    if (u_usb.stopped && !`DUT.u_bridge.host_rst_n
        && ({usb_rd_n, usb_oe_n, usb_wr_n} !== 3'b111 || (`DATA_DRIVEN) !== 1'b0)) begin
      if (strobe_errors++ < 3)
        $display("%0t tb: FAIL bridge in reset without a clock, rd_n oe_n wr_n %b%b%b, data driven %b", $time,
                 usb_rd_n, usb_oe_n, usb_wr_n, `DATA_DRIVEN);
    end

  // Follow the loads apart from the control RTL. Every grant takes the next
  // load number. A target's fence flag may rise only for a fence report that
  // carries the target's current number, and a target may become valid only
  // after both channels have reported that fence.
  int          load_errors = 0;
  int          stale_fences = 0;
  int unsigned grants = 0;
  int          current_load [11];
  bit [1:0]    fenced [11];
  bit [10:0]   allowed_a = '0, allowed_b = '0;
  bit [10:0]   last_fence_a = '0, last_fence_b = '0, last_valid = '0;

  function automatic int target_of(input logic kind, input logic [3:0] index);
    return kind ? 9 + int'(index[0]) : int'(index);
  endfunction

  initial
    for (int t = 0; t < 11; t++)
      current_load[t] = -1;

  always @(posedge `DUT.clk_ctrl)
    if (`DUT.rst_ctrl_n && `DUT.ce_ctrl) begin
      for (int t = 0; t < 11; t++) begin
        if ((`DUT.u_control.fence_a[t] && !last_fence_a[t] && !allowed_a[t])
            || (`DUT.u_control.fence_b[t] && !last_fence_b[t] && !allowed_b[t])) begin
          if (load_errors++ < 5)
            $display("%0t tb: FAIL target %0d counted a fence that is not from its load %0d", $time, t, current_load[t]);
        end
        if (`DUT.u_control.valid[t] && !last_valid[t] && fenced[t] != 2'b11) begin
          if (load_errors++ < 5)
            $display("%0t tb: FAIL target %0d became valid before both fences of its load %0d", $time, t, current_load[t]);
        end
      end

      allowed_a = '0;
      allowed_b = '0;
      if (`DUT.claim_valid && `DUT.claim_ready && `DUT.claim_granted) begin
        automatic int t = target_of(`DUT.req.data[8], `DUT.req.data[3:0]);
        current_load[t] = int'(grants % 256);
        fenced[t] = 2'b00;
        grants++;
      end
      for (int c = 0; c < 2; c++)
        if (`DUT.fence_valid[c]) begin
          automatic logic [31:0] fence = `DUT.fence_data[c];
          automatic int t = target_of(fence[8], fence[15:12]);
          if (t < 11 && `DUT.u_control.loading[t] && int'(fence[7:0]) != current_load[t])
            stale_fences++;
          if (t < 11 && int'(fence[7:0]) == current_load[t]) begin
            fenced[t][c] = 1'b1;
            if (c == 0)
              allowed_a[t] = 1'b1;
            else
              allowed_b[t] = 1'b1;
          end
        end
      last_fence_a = `DUT.u_control.fence_a;
      last_fence_b = `DUT.u_control.fence_b;
      last_valid   = `DUT.u_control.valid;
    end

`include "tb/top/tb_board.svh"

`ifdef FPGA_TOP
`include "tb_rates.svh"
`endif

  // host program, ticked every 10 ns of board time
  string  scenario;
  int     seed;
  longint timeout_ns;

  task automatic apply_knob(input int kind, input int value);
    case (kind)
      1: fork
        begin
          $display("%0t tb: bridge clock stopped for %0d ns", $time, value);
          u_usb.stop_clock();
          #(longint'(value) * 1000);
          u_usb.host_to_device.delete();
          u_usb.host_pending.delete();
          u_usb.device_to_host.delete();
          u_usb.chip_buffer.delete();
          u_usb.resume_clock();
          $display("%0t tb: bridge clock running", $time);
        end
      join_none
      2: fork
        begin
          $display("%0t tb: sdram clock held for %0d ns", $time, value);
          sdram_paused = 1'b1;
          #(longint'(value) * 1000);
          sdram_paused = 1'b0;
        end
      join_none
      3: u_usb.txe_gap_pct = value;
      4: u_usb.rxf_gap_pct = value;
      5: u_usb.drift_ppm = real'(value);
      6: core_drift_ppm = real'(value);
      7: begin
        $display("%0t tb: host reads %0d%% of the chip's words", $time, value);
        u_usb.host_read_pct = value;
      end
      8: begin
        $display("%0t tb: host link at %0d MB/s in both directions together", $time, value);
        u_usb.host_link_mbps = value;
      end
      9: begin
        if (value != 0)
          $display("%0t tb: host link paused", $time);
        else
          $display("%0t tb: host link resumed", $time);
        u_usb.host_paused = value != 0;
      end
      default: $fatal(1, "tb: unknown knob %0d", kind);
    endcase
  endtask

  initial begin
    int unsigned word;
    int kind, value, status;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "frames";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("timeout_ns=%d", timeout_ns))
      timeout_ns = 200_000_000;
    if (tb_setup(scenario, seed) == 0)
      $fatal(1, "tb: FAIL, scenario %s could not be set up", scenario);

    // power-on reset
    #1_000_000;
    arst_n = 1'b1;
    $display("%0t tb: reset released", $time);

    // The FPGA top keeps its full SDRAM power-up wait, and a load that
    // reaches a channel still in reset is cancelled, so the host starts
    // only when both channels are up.
`ifdef FPGA_TOP
    wait (`DUT.chan_in_reset == 2'b00);
    $display("%0t tb: both SDRAM channels up", $time);
`endif

    forever begin
      #10_000;
      tb_probe(frozen_cycles, odd_freezes, output_stalls);
      tb_capture_probe(capture_bursts[0], capture_bursts[1]);
      tb_load_probe(stale_fences);
      tb_pin_probe(pin_reads[0], pin_reads[1], error_bursts[0], error_bursts[1], read_queue[1].size(), u_usb.words_in);
      while (tb_knob(kind, value) != 0)
        apply_knob(kind, value);
      if (!u_usb.stopped && u_usb.host_queued() >= 64)
        tb_host_poll($time);
      while (!u_usb.stopped && u_usb.host_queued() < 64 && tb_host_word($time, word) != 0)
        u_usb.push_word(word);
      while (u_usb.device_to_host.size() > 0)
        tb_device_word(u_usb.device_to_host.pop_front());
      status = tb_status();
      if (status != 0 || $time / 1000 > timeout_ns) begin
        $display("%0t tb: %0d frozen core cycles, %0d output stalls, %0d of them with the bridge waiting on the host",
                 $time, frozen_cycles, all_stalls, output_stalls);
        $display("%0t tb: capture queue peak fill %0d of 1024", $time, capture_peak);
        tb_report(errors_a + errors_b + u_usb.errors + read_errors + strobe_errors + load_errors);
        status = tb_status();
        if (status == 1 && errors_a + errors_b + u_usb.errors + read_errors + strobe_errors + load_errors == 0) begin
          $display("%0t tb: PASS %s", $time, scenario);
          $finish;
        end
        $fatal(1, "tb: FAIL %s%s", scenario, status == 0 ? " (time-out)" : "");
      end
    end
  end

endmodule
