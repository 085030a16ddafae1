// Host bridge and control scenarios

  logic [31:0] value;
  bit          ok;
  packet_t     packet;
  logic        toggle_before;
  int          count_before, cycles_before, resets_before;

  task automatic wait_toggle(input logic previous, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 20000 && !ok; i++) begin
      if (frame_start_toggle != previous)
        ok = 1'b1;
      else
        @(posedge core_clk);
    end
  endtask

  task automatic wait_frame_end(output bit ok);
    ok = 1'b0;
    for (int i = 0; i < 100000 && !ok; i++) begin
      if (!frame_running)
        ok = 1'b1;
      else
        @(posedge core_clk);
    end
  endtask

  task automatic expect_eof(input int lane, input bit aborted, input logic [15:0] number);
    automatic packet_t eof;
    check(lane_packets[lane].size() > 0, $sformatf("lane %0d EOF arrives", lane));
    if (lane_packets[lane].size() == 0)
      return;
    eof = lane_packets[lane].pop_front();
    check(eof.kind == PKT_EOF && eof.aborted == aborted && eof.words.size() == 4,
          $sformatf("lane %0d EOF kind %0d aborted %0d length %0d", lane, eof.kind, eof.aborted,
                    eof.words.size()));
    if (aborted && eof.words.size() == 4)
      check(eof.words[0] == {16'h0002, number} && eof.words[1] == 0 && eof.words[3] == 0,
            $sformatf("lane %0d aborted EOF status and number %08h", lane, eof.words[0]));
  endtask

  task automatic expect_pred(input int lane, input int length, input int seed, input int cut);
    automatic packet_t pred;
    check(lane_packets[lane].size() > 0, $sformatf("lane %0d PRED arrives", lane));
    if (lane_packets[lane].size() == 0)
      return;
    pred = lane_packets[lane].pop_front();
    check(pred.kind == PKT_PRED && !pred.aborted && pred.words.size() == length,
          $sformatf("lane %0d PRED kind %0d length %0d", lane, pred.kind, pred.words.size()));
    for (int i = 0; i < pred.words.size(); i++)
      check(pred.words[i] == (i < cut ? 32'(seed * 256 + i) : 32'd0),
            $sformatf("lane %0d PRED word %0d is %08h", lane, i, pred.words[i]));
  endtask

  initial begin
    verbose = $test$plusargs("verbose");
    model.drift_ppm     = 250.0;
    model.rxf_gap_pct   = 10;
    model.txe_gap_pct   = 20;
    model.host_read_pct = 60;

    // Queue the first request before reset ends, so that the bridge sees it on
    // its first cycle out of reset.
    begin_scenario("first access after power-on reset");
    send(SYNC_WORD);
    send({OP_REG_READ, 8'd0, ADDR_ID});
    #1us;
    por_n = 1'b1;
    wait_control(packet, ok);
    check(ok && packet.kind == PKT_REG_DATA && packet.words.size() == 2 && packet.words[1] == ID_VALUE,
          "ID read answers 59415631");
    expect_reg(ADDR_STATUS, 32'h0000_00ff, 32'h0000_0001, "status after power-on");
    end_scenario("first access after power-on reset");

    begin_scenario("register write and read");
    reg_write(ADDR_FRAME_SIZE, 32'hffff_ffff);
    expect_reg(ADDR_FRAME_SIZE, 32'hffff_ffff, 32'h07ff_07ff, "frame size keeps its fields");
    reg_write(ADDR_FRAME_SIZE, 32'h0437_077f);
    expect_reg(ADDR_FRAME_SIZE, 32'hffff_ffff, 32'h0437_077f, "frame size");
    // Stop the chip's data mid-packet for a while.
    send({OP_REG_WRITE, 8'd0, ADDR_TRACE_TRIGGER});
    cycles(20);
    model.hold_rxf = 1'b1;
    send(32'hffff_ffff);
    cycles(100);
    model.hold_rxf = 1'b0;
    reg_write(ADDR_TRACE_CONTROL, 32'hffff_ffff);
    expect_reg(ADDR_TRACE_TRIGGER, 32'hffff_ffff, 32'hffff_ff3f, "trace trigger");
    expect_reg(ADDR_TRACE_CONTROL, 32'hffff_ffff, 32'h0000_0fff, "trace control");
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    expect_reg(ADDR_STATUS, 32'h0000_0008, 32'h0000_0008, "tables loaded follows tables done");
    expect_reg(16'h0007, 32'hffff_ffff, 32'h0, "unlisted address reads zero");
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0002, "unlisted address sets bad_address");
    reg_write(ADDR_ERROR, 32'h0000_0002);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0, "bad_address clears on write of one");
    send(32'hff00_0000);
    send(32'h0100_0002);
    send(32'h1234_5678);
    send(SYNC_WORD);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0001, "unknown opcode sets bad_packet and resyncs");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    send({OP_TRACE_DUMP, 24'd0});
    wait_control(packet, ok);
    check(ok && packet.kind == PKT_TRACE && packet.words.size() == 0, "TRACE_DUMP answers an empty TRACE");
    end_scenario("register write and read");

    begin_scenario("table writes outside a frame");
    count_before  = tbl_writes;
    cycles_before = tbl_we_cycles;
    reg_write(16'h1005, 32'hcafe_0001);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0, "no error on a table write");
    check(tbl_writes == count_before + 1, "one table write pulse");
    check(tbl_we_cycles == cycles_before + 2, "tbl_we held one control cycle");
    check(tbl_last_addr == 16'h1005 && tbl_last_data == 32'hcafe_0001, "table address and data");
    reg_write(16'h217f, 32'h1111_2222);
    reg_write(16'h303d, 32'h0000_0020);
    reg_write(16'h1304, 32'h0);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0002, "write past the warp table sets bad_address");
    check(tbl_writes == count_before + 3, "writes to the table ends pass, the gap is dropped");
    check(tbl_last_addr == 16'h303d, "last table address");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    end_scenario("table writes outside a frame");

    begin_scenario("load claims");
    load_begin(1'b0, 4'd0);
    expect_ack(ACK_GRANTED, 1'b0, 4'd0, "claim slot 0");
    load_begin(1'b0, 4'd1);
    expect_ack(ACK_CLAIMED, 1'b0, 4'd1, "second claim while one is held");
    expect_reg(ADDR_SLOT_LOADING, 32'hffff_ffff, slot_bit(1'b0, 4'd0), "slot 0 loading");
    load_end();
    expect_ack(ACK_COMPLETE, 1'b0, 4'd0, "empty load completes");
    wait_queues_empty();
    expect_fence(0, 1'b0, 4'd0);
    expect_fence(1, 1'b0, 4'd0);
    load_begin(1'b0, 4'd9);
    expect_ack(ACK_BAD_INDEX, 1'b0, 4'd9, "slot 9");
    load_begin(1'b1, 4'd2);
    expect_ack(ACK_BAD_INDEX, 1'b1, 4'd2, "region 2");
    expect_reg(ADDR_SLOT_VALID, 32'hffff_ffff, slot_bit(1'b0, 4'd0), "slot 0 valid");
    end_scenario("load claims");

    begin_scenario("memory writes, bursts and fences");
    fence_delay[1] = 4000;
    load_begin(1'b0, 4'd2);
    expect_ack(ACK_GRANTED, 1'b0, 4'd2, "claim slot 2");
    // Hold both write queues, so that the bridge's receive buffer fills and
    // rd_n has to stop the chip.
    wq_ready_pct = 0;
    mem_write(0, 23'h17e900, 2);
    mem_write(1, 23'h23dbf8, 1);
    load_end();
    cycles(300);
    wq_ready_pct = 70;
    wait_queues_empty();
    expect_bursts(0, 23'h17e900, 2);
    expect_bursts(1, 23'h23dbf8, 1);
    expect_fence(0, 1'b0, 4'd2);
    expect_fence(1, 1'b0, 4'd2);
    check(channel_entries[0].size() == 0 && channel_entries[1].size() == 0, "no stray entries");
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b0, 4'd2), 32'h0, "slot 2 not valid before channel B's fence");
    expect_reg(ADDR_SLOT_LOADING, slot_bit(1'b0, 4'd2), slot_bit(1'b0, 4'd2), "slot 2 loading");
    check(control_packets.size() == 0, "no completion before channel B's fence");
    expect_ack(ACK_COMPLETE, 1'b0, 4'd2, "load of slot 2 completes");
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b0, 4'd2), slot_bit(1'b0, 4'd2), "slot 2 valid");
    fence_delay[1] = 20;
    end_scenario("memory writes, bursts and fences");

    begin_scenario("memory write without a claim");
    mem_write(0, 23'h000300, 2);
    wait_queues_empty();
    check(channel_entries[0].size() == 0, "writes without a claim are dropped");
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0008, "write_without_claim set");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    end_scenario("memory write without a claim");

    begin_scenario("channel reset cancels a load");
    load_begin(1'b0, 4'd3);
    expect_ack(ACK_GRANTED, 1'b0, 4'd3, "claim slot 3");
    mem_write(0, 23'h23dc00, 1);
    wait_queues_empty();
    reg_write(ADDR_CONTROL, 32'h0000_0012);
    expect_ack(ACK_CANCELLED, 1'b0, 4'd3, "cancel on channel A reset");
    expect_reg(ADDR_STATUS, 32'h0000_0024, 32'h0000_0024, "reload needed and channel A in reset");
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    load_end();
    cycles(2000);
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b0, 4'd3), 32'h0, "slot 3 stays invalid");
    expect_reg(ADDR_SLOT_LOADING, slot_bit(1'b0, 4'd3), 32'h0, "slot 3 not loading");
    check(control_packets.size() == 0, "no completion for a cancelled load");
    channel_entries[0].delete();
    channel_entries[1].delete();
    // load the mode-info region right after the channel reset ends
    load_slot(1'b1, 4'd0);
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b1, 4'd0), slot_bit(1'b1, 4'd0), "region 0 valid");
    end_scenario("channel reset cancels a load");

    begin_scenario("frame start rejected");
    toggle_before = frame_start_toggle;
    frame_start(16'h0041, 32'h3333_3330, 1'b0);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0004, "start with an invalid slot rejected");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    frame_start(16'h0041, SLOTS_ALL_2, 1'b1);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0004, "start with an invalid region rejected");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    check(frame_start_toggle == toggle_before && !frame_running, "no frame started");
    end_scenario("frame start rejected");

    begin_scenario("frame runs to both end-of-frame packets");
    model.drift_ppm = -400.0;
    toggle_before = frame_start_toggle;
    frame_start(16'h0042, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    check(ok, "frame start toggles");
    check(frame_width_m1 == 11'd1919 && frame_height_m1 == 11'd1079 && frame_slots == SLOTS_ALL_2
          && frame_region == 1'b0 && frame_records == 32'd1234 && frame_number == 16'h0042,
          "descriptor outputs");
    expect_reg(ADDR_SLOT_IN_USE, 32'hffff_ffff, slot_bit(1'b0, 4'd2) | slot_bit(1'b1, 4'd0), "slots in use");
    expect_reg(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "frame running");
    count_before = tbl_writes;
    reg_write(16'h1000, 32'h1);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0002, "table write in a frame sets bad_address");
    check(tbl_writes == count_before, "table write in a frame dropped");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    load_begin(1'b0, 4'd2);
    expect_ack(ACK_IN_USE, 1'b0, 4'd2, "claim of a slot in use");
    load_slot(1'b0, 4'd8);
    // Let the host read slowly, so that the chip buffer fills and txe_n throttles the bridge.
    model.host_read_pct = 5;
    lane_packet(0, PKT_PRED, 6, 1);
    lane_packet(1, PKT_PRED, 300, 2);
    lane_packet(0, PKT_EOF, 4, 3);
    lane_packet(1, PKT_EOF, 4, 4);
    wait_frame_end(ok);
    check(ok, "frame ends");
    wait_lane_packets(1, 2, ok);
    wait_lane_packets(0, 2, ok);
    model.host_read_pct = 60;
    check(model.txe_throttled > 0, "txe_n throttled the bridge");
    expect_pred(0, 6, 1, 6);
    expect_eof(0, 1'b0, 16'h0042);
    expect_pred(1, 300, 2, 300);
    expect_eof(1, 1'b0, 16'h0042);
    expect_reg(ADDR_SLOT_IN_USE, 32'hffff_ffff, 32'h0, "slots released");
    expect_reg(ADDR_FRAME_NUMBER, 32'hffff_ffff, 32'h0042, "frame number");
    end_scenario("frame runs to both end-of-frame packets");

    begin_scenario("core reset in mid-packet");
    toggle_before = frame_start_toggle;
    resets_before = core_resets;
    frame_start(16'h0043, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    // Lane 1's packet goes out whole first, because a lane stalled mid-packet
    // holds the link until its packet ends.
    lane_packet(1, PKT_PRED, 4, 5);
    wait_lane_packets(1, 1, ok);
    check(ok, "lane 1 packet before the cut");
    lane_queue[0].push_back({2'b00, PKT_PRED, 2'd0, 10'd0, 16'd10});
    for (int i = 0; i < 3; i++)
      lane_queue[0].push_back({2'b00, 32'(6 * 256 + i)});
    cycles(600);
    send({OP_ABORT, 24'd0});
    wait_frame_end(ok);
    check(ok, "aborted frame ends");
    check(core_resets == resets_before + 1, "one core reset");
    wait_lane_packets(0, 2, ok);
    wait_lane_packets(1, 2, ok);
    expect_pred(0, 10, 6, 3);
    expect_eof(0, 1'b1, 16'h0043);
    expect_pred(1, 4, 5, 4);
    expect_eof(1, 1'b1, 16'h0043);
    // run the next frame at once, its first word in the first cycle after the reset
    toggle_before = frame_start_toggle;
    frame_start(16'h0044, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    lane_packet(0, PKT_PRED, 2, 7);
    lane_packet(0, PKT_EOF, 4, 8);
    lane_packet(1, PKT_EOF, 4, 9);
    wait_frame_end(ok);
    check(ok, "next frame ends");
    wait_lane_packets(0, 2, ok);
    wait_lane_packets(1, 1, ok);
    expect_pred(0, 2, 7, 2);
    expect_eof(0, 1'b0, 16'h0044);
    expect_eof(1, 1'b0, 16'h0044);
    // a core reset by register outside a frame sends no end-of-frame packets
    // and a lane packet queued during the reset goes out in its first cycle after it
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(50);
    expect_reg(ADDR_STATUS, 32'h0000_0010, 32'h0000_0010, "core in reset");
    count_before = tbl_writes;
    reg_write(16'h1001, 32'h2);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0002, "table write with the core in reset sets bad_address");
    check(tbl_writes == count_before, "table write with the core in reset dropped");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    lane_packet(0, PKT_PRED, 3, 10);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    wait_lane_packets(0, 1, ok);
    expect_pred(0, 3, 10, 3);
    expect_reg(ADDR_STATUS, 32'h0000_0010, 32'h0, "core out of reset");
    check(lane_packets[0].size() == 0 && lane_packets[1].size() == 0, "no end-of-frame packets");
    end_scenario("core reset in mid-packet");

    begin_scenario("link loss by a stopped host clock");
    toggle_before = frame_start_toggle;
    resets_before = core_resets;
    frame_start(16'h0045, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    load_begin(1'b0, 4'd5);
    expect_ack(ACK_GRANTED, 1'b0, 4'd5, "claim slot 5");
    // stop the clock in mid-MEM_WRITE and in the middle of a long lane packet
    model.host_read_pct = 2;
    lane_packet(0, PKT_PRED, 400, 13);
    send({OP_MEM_WRITE, 8'd0, 16'd4});
    send(32'h003b_c400);
    for (int i = 0; i < 5; i++)
      send(32'(i));
    cycles(200);
    check(bridge.u_tx.state == 2'd1 && bridge.u_tx.source == 2'd0, "lane packet in flight at the stop");
    model.stop_clock();
    cycles(2000);
    check(!link_up && host_reset_req, "link down and host side held in reset");
    wait_frame_end(ok);
    check(ok, "frame aborted without the host clock");
    check(core_resets == resets_before + 1, "core reset once");
    check(!core_reset_req, "core reset released without the host");
    // the host restarts and sends its first request before the link is up
    model.flush_host();
    model.chip_buffer.delete();
    model.device_to_host.delete();
    model.host_read_pct = 60;
    parser_restart = 1'b1;
    control_packets.delete();
    lane_packets[0].delete();
    lane_packets[1].delete();
    send(SYNC_WORD);
    send({OP_REG_READ, 8'd0, ADDR_ERROR});
    model.resume_clock();
    wait_link_up(ok);
    check(ok, "link up again");
    wait_control(packet, ok);
    check(ok && packet.words.size() == 2 && packet.words[1][5:4] == 2'b11,
          "link lost and host clock stopped reported");
    $display("%0t   host dropped %0d stale words before the first answer", $time, hunted_words);
    check(hunted_words <= 1, "at most one stale word after the restart");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    expect_reg(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "link up, no frame");
    expect_reg(ADDR_SLOT_VALID, 32'hffff_ffff,
               slot_bit(1'b0, 4'd0) | slot_bit(1'b0, 4'd2) | slot_bit(1'b0, 4'd8) | slot_bit(1'b1, 4'd0),
               "slots kept, the cut load left invalid");
    expect_reg(ADDR_SLOT_LOADING, 32'hffff_ffff, 32'h0, "no load held");
    check(lane_packets[0].size() == 0 && lane_packets[1].size() == 0, "no lane packets after the loss");
    toggle_before = frame_start_toggle;
    frame_start(16'h0046, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    check(ok, "next frame starts without a reload");
    lane_packet(0, PKT_EOF, 4, 11);
    lane_packet(1, PKT_EOF, 4, 12);
    wait_frame_end(ok);
    check(ok, "next frame ends");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_eof(0, 1'b0, 16'h0046);
    expect_eof(1, 1'b0, 16'h0046);
    end_scenario("link loss by a stopped host clock");

    begin_scenario("core reset held by register through a link loss");
    // a core reset held by register must not keep the link down
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(100);
    model.stop_clock();
    cycles(2000);
    check(!link_up, "link down while the host clock is stopped");
    model.flush_host();
    model.chip_buffer.delete();
    model.device_to_host.delete();
    parser_restart = 1'b1;
    control_packets.delete();
    send(SYNC_WORD);
    send({OP_REG_READ, 8'd0, ADDR_ERROR});
    model.resume_clock();
    wait_link_up(ok);
    check(ok, "link up after the clock returns");
    wait_control(packet, ok);
    check(ok && packet.words.size() == 2 && packet.words[1][5:4] == 2'b11,
          "link lost and host clock stopped reported");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    expect_reg(ADDR_ID, 32'hffff_ffff, ID_VALUE, "registers answer after the loss");
    expect_reg(ADDR_CONTROL, 32'h0000_0001, 32'h0, "core reset bit cleared by the link loss");
    expect_reg(ADDR_STATUS, 32'h0000_0010, 32'h0, "core out of reset");
    end_scenario("core reset held by register through a link loss");

    begin_scenario("frame start waits for the core");
    // start right after a core reset, while the core is not yet ready
    ready_delay = 4000;
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(50);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    cycles(200);
    expect_reg(ADDR_STATUS, 32'h0000_0212, 32'h0, "core out of reset, not ready, no frame");
    toggle_before = frame_start_toggle;
    frame_start(16'h0048, SLOTS_ALL_2, 1'b0);
    expect_reg(ADDR_STATUS, 32'h0000_0202, 32'h0000_0002, "start accepted, core not ready");
    expect_reg(ADDR_SLOT_IN_USE, 32'hffff_ffff, slot_bit(1'b0, 4'd2) | slot_bit(1'b1, 4'd0), "slots in use while waiting");
    check(frame_start_toggle == toggle_before, "no start toggle before the core is ready");
    wait_toggle(toggle_before, ok);
    check(ok && core_ready && ready_age <= 4,
          $sformatf("start toggles %0d core cycles after the core is ready", ready_age));
    expect_reg(ADDR_STATUS, 32'h0000_0202, 32'h0000_0202, "core ready, frame running");
    lane_packet(0, PKT_EOF, 4, 16);
    lane_packet(1, PKT_EOF, 4, 17);
    wait_frame_end(ok);
    check(ok, "frame ends");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_eof(0, 1'b0, 16'h0048);
    expect_eof(1, 1'b0, 16'h0048);
    // an abort while the start waits takes effect after the start
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(50);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    cycles(200);
    expect_reg(ADDR_STATUS, 32'h0000_0212, 32'h0, "core out of reset again, not ready");
    toggle_before = frame_start_toggle;
    resets_before = core_resets;
    frame_start(16'h0049, SLOTS_ALL_2, 1'b0);
    send({OP_ABORT, 24'd0});
    cycles(1000);
    check(frame_start_toggle == toggle_before && frame_running && core_resets == resets_before,
          "abort held while the start waits");
    wait_toggle(toggle_before, ok);
    check(ok && core_ready, "the start goes out when the core is ready");
    wait_frame_end(ok);
    check(ok, "aborted frame ends");
    check(core_resets == resets_before + 1, "one core reset for the abort");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_eof(0, 1'b1, 16'h0049);
    expect_eof(1, 1'b1, 16'h0049);
    // so does a core reset by register
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(50);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    cycles(200);
    expect_reg(ADDR_STATUS, 32'h0000_0212, 32'h0, "core out of reset a third time, not ready");
    toggle_before = frame_start_toggle;
    resets_before = core_resets;
    frame_start(16'h004a, SLOTS_ALL_2, 1'b0);
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(1000);
    check(frame_start_toggle == toggle_before && frame_running && core_resets == resets_before,
          "core reset held while the start waits");
    wait_toggle(toggle_before, ok);
    check(ok && core_ready, "the start goes out before the core reset");
    cycles(200);
    check(core_resets == resets_before + 1, "core reset after the start");
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    wait_frame_end(ok);
    check(ok, "frame ends after the core reset");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_eof(0, 1'b1, 16'h004a);
    expect_eof(1, 1'b1, 16'h004a);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0, "no start rejected");
    // and so does a link loss, after which no end-of-frame packet is sent
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    cycles(50);
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    cycles(200);
    expect_reg(ADDR_STATUS, 32'h0000_0212, 32'h0, "core out of reset a fourth time, not ready");
    toggle_before = frame_start_toggle;
    resets_before = core_resets;
    frame_start(16'h004b, SLOTS_ALL_2, 1'b0);
    expect_reg(ADDR_STATUS, 32'h0000_0202, 32'h0000_0002, "start held before the link loss");
    model.stop_clock();
    cycles(1000);
    check(!link_up && frame_start_toggle == toggle_before && frame_running && core_resets == resets_before,
          "link down, core reset held while the start waits");
    wait_toggle(toggle_before, ok);
    check(ok && core_ready, "the start goes out before the link-loss reset");
    wait_frame_end(ok);
    check(ok && core_resets == resets_before + 1, "frame ended by the link-loss reset");
    model.flush_host();
    model.chip_buffer.delete();
    model.device_to_host.delete();
    parser_restart = 1'b1;
    control_packets.delete();
    lane_packets[0].delete();
    lane_packets[1].delete();
    send(SYNC_WORD);
    send({OP_REG_READ, 8'd0, ADDR_ERROR});
    model.resume_clock();
    wait_link_up(ok);
    check(ok, "link up after the held start");
    wait_control(packet, ok);
    check(ok && packet.words.size() == 2 && packet.words[1][5:4] == 2'b11, "link loss reported");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    expect_reg(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "link up, no frame");
    check(lane_packets[0].size() == 0 && lane_packets[1].size() == 0, "no end-of-frame packets after the link loss");
    ready_delay = 1;
    end_scenario("frame start waits for the core");

    begin_scenario("frame start behind the release of a core reset");
    // cut a running frame and hold the bit until both aborted EOF packets are out
    toggle_before = frame_start_toggle;
    frame_start(16'h004c, SLOTS_ALL_2, 1'b0);
    wait_toggle(toggle_before, ok);
    check(ok, "first frame starts");
    reg_write(ADDR_CONTROL, 32'h0000_0011);
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    check(ok, "aborted end-of-frame packets while the bit is set");
    expect_eof(0, 1'b1, 16'h004c);
    expect_eof(1, 1'b1, 16'h004c);
    expect_reg(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "cut frame runs while the bit is set");
    // release the bit with the next start directly behind the write
    toggle_before = frame_start_toggle;
    reg_write(ADDR_CONTROL, 32'h0000_0010);
    frame_start(16'h004d, SLOTS_ALL_2, 1'b0);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0, "start behind the release not rejected");
    wait_toggle(toggle_before, ok);
    check(ok && core_ready, "start goes out once the core is ready");
    lane_packet(0, PKT_EOF, 4, 18);
    lane_packet(1, PKT_EOF, 4, 19);
    wait_frame_end(ok);
    check(ok, "frame ends");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_eof(0, 1'b0, 16'h004d);
    expect_eof(1, 1'b0, 16'h004d);
    end_scenario("frame start behind the release of a core reset");

    begin_scenario("link throughput with both directions busy");
    model.rxf_gap_pct   = 0;
    model.txe_gap_pct   = 0;
    model.host_read_pct = 100;
    wq_ready_pct        = 100;
    channel_entries[0].delete();
    channel_entries[1].delete();
    load_begin(1'b0, 4'd6);
    expect_ack(ACK_GRANTED, 1'b0, 4'd6, "claim slot 6");
    lane_packet(0, PKT_PRED, 1000, 14);
    lane_packet(1, PKT_PRED, 1000, 15);
    mem_write(0, 23'h47b800, 128);
    cycles(100);
    begin
      automatic longint in_before  = model.words_in;
      automatic longint out_before = model.words_out;
      automatic realtime start     = $realtime;
      automatic real     usb_cycles, in_rate, out_rate;
      cycles(500);
      usb_cycles = ($realtime - start) / 10000.0;
      in_rate    = real'(model.words_in - in_before) / usb_cycles;
      out_rate   = real'(model.words_out - out_before) / usb_cycles;
      $display("%0t   link: %.3f words a cycle in, %.3f out, %.0f and %.0f MB/s at 100 MHz", $time,
               in_rate, out_rate, in_rate * 400.0, out_rate * 400.0);
      check(in_rate + out_rate >= 0.85, "both directions together use at least 85% of the bus");
      check(in_rate >= 0.3 && out_rate >= 0.3, "neither direction starves");
    end
    load_end();
    expect_ack(ACK_COMPLETE, 1'b0, 4'd6, "load of slot 6 completes");
    wait_lane_packets(0, 1, ok);
    wait_lane_packets(1, 1, ok);
    expect_pred(0, 1000, 14, 1000);
    expect_pred(1, 1000, 15, 1000);
    wait_queues_empty();
    expect_bursts(0, 23'h47b800, 128);
    expect_fence(0, 1'b0, 4'd6);
    expect_fence(1, 1'b0, 4'd6);
    end_scenario("link throughput with both directions busy");

    begin_scenario("malformed packets");
    model.rxf_gap_pct   = 10;
    model.txe_gap_pct   = 20;
    model.host_read_pct = 60;
    wq_ready_pct        = 70;
    channel_entries[0].delete();
    channel_entries[1].delete();
    send(32'h0012_3456);
    send(32'h0200_0000);
    send(SYNC_WORD);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0001, "SYNC with a wrong pattern is a bad packet");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    load_begin(1'b0, 4'd7);
    expect_ack(ACK_GRANTED, 1'b0, 4'd7, "claim slot 7");
    load_begin(1'b0, 4'd4);
    expect_ack(ACK_CLAIMED, 1'b0, 4'd4, "claim held until LOAD_END");
    load_begin(1'b0, 4'd7);
    expect_ack(ACK_CLAIMED, 1'b0, 4'd7, "second claim of the loading slot");
    load_end();
    expect_ack(ACK_COMPLETE, 1'b0, 4'd7, "load of slot 7 completes");
    wait_queues_empty();
    expect_fence(0, 1'b0, 4'd7);
    expect_fence(1, 1'b0, 4'd7);
    load_begin(1'b0, 4'd7);
    expect_ack(ACK_GRANTED, 1'b0, 4'd7, "claim slot 7 again");
    send({OP_MEM_WRITE, 8'd0, 16'd1});
    send(32'h0053_ac04);
    for (int i = 0; i < 8; i++)
      send(32'(i));
    send({OP_MEM_WRITE, 7'd0, 1'b1, 16'd0});
    send(32'h0053_ac00);
    mem_write(1, 23'h53ad00, 1);
    wait_queues_empty();
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0001, "unaligned MEM_WRITE address is a bad packet");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    check(channel_entries[0].size() == 0, "unaligned burst dropped");
    expect_bursts(1, 23'h53ad00, 1);
    check(channel_entries[1].size() == 0, "empty MEM_WRITE queues nothing");
    load_end();
    expect_ack(ACK_COMPLETE, 1'b0, 4'd7, "reload of slot 7 completes");
    frame_start(16'h0047, 32'h2229_2220, 1'b0);
    expect_reg(ADDR_ERROR, 32'h0000_003f, 32'h0000_0004, "slot number 9 rejected");
    reg_write(ADDR_ERROR, 32'h0000_003f);
    end_scenario("malformed packets");

    begin_scenario("burst outside the claimed slot");
    channel_entries[0].delete();
    channel_entries[1].delete();
    load_begin(1'b0, 4'd3);
    expect_ack(ACK_GRANTED, 1'b0, 4'd3, "claim slot 3");
    mem_write(0, target_base(1'b0, 4'd3), 1);
    // the last burst of slot 3 and the first of slot 4
    mem_write(1, target_base(1'b0, 4'd4) - 23'd8, 2);
    load_end();
    expect_ack(ACK_DROPPED, 1'b0, 4'd3, "load with a dropped burst refused");
    wait_queues_empty();
    expect_bursts(0, target_base(1'b0, 4'd3), 1);
    expect_bursts(1, target_base(1'b0, 4'd4) - 23'd8, 1);
    expect_fence(0, 1'b0, 4'd3);
    expect_fence(1, 1'b0, 4'd3);
    check(channel_entries[0].size() == 0 && channel_entries[1].size() == 0, "burst outside slot 3 not queued");
    expect_reg(ADDR_DROPPED, 32'hffff_ffff, 32'd1, "one dropped burst counted");
    expect_reg(ADDR_ERROR, 32'h0000_01bf, 32'h0000_0080, "burst outside load flagged");
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b0, 4'd3), 32'h0, "slot 3 stays invalid");
    expect_reg(ADDR_SLOT_LOADING, slot_bit(1'b0, 4'd3), 32'h0, "slot 3 not loading");
    reg_write(ADDR_DROPPED, 32'h0000_ffff);
    reg_write(ADDR_ERROR, 32'h0000_01bf);
    expect_reg(ADDR_DROPPED, 32'hffff_ffff, 32'd0, "dropped count cleared");
    end_scenario("burst outside the claimed slot");

    begin_scenario("packet time-out");
    reg_write(ADDR_LINK_TIMEOUT, 32'd2000);
    expect_reg(ADDR_LINK_TIMEOUT, 32'hffff_ffff, 32'd2000, "time-out written");
    load_begin(1'b0, 4'd4);
    expect_ack(ACK_GRANTED, 1'b0, 4'd4, "claim slot 4");
    // The host dies five words into a burst of a long MEM_WRITE.
    send({OP_MEM_WRITE, 8'd0, 16'd100});
    send({9'd0, target_base(1'b0, 4'd4)});
    for (int i = 0; i < 5; i++)
      send(32'(i));
    for (int i = 0; i < 4000 && link_up; i++)
      cycles(1);
    check(!link_up, "time-out takes the link down");
    wait_link_up(ok);
    check(ok, "link back after the time-out");
    check(bridge.timeout_cycles == 24'd2000, "bridge keeps the time-out through its reset");
    expect_reg(ADDR_ERROR, 32'h0000_0130, 32'h0000_0110, "packet time-out and link reset flagged, clock not stopped");
    expect_reg(ADDR_SLOT_LOADING, slot_bit(1'b0, 4'd4), 32'h0, "load of slot 4 cancelled");
    expect_reg(ADDR_SLOT_VALID, slot_bit(1'b0, 4'd4), 32'h0, "slot 4 invalid");
    reg_write(ADDR_ERROR, 32'h0000_01ff);

    // A host that dies between the packets of a load times out as well.
    load_begin(1'b0, 4'd4);
    expect_ack(ACK_GRANTED, 1'b0, 4'd4, "claim slot 4 again");
    mem_write(0, target_base(1'b0, 4'd4), 1);
    for (int i = 0; i < 4000 && link_up; i++)
      cycles(1);
    check(!link_up, "time-out of a held claim takes the link down");
    wait_link_up(ok);
    check(ok, "link back after the second time-out");
    expect_reg(ADDR_ERROR, 32'h0000_0130, 32'h0000_0110, "second packet time-out flagged");
    expect_reg(ADDR_SLOT_LOADING, slot_bit(1'b0, 4'd4), 32'h0, "held claim cancelled");
    load_begin(1'b0, 4'd4);
    expect_ack(ACK_GRANTED, 1'b0, 4'd4, "new session claims slot 4");
    load_end();
    expect_ack(ACK_COMPLETE, 1'b0, 4'd4, "new session's empty load of slot 4 completes");
    wait_queues_empty();
    channel_entries[0].delete();
    channel_entries[1].delete();
    reg_write(ADDR_ERROR, 32'h0000_01ff);
    reg_write(ADDR_LINK_TIMEOUT, LINK_TIMEOUT_RESET);
    end_scenario("packet time-out");

    begin_scenario("load numbers wrap");
    model.rxf_gap_pct   = 0;
    model.txe_gap_pct   = 0;
    model.host_read_pct = 100;
    wq_ready_pct        = 100;
    // Take the counter past 255 with empty loads of one slot. Each grant must
    // carry the next number modulo 256 and each load must complete.
    for (int i = 0; i < 260; i++) begin
      load_begin(1'b0, 4'd5);
      expect_ack(ACK_GRANTED, 1'b0, 4'd5, $sformatf("empty load %0d claim", i));
      load_end();
      expect_ack(ACK_COMPLETE, 1'b0, 4'd5, $sformatf("empty load %0d complete", i));
    end
    check(next_load < 8'd250, "load counter went past 255");
    wait_queues_empty();
    channel_entries[0].delete();
    channel_entries[1].delete();
    end_scenario("load numbers wrap");

    $display("host-test: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("host-test: timeout");
    $display("host-test: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
