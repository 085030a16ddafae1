// Replay capture unit testbench

`timescale 1ns / 1ps

module tb_capture;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_ce = 1'b1;
  logic core_rst_n = 1'b1;
  logic arm = 1'b0;
  logic link_up = 1'b1;
  logic abort_req = 1'b0;
  logic frame_start_toggle = 1'b0;
  logic [7:0] frame_number = '0;
  logic [1:0] rd_ret_valid = '0, rd_ret_last = '0, rd_ret_error = '0;
  logic [1:0] chan_flush = '0;
  logic [1:0] out_ready = 2'b11;
  logic running, lost, above_mark;
  logic pkt_valid, pkt_ready;
  logic [31:0] pkt_data;
  logic [5:0] pkt_sent = '0;

  always #5 clk = !clk;

  yav1_capture dut (.*);

  // ------------------------------------------------------------------
  // Bridge: words wait in its FIFO and output path until the chip takes
  // them, and a link loss drops what is still there
  // ------------------------------------------------------------------

  localparam int FLIGHT_WORDS = 20;

  logic [31:0] in_flight [$];
  int          words_sent = 0;
  logic [5:0]  sent_delay [2] = '{6'd0, 6'd0};

  // ------------------------------------------------------------------
  // Freeze and host pace
  // ------------------------------------------------------------------

  int  freeze_pct = 0;       // chance of a frozen cycle
  bit  freeze_on_mark = 1'b1;
  int  host_pct = 100;       // chance that the host takes a word
  bit  host_stopped = 1'b0;
  bit  bridge_hold = 1'b0;   // words stay in the bridge model
  int  bridge_budget = -1;   // words that may still leave it, -1 for any
  int  frozen_total = 0;
  int  peak_fill = 0;

  // Freezes come in runs of two cycles, like whole control cycles.
  int  freeze_left = 0;

  always @(negedge clk) begin
    if (freeze_left > 0)
      freeze_left--;
    else if (freeze_on_mark && above_mark)
      freeze_left = 1;
    else if ($urandom_range(99) < freeze_pct)
      freeze_left = 1 + 2 * $urandom_range(3);
    else
      freeze_left = -1;
    core_ce   = freeze_left < 0;
    if (freeze_left < 0)
      freeze_left = 0;
    else
      frozen_total++;
    pkt_ready = link_up && !host_stopped && in_flight.size() < FLIGHT_WORDS && $urandom_range(99) < host_pct;
  end

  always @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (int'(dut.fill[s]) > peak_fill)
        peak_fill = int'(dut.fill[s]);

  // ------------------------------------------------------------------
  // Expected records, written from what the testbench drives
  // ------------------------------------------------------------------

  typedef enum {M_IDLE, M_ARMED, M_RECORD, M_WAIT} model_e;

  model_e      model = M_IDLE;
  int unsigned stamp = 0;
  bit          toggle_seen = 1'b0;
  bit          model_first = 1'b0;
  int          model_frame = 0;
  bit          arm_seen = 1'b0, reset_seen = 1'b0, abort_seen = 1'b0;
  bit  [1:0]   ready_seen = 2'b11;
  bit  [1:0]   flush_seen = 2'b00;
  int unsigned word_cycle [2][4];
  int          word_index [2] = '{0, 0};
  bit          word_error [2];
  bit          word_start [2] = '{1, 1};
  string       expected [2][$];
  int          capture_mark [2] = '{0, 0};

  // closing records belong to no frame
  function automatic void expect_line(input int s, input string line);
    expected[s].push_back(line == "end" || line == "link_lost" ? line : $sformatf("F%0d %s", model_frame, line));
  endfunction

  always @(posedge clk) begin
    // frame start, stamp and first cycle
    if (arm && !arm_seen && model == M_IDLE && link_up)
      model = M_ARMED;
    if (!arm && arm_seen && model != M_IDLE) begin
      for (int s = 0; s < 2; s++)
        expect_line(s, "end");
      model = M_IDLE;
    end
    arm_seen = arm;

    if (!core_rst_n && !reset_seen && model == M_RECORD) begin
      string name;
      name = abort_seen ? "abort" : "core_reset";
      for (int s = 0; s < 2; s++)
        expect_line(s, $sformatf("%s %0d", name, stamp));
      model = M_WAIT;
      word_index = '{0, 0};
    end
    reset_seen = !core_rst_n;
    if (abort_req && model == M_RECORD)
      abort_seen = 1'b1;

    for (int s = 0; s < 2; s++) begin
      if (chan_flush[s] && !flush_seen[s] && model == M_RECORD)
        expect_line(s, $sformatf("flush %0d", stamp));
      flush_seen[s] = chan_flush[s];
    end

    if (core_ce) begin
      for (int s = 0; s < 2; s++) begin
        if (model == M_RECORD && model_first) begin
          expect_line(s, $sformatf("frame %0d", out_ready[s]));
        end else if (model == M_RECORD && out_ready[s] != ready_seen[s]) begin
          expect_line(s, $sformatf("ready %0d %0d", stamp, out_ready[s]));
        end
        ready_seen[s] = out_ready[s];

        if (rd_ret_valid[s]) begin
          if (model == M_RECORD && (word_index[s] > 0 || word_start[s])) begin
            word_cycle[s][word_index[s]] = stamp;
            word_error[s] = word_index[s] == 0 ? rd_ret_error[s] : word_error[s] | rd_ret_error[s];
            word_index[s]++;
            if (rd_ret_last[s]) begin
              string line;
              line = $sformatf("burst %0d", word_error[s]);
              for (int k = 0; k < 4; k++)
                line = {line, $sformatf(" %0d", word_cycle[s][k])};
              expect_line(s, line);
              word_index[s] = 0;
            end
          end
          word_start[s] = rd_ret_last[s];
        end
      end
      model_first = 1'b0;

      if (frame_start_toggle != toggle_seen && (model == M_ARMED || model == M_RECORD || model == M_WAIT)) begin
        model       = M_RECORD;
        model_first = 1'b1;
        model_frame = frame_number;
        abort_seen  = 1'b0;
        word_index  = '{0, 0};
      end
      stamp = frame_start_toggle != toggle_seen ? 0 : stamp + 1;
      toggle_seen = frame_start_toggle;
    end
  end

  // ------------------------------------------------------------------
  // Decode CAPTURE packets as the host does
  // ------------------------------------------------------------------

  string       decoded [2][$];
  int          packets = 0, entries = 0, stamps = 0, bad = 0;
  int unsigned anchor [2];
  int          stamp_step [2] = '{0, 0};
  int unsigned stamp_low [2];
  bit          flag_error [2], flag_gap [2], flags_set [2];
  int          data_left [2] = '{0, 0};
  int unsigned burst_cycles [2][4];
  bit          burst_error [2];
  bit          lane_ready [2];
  int          decode_frame [2] = '{-1, -1};
  bit          frame_closed [2];
  int          header_left = 0;
  int          header_stream = 0;

  function automatic void decoded_line(input int s, input string line);
    decoded[s].push_back(line == "end" || line == "link_lost" ? line : $sformatf("F%0d %s", decode_frame[s], line));
  endfunction

  function automatic void decode_burst_line(input int s);
    string line;
    line = $sformatf("burst %0d", burst_error[s]);
    for (int k = 0; k < 4; k++)
      line = {line, $sformatf(" %0d", burst_cycles[s][k])};
    decoded_line(s, line);
  endfunction

  function automatic void decode_entry(input int s, input logic [17:0] entry);
    logic [15:0] value;
    value = entry[15:0];
    entries++;
    if (stamp_step[s] != 0 || data_left[s] != 0) begin
      if (entry[17:16] != 2'd2) begin
        bad++;
        $display("capture: FAIL stream %0d entry %05x where a DATA entry is due", s, entry);
        stamp_step[s] = 0;
        data_left[s] = 0;
        return;
      end
      if (stamp_step[s] == 1) begin
        stamp_low[s] = value;
        stamp_step[s] = 2;
      end else if (stamp_step[s] == 2) begin
        anchor[s] = {value, stamp_low[s][15:0]};
        stamp_step[s] = 0;
      end else begin
        int k;
        k = 4 - data_left[s];
        burst_cycles[s][k] = burst_cycles[s][k - 1] + value;
        data_left[s]--;
        if (data_left[s] == 0)
          decode_burst_line(s);
      end
      return;
    end
    case (entry[17:16])
      2'd0: begin
        anchor[s] = anchor[s] + value;
        burst_cycles[s][0] = anchor[s];
        burst_error[s] = flags_set[s] && flag_error[s];
        if (flags_set[s] && flag_gap[s]) begin
          data_left[s] = 3;
        end else begin
          for (int k = 1; k < 4; k++)
            burst_cycles[s][k] = anchor[s] + k;
          decode_burst_line(s);
        end
        flags_set[s] = 1'b0;
      end
      2'd1: begin
        anchor[s] = anchor[s] + value;
        lane_ready[s] = !lane_ready[s];
        decoded_line(s, $sformatf("ready %0d %0d", anchor[s], lane_ready[s]));
      end
      2'd2: begin
        bad++;
        $display("capture: FAIL stream %0d DATA entry %05x with nothing before it", s, entry);
      end
      default:
        case (value[15:12])
          4'd0: begin
            decode_frame[s] = value[11:4];
            anchor[s] = 0;
            lane_ready[s] = value[0];
            decoded_line(s, $sformatf("frame %0d", value[0]));
          end
          4'd1: begin
            flags_set[s] = 1'b1;
            flag_error[s] = value[0];
            flag_gap[s] = value[1];
          end
          4'd2: begin
            stamp_step[s] = 1;
            stamps++;
          end
          4'd3: decoded_line(s, $sformatf("abort %0d", anchor[s]));
          4'd4: decoded_line(s, $sformatf("core_reset %0d", anchor[s]));
          4'd5: decoded_line(s, $sformatf("flush %0d", anchor[s]));
          4'd6: decoded_line(s, "link_lost");
          4'd7: decoded_line(s, "end");
          default: begin
            bad++;
            $display("capture: FAIL stream %0d unknown event %05x", s, entry);
          end
        endcase
    endcase
  endfunction

  always @(posedge clk) begin
    logic [31:0] word;
    if (link_up && !bridge_hold && bridge_budget != 0 && in_flight.size() > 0) begin
      word = in_flight.pop_front();
      words_sent++;
      if (bridge_budget > 0)
        bridge_budget--;
      decode_word(word);
    end
    if (pkt_valid && pkt_ready)
      in_flight.push_back(pkt_data);

    // the count reaches the capture through a two-stage synchronizer
    pkt_sent      <= sent_delay[1];
    sent_delay[1] <= sent_delay[0];
    sent_delay[0] <= 6'(words_sent);
  end

  function automatic void decode_word(input logic [31:0] word);
    if (header_left == 0) begin
      if (word[31:28] != 4'd6 || word[25:16] != '0 || word[15:0] == 0 || word[15:0] > 256) begin
        bad++;
        $display("capture: FAIL bad CAPTURE header %08x", word);
      end
      header_left = int'(word[15:0]);
      header_stream = int'(word[27:26]);
      packets++;
    end else begin
      if (word[31:18] != '0) begin
        bad++;
        $display("capture: FAIL payload word %08x has bits above 17", word);
      end
      decode_entry(header_stream, word[17:0]);
      header_left--;
    end
  endfunction

  // A link loss cuts the packet that is on its way and drops the words that
  // the bridge still holds.
  always @(negedge link_up) begin
    header_left = 0;
    in_flight.delete();
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for a number of unfrozen cycles
  task automatic run(input int count);
    while (count > 0) begin
      @(posedge clk);
      if (core_ce)
        count--;
    end
  endtask

  // Drive one beat per unfrozen cycle, with idle cycles from gaps[k] before beat k.
  // A beat stays presented through frozen cycles, as the channel's register does.
  task automatic burst(input int s, input int gaps[4], input bit error_from_beat = 0, input int error_beat = 4);
    for (int k = 0; k < 4; k++) begin
      if (gaps[k] > 0) begin
        @(negedge clk);
        rd_ret_valid[s] = 1'b0;
        run(gaps[k]);
      end
      @(negedge clk);
      rd_ret_valid[s] = 1'b1;
      rd_ret_last[s]  = k == 3;
      rd_ret_error[s] = error_from_beat && k >= error_beat;
      do @(posedge clk); while (!core_ce);
    end
    @(negedge clk);
    rd_ret_valid[s] = 1'b0;
    rd_ret_last[s]  = 1'b0;
    rd_ret_error[s] = 1'b0;
  endtask

  int no_gaps [4] = '{0, 0, 0, 0};

  // Drive bursts with no idle cycle between them, one every four unfrozen
  // cycles, with an out_ready change of the stream's lane at beat 1 of each
  // burst when asked.
  task automatic burst_train(input int s, input int count, input bit error = 0, input bit ready_inside = 0);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < 4; k++) begin
        @(negedge clk);
        rd_ret_valid[s] = 1'b1;
        rd_ret_last[s]  = k == 3;
        rd_ret_error[s] = error;
        if (ready_inside && k == 1)
          out_ready[s] = !out_ready[s];
        do @(posedge clk); while (!core_ce);
      end
    @(negedge clk);
    rd_ret_valid[s] = 1'b0;
    rd_ret_last[s]  = 1'b0;
    rd_ret_error[s] = 1'b0;
  endtask

  task automatic start_frame(input int number);
    @(negedge clk);
    frame_number = 8'(number);
    frame_start_toggle = !frame_start_toggle;
    run(2);
  endtask

  task automatic set_ready(input int s, input bit value);
    @(negedge clk);
    out_ready[s] = value;
  endtask

  // wait until every queued entry has reached the host
  task automatic drain();
    int guard;
    guard = 0;
    cycles(5);
    while ((dut.fill[0] != 0 || dut.fill[1] != 0 || int'(dut.packet) != 0 || dut.g_stream[0].busy
            || dut.g_stream[1].busy || in_flight.size() != 0) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    cycles(20);
  endtask

  // wait until the capture has handed a number of words that the bridge model holds
  task automatic wait_handed(input int count);
    int guard;
    guard = 0;
    while ((in_flight.size() < count || dut.fill[0] != 0 || dut.fill[1] != 0 || int'(dut.packet) != 0)
           && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
  endtask

  // expect LINK_LOST instead of the END of the streams given
  task automatic replace_end(input bit [1:0] streams);
    for (int s = 0; s < 2; s++)
      if (streams[s]) begin
        if (expected[s].size() > 0 && expected[s][expected[s].size() - 1] == "end")
          void'(expected[s].pop_back());
        expected[s].push_back("link_lost");
      end
  endtask

  int checks = 0, failures = 0;
  int lost_seen = 0;
  bit lost_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n && lost && !lost_last)
      lost_seen++;
    lost_last = lost;
  end

  task automatic check(input string what, input bit ok);
    checks++;
    if (ok)
      $display("capture: %-62s pass", what);
    else begin
      failures++;
      $display("capture: %-62s FAIL", what);
    end
  endtask

  // compare decoded and expected records of both streams
  task automatic compare(input string what);
    bit same;
    same = bad == 0;
    for (int s = 0; s < 2; s++) begin
      if (decoded[s].size() != expected[s].size())
        same = 1'b0;
      for (int i = 0; i < expected[s].size() || i < decoded[s].size(); i++) begin
        string want, got;
        want = i < expected[s].size() ? expected[s][i] : "(none)";
        got  = i < decoded[s].size() ? decoded[s][i] : "(none)";
        if (want != got) begin
          if (same || i < 3)
            $display("capture: stream %0d record %0d is '%s', expected '%s'", s, i, got, want);
          same = 1'b0;
          break;
        end
      end
    end
    if (!same)
      $display("capture: decoded %0d and %0d records", decoded[0].size(), decoded[1].size());
    check($sformatf("%s (%0d and %0d records)", what, expected[0].size(), expected[1].size()), same);
  endtask

  // The streams are written in the order of their records, and records of one
  // cycle in the order frame start, event, ready, burst. Compare them sorted
  // within each frame, as the decoded file is.
  task automatic sort_frames();
    for (int s = 0; s < 2; s++) begin
      expected[s].sort();
      decoded[s].sort();
    end
  endtask

  int seed;
  int gaps_a [4] = '{0, 2, 1, 5};
  int gaps_b [4] = '{0, 3, 0, 0};

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("capture: seed %0d", seed);

    cycles(5);
    rst_n = 1'b1;
    cycles(5);

    // frame with bursts, gaps, errors and out_ready changes, freezes off
    $display("capture: frame 5, bursts with and without gaps and errors");
    @(negedge clk);
    arm = 1'b1;
    out_ready = 2'b10;
    cycles(4);
    check("STATUS running after the arm", running);
    start_frame(5);
    run(10);
    burst(0, no_gaps);
    burst(1, gaps_a);
    run(3);
    burst(0, no_gaps, 1, 0);
    burst(1, gaps_b, 1, 2);
    set_ready(0, 1'b1);
    run(7);
    set_ready(1, 1'b0);
    run(1);
    set_ready(1, 1'b1);
    // both channels in the same cycles, and a change inside a burst
    fork
      burst(0, no_gaps);
      burst(1, no_gaps);
      begin
        run(3);
        set_ready(0, 1'b0);
      end
    join
    drain();
    compare("bursts, gaps, errors and out_ready changes");

    // out_ready inside and outside a freeze
    $display("capture: out_ready changes inside a freeze");
    @(negedge clk);
    freeze_pct = 0;
    force core_ce = 1'b0;
    @(negedge clk);
    out_ready[1] = 1'b0;
    cycles(4);
    @(negedge clk);
    out_ready[1] = 1'b1;
    // a change that reverts inside the same freeze is not a change
    out_ready[0] = 1'b1;
    cycles(3);
    @(negedge clk);
    out_ready[0] = 1'b0;
    cycles(2);
    @(negedge clk);
    release core_ce;
    run(5);
    @(negedge clk);
    force core_ce = 1'b0;
    out_ready[1] = 1'b0;
    cycles(6);
    @(negedge clk);
    release core_ce;
    run(4);
    drain();
    compare("out_ready changes inside and outside a freeze");

    // a delta beyond 16 bits needs a stamp
    $display("capture: a delta beyond 16 bits");
    begin
      int stamps_before;
      stamps_before = stamps;
      run(70000);
      burst(0, no_gaps);
      set_ready(1, 1'b1);
      run(66000);
      set_ready(1, 1'b0);
      drain();
      compare("bursts and changes after 70,000 and 66,000 cycles");
      check("a STAMP was written for each long delta", stamps - stamps_before >= 2);
    end

    // random freezes and host stalls with a flush
    $display("capture: random freezes and host pace, flush of channel B");
    freeze_pct = 20;
    host_pct = 30;
    for (int i = 0; i < 40; i++) begin
      int g [4];
      for (int k = 0; k < 4; k++)
        g[k] = $urandom_range(3) == 0 ? $urandom_range(4) : 0;
      fork
        burst(i & 1, g, $urandom_range(9) == 0, $urandom_range(3));
        begin
          run($urandom_range(12));
          set_ready(i & 1, !out_ready[i & 1]);
        end
      join
      run($urandom_range(5));
    end
    @(negedge clk);
    chan_flush[1] = 1'b1;
    run(6);
    @(negedge clk);
    chan_flush[1] = 1'b0;
    burst(1, no_gaps, 1, 0);
    host_pct = 100;
    freeze_pct = 0;
    drain();
    sort_frames();
    compare("random freezes, host stalls and a flush");

    // abort, then core reset in the next frame
    $display("capture: abort and core reset");
    start_frame(6);
    burst(0, no_gaps);
    run(3);
    @(negedge clk);
    abort_req = 1'b1;
    cycles(2);
    @(negedge clk);
    abort_req = 1'b0;
    core_rst_n = 1'b0;
    cycles(3);
    burst(1, no_gaps);
    @(negedge clk);
    core_rst_n = 1'b1;
    run(5);
    burst(0, no_gaps);
    start_frame(7);
    run(9);
    burst(1, no_gaps);
    @(negedge clk);
    core_rst_n = 1'b0;
    cycles(4);
    @(negedge clk);
    core_rst_n = 1'b1;
    start_frame(8);
    burst(0, no_gaps);
    drain();
    sort_frames();
    compare("abort, core reset and the frames after them");

    // the host stops reading, and the freeze keeps the queue from overflowing
    $display("capture: host stopped with the freeze");
    host_stopped = 1'b1;
    peak_fill = 0;
    fork
      for (int i = 0; i < 160; i++)
        burst(i & 1, gaps_a);
      begin
        bit seen;
        seen = 1'b0;
        for (int t = 0; t < 20000 && !seen; t++) begin
          @(posedge clk);
          seen = above_mark;
        end
        check("mark flag asserted while the host is stopped", seen);
        cycles(3000);
        host_stopped = 1'b0;
      end
    join
    check($sformatf("queue fill at most 432 with the freeze (peak %0d)", peak_fill), peak_fill <= 432);
    drain();
    sort_frames();
    compare("records kept through a long host stop");
    check("no record lost with the freeze", lost_seen == 0);

    // A lane wait holds the freeze off. With the host stopped, fill both
    // queues past the mark, then let each channel return 513 more bursts
    // with four out_ready changes.
    $display("capture: lane wait of 513 bursts a channel from the mark");
    host_stopped = 1'b1;
    freeze_on_mark = 1'b0;
    while (!above_mark) begin
      fork
        burst(0, no_gaps);
        burst(1, no_gaps);
      join
    end
    peak_fill = 0;
    $display("capture: wait starts at fills %0d and %0d", dut.fill[0], dut.fill[1]);
    for (int i = 0; i < 513; i++) begin
      fork
        burst(0, no_gaps);
        burst(1, no_gaps);
      join
      if (i % 128 == 100)
        set_ready(0, !out_ready[0]);
    end
    check($sformatf("513 bursts above the mark fit the queue, which never fills (peak %0d)", peak_fill), peak_fill < 1024);
    check("no record lost in the lane wait", lost_seen == 0);
    freeze_on_mark = 1'b1;
    host_stopped = 1'b0;
    drain();
    sort_frames();
    compare("records kept through a lane wait");

    // A READY record inside a burst makes the next burst need a stamp, while
    // the burst after it completes four cycles later.
    $display("capture: out_ready change inside each of 24 back-to-back bursts");
    begin
      int lost_before;
      lost_before = lost_seen;
      burst_train(1, 24, 0, 1);
      drain();
      sort_frames();
      compare("24 back-to-back bursts, each with an out_ready change");
      check("no burst lost behind READY records", lost_seen == lost_before);
    end

    // A flush inside a burst with a gap, then retired bursts with the error
    // flag back to back.
    $display("capture: flush inside a burst, then retired bursts");
    begin
      int lost_before;
      int gaps_flush [4] = '{0, 0, 5, 0};
      lost_before = lost_seen;
      fork
        begin
          burst(1, gaps_flush, 1, 2);
          burst_train(1, 12, 1);
        end
        begin
          run(3);
          @(negedge clk);
          chan_flush[1] = 1'b1;
          set_ready(1, !out_ready[1]);
          run(4);
          @(negedge clk);
          chan_flush[1] = 1'b0;
        end
      join
      drain();
      sort_frames();
      compare("flush, a burst with a gap and 12 retired bursts");
      check("no burst lost around the flush", lost_seen == lost_before);
    end

    // The most that can wait ahead of a burst: a stamped burst with gap
    // followers, an event, and four READY records of which the first needs a
    // stamp. Then 20 bursts follow back to back.
    $display("capture: the most entries ahead of a burst");
    begin
      int lost_before;
      int gaps_long [4] = '{0, 0, 8, 0};
      lost_before = lost_seen;
      fork
        begin
          burst(0, gaps_long);
          burst(0, gaps_long);
          burst_train(0, 20);
        end
        begin
          run(11);
          for (int i = 0; i < 4; i++)
            set_ready(0, !out_ready[0]);
          @(negedge clk);
          chan_flush[0] = 1'b1;
          run(2);
          @(negedge clk);
          chan_flush[0] = 1'b0;
        end
      join
      drain();
      sort_frames();
      compare("an event, four READY records and 22 bursts");
      check("no burst lost in the worst case ahead of a burst", lost_seen == lost_before);
    end

    // disarm
    $display("capture: disarm");
    @(negedge clk);
    arm = 1'b0;
    drain();
    sort_frames();
    compare("END in both streams after the disarm");
    check("STATUS running clear after END", !running);

    // a link loss after both END entries reached the chip adds nothing
    $display("capture: link loss after the END entries were sent");
    @(negedge clk);
    link_up = 1'b0;
    cycles(50);
    @(negedge clk);
    link_up = 1'b1;
    drain();
    compare("no closing entry after a link loss with the capture closed");
    check("STATUS running clear after a link loss with the capture closed", !running);

    // END entries that wait in the bridge when the link drops are replaced
    $display("capture: link loss with both END entries in the bridge");
    @(negedge clk);
    arm = 1'b1;
    cycles(3);
    start_frame(11);
    burst(0, no_gaps);
    burst(1, gaps_b);
    drain();
    bridge_hold = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    wait_handed(4);
    check("STATUS running while the END entries wait in the bridge", running);
    @(negedge clk);
    replace_end(2'b11);
    link_up = 1'b0;
    cycles(50);
    @(negedge clk);
    link_up = 1'b1;
    bridge_hold = 1'b0;
    cycles(40);
    check("LINK_LOST sent within 40 cycles of the link's return",
          decoded[0].size() > 0 && decoded[0][decoded[0].size() - 1] == "link_lost"
          && decoded[1].size() > 0 && decoded[1][decoded[1].size() - 1] == "link_lost");
    drain();
    compare("LINK_LOST in place of END entries held in the bridge");
    check("STATUS running clear after LINK_LOST is sent", !running);

    // one END entry reached the chip and the other did not
    $display("capture: link loss with one END entry sent");
    @(negedge clk);
    arm = 1'b1;
    cycles(3);
    start_frame(12);
    burst(0, no_gaps);
    burst(1, no_gaps);
    drain();
    bridge_budget = 2;
    @(negedge clk);
    arm = 1'b0;
    wait_handed(4);
    cycles(10);
    begin
      bit [1:0] unsent;
      for (int s = 0; s < 2; s++)
        unsent[s] = decoded[s].size() == 0 || decoded[s][decoded[s].size() - 1] != "end";
      check("exactly one END entry reached the chip", unsent == 2'b01 || unsent == 2'b10);
      @(negedge clk);
      replace_end(unsent);
      link_up = 1'b0;
    end
    cycles(50);
    @(negedge clk);
    link_up = 1'b1;
    bridge_budget = -1;
    drain();
    compare("END in one stream and LINK_LOST in the other");

    // END entries still in the capture's queue are dropped as well
    $display("capture: link loss with both END entries queued");
    @(negedge clk);
    arm = 1'b1;
    cycles(3);
    start_frame(13);
    burst(0, no_gaps);
    drain();
    @(negedge clk);
    arm = 1'b0;
    cycles(20);
    @(negedge clk);
    replace_end(2'b11);
    link_up = 1'b0;
    cycles(50);
    @(negedge clk);
    link_up = 1'b1;
    drain();
    compare("LINK_LOST in place of END entries in the queue");

    // link loss ends a capture, and what was queued is dropped
    $display("capture: link loss");
    @(negedge clk);
    arm = 1'b1;
    cycles(3);
    host_stopped = 1'b1;
    capture_mark = '{expected[0].size(), expected[1].size()};
    start_frame(9);
    burst(0, no_gaps);
    burst(1, gaps_a);
    @(negedge clk);
    link_up = 1'b0;
    for (int s = 0; s < 2; s++) begin
      while (expected[s].size() > capture_mark[s])
        void'(expected[s].pop_back());
      expected[s].push_back("link_lost");
    end
    cycles(55);
    @(negedge clk);
    link_up = 1'b1;
    host_stopped = 1'b0;
    cycles(5);
    drain();
    compare("LINK_LOST alone after a link loss");
    check("STATUS running clear after LINK_LOST is queued and sent", !running);

    // without the freeze a stopped host overflows the queue
    $display("capture: host stopped without the freeze");
    @(negedge clk);
    arm = 1'b0;
    cycles(5);
    @(negedge clk);
    arm = 1'b1;
    freeze_on_mark = 1'b0;
    host_stopped = 1'b1;
    start_frame(10);
    for (int i = 0; i < 250; i++)
      burst(0, gaps_a);
    check("a lost record raises the lost flag", lost_seen > 0);

    $display("capture: %0d packets, %0d entries, %0d stamps, peak fill %0d, %0d frozen cycles",
             packets, entries, stamps, peak_fill, frozen_total);
    $display("capture: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("capture: FAIL time-out");
    $display("capture: %0d passed, %0d failed", checks - failures, failures + 1);
    $finish;
  end

endmodule
