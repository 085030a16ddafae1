// Clock-crossing library testbench

`timescale 1ns / 1ps

module tb_crossing;

  // ------------------------------------------------------------------
  // Clocks that can stop
  // ------------------------------------------------------------------

  logic wclk = 0, rclk = 0;
  bit   wclk_run = 1, rclk_run = 1;

  always #3.65 if (wclk_run) wclk = ~wclk;
  always #5.55 if (rclk_run) rclk = ~rclk;

  logic wrst_n = 0, rrst_n = 0;

  // ------------------------------------------------------------------
  // FIFO under test, 8 entries
  // ------------------------------------------------------------------

  logic        w_valid = 0, w_ready, r_valid, r_ready = 0;
  logic [15:0] w_data = '0, r_data;
  logic [3:0]  wr_count;

  yav1_async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) fifo (
    .wclk, .wrst_n, .w_valid, .w_ready, .w_data, .wr_count,
    .rclk, .rrst_n, .r_valid, .r_ready, .r_data
  );

  // Same FIFO reading ahead into a register, which must match it cycle by cycle
  logic        ahead_w_ready, ahead_r_valid;
  logic [15:0] ahead_r_data;
  logic [3:0]  ahead_wr_count;

  yav1_async_fifo #(.WIDTH(16), .DEPTH_LOG2(3), .READ_AHEAD(1'b1)) ahead_fifo (
    .wclk, .wrst_n, .w_valid, .w_ready(ahead_w_ready), .w_data, .wr_count(ahead_wr_count),
    .rclk, .rrst_n, .r_valid(ahead_r_valid), .r_ready, .r_data(ahead_r_data)
  );

  // Handshake between the same two clocks
  logic        src_valid = 0, src_ready, dst_valid, dst_ready = 0;
  logic [15:0] src_data = '0, dst_data;

  yav1_handshake #(.WIDTH(16)) handshake (
    .src_clk(wclk), .src_rst_n(wrst_n), .src_valid, .src_ready, .src_data,
    .dst_clk(rclk), .dst_rst_n(rrst_n), .dst_valid, .dst_ready, .dst_data
  );

  // Read return crossing as the channel builds it: a 64-bit beat FIFO and a
  // burst FIFO whose entry is written one write cycle after beat 3
  logic        beat_w_valid = 0, burst_w_valid = 0;
  logic [63:0] beat_w_data = '0, beat_r_data;
  logic [4:0]  beat_count;
  logic        beat_r_valid, beat_r_ready, burst_r_valid, burst_r_ready;
  logic        burst_r_data;

  /* verilator lint_off PINCONNECTEMPTY */
  yav1_async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) beat_fifo (
    .wclk, .wrst_n, .w_valid(beat_w_valid), .w_ready(), .w_data(beat_w_data), .wr_count(beat_count),
    .rclk, .rrst_n, .r_valid(beat_r_valid), .r_ready(beat_r_ready), .r_data(beat_r_data)
  );

  yav1_async_fifo #(.WIDTH(1), .DEPTH_LOG2(3)) burst_fifo (
    .wclk, .wrst_n, .w_valid(burst_w_valid), .w_ready(), .w_data(1'b1), .wr_count(),
    .rclk, .rrst_n, .r_valid(burst_r_valid), .r_ready(burst_r_ready), .r_data(burst_r_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("  ERROR @%0t: %s", $time, message);
  endfunction

  // ------------------------------------------------------------------
  // Traffic. Each word carries an epoch that changes at every reset, so
  // a word from before a flush is recognised after it.
  // ------------------------------------------------------------------

  bit        traffic_on = 0;
  logic [3:0] epoch = 0;
  int        fifo_sent = 0, fifo_seen = 0, hs_sent = 0, hs_seen = 0;
  int        fifo_next, hs_next;
  bit        fifo_synced = 0, hs_synced = 0;

  always @(posedge wclk) begin
    if (w_valid && w_ready) fifo_sent++;
    if (src_valid && src_ready) hs_sent++;
    // An offer made before a reset is dropped with it.
    if (!w_valid || w_ready || w_data[15:12] != epoch) begin
      w_valid <= traffic_on && ($urandom % 4 != 0);
      w_data  <= {epoch, 12'(fifo_sent)};
    end
    if (!src_valid || src_ready || src_data[15:12] != epoch) begin
      src_valid <= traffic_on && ($urandom % 3 == 0);
      src_data  <= {epoch, 12'(hs_sent)};
    end
  end

  // Words must arrive in order within one epoch. A word of the epoch before
  // may still be taken in the first two read clock edges of a new one,
  // because a write side reset reaches the read side through two stages.
  int  rclk_edges_in_epoch = 0;
  bit  late_word;

  always @(negedge rclk) rclk_edges_in_epoch++;

  function automatic bit from_old_epoch(input logic [3:0] word_epoch);
    if (word_epoch == epoch)
      return 0;
    if (word_epoch == epoch - 1'b1 && rclk_edges_in_epoch <= 2) begin
      late_word = 1;
      return 0;
    end
    return 1;
  endfunction

  always @(posedge rclk) begin
    late_word = 0;
    if (r_valid && r_ready) begin
      if (from_old_epoch(r_data[15:12]))
        fail($sformatf("FIFO word %04h from an old epoch after a flush", r_data));
      else if (late_word)
        ;
      else if (fifo_synced && r_data[11:0] != 12'(fifo_next))
        fail($sformatf("FIFO word %04h, expected sequence %0d", r_data, fifo_next));
      if (!late_word) begin
        fifo_next   = int'(r_data[11:0]) + 1;
        fifo_synced = 1;
        fifo_seen++;
      end
    end
    late_word = 0;
    if (dst_valid && dst_ready) begin
      if (from_old_epoch(dst_data[15:12]))
        fail($sformatf("handshake word %04h from an old epoch after a flush", dst_data));
      else if (late_word)
        ;
      else if (hs_synced && dst_data[11:0] != 12'(hs_next))
        fail($sformatf("handshake word %04h, expected sequence %0d", dst_data, hs_next));
      if (!late_word) begin
        hs_next   = int'(dst_data[11:0]) + 1;
        hs_synced = 1;
        hs_seen++;
      end
    end
    r_ready   <= $urandom % 3 != 0;
    dst_ready <= $urandom % 2 == 0;
  end

  // Write bursts of eight words on consecutive write cycles, paired into
  // beats, only while the beat FIFO has room for the whole burst, as the
  // controller reserves it. Word k of burst n is {epoch, n, k}.
  int   burst_sent = 0, burst_seen = 0, burst_next;
  int   word_phase = -1;
  bit   burst_synced = 0;
  logic [31:0] even_word;

  function automatic logic [31:0] return_word(input int burst, input int word);
    return {epoch, 12'(burst), 13'd0, 3'(word)};
  endfunction

  always @(posedge wclk) begin
    beat_w_valid  <= 1'b0;
    burst_w_valid <= beat_w_valid && beat_w_data[2:1] == 2'd3;
    if (!beat_fifo.wside_rst_n) begin
      word_phase    = -1;
      burst_w_valid <= 1'b0;
    end else if (word_phase >= 0) begin
      if (word_phase % 2 == 0)
        even_word = return_word(burst_sent, word_phase);
      else begin
        beat_w_valid <= 1'b1;
        beat_w_data  <= {return_word(burst_sent, word_phase), even_word};
      end
      word_phase++;
      if (word_phase == 8) begin
        word_phase = -1;
        burst_sent++;
      end
    end else if (traffic_on && int'(beat_count) <= 8 && $urandom % 3 == 0) begin
      word_phase = 0;
    end
  end

  // Start a burst only on its entry, then take a beat on every read cycle.
  // Every beat of a burst must then be in the beat FIFO.
  int beat_index = 0;

  assign burst_r_ready = burst_r_valid && beat_index == 0 && start_burst;
  assign beat_r_ready  = beat_index != 0 || burst_r_ready;

  bit start_burst = 0;

  always @(posedge rclk) begin
    if (!beat_fifo.rside_rst_n) begin
      beat_index = 0;
    end else if (beat_r_ready) begin
      if (!beat_r_valid)
        fail($sformatf("beat %0d of a burst not yet crossed when its burst entry had", beat_index));
      else if (beat_r_data[63:60] != beat_r_data[31:28] || from_old_epoch(beat_r_data[63:60]))
        fail($sformatf("beat %016h from an old epoch after a flush", beat_r_data));
      else if (beat_r_data[63:60] != epoch)
        ;
      else begin
        if (beat_index == 0 && burst_synced && int'(beat_r_data[27:16]) != (burst_next % 4096))
          fail($sformatf("burst %0d, expected %0d", beat_r_data[27:16], burst_next % 4096));
        if (beat_r_data[2:0] != 3'(2 * beat_index) || beat_r_data[34:32] != 3'(2 * beat_index + 1) ||
            beat_r_data[59:48] != beat_r_data[27:16])
          fail($sformatf("beat %0d holds %016h", beat_index, beat_r_data));
        if (beat_index == 0) begin
          burst_next   = int'(beat_r_data[27:16]) + 1;
          burst_synced = 1;
        end
      end
      beat_index = (beat_index + 1) % 4;
      if (beat_index == 0)
        burst_seen++;
    end
    start_burst <= $urandom % 2 == 0;
  end

  // ------------------------------------------------------------------
  // Port rules, sampled away from the edges. A side closes at once on its
  // own reset and by its second clock edge after its partner's, and never
  // opens while either reset is held. Opening in that window would mean
  // that it took the partner's cleared pointer or toggle for new words or
  // free space.
  // ------------------------------------------------------------------

  int wclk_edges_in_read_reset = 0, rclk_edges_in_write_reset = 0;

  always @(posedge wclk) wclk_edges_in_read_reset  = rrst_n ? 0 : wclk_edges_in_read_reset + 1;
  always @(posedge rclk) rclk_edges_in_write_reset = wrst_n ? 0 : rclk_edges_in_write_reset + 1;

  always @(negedge wclk) begin
    if (ahead_w_ready !== w_ready || ahead_wr_count !== wr_count)
      fail("read-ahead FIFO write side differs from the direct FIFO");
    if ((!wrst_n || wclk_edges_in_read_reset >= 2) && w_ready)
      fail("FIFO write ready with a side in reset");
    if ((!wrst_n || wclk_edges_in_read_reset >= 2) && src_ready)
      fail("handshake source ready with a side in reset");
    if (wr_count > 8)                      fail($sformatf("fill count %0d", wr_count));
  end

  always @(negedge rclk) begin
    if (ahead_r_valid !== r_valid || (r_valid && ahead_r_data !== r_data))
      fail($sformatf("read-ahead FIFO gives valid %b data %04h, direct FIFO valid %b data %04h",
                     ahead_r_valid, ahead_r_data, r_valid, r_data));
    if ((!rrst_n || rclk_edges_in_write_reset >= 2) && r_valid)
      fail("FIFO read valid with a side in reset");
    if ((!rrst_n || rclk_edges_in_write_reset >= 2) && dst_valid)
      fail("handshake destination valid with a side in reset");
    if ((!rrst_n || rclk_edges_in_write_reset >= 2) && (beat_r_valid || burst_r_valid))
      fail("return crossing valid with a side in reset");
  end

  // A side must not open before its partner has been held, even when the
  // partner's clock is stopped.
  bit write_closed_expected = 0;

  always @(negedge wclk)
    if (write_closed_expected && (w_ready || src_ready))
      fail("write side open before the read side has been reset");

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  int passed = 0, failed = 0, errors_at_start;

  task automatic begin_case(input string name);
    $display("case %s", name);
    errors_at_start = errors;
  endtask

  task automatic end_case(input string name);
    if (errors == errors_at_start) begin
      passed++;
      $display("  PASS %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d errors)", name, errors - errors_at_start);
    end
  endtask

  // Start a new epoch while every side is in reset.
  task automatic new_epoch();
    epoch        = epoch + 1'b1;
    rclk_edges_in_epoch = 0;
    fifo_synced  = 0;
    hs_synced    = 0;
    burst_synced = 0;
  endtask

  task automatic run_traffic(input int ns, input string name);
    int fifo_before = fifo_seen, hs_before = hs_seen, burst_before = burst_seen;
    traffic_on = 1;
    #(ns * 1.0);
    $display("  %s: %0d FIFO words, %0d handshake words, %0d return bursts", name, fifo_seen - fifo_before,
             hs_seen - hs_before, burst_seen - burst_before);
    if (fifo_seen == fifo_before || hs_seen == hs_before || burst_seen == burst_before)
      fail("no traffic");
  endtask

  // Reset one side between edges, in mid-traffic.
  task automatic pulse_reset(input bit write_side, input real hold_ns);
    #(1.7);
    if (write_side) wrst_n = 0; else rrst_n = 0;
    new_epoch();
    #(hold_ns);
    if (write_side) @(posedge wclk); else @(posedge rclk);
    if (write_side) wrst_n <= 1; else rrst_n <= 1;
  endtask

  initial begin
    $display("tb_crossing: FIFO of 8 entries, handshake and read return crossing, write clock 137 MHz, read clock 90 MHz");
    #50;
    @(posedge wclk) wrst_n <= 1;
    @(posedge rclk) rrst_n <= 1;

    begin_case("traffic");
    run_traffic(20_000, "traffic");
    traffic_on = 0;
    #500;
    if (fifo_seen != fifo_sent) fail($sformatf("FIFO sent %0d, received %0d", fifo_sent, fifo_seen));
    if (hs_seen != hs_sent)     fail($sformatf("handshake sent %0d, received %0d", hs_sent, hs_seen));
    if (burst_seen != burst_sent)
      fail($sformatf("return crossing sent %0d bursts, received %0d", burst_sent, burst_seen));
    end_case("traffic");

    begin_case("write_reset");
    run_traffic(2_000, "before");
    pulse_reset(1, 20.0);
    run_traffic(4_000, "after");
    end_case("write_reset");

    begin_case("read_reset");
    run_traffic(2_000, "before");
    pulse_reset(0, 20.0);
    run_traffic(4_000, "after");
    end_case("read_reset");

    // Stop the read clock with its side held in reset, then reset the
    // write side. Both sides must clear with no read clock edge.
    begin_case("stopped_clock_held_reset");
    run_traffic(2_000, "before");
    traffic_on = 0;
    @(negedge rclk);
    rclk_run = 0;
    #0.5;
    rrst_n   = 0;
    #1.3;
    wrst_n = 0;
    new_epoch();
    #20;
    if (fifo.wptr_gray != '0 || fifo.rptr_gray != '0 || beat_fifo.wptr_gray != '0 || beat_fifo.rptr_gray != '0 ||
        burst_fifo.wptr_gray != '0 || burst_fifo.rptr_gray != '0)
      fail("pointers not cleared while the read clock is stopped");
    if (handshake.req_toggle || handshake.ack_toggle)
      fail("handshake toggles not cleared while the read clock is stopped");
    @(posedge wclk) wrst_n <= 1;
    #200;
    if (w_ready)
      fail("write side open while the read side is held in reset");
    rclk_run = 1;
    @(posedge rclk) rrst_n <= 1;
    run_traffic(4_000, "after");
    end_case("stopped_clock_held_reset");

    // Stop the read clock with its side running, then reset the write
    // side. The read side takes the reset on its own clock, so the write
    // side stays closed until the read clock returns, and no word from
    // before the reset is read after it.
    begin_case("stopped_clock_running_side");
    run_traffic(2_000, "before");
    @(negedge rclk);
    rclk_run = 0;
    #1.3;
    wrst_n = 0;
    new_epoch();
    #20;
    if (!fifo.rside_rst_n || !beat_fifo.rside_rst_n || !burst_fifo.rside_rst_n || !handshake.dst_side_rst_n)
      fail("read side reset with no read clock edge");
    @(posedge wclk) wrst_n <= 1;
    write_closed_expected = 1;
    #300;
    write_closed_expected = 0;
    rclk_run = 1;
    run_traffic(4_000, "after");
    end_case("stopped_clock_running_side");

    // An access offered from the first cycle after a reset ends
    begin_case("first_cycle_after_reset");
    traffic_on = 1;
    #1.7;
    wrst_n = 0;
    rrst_n = 0;
    new_epoch();
    #30;
    fork
      @(posedge wclk) wrst_n <= 1;
      @(posedge rclk) rrst_n <= 1;
    join
    run_traffic(3_000, "after");
    end_case("first_cycle_after_reset");

    traffic_on = 0;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("tb_crossing: simulation limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
