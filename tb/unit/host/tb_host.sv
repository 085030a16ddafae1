// Host bridge and control testbench

module tb_host;

  import yav1_host_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 20000.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ctrl_ce = 1'b0;
  logic por_n = 1'b0;
  logic ctrl_rst_n;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  always @(posedge core_clk)
    ctrl_ce <= !ctrl_ce;

  yav1_reset_sync u_ctrl_reset (.clk(core_clk), .arst_n(por_n), .rst_n(ctrl_rst_n));

  // control clock, either the core clock with an enable or a gated clock
  logic ctrl_clk, ctrl_unit_ce;

`ifdef GATED_CONTROL
  yav1_clock_gate u_ctrl_gate (.clk_in(core_clk), .enable(ctrl_ce), .clk_out(ctrl_clk), .ce(ctrl_unit_ce));
`else
  assign ctrl_clk     = core_clk;
  assign ctrl_unit_ce = ctrl_ce;
`endif

  // pins
  wire  [31:0] usb_data;
  wire  [3:0]  usb_be;
  logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_oe_n, usb_wr_n;
  logic        usb_siwu_n, usb_wakeup_n, usb_reset_n;
  logic [1:0]  usb_gpio;

  // bridge and control wiring
  logic             host_reset_req, host_rst_n, host_divider;
  logic [1:0]       wq_valid, wq_ready;
  logic [1:0][33:0] wq_entry;
  logic             core_rst_n, core_in_reset, core_reset_req, core_ready;
  logic [1:0]       out_valid, out_ready, out_last;
  logic [1:0][31:0] out_data;
  logic             req_valid, req_ready;
  reg_req_t         req;
  logic             pkt_valid, pkt_ready;
  logic [32:0]      pkt_data;
  logic             claim_valid, claim_ready, claim_granted;
  logic [7:0]       claim_number;
  logic             timeout_valid, timeout_ready, timed_out;
  logic [23:0]      timeout_cycles;
  logic             flush_req, flush_ack;
  logic             frame_start_toggle;
  logic [15:0]      frame_number;
  logic             tbl_we;
  logic [15:0]      tbl_addr;
  logic [31:0]      tbl_data;
  logic [10:0]      frame_width_m1, frame_height_m1;
  logic [31:0]      frame_slots, frame_records;
  logic             frame_region;
  logic [1:0]       lane_eof_toggle;
  logic [1:0]       chan_reset_req, chan_in_reset;
  logic [1:0]       fence_valid;
  logic [1:0][31:0] fence_data;
  logic             link_up, frame_running, error_any;

  usb_fifo_model model (
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_wr_n     (usb_wr_n),
    .device_drive (bridge.u_phy.u_data.oe_reg)
  );

  yav1_host_bridge bridge (
    .usb_clk            (usb_clk),
    .por_n              (por_n),
    .host_reset_req     (host_reset_req),
    .host_rst_n         (host_rst_n),
    .host_divider       (host_divider),
    .usb_data           (usb_data),
    .usb_be             (usb_be),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_oe_n           (usb_oe_n),
    .usb_wr_n           (usb_wr_n),
    .usb_siwu_n         (usb_siwu_n),
    .usb_wakeup_n       (usb_wakeup_n),
    .usb_reset_n        (usb_reset_n),
    .usb_gpio           (usb_gpio),
    .wq_valid           (wq_valid),
    .wq_ready           (wq_ready),
    .wq_entry           (wq_entry),
    .chan_reset_req     (chan_reset_req),
    .core_clk           (core_clk),
    .core_ce            (1'b1),
    .core_rst_n         (core_rst_n),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .out_fill           (),
    .lane_wait          (),
    .capture_valid      (1'b0),
    .capture_ready      (),
    .capture_data       ('0),
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_n),
    .ctrl_req_valid     (req_valid),
    .ctrl_req_ready     (req_ready),
    .ctrl_req           (req),
    .ctrl_pkt_valid     (pkt_valid),
    .ctrl_pkt_ready     (pkt_ready),
    .ctrl_pkt_data      (pkt_data),
    .ctrl_claim_valid   (claim_valid),
    .ctrl_claim_ready   (claim_ready),
    .ctrl_claim_granted (claim_granted),
    .ctrl_claim_number  (claim_number),
    .ctrl_timeout_valid (timeout_valid),
    .ctrl_timeout_ready (timeout_ready),
    .ctrl_timeout_cycles (timeout_cycles),
    .timed_out          (timed_out),
    .flush_req          (flush_req),
    .flush_ack          (flush_ack),
    .frame_start_toggle (frame_start_toggle),
    .frame_number       (frame_number)
  );

  yav1_control #(.WATCHDOG_CYCLES(64), .RESTART_HOLD(16)) u_control (
    .clk                (ctrl_clk),
    .ce                 (ctrl_unit_ce),
    .rst_n              (ctrl_rst_n),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req                (req),
    .pkt_valid          (pkt_valid),
    .pkt_ready          (pkt_ready),
    .pkt_data           (pkt_data),
    .claim_valid        (claim_valid),
    .claim_ready        (claim_ready),
    .claim_granted      (claim_granted),
    .claim_number       (claim_number),
    .timeout_valid      (timeout_valid),
    .timeout_ready      (timeout_ready),
    .timeout_cycles     (timeout_cycles),
    .host_timed_out     (timed_out),
    .host_divider       (host_divider),
    .host_reset_req     (host_reset_req),
    .flush_req          (flush_req),
    .flush_ack          (flush_ack),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .frame_start_toggle (frame_start_toggle),
    .frame_width_m1     (frame_width_m1),
    .frame_height_m1    (frame_height_m1),
    .frame_slots        (frame_slots),
    .frame_region       (frame_region),
    .frame_records      (frame_records),
    .frame_number       (frame_number),
    .lane_eof_toggle    (lane_eof_toggle),
    .core_reset_req     (core_reset_req),
    .core_in_reset      (core_in_reset),
    .core_ready         (core_ready),
    .chan_reset_req     (chan_reset_req),
    .chan_in_reset      (chan_in_reset),
    .fence_valid        (fence_valid),
    .fence_data         (fence_data),
    .trace_arm          (trace_arm),
    .trace_trigger      (trace_trigger),
    .trace_control      (trace_control),
    .trace_triggered    (1'b0),
    .trace_dump_req     (trace_dump_req),
    .trace_pkt_valid    (trace_pkt_valid),
    .trace_pkt_ready    (trace_pkt_ready),
    .trace_pkt_data     (trace_pkt_data),
    .capture_arm        (),
    .capture_running    (1'b0),
    .capture_lost       (1'b0),
    .abort_req          (),
    .link_up            (link_up),
    .frame_running      (frame_running),
    .error_any          (error_any)
  );

  // Stand in for the trace unit with an empty dump, one empty TRACE packet.
  logic        trace_arm, trace_dump_req, trace_pkt_valid, trace_pkt_ready;
  logic [31:0] trace_trigger;
  logic [11:0] trace_control;
  logic [32:0] trace_pkt_data;

  assign trace_pkt_data = {1'b1, PKT_TRACE, SRC_CONTROL, 26'd0};

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n)
      trace_pkt_valid <= 1'b0;
    else if (ctrl_unit_ce) begin
      if (trace_dump_req)
        trace_pkt_valid <= 1'b1;
      else if (trace_pkt_ready)
        trace_pkt_valid <= 1'b0;
    end

  // core reset, asserted at once and released two cycles after the request drops
  logic [1:0] core_release;
  int         core_resets = 0;

  always_ff @(posedge core_clk or negedge por_n)
    if (!por_n) begin
      core_release <= 2'b00;
      core_rst_n   <= 1'b0;
    end else if (core_reset_req) begin
      core_release <= 2'b00;
      core_rst_n   <= 1'b0;
    end else begin
      core_release <= {core_release[0], 1'b1};
      core_rst_n   <= core_release[1];
    end

  // The core reports the end of its reset eight cycles late, so that lane words
  // written in the first cycles after the reset meet a flush still in progress.
  logic [7:0] core_out_of_reset;

  always_ff @(posedge core_clk) begin
    core_out_of_reset <= {core_out_of_reset[6:0], core_rst_n};
    core_in_reset     <= !core_rst_n || !core_out_of_reset[7];
  end

  always @(posedge core_reset_req)
    core_resets++;

  // The core reports ready ready_delay cycles after its reset ends, as the
  // fetch engines' cache sweeps do. ready_age counts the cycles since then.
  int   ready_delay = 1;
  int   ready_count, ready_age;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      ready_count <= 0;
      ready_age   <= 0;
      core_ready  <= 1'b0;
    end else if (ready_count < ready_delay) begin
      ready_count <= ready_count + 1;
    end else begin
      core_ready <= 1'b1;
      ready_age  <= ready_age + 1;
    end

  always @(u_control.core_reset)
    if (verbose)
      $display("%0t control: core reset state %0d", $time, u_control.core_reset);

  // lanes, each sending queued packet words; a word tagged as the end of an EOF
  // packet toggles the lane's end-of-frame flag when it is taken
  logic [33:0] lane_queue [2][$];
  logic [1:0]  out_eof_end;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        out_valid[lane]       <= 1'b0;
        out_data[lane]        <= '0;
        out_last[lane]        <= 1'b0;
        out_eof_end[lane]     <= 1'b0;
        lane_eof_toggle[lane] <= 1'b0;
      end else begin
        if (out_valid[lane] && out_ready[lane] && out_eof_end[lane])
          lane_eof_toggle[lane] <= !lane_eof_toggle[lane];
        if (!out_valid[lane] || out_ready[lane]) begin
          if (lane_queue[lane].size() > 0) begin
            automatic logic [33:0] word = lane_queue[lane].pop_front();
            out_valid[lane]   <= 1'b1;
            out_eof_end[lane] <= word[33];
            out_last[lane]    <= word[32];
            out_data[lane]    <= word[31:0];
          end else begin
            out_valid[lane] <= 1'b0;
          end
        end
      end

    always @(negedge core_rst_n)
      lane_queue[lane].delete();
  end

  // SDRAM channels: write queue sinks and fence reports
  logic [33:0] channel_entries [2][$];
  logic [31:0] fence_pending [2][$];
  longint      fence_due [2][$];
  int          fence_delay [2] = '{20, 20};
  int          wq_ready_pct = 70;
  logic [3:0]  chan_delay [2];
  longint      core_cycle = 0;

  always @(posedge core_clk)
    core_cycle++;

  for (genvar c = 0; c < 2; c++) begin : g_chan
    always @(posedge usb_clk) begin
      if (wq_valid[c] && wq_ready[c]) begin
        channel_entries[c].push_back(wq_entry[c]);
        if (wq_entry[c][33:32] == WQ_FENCE) begin
          fence_pending[c].push_back(wq_entry[c][31:0]);
          fence_due[c].push_back(core_cycle + longint'(fence_delay[c]));
        end
      end
      wq_ready[c] <= !chan_in_reset[c] && host_rst_n && int'($urandom_range(99)) < wq_ready_pct;
    end

    // a channel reset or host reset loses the fences still queued
    always @(posedge core_clk) begin
      chan_delay[c]    <= {chan_delay[c][2:0], chan_reset_req[c]};
      chan_in_reset[c] <= chan_reset_req[c] || chan_delay[c][3];
      if (chan_in_reset[c] || !host_rst_n) begin
        fence_pending[c].delete();
        fence_due[c].delete();
      end
    end

    // report one fence per control cycle
    always @(negedge core_clk) begin
      fence_valid[c] <= 1'b0;
      if (ctrl_ce && fence_pending[c].size() > 0 && fence_due[c][0] <= core_cycle) begin
        fence_valid[c] <= 1'b1;
        fence_data[c]  <= fence_pending[c].pop_front();
        void'(fence_due[c].pop_front());
      end
    end
  end

  initial begin
    fence_valid = 2'b00;
    fence_data  = '0;
    wq_ready    = 2'b00;
    chan_delay  = '{4'd0, 4'd0};
    chan_in_reset = 2'b00;
  end

  // table write monitor
  int          tbl_writes = 0;
  int          tbl_we_cycles = 0;
  logic [15:0] tbl_last_addr;
  logic [31:0] tbl_last_data;

  // count one write for each control edge that sees tbl_we
  always @(posedge core_clk) begin
    if (tbl_we) begin
      tbl_we_cycles++;
      if (ctrl_ce) begin
        tbl_writes++;
        tbl_last_addr = tbl_addr;
        tbl_last_data = tbl_data;
      end
    end
  end

  // host packet parser, restarted with the host session
  typedef struct {
    logic [3:0]  kind;
    logic [1:0]  source;
    logic        aborted;
    logic [31:0] words [$];
  } packet_t;

  packet_t control_packets [$];
  packet_t lane_packets [2][$];
  int      framing_errors = 0;
  bit      parser_restart = 1'b0;
  bit      verbose = 1'b0;
  bit      in_packet = 1'b0;
  bit      hunting = 1'b0;
  int      hunted_words = 0;
  int      words_left;
  packet_t parsing;

  // After a restart the host drops words up to the first REG_DATA header,
  // because a word strobed before the link was lost may still reach the chip.
  always @(posedge usb_clk or posedge parser_restart) begin
    if (parser_restart) begin
      in_packet      = 1'b0;
      hunting        = 1'b1;
      parser_restart = 1'b0;
    end else begin
      while (model.device_to_host.size() > 0) begin
        automatic logic [31:0] word = model.device_to_host.pop_front();
        if (hunting && word != {PKT_REG_DATA, SRC_CONTROL, 10'd0, 16'd2}) begin
          hunted_words++;
          continue;
        end
        hunting = 1'b0;
        if (!in_packet) begin
          parsing.kind    = word[31:28];
          parsing.source  = word[27:26];
          parsing.aborted = word[25];
          parsing.words   = {};
          words_left      = int'(word[15:0]);
          in_packet       = 1'b1;
          if (parsing.kind == 4'd0 || parsing.kind > PKT_TRACE || word[24:16] != 9'd0
              || (parsing.source == SRC_CONTROL) != (parsing.kind >= PKT_REG_DATA)
              || parsing.source == 2'd3) begin
            framing_errors++;
            $display("%0t host parser: out of frame at header %08h", $time, word);
          end
        end else begin
          parsing.words.push_back(word);
          words_left--;
        end
        if (in_packet && words_left == 0) begin
          in_packet = 1'b0;
          if (parsing.source == SRC_CONTROL)
            control_packets.push_back(parsing);
          else if (parsing.source != 2'd3) begin
            if (verbose)
              $display("%0t host parser: lane %0d packet type %0d aborted %0d length %0d", $time,
                       parsing.source, parsing.kind, parsing.aborted, parsing.words.size());
            lane_packets[parsing.source[0]].push_back(parsing);
          end
        end
      end
    end
  end

  // scenario bookkeeping
  int passed = 0;
  int failed = 0;
  int scenario_errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      scenario_errors++;
      $display("%0t   check failed: %s", $time, message);
    end
  endtask

  task automatic begin_scenario(input string name);
    scenario_errors = 0;
    $display("%0t scenario: %s", $time, name);
  endtask

  task automatic end_scenario(input string name);
    if (scenario_errors == 0 && model.errors == 0 && framing_errors == 0) begin
      passed++;
      $display("%0t   PASS %s", $time, name);
    end else begin
      failed++;
      $display("%0t   FAIL %s (%0d checks, %0d bus errors, %0d framing errors)", $time, name,
               scenario_errors, model.errors, framing_errors);
      model.errors   = 0;
      framing_errors = 0;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // host requests
  task automatic send(input logic [31:0] word);
    model.push_word(word);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    send({OP_REG_WRITE, 8'd0, addr});
    send(data);
  endtask

  task automatic wait_control(output packet_t packet, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 20000 && !ok; i++) begin
      if (control_packets.size() > 0) begin
        packet = control_packets.pop_front();
        ok     = 1'b1;
      end else
        @(posedge core_clk);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    automatic packet_t packet;
    automatic bit      ok;
    send({OP_REG_READ, 8'd0, addr});
    wait_control(packet, ok);
    data = 32'hxxxx_xxxx;
    check(ok, $sformatf("REG_DATA for %04h arrives", addr));
    if (ok) begin
      check(packet.kind == PKT_REG_DATA && packet.words.size() == 2 && packet.words[0] == {16'd0, addr},
            $sformatf("REG_DATA for %04h is well formed", addr));
      data = packet.words.size() == 2 ? packet.words[1] : 32'd0;
    end
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    automatic logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == value, $sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                                            what, addr, data, value, mask));
  endtask

  // The device numbers its grants from 0. A grant must carry the next number,
  // a refusal carries 0, and a completion the number of the load it ends.
  logic [7:0] next_load = 8'd0;
  logic [7:0] granted_load = 8'd0;

  task automatic expect_ack(input logic [7:0] result, input logic kind, input logic [3:0] index, input string what);
    automatic packet_t    packet;
    automatic bit         ok;
    automatic logic [7:0] number;
    number = result == ACK_GRANTED ? next_load
           : result == ACK_IN_USE || result == ACK_CLAIMED || result == ACK_BAD_INDEX ? 8'd0 : granted_load;
    wait_control(packet, ok);
    check(ok, $sformatf("%s: LOAD_ACK arrives", what));
    if (ok)
      check(packet.kind == PKT_LOAD_ACK && packet.words.size() == 1
            && packet.words[0] == {result, number, 7'd0, kind, 4'd0, index},
            $sformatf("%s: LOAD_ACK %08h, expected result %02h load %0d", what,
                      packet.words.size() > 0 ? packet.words[0] : 32'd0, result, number));
    if (result == ACK_GRANTED) begin
      granted_load = next_load;
      next_load++;
    end
  endtask

  // LOAD_BEGIN and LOAD_END bits [23:16] are reserved and set here to show that they are ignored.
  task automatic load_begin(input logic kind, input logic [3:0] index);
    send({OP_LOAD_BEGIN, 8'hA5, 7'd0, kind, 4'd0, index});
  endtask

  task automatic load_end();
    send({OP_LOAD_END, 8'h5A, 16'd0});
  endtask

  // first word address of a slot or region
  function automatic logic [22:0] target_base(input logic kind, input logic [3:0] index);
    return kind ? 23'((13770 + 1300 * int'(index)) * 512) : 23'(1530 * int'(index) * 512);
  endfunction

  function automatic logic [31:0] pattern(input int channel, input logic [22:0] addr, input int word);
    return {8'(channel), 1'b0, addr} ^ (32'(word) << 24) ^ 32'h5a00_0000;
  endfunction

  task automatic mem_write(input int channel, input logic [22:0] addr, input int bursts);
    send({OP_MEM_WRITE, 7'd0, 1'(channel), 16'(bursts)});
    send({9'd0, addr});
    for (int b = 0; b < bursts; b++)
      for (int w = 0; w < 8; w++)
        send(pattern(channel, addr + 23'(8 * b), w));
  endtask

  task automatic frame_start(input logic [15:0] number, input logic [31:0] slots, input logic region);
    send({OP_FRAME_START, 8'd0, number});
    send({5'd0, 11'd1079, 5'd0, 11'd1919});
    send(slots);
    send({31'd0, region});
    send(32'd1234);
  endtask

  task automatic wait_queues_empty();
    for (int i = 0; i < 20000 && model.host_to_device.size() > 0; i++)
      @(posedge core_clk);
    cycles(200);
  endtask

  // check the entries of a burst sequence in one channel's queue
  task automatic expect_bursts(input int channel, input logic [22:0] addr, input int bursts);
    for (int b = 0; b < bursts; b++) begin
      automatic logic [33:0] entry;
      check(channel_entries[channel].size() >= 9, $sformatf("channel %0d holds burst %0d", channel, b));
      if (channel_entries[channel].size() < 9)
        return;
      entry = channel_entries[channel].pop_front();
      check(entry == {WQ_ADDRESS, granted_load, 1'b0, addr + 23'(8 * b)},
            $sformatf("channel %0d burst %0d address entry %09h", channel, b, entry));
      for (int w = 0; w < 8; w++) begin
        entry = channel_entries[channel].pop_front();
        check(entry == {WQ_DATA, pattern(channel, addr + 23'(8 * b), w)},
              $sformatf("channel %0d burst %0d data entry %0d is %09h", channel, b, w, entry));
      end
    end
  endtask

  task automatic expect_fence(input int channel, input logic kind, input logic [3:0] index);
    automatic logic [33:0] entry;
    check(channel_entries[channel].size() > 0, $sformatf("channel %0d holds a fence", channel));
    if (channel_entries[channel].size() == 0)
      return;
    entry = channel_entries[channel].pop_front();
    check(entry == {WQ_FENCE, 16'd0, index, 3'd0, kind, granted_load},
          $sformatf("channel %0d fence entry %09h", channel, entry));
  endtask

  task automatic load_slot(input logic kind, input logic [3:0] index);
    load_begin(kind, index);
    expect_ack(ACK_GRANTED, kind, index, "load claim");
    mem_write(0, target_base(kind, index) + 23'h400, 1);
    mem_write(1, target_base(kind, index) + 23'h408, 1);
    load_end();
    expect_ack(ACK_COMPLETE, kind, index, "load complete");
    wait_queues_empty();
    channel_entries[0].delete();
    channel_entries[1].delete();
  endtask

  task automatic lane_packet(input int lane, input logic [3:0] kind, input int length, input int seed);
    automatic bit eof = kind == PKT_EOF;
    lane_queue[lane].push_back({eof && length == 0, length == 0, kind, 2'(lane), 10'd0, 16'(length)});
    for (int i = 0; i < length; i++)
      lane_queue[lane].push_back({eof && i == length - 1, i == length - 1, 32'(seed * 256 + i)});
  endtask

  task automatic wait_lane_packets(input int lane, input int count, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 40000 && !ok; i++) begin
      if (lane_packets[lane].size() >= count)
        ok = 1'b1;
      else
        @(posedge core_clk);
    end
  endtask

  task automatic wait_link_up(output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 100000 && !ok; i++) begin
      if (link_up)
        ok = 1'b1;
      else
        @(posedge core_clk);
    end
  endtask

  // slot layout helper
  function automatic logic [31:0] slot_bit(input logic kind, input logic [3:0] index);
    return kind ? 32'(1) << (16 + int'(index)) : 32'(1) << index;
  endfunction

  // every reference in slot 2
  localparam logic [31:0] SLOTS_ALL_2 = 32'h2222_2220;

`include "tb_host_scenarios.svh"

endmodule
