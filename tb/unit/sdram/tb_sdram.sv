// SDRAM channel testbench

`timescale 1ns / 1ps

module tb_sdram #(
  parameter int  CAPTURE_EDGE   = 2,
  parameter real CLOCK_SHIFT_NS = 0.0,
  parameter bit  GATED_CONTROL  = 0
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  // The three clocks drift against each other by a few hundred ppm.
  localparam real CORE_HALF_NS  = 10.0047;
  localparam real HOST_HALF_NS  = 4.9983;
  localparam real SDRAM_HALF_NS = 5.0;

  logic clk_core = 0, clk_host = 0, clk_sdram = 0;
  logic ce_core = 1, ce_ctrl = 0;
  logic rst_core_n = 0, rst_host_n = 0, rst_ctrl_n = 0, rst_sdram_n = 0;
  logic chan_reset_req = 0;

  always #(CORE_HALF_NS)  clk_core  = ~clk_core;
  always #(HOST_HALF_NS)  clk_host  = ~clk_host;
  always #(SDRAM_HALF_NS) clk_sdram = ~clk_sdram;

  // Freeze about one core cycle in eight, and run control every second cycle.
  bit freeze_enable = 1;

  always @(posedge clk_core) begin
    ce_core <= !freeze_enable || ($urandom % 8) != 0;
    ce_ctrl <= ~ce_ctrl;
  end

  // The ASIC build gives the control port the core clock through a gate,
  // so its synchronizers sample at half the rate of the enable form.
  logic clk_ctrl, ce_ctrl_port;

  if (GATED_CONTROL) begin : g_gated
    yav1_clock_gate u_ctrl_gate (.clk_in(clk_core), .enable(ce_ctrl), .clk_out(clk_ctrl), .ce(ce_ctrl_port));
  end else begin : g_enable
    assign clk_ctrl     = clk_core;
    assign ce_ctrl_port = ce_ctrl;
  end

  // ------------------------------------------------------------------
  // Device and model
  // ------------------------------------------------------------------

  logic        rd_req_valid = 0, rd_req_ready;
  logic [19:0] rd_req_addr = '0;
  logic [7:0]  rd_req_tag = '0;
  logic        rd_ret_valid, rd_ret_last, rd_ret_error, rd_flush;
  logic [63:0] rd_ret_data;
  logic [7:0]  rd_ret_tag;

  logic        wq_valid = 0, wq_ready;
  logic [33:0] wq_entry = '0;

  logic        fence_valid, chan_in_reset;
  logic [31:0] fence_data;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  int          model_errors;

  yav1_sdram_channel #(
    .CAPTURE_EDGE(CAPTURE_EDGE)
  ) dut (
    .clk_core, .ce_core, .rst_core_n,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_tag,
    .rd_ret_valid, .rd_ret_data, .rd_ret_tag, .rd_ret_last, .rd_ret_error, .rd_flush,
    .clk_host, .rst_host_n, .wq_valid, .wq_ready, .wq_entry,
    .clk_ctrl, .ce_ctrl(ce_ctrl_port), .rst_ctrl_n,
    .fence_valid, .fence_data, .chan_reset_req, .chan_in_reset,
    .clk_sdram, .rst_sdram_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // Worst-case figures of the read budget in the SDRAM timing guide. A
  // clock shift moves the data window against the capture edge.
  sdram_model #(
    .CLK_DELAY_MIN_NS    (2.758 + CLOCK_SHIFT_NS),
    .CLK_DELAY_MAX_NS    (3.536 + CLOCK_SHIFT_NS),
    .RETURN_DELAY_MIN_NS (1.121),
    .RETURN_DELAY_MAX_NS (1.570),
    .CAPTURE_SETUP_NS    (0.317),
    .CAPTURE_HOLD_NS     (0.258)
  ) part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(sdram_dq), .errors(model_errors)
  );

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  int tb_errors = 0;

  function automatic void fail(input string message);
    tb_errors++;
    $display("  ERROR @%0t: %s", $time, message);
  endfunction

  typedef struct {
    int          seq;
    logic [31:0] value;
  } write_t;

  // Every value ever written to a word, and the one a fence has confirmed.
  write_t      history   [int unsigned][$];
  logic [31:0] committed [int unsigned];
  int          committed_seq [int unsigned];
  int          write_seq = 0;

  // bursts waiting for a fence, and fences in flight
  typedef struct {
    logic [22:0] address;
    int          seq;
  } burst_t;

  burst_t      unfenced [$];
  int          fence_marks [$];
  logic [31:0] fence_words [$];
  bit          fences_may_vanish = 0;
  int          fences_seen = 0;

  function automatic logic [31:0] committed_value(input logic [22:0] address);
    if (committed.exists(32'(address)))
      return committed[32'(address)];
    return {9'h1a5, address};
  endfunction

  function automatic int committed_mark(input logic [22:0] address);
    if (committed_seq.exists(32'(address)))
      return committed_seq[32'(address)];
    return -1;
  endfunction

  // A word may read as its confirmed value or as any later write.
  function automatic bit acceptable(input logic [22:0] address, input logic [31:0] value,
                                    input logic [31:0] base, input int base_seq);
    if (value == base)
      return 1;
    if (history.exists(32'(address))) begin
      automatic write_t entries [$] = history[32'(address)];
      foreach (entries[i])
        if (entries[i].seq > base_seq && entries[i].value == value)
          return 1;
    end
    return 0;
  endfunction

  // Confirm every burst ahead of a reported fence and check the array.
  task automatic commit_fence(input int mark);
    while (unfenced.size() != 0 && unfenced[0].seq < mark) begin
      automatic burst_t burst = unfenced.pop_front();
      for (int k = 0; k < 8; k++) begin
        automatic logic [22:0] address = burst.address + 23'(k);
        automatic write_t entries [$] = history[32'(address)];
        foreach (entries[i])
          if (entries[i].seq == burst.seq) begin
            committed[32'(address)]     = entries[i].value;
            committed_seq[32'(address)] = burst.seq;
          end
        if (!acceptable(address, part.peek(address), committed_value(address), committed_mark(address)))
          fail($sformatf("fence reported before word %06h reached the array", address));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Host write driver
  // ------------------------------------------------------------------

  logic [33:0] host_queue [$];

  always @(posedge clk_host) begin
    if (wq_valid && wq_ready)
      void'(host_queue.pop_front());
    if (host_queue.size() != 0) begin
      wq_valid <= 1'b1;
      wq_entry <= host_queue[0];
    end else begin
      wq_valid <= 1'b0;
    end
  end

  task automatic queue_write(input logic [22:0] address);
    automatic logic [22:0] base = {address[22:3], 3'b000};
    write_seq++;
    host_queue.push_back({2'd0, 9'd0, base});
    for (int k = 0; k < 8; k++) begin
      automatic logic [31:0] value = {8'(write_seq), 8'(k), 16'($urandom)};
      history[32'(base + 23'(k))].push_back('{seq: write_seq, value: value});
      host_queue.push_back({2'd1, value});
    end
    unfenced.push_back('{address: base, seq: write_seq});
  endtask

  task automatic queue_fence();
    automatic logic [31:0] word = {16'($urandom), 4'(fence_marks.size()), 3'd0, 1'b0, 8'($urandom)};
    host_queue.push_back({2'd2, word});
    fence_marks.push_back(write_seq + 1);
    fence_words.push_back(word);
  endtask

  // fence reports
  always @(posedge clk_core)
    if (ce_ctrl && fence_valid) begin
      automatic int found = -1;
      fences_seen++;
      foreach (fence_words[i])
        if (found < 0 && fence_words[i] == fence_data)
          found = i;
      if (found < 0) begin
        if (!fences_may_vanish)
          fail($sformatf("fence %08h reported but never queued", fence_data));
      end else begin
        // A reset may drop earlier fences, and a later one covers them.
        if (found > 0 && !fences_may_vanish)
          fail($sformatf("fence %08h reported out of order", fence_data));
        repeat (found) begin
          void'(fence_marks.pop_front());
          void'(fence_words.pop_front());
        end
        commit_fence(fence_marks.pop_front());
        void'(fence_words.pop_front());
      end
    end

  // ------------------------------------------------------------------
  // Core read requester and return checker
  // ------------------------------------------------------------------

  typedef struct {
    logic [19:0] burst;
    logic [7:0]  tag;
    logic [31:0] base  [8];
    int          mark  [8];
  } read_t;

  logic [19:0] read_queue [$];
  read_t       outstanding [$];
  int          own_tag = 0;
  int          beat_index = 0;
  int          gap_after = -1;
  int          returned_bursts = 0, retired_bursts = 0;

  always @(posedge clk_core) begin
    if (ce_core && rd_req_valid && rd_req_ready) begin
      automatic read_t entry;
      entry.burst = rd_req_addr;
      entry.tag   = rd_req_tag;
      for (int k = 0; k < 8; k++) begin
        entry.base[k] = committed_value({rd_req_addr, 3'(k)});
        entry.mark[k] = committed_mark({rd_req_addr, 3'(k)});
      end
      outstanding.push_back(entry);
      void'(read_queue.pop_front());
      own_tag++;
    end

    // Beats of a burst follow on consecutive enabled cycles unless the
    // channel retires the burst. A channel reset can empty the return FIFO
    // a few cycles before the flush shows, so a gap counts only in a burst
    // that ends with no flush.
    if (rd_flush)
      gap_after = -1;
    else if (ce_core && !rd_ret_valid && beat_index != 0 && gap_after < 0)
      gap_after = beat_index - 1;
    if (ce_core && rd_ret_valid && rd_ret_last && gap_after >= 0)
      fail($sformatf("gap after beat %0d of a burst", gap_after));
    if (ce_core && rd_ret_valid && rd_ret_last)
      gap_after = -1;

    if (ce_core && rd_ret_valid) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("return beat with no read outstanding (tag %02h)", rd_ret_tag));
      end else begin
        if (rd_ret_tag != outstanding[0].tag)
          fail($sformatf("tag %02h, expected %02h", rd_ret_tag, outstanding[0].tag));
        if (rd_ret_last != (beat_index == 3))
          fail($sformatf("last flag %0d on beat %0d", rd_ret_last, beat_index));
        for (int half = 0; half < 2; half++) begin
          automatic int word = 2 * beat_index + half;
          automatic logic [22:0] address = {outstanding[0].burst, 3'(word)};
          automatic logic [31:0] data = rd_ret_data[32 * half +: 32];
          if (rd_ret_error) begin
            if (data != '0)
              fail("retired beat with nonzero data");
          end else if (!acceptable(address, data, outstanding[0].base[word], outstanding[0].mark[word])) begin
            fail($sformatf("read %06h gave %08h, expected %08h", address, data, outstanding[0].base[word]));
          end
        end
        beat_index++;
        if (beat_index == 4) begin
          beat_index = 0;
          if (rd_ret_error)
            retired_bursts++;
          else
            returned_bursts++;
          void'(outstanding.pop_front());
        end
      end
    end

    // present the head of the queue until it is taken
    if (read_queue.size() != 0) begin
      rd_req_valid <= 1'b1;
      rd_req_addr  <= read_queue[0];
      rd_req_tag   <= {2'(own_tag % 3), 6'(own_tag)};
    end else begin
      rd_req_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Port rules in reset
  // ------------------------------------------------------------------

  // Sample half a cycle away from the edges that the testbench drives on.
  // A channel reset reaches the core and host ports through a two-stage
  // synchronizer on their own clocks, so each port must close by its second
  // edge in the reset and stay closed.
  int core_edges_in_channel_reset = 0, host_edges_in_channel_reset = 0;

  always @(posedge clk_core) core_edges_in_channel_reset = dut.chan_rst_n ? 0 : core_edges_in_channel_reset + 1;
  always @(posedge clk_host) host_edges_in_channel_reset = dut.chan_rst_n ? 0 : host_edges_in_channel_reset + 1;

  always @(negedge clk_core) begin
    if (!rst_core_n && rd_req_ready)
      fail("read port ready in core reset");
    if (core_edges_in_channel_reset >= 2 && rd_req_ready)
      fail("read port ready in channel reset");
    if (!rst_core_n && rd_ret_valid)
      fail("return valid in core reset");
  end

  // The status must stay up from the reset request until the controller has
  // initialised again, because the control side cancels loads and answers
  // STATUS from it.
  always @(negedge clk_core)
    if (rst_ctrl_n && !chan_in_reset && !dut.chan_reset_hold && !dut.ctrl_init_done)
      fail("chan_in_reset low while the controller initialises");

  always @(negedge clk_host) begin
    if (!rst_host_n && wq_ready)
      fail("write queue ready in host reset");
    if (host_edges_in_channel_reset >= 2 && wq_ready)
      fail("write queue ready in channel reset");
  end

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------

  logic [19:0] pool [$];

  function automatic logic [19:0] pool_pick();
    return pool[$urandom % pool.size()];
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_idle(input int limit_us, output bit ok);
    automatic realtime limit = $realtime + limit_us * 1000.0;
    ok = 0;
    while ($realtime < limit) begin
      core_cycles(1);
      if (read_queue.size() == 0 && outstanding.size() == 0 && !rd_req_valid &&
          host_queue.size() == 0 && !wq_valid && fence_marks.size() == 0) begin
        ok = 1;
        return;
      end
    end
  endtask

  task automatic wait_channel_ready(input int limit_us, output bit ok);
    automatic realtime limit = $realtime + limit_us * 1000.0;
    ok = 0;
    while ($realtime < limit) begin
      core_cycles(1);
      if (!chan_in_reset) begin
        ok = 1;
        return;
      end
    end
  endtask

  // Forget bursts and fences that a reset may have dropped.
  task automatic forget_unfenced();
    unfenced.delete();
    fence_marks.delete();
    fence_words.delete();
  endtask

  // ------------------------------------------------------------------
  // Test cases
  // ------------------------------------------------------------------

  int passed = 0, failed = 0;
  int errors_at_start, model_errors_at_start;

  task automatic begin_case(input string name);
    $display("case %s", name);
    errors_at_start       = tb_errors;
    model_errors_at_start = model_errors;
  endtask

  task automatic end_case(input string name, input bit finished);
    if (!finished)
      fail("timed out");
    if (tb_errors == errors_at_start && model_errors == model_errors_at_start) begin
      passed++;
      $display("  PASS %s", name);
    end else begin
      failed++;
      $display("  FAIL %s (%0d testbench, %0d model errors)", name,
               tb_errors - errors_at_start, model_errors - model_errors_at_start);
    end
  endtask

  task automatic case_traffic(input int bursts);
    bit ok;
    begin_case("traffic");
    for (int i = 0; i < bursts; i++) begin
      queue_write({pool_pick(), 3'b000});
      if ($urandom % 6 == 0)
        queue_fence();
      if (i % 2 == 0)
        read_queue.push_back(pool_pick());
      core_cycles($urandom % 12);
    end
    queue_fence();
    wait_idle(2000, ok);
    $display("  %0d bursts returned, %0d fences reported", returned_bursts, fences_seen);
    end_case("traffic", ok);
  endtask

  // Measure read and write rates with the core enable held high. Reads
  // within one row show the bus limit, reads over random rows the cost of
  // precharge and activate.
  task automatic case_throughput();
    bit ok;
    realtime start;
    logic [19:0] row_base;
    begin_case("throughput");
    freeze_enable = 0;
    core_cycles(4);

    row_base = pool[0];
    start = $realtime;
    for (int i = 0; i < 64; i++)
      read_queue.push_back({row_base[19:6], 6'(i)});
    wait_idle(200, ok);
    $display("  reads in one row: %0.0f MB/s", 64 * 32 * 1000.0 / ($realtime - start));

    start = $realtime;
    for (int i = 0; i < 64; i++)
      read_queue.push_back(pool_pick());
    wait_idle(200, ok);
    $display("  reads over random rows: %0.0f MB/s", 64 * 32 * 1000.0 / ($realtime - start));

    start = $realtime;
    for (int i = 0; i < 64; i++)
      queue_write({row_base[19:6], 6'(i), 3'b000});
    queue_fence();
    wait_idle(200, ok);
    $display("  writes in one row, to the fence: %0.0f MB/s", 64 * 32 * 1000.0 / ($realtime - start));

    freeze_enable = 1;
    end_case("throughput", ok);
  endtask

  task automatic case_refresh_idle();
    bit ok;
    begin_case("refresh_idle");
    core_cycles(300_000 / 20);
    for (int i = 0; i < 16; i++)
      read_queue.push_back(pool_pick());
    wait_idle(200, ok);
    end_case("refresh_idle", ok);
  endtask

  task automatic case_collisions();
    bit ok;
    logic [19:0] hot [4];
    begin_case("collisions");
    // same word, same bank with another row, and a second bank
    hot[0] = {12'd7, 2'd1, 6'd0};
    hot[1] = {12'd7, 2'd1, 6'd1};
    hot[2] = {12'd900, 2'd1, 6'd0};
    hot[3] = {12'd7, 2'd2, 6'd0};
    for (int i = 0; i < 120; i++) begin
      automatic logic [19:0] target = hot[$urandom % 4];
      case ($urandom % 4)
        0: queue_write({target, 3'b000});
        1: begin
             queue_write({target, 3'b000});
             queue_fence();
             read_queue.push_back(target);
           end
        2: read_queue.push_back(target);
        default: queue_fence();
      endcase
      core_cycles($urandom % 6);
    end
    queue_fence();
    wait_idle(2000, ok);
    end_case("collisions", ok);
  endtask

  // Issue reads, reset the core after a delay, and read again from the
  // first cycle after the reset ends.
  task automatic case_core_reset(input int delay);
    bit ok;
    begin_case($sformatf("core_reset_after_%0d", delay));
    for (int i = 0; i < 16; i++)
      read_queue.push_back(pool_pick());
    // assert the reset between edges, as an asynchronous source would
    core_cycles(delay);
    #3.3;
    rst_core_n = 0;
    $display("  core reset with %0d reads outstanding, %0d queued, %0d words owed by the controller",
             outstanding.size(), read_queue.size(), dut.controller.reads_pending);
    outstanding.delete();
    read_queue.delete();
    beat_index = 0;
    gap_after = -1;
    read_queue.push_back(pool_pick());
    read_queue.push_back(pool_pick());
    // release at the next edge, so the reset is as short as it can be
    @(posedge clk_core);
    rst_core_n <= 1;
    wait_idle(200, ok);
    end_case($sformatf("core_reset_after_%0d", delay), ok);
  endtask

  // Reset the channel with reads at every stage, then check that each
  // outstanding read completes and that the array kept its contents.
  task automatic case_channel_reset_reads(input int delay);
    bit ok, ready;
    int retired_before;
    begin_case($sformatf("channel_reset_reads_after_%0d", delay));
    retired_before = retired_bursts;
    for (int i = 0; i < 16; i++)
      read_queue.push_back(pool_pick());
    core_cycles(delay);
    chan_reset_req <= 1;
    @(negedge dut.chan_rst_n);
    $display("  channel reset with %0d reads outstanding, %0d words owed by the controller, %0d in the request FIFO",
             outstanding.size(), dut.controller.reads_pending,
             dut.request_fifo.wptr_bin - dut.request_fifo.rptr_bin);
    core_cycles(6);
    chan_reset_req <= 0;
    // read again at once, so the request waits from the first cycle
    for (int i = 0; i < 4; i++)
      read_queue.push_back(pool_pick());
    wait_channel_ready(50, ready);
    wait_idle(200, ok);
    $display("  %0d bursts retired with error", retired_bursts - retired_before);
    end_case($sformatf("channel_reset_reads_after_%0d", delay), ok && ready);
  endtask

  // Reset the channel when the write stage reaches the given state, at a
  // delay in sdram cycles. State 3 is the burst on the pins.
  task automatic case_channel_reset_write(input int stage, input int delay);
    bit ok, ready;
    string name = $sformatf("channel_reset_write_stage_%0d_plus_%0d", stage, delay);
    begin_case(name);
    for (int i = 0; i < 12; i++)
      queue_write({pool_pick(), 3'b000});
    queue_fence();
    core_cycles(4);
    while (int'(dut.controller.stage_state) != stage)
      @(posedge clk_sdram);
    repeat (delay) @(posedge clk_sdram);
    fences_may_vanish = 1;
    chan_reset_req = 1;
    @(negedge dut.chan_rst_n);
    $display("  channel reset with the write stage in state %0d (1 fill, 2 full, 3 drain)",
             dut.controller.stage_state);
    core_cycles(4);
    // Bursts cut by the reset may be partly written. Drop them and load
    // the same bursts again, as the host would after a reload request.
    @(negedge clk_host);
    host_queue.delete();
    forget_unfenced();
    chan_reset_req <= 0;
    wait_channel_ready(50, ready);
    for (int i = 0; i < 8; i++) begin
      automatic logic [19:0] target = pool_pick();
      queue_write({target, 3'b000});
      read_queue.push_back(target);
    end
    queue_fence();
    wait_idle(200, ok);
    fences_may_vanish = 0;
    for (int i = 0; i < 16; i++)
      read_queue.push_back(pool_pick());
    wait_idle(200, ok);
    end_case(name, ok && ready);
  endtask

  // Hold the channel in reset for many refresh intervals. The array must
  // keep its contents and the model must see no refresh gap.
  task automatic case_channel_reset_long(input int hold_us);
    bit ok, ready;
    string name = $sformatf("channel_reset_held_%0d_us", hold_us);
    begin_case(name);
    chan_reset_req <= 1;
    core_cycles(hold_us * 50);
    for (int i = 0; i < 4; i++)
      read_queue.push_back(pool_pick());
    chan_reset_req <= 0;
    wait_channel_ready(50, ready);
    for (int i = 0; i < 24; i++)
      read_queue.push_back(pool_pick());
    wait_idle(200, ok);
    end_case(name, ok && ready);
  endtask

  // Request the reset for one control cycle, as a register write that sets
  // and clears the bit back to back does. The status must not drop before
  // the controller has initialised again.
  task automatic case_channel_reset_pulse();
    bit ok, ready;
    begin_case("channel_reset_one_control_cycle");
    for (int i = 0; i < 16; i++)
      read_queue.push_back(pool_pick());
    core_cycles(20);
    chan_reset_req <= 1;
    core_cycles(2);
    chan_reset_req <= 0;
    core_cycles(2);
    wait_channel_ready(50, ready);
    for (int i = 0; i < 8; i++)
      read_queue.push_back(pool_pick());
    wait_idle(200, ok);
    end_case("channel_reset_one_control_cycle", ok && ready);
  endtask

  // Cut a burst with a host reset. The partial burst must never reach the
  // array, and an entry offered from the first cycle after the reset must
  // be taken.
  task automatic case_host_reset(input int words);
    bit ok;
    logic [19:0] target;
    begin_case($sformatf("host_reset_after_%0d_words", words));
    target = pool_pick();
    host_queue.push_back({2'd0, 9'd0, target, 3'b000});
    for (int k = 0; k < words; k++)
      host_queue.push_back({2'd1, 32'hbad0_0000 | 32'(k)});
    while (host_queue.size() != 0) @(posedge clk_host);
    @(posedge clk_host);
    #2.1;
    fences_may_vanish = 1;
    rst_host_n = 0;
    repeat (3) @(posedge clk_host);
    forget_unfenced();
    queue_write({pool_pick(), 3'b000});
    queue_fence();
    @(posedge clk_host);
    rst_host_n <= 1;
    wait_idle(200, ok);
    fences_may_vanish = 0;
    for (int k = 0; k < 8; k++)
      if (part.peek({target, 3'(k)}) == (32'hbad0_0000 | 32'(k)))
        fail($sformatf("word %0d of the cut burst was written", k));
    read_queue.push_back(target);
    wait_idle(200, ok);
    end_case($sformatf("host_reset_after_%0d_words", words), ok);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  string selection;
  int    core_delays    [9] = '{2, 7, 12, 19, 30, 45, 60, 90, 120};
  int    channel_delays [5] = '{1, 10, 25, 50, 90};
  int    write_points   [4][2] = '{'{1, 0}, '{2, 0}, '{3, 0}, '{3, 3}};
  int    cut_words      [3] = '{0, 3, 7};

  function automatic bit selected(input string name);
    return selection == "all" || selection == name;
  endfunction

  initial begin
    bit ok;

    if (!$value$plusargs("cases=%s", selection))
      selection = "all";
    $display("tb_sdram: capture edge %0d, clock shift %0.2f ns, cases %s", CAPTURE_EDGE,
             CLOCK_SHIFT_NS, selection);

    // Spread the pool over every bank, a few rows per bank and the
    // ends of the row range.
    for (int i = 0; i < 48; i++)
      pool.push_back({12'(i % 3 == 0 ? 4095 - i : i * 37), 2'(i), 6'($urandom)});

    // power-on
    begin_case("initialisation");
    repeat (4) @(posedge clk_sdram);
    rst_sdram_n <= 1;
    @(posedge clk_core);
    rst_ctrl_n <= 1;
    rst_core_n <= 1;
    @(posedge clk_host);
    rst_host_n <= 1;

    $display("  waiting for the power-up wait and initialisation");
    wait_channel_ready(400, ok);
    if (!ok) begin
      end_case("initialisation", 0);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Load the pool so that every later read has a confirmed value.
    foreach (pool[i])
      queue_write({pool[i], 3'b000});
    queue_fence();
    wait_idle(500, ok);
    end_case("initialisation", ok);

    if (selected("traffic"))      case_traffic(400);
    if (selected("collisions"))   case_collisions();
    if (selected("throughput"))   case_throughput();
    if (selected("refresh_idle")) case_refresh_idle();
    if (selected("core_reset"))
      foreach (core_delays[i])
        case_core_reset(core_delays[i]);
    if (selected("channel_reset_reads"))
      foreach (channel_delays[i])
        case_channel_reset_reads(channel_delays[i]);
    if (selected("channel_reset_write"))
      foreach (write_points[i])
        case_channel_reset_write(write_points[i][0], write_points[i][1]);
    if (selected("channel_reset_long"))
      case_channel_reset_long(120);
    if (selected("channel_reset_pulse"))
      case_channel_reset_pulse();
    if (selected("host_reset"))
      foreach (cut_words[i])
        case_host_reset(cut_words[i]);

    if (tb_errors != 0 && passed + failed == 0)
      failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall limit
  initial begin
    #20ms;
    $display("tb_sdram: simulation limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
