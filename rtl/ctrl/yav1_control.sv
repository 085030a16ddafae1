// Control domain registers and frame sequencer

module yav1_control
  import yav1_host_pkg::*;
#(
  parameter int WATCHDOG_CYCLES = 64,
  parameter int RESTART_HOLD    = 16
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             rst_n,

  input  logic             req_valid,
  output logic             req_ready,
  input  reg_req_t         req,
  output logic             pkt_valid,
  input  logic             pkt_ready,
  output logic [32:0]      pkt_data,
  output logic             claim_valid,
  input  logic             claim_ready,
  output logic             claim_granted,
  output logic [LOAD_NUMBER_W-1:0] claim_number,
  output logic             timeout_valid,
  input  logic             timeout_ready,
  output logic [23:0]      timeout_cycles,
  input  logic             host_timed_out,

  input  logic             host_divider,
  output logic             host_reset_req,
  output logic             flush_req,
  input  logic             flush_ack,

  output logic             tbl_we,
  output logic [15:0]      tbl_addr,
  output logic [31:0]      tbl_data,

  output logic             frame_start_toggle,
  output logic [10:0]      frame_width_m1,
  output logic [10:0]      frame_height_m1,
  output logic [31:0]      frame_slots,
  output logic             frame_region,
  output logic             frame_depth12,
  output logic [31:0]      frame_records,
  output logic [15:0]      frame_number,
  input  logic [1:0]       lane_eof_toggle,

  output logic             core_reset_req,
  input  logic             core_in_reset,
  input  logic             core_ready,
  output logic [1:0]       chan_reset_req,
  input  logic [1:0]       chan_in_reset,
  input  logic [1:0]       fence_valid,
  input  logic [1:0][31:0] fence_data,

  output logic             trace_arm,
  output logic [31:0]      trace_trigger,
  output logic [11:0]      trace_control,
  input  logic             trace_triggered,
  output logic             trace_dump_req,
  input  logic             trace_pkt_valid,
  output logic             trace_pkt_ready,
  input  logic [32:0]      trace_pkt_data,

  output logic             capture_arm,
  input  logic             capture_running,
  input  logic             capture_lost,
  output logic             abort_req,

  output logic             link_up,
  output logic             frame_running,
  output logic             error_any
);

  // Slots 0 to 8 are targets 0 to 8 and mode-info regions 0 and 1 are targets 9 and 10.
  localparam int TARGETS = 11;

  typedef logic [TARGETS-1:0] target_set_t;

  function automatic logic [3:0] target_of(input logic kind, input logic [3:0] index);
    return kind ? 4'd9 + {3'd0, index[0]} : index;
  endfunction

  function automatic logic index_ok(input logic kind, input logic [3:0] index);
    return kind ? index <= 4'd1 : index <= 4'd8;
  endfunction

  function automatic logic [31:0] slot_layout(input target_set_t set);
    return {14'd0, set[10:9], 7'd0, set[8:0]};
  endfunction

  // synchronize the asynchronous inputs
  logic       divider_sync, ack_sync, timed_out_sync;
  logic [1:0] chan_reset_sync;
  logic       chan_reset_start, chan_bit_rising;

  yav1_sync2 #(.WIDTH(5)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({host_divider, flush_ack, chan_in_reset, host_timed_out}),
    .q     ({divider_sync, ack_sync, chan_reset_sync, timed_out_sync})
  );

  // registers
  logic [5:0]  control;
  logic [8:0]  error;
  logic [23:0] link_timeout;
  logic [15:0] dropped_bursts;
  logic        timeout_send;
  logic [10:0] size_width, size_height;
  logic [31:0] slots_staged;
  logic [1:0]  info_staged;
  logic [31:0] records_staged;

  // slot states
  target_set_t valid, loading, ended, fence_a, fence_b, cancelled, ack_pending, ack_cancel, ack_dropped, in_use;
  logic [TARGETS-1:0][LOAD_NUMBER_W-1:0] load_of;
  logic [LOAD_NUMBER_W-1:0] next_load;
  logic        claim_active;
  logic [3:0]  claim_target;

  // link and core reset sequencing
  typedef enum logic [1:0] {L_START, L_UP, L_DOWN} link_e;
  typedef enum logic [1:0] {CR_IDLE, CR_HOLD, CR_RELEASE, CR_FINISH} core_reset_e;

  link_e       link;
  core_reset_e core_reset;
  logic        divider_last;
  logic [7:0]  quiet_cycles;
  logic [1:0]  toggles_seen;
  logic [4:0]  hold_cycles;
  logic        abort_pending, reset_pending;
  logic        start_waiting;
  logic        loss_pending;
  logic [1:0]  lane_eof_last, lane_eof_seen;

  // packet buffer towards the host
  logic [2:0][31:0] pkt_words;
  logic [1:0]  pkt_count, pkt_index;
  logic        pkt_busy;

  // trace dump hand-over
  logic        dump_active, dump_discard, dump_at_header, dump_short;
  logic        stream_busy;
  logic        arm_rising;

  assign pkt_busy    = pkt_count != 2'd0;
  assign stream_busy = pkt_busy || dump_active;

  // detect a stopped host clock
  logic clock_stopped, clock_back, loss_event;

  assign clock_stopped = quiet_cycles >= 8'(WATCHDOG_CYCLES);
  assign clock_back    = toggles_seen == 2'd3 && !clock_stopped;
  assign loss_event    = link == L_UP && (clock_stopped || timed_out_sync);

  // decode the request at the queue head
  logic        needs_packet, take, is_write, is_read;
  logic        table_address, table_write, start_write;
  logic        tables_closed;
  logic [3:0]  begin_target;
  logic [7:0]  begin_result;
  logic [31:0] read_data;
  logic        read_bad, write_bad;

  always_comb begin
    needs_packet = req.op == REQ_READ || req.op == REQ_LOAD_BEGIN || req.op == REQ_TRACE_DUMP;
    take = req_valid && link == L_UP && !(needs_packet && stream_busy)
           && !(req.op == REQ_LOAD_BEGIN && !claim_ready);
    is_write = take && req.op == REQ_WRITE;
    is_read  = take && req.op == REQ_READ;

    table_address = (req.addr >= 16'h1000 && req.addr <= 16'h1303)
                 || (req.addr >= 16'h2000 && req.addr <= 16'h217F)
                 || (req.addr >= 16'h3000 && req.addr <= 16'h303D);
    // The lanes merge table words in registers that a core reset holds, so
    // table writes are refused while the core is or is about to be in reset.
    tables_closed = frame_running || control[0] || core_reset == CR_HOLD || core_in_reset;
    table_write = is_write && table_address && !tables_closed;
    start_write = is_write && req.addr == ADDR_FRAME_START;

    // select the read data
    read_bad  = 1'b0;
    read_data = 32'd0;
    case (req.addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_STATUS:        read_data = {22'd0, core_ready, capture_running, trace_triggered && !arm_rising, chan_reset_sync, core_in_reset, control[4],
                                       |cancelled, frame_running, link == L_UP};
      ADDR_CONTROL:       read_data = {26'd0, control};
      ADDR_ERROR:         read_data = {23'd0, error};
      ADDR_SLOT_VALID:    read_data = slot_layout(valid);
      ADDR_SLOT_LOADING:  read_data = slot_layout(loading);
      ADDR_SLOT_IN_USE:   read_data = slot_layout(in_use);
      ADDR_FRAME_SIZE:    read_data = {5'd0, size_height, 5'd0, size_width};
      ADDR_FRAME_SLOTS:   read_data = slots_staged;
      ADDR_FRAME_INFO:    read_data = {23'd0, info_staged[1], 7'd0, info_staged[0]};
      ADDR_FRAME_RECORDS: read_data = records_staged;
      ADDR_FRAME_NUMBER:  read_data = {16'd0, frame_number};
      ADDR_FRAME_START:   read_data = 32'd0;
      ADDR_TRACE_TRIGGER: read_data = trace_trigger;
      ADDR_TRACE_CONTROL: read_data = {20'd0, trace_control};
      ADDR_LINK_TIMEOUT:  read_data = {8'd0, link_timeout};
      ADDR_DROPPED:       read_data = {16'd0, dropped_bursts};
      default:            read_bad  = 1'b1;
    endcase

    case (req.addr)
      ADDR_ID, ADDR_STATUS, ADDR_CONTROL, ADDR_ERROR, ADDR_SLOT_VALID, ADDR_SLOT_LOADING,
      ADDR_SLOT_IN_USE, ADDR_FRAME_SIZE, ADDR_FRAME_SLOTS, ADDR_FRAME_INFO, ADDR_FRAME_RECORDS,
      ADDR_FRAME_NUMBER, ADDR_FRAME_START, ADDR_TRACE_TRIGGER, ADDR_TRACE_CONTROL,
      ADDR_LINK_TIMEOUT, ADDR_DROPPED:
        write_bad = table_address;
      default:
        write_bad = !table_address || tables_closed;
    endcase

    // decide a load claim
    begin_target = target_of(req.data[8], req.data[3:0]);
    if (!index_ok(req.data[8], req.data[3:0]))
      begin_result = ACK_BAD_INDEX;
    else if (in_use[begin_target])
      begin_result = ACK_IN_USE;
    else if (claim_active || loading[begin_target])
      begin_result = ACK_CLAIMED;
    else if (control[2:1] != 2'b00)
      begin_result = ACK_HELD;
    else
      begin_result = ACK_GRANTED;
  end

  assign req_ready     = ce && take;
  assign claim_valid   = ce && take && req.op == REQ_LOAD_BEGIN;
  assign claim_granted = begin_result == ACK_GRANTED;
  assign claim_number  = next_load;

  // A channel reset starts at the write that sets its bit, and only there.
  // The channel's status follows the same write some cycles later, so it
  // starts nothing.
  assign chan_bit_rising  = is_write && req.addr == ADDR_CONTROL && (req.data[2:1] & ~control[2:1]) != 2'b00;
  assign chan_reset_start = chan_bit_rising;

  // check the slots of a frame start
  logic        start_ok;
  target_set_t start_set;

  logic [3:0]  start_slot;

  always_comb begin
    start_set  = '0;
    start_slot = '0;
    start_ok   = !frame_running && !abort_pending && !control[0];
    for (int reference = 1; reference <= 7; reference++) begin
      start_slot = slots_staged[4 * reference +: 4];
      if (start_slot > 4'd8)
        start_ok = 1'b0;
      else
        start_set[start_slot] = 1'b1;
    end
    start_set[9 + int'(info_staged[0])] = 1'b1;
    if ((start_set & ~(valid & ~loading)) != '0)
      start_ok = 1'b0;
  end

  // find the lowest target with an acknowledgement to send
  logic       ack_found;
  logic [3:0] ack_target;

  always_comb begin
    ack_found  = 1'b0;
    ack_target = 4'd0;
    for (int t = TARGETS - 1; t >= 0; t--)
      if (ack_pending[t]) begin
        ack_found  = 1'b1;
        ack_target = 4'(t);
      end
  end

  // Send packet words, or pass the trace unit's words during a dump. The trace
  // unit's valid is not qualified with the enable, and the bridge's packet FIFO
  // has none, so the enable is applied here to both sources.
  logic dump_word, dump_last;

  assign pkt_valid       = ce && link == L_UP && (dump_active ? trace_pkt_valid && !dump_discard : pkt_busy);
  assign pkt_data        = dump_active ? trace_pkt_data : {pkt_index == pkt_count - 1'b1, pkt_words[pkt_index]};
  assign trace_pkt_ready = dump_active && (dump_discard || (pkt_ready && link == L_UP));
  assign dump_word       = trace_pkt_valid && trace_pkt_ready;
  assign dump_last       = trace_pkt_data[32] && (dump_at_header ? trace_pkt_data[15:0] < 16'd1024 : dump_short);

  // update slot states
  target_set_t valid_next, loading_next, ended_next, fence_a_next, fence_b_next;
  target_set_t cancelled_next, ack_pending_next, ack_cancel_next, ack_dropped_next;
  logic [TARGETS-1:0][LOAD_NUMBER_W-1:0] load_of_next;
  logic        claim_active_next;
  logic        send_ack;
  logic [3:0]  fence_target;
  // The reserved bits of a fence entry are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] fence_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    valid_next        = valid;
    loading_next      = loading;
    ended_next        = ended;
    fence_a_next      = fence_a;
    fence_b_next      = fence_b;
    cancelled_next    = cancelled;
    ack_pending_next  = ack_pending;
    ack_cancel_next   = ack_cancel;
    ack_dropped_next  = ack_dropped;
    load_of_next      = load_of;
    claim_active_next = claim_active;
    fence_target      = '0;
    fence_word        = '0;

    // apply claims and load ends
    if (take && req.op == REQ_LOAD_BEGIN && begin_result == ACK_GRANTED) begin
      valid_next[begin_target]       = 1'b0;
      loading_next[begin_target]     = 1'b1;
      ended_next[begin_target]       = 1'b0;
      fence_a_next[begin_target]     = 1'b0;
      fence_b_next[begin_target]     = 1'b0;
      cancelled_next[begin_target]   = 1'b0;
      ack_pending_next[begin_target] = 1'b0;
      load_of_next[begin_target]     = next_load;
      claim_active_next              = 1'b1;
    end

    // A load with a dropped burst is refused at its end, and its fences never count.
    if (take && req.op == REQ_LOAD_END && claim_active) begin
      ended_next[claim_target] = 1'b1;
      claim_active_next        = 1'b0;
      if (req.data[0] && loading[claim_target]) begin
        loading_next[claim_target]     = 1'b0;
        valid_next[claim_target]       = 1'b0;
        cancelled_next[claim_target]   = 1'b1;
        ack_pending_next[claim_target] = 1'b1;
        ack_dropped_next[claim_target] = 1'b1;
      end
    end

    // count fences from the channels
    for (int c = 0; c < 2; c++) begin
      fence_word   = fence_data[c];
      fence_target = target_of(fence_word[8], fence_word[15:12]);
      if (fence_valid[c] && index_ok(fence_word[8], fence_word[15:12])
          && loading[fence_target] && load_of[fence_target] == fence_word[LOAD_NUMBER_W-1:0]) begin
        if (c == 0)
          fence_a_next[fence_target] = 1'b1;
        else
          fence_b_next[fence_target] = 1'b1;
      end
    end

    for (int t = 0; t < TARGETS; t++) begin
      // validate a completed load
      if (loading_next[t] && ended_next[t] && fence_a_next[t] && fence_b_next[t]) begin
        valid_next[t]       = 1'b1;
        loading_next[t]     = 1'b0;
        ack_pending_next[t] = 1'b1;
        ack_cancel_next[t]  = 1'b0;
        ack_dropped_next[t] = 1'b0;
      end

      // The start of a channel reset flushes that channel's write queue, so it
      // cancels every open load.
      if (loading_next[t] && chan_reset_start) begin
        loading_next[t]     = 1'b0;
        valid_next[t]       = 1'b0;
        cancelled_next[t]   = 1'b1;
        ack_pending_next[t] = 1'b1;
        ack_cancel_next[t]  = 1'b1;
        ack_dropped_next[t] = 1'b0;
      end

      // A host reset flushes the write queues, so link loss cancels every load.
      if (loss_event) begin
        if (loading_next[t]) begin
          loading_next[t]   = 1'b0;
          valid_next[t]     = 1'b0;
          cancelled_next[t] = 1'b1;
        end
        ack_pending_next[t] = 1'b0;
      end
    end

    send_ack = !stream_busy && !(take && needs_packet) && ack_found && link == L_UP && !loss_event;
    if (send_ack)
      ack_pending_next[ack_target] = 1'b0;

    if (loss_event)
      claim_active_next = 1'b0;
  end

  // register the state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control            <= '0;
      error              <= '0;
      size_width         <= '0;
      size_height        <= '0;
      slots_staged       <= '0;
      info_staged        <= 2'b00;
      records_staged     <= '0;
      trace_trigger      <= '0;
      trace_control      <= '0;
      valid              <= '0;
      loading            <= '0;
      ended              <= '0;
      fence_a            <= '0;
      fence_b            <= '0;
      cancelled          <= '0;
      ack_pending        <= '0;
      ack_cancel         <= '0;
      ack_dropped        <= '0;
      in_use             <= '0;
      load_of            <= '0;
      next_load          <= '0;
      link_timeout       <= LINK_TIMEOUT_RESET;
      dropped_bursts     <= '0;
      timeout_send       <= 1'b1;
      claim_active       <= 1'b0;
      claim_target       <= '0;
      link               <= L_START;
      core_reset         <= CR_IDLE;
      divider_last       <= 1'b0;
      quiet_cycles       <= '0;
      toggles_seen       <= '0;
      hold_cycles        <= '0;
      abort_pending      <= 1'b0;
      reset_pending      <= 1'b0;
      start_waiting      <= 1'b0;
      loss_pending       <= 1'b0;
      lane_eof_last      <= '0;
      lane_eof_seen      <= '0;
      dump_active        <= 1'b0;
      dump_discard       <= 1'b0;
      dump_at_header     <= 1'b0;
      dump_short         <= 1'b0;
      arm_rising         <= 1'b0;
      trace_dump_req     <= 1'b0;
      pkt_words          <= '0;
      pkt_count          <= '0;
      pkt_index          <= '0;
      tbl_we             <= 1'b0;
      tbl_addr           <= '0;
      tbl_data           <= '0;
      frame_start_toggle <= 1'b0;
      frame_width_m1     <= '0;
      frame_height_m1    <= '0;
      frame_slots        <= '0;
      frame_region       <= 1'b0;
      frame_depth12      <= 1'b0;
      frame_records      <= '0;
      frame_number       <= '0;
      frame_running      <= 1'b0;
    end else if (ce) begin
      valid        <= valid_next;
      loading      <= loading_next;
      ended        <= ended_next;
      fence_a      <= fence_a_next;
      fence_b      <= fence_b_next;
      cancelled    <= cancelled_next;
      ack_pending  <= ack_pending_next;
      ack_cancel   <= ack_cancel_next;
      ack_dropped  <= ack_dropped_next;
      load_of      <= load_of_next;
      claim_active <= claim_active_next;

      // watch the host clock divider
      divider_last <= divider_sync;
      if (divider_sync != divider_last) begin
        quiet_cycles <= '0;
        if (toggles_seen != 2'd3)
          toggles_seen <= toggles_seen + 1'b1;
      end else if (!clock_stopped) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        toggles_seen <= '0;
      end

      // track the link
      case (link)
        L_START:
          if (clock_back)
            link <= L_UP;
        L_UP:
          if (loss_event) begin
            link         <= L_DOWN;
            hold_cycles  <= 5'(RESTART_HOLD);
            loss_pending <= 1'b1;
            error[4]     <= 1'b1;
            if (clock_stopped)
              error[5] <= 1'b1;
            else
              error[8] <= 1'b1;
          end
        L_DOWN: begin
          if (hold_cycles != 5'd0)
            hold_cycles <= hold_cycles - 1'b1;
          if (hold_cycles == 5'd0 && clock_back && !loss_pending
              && core_reset == CR_IDLE)
            link <= L_UP;
        end
        default:
          link <= L_START;
      endcase

      // sequence the core reset and output flush
      case (core_reset)
        // A start that waits for the core goes out first, so that an
        // accepted frame always ends with end-of-frame packets.
        CR_IDLE:
          if ((control[0] || reset_pending || abort_pending || loss_pending) && !start_waiting) begin
            core_reset    <= CR_HOLD;
            abort_pending <= 1'b0;
            loss_pending  <= 1'b0;
            reset_pending <= 1'b0;
          end
        // End the cut frame once the core is held in reset and the flush has
        // sent its EOF packets, so that a start right behind the write that
        // clears the bit is taken. A start accepted during the sequence is kept.
        CR_HOLD:
          if (core_in_reset && (ack_sync || link != L_UP) && !control[0]) begin
            core_reset <= CR_RELEASE;
            if (!start_waiting) begin
              frame_running <= 1'b0;
              in_use        <= '0;
            end
          end
        CR_RELEASE:
          if (!core_in_reset)
            core_reset <= CR_FINISH;
        CR_FINISH:
          if (!ack_sync || link != L_UP)
            core_reset <= CR_IDLE;
        default:
          core_reset <= CR_IDLE;
      endcase

      // Latch a core reset bit seen while a start waits, because the host can
      // clear the bit again before the start goes out.
      if (control[0] && start_waiting)
        reset_pending <= 1'b1;

      // end the frame on both lanes' end-of-frame packets
      lane_eof_last <= lane_eof_toggle;
      if (frame_running && core_reset == CR_IDLE) begin
        if ((lane_eof_seen | (lane_eof_toggle ^ lane_eof_last)) == 2'b11) begin
          frame_running <= 1'b0;
          in_use        <= '0;
        end
        lane_eof_seen <= lane_eof_seen | (lane_eof_toggle ^ lane_eof_last);
      end

      // apply register writes
      tbl_we <= table_write;
      if (table_write) begin
        tbl_addr <= req.addr;
        tbl_data <= req.data;
      end

      if (is_write)
        case (req.addr)
          ADDR_CONTROL:       control        <= req.data[5:0];
          ADDR_ERROR:         error          <= error & ~req.data[8:0];
          ADDR_LINK_TIMEOUT:  link_timeout   <= req.data[23:0];
          ADDR_FRAME_SIZE: begin
            size_width  <= req.data[10:0];
            size_height <= req.data[26:16];
          end
          ADDR_FRAME_SLOTS:   slots_staged   <= req.data;
          ADDR_FRAME_INFO:    info_staged    <= {req.data[8], req.data[0]};
          ADDR_FRAME_RECORDS: records_staged <= req.data;
          ADDR_TRACE_TRIGGER: trace_trigger  <= {req.data[31:8], 2'd0, req.data[5:0]};
          ADDR_TRACE_CONTROL: trace_control  <= req.data[11:0];
          default: ;
        endcase

      if ((is_write && write_bad) || (is_read && read_bad))
        error[1] <= 1'b1;

      if (take && req.op == REQ_ERROR) begin
        if (req.data[ERRF_BAD_PACKET])
          error[0] <= 1'b1;
        if (req.data[ERRF_WRITE_NOCLAIM])
          error[3] <= 1'b1;
        if (req.data[31:ERRF_DROPPED_LSB] != 16'd0)
          error[7] <= 1'b1;
      end

      // count dropped bursts, saturating, with write-one-to-clear
      begin
        logic [15:0] kept;
        logic [16:0] sum;
        kept = is_write && req.addr == ADDR_DROPPED ? dropped_bursts & ~req.data[15:0] : dropped_bursts;
        sum  = {1'b0, kept} + (take && req.op == REQ_ERROR ? {1'b0, req.data[31:ERRF_DROPPED_LSB]} : 17'd0);
        dropped_bursts <= sum[16] ? 16'hFFFF : sum[15:0];
      end

      // Send the time-out to the bridge after each write and after every host
      // reset, because the bridge side of the crossing loses a word in flight.
      if (timeout_valid && timeout_ready)
        timeout_send <= 1'b0;
      if ((is_write && req.addr == ADDR_LINK_TIMEOUT) || link != L_UP)
        timeout_send <= 1'b1;

      // An ABORT while a core reset already ends the frame is dropped, so
      // that it cannot abort a start accepted later in the same sequence.
      if (take && req.op == REQ_ABORT && frame_running && (core_reset == CR_IDLE || start_waiting))
        abort_pending <= 1'b1;

      if (capture_lost)
        error[6] <= 1'b1;

      // Start a frame, or hold the start until the reset sequence has ended
      // and the core has finished its start-up, because the block trace
      // cannot record the wait.
      if (start_write && start_ok)
        start_waiting <= 1'b1;
      if (((start_write && start_ok) || start_waiting) && core_reset == CR_IDLE) begin
        start_waiting <= !core_ready;
        if (core_ready)
          frame_start_toggle <= !frame_start_toggle;
      end

      if (start_write) begin
        if (start_ok) begin
          frame_running      <= 1'b1;
          in_use             <= start_set;
          lane_eof_seen      <= 2'b00;
          frame_width_m1     <= size_width;
          frame_height_m1    <= size_height;
          frame_slots        <= slots_staged;
          frame_region       <= info_staged[0];
          frame_depth12      <= info_staged[1];
          frame_records      <= records_staged;
          frame_number       <= req.data[15:0];
        end else begin
          error[2] <= 1'b1;
        end
      end

      if (take && req.op == REQ_LOAD_BEGIN && begin_result == ACK_GRANTED) begin
        claim_target <= begin_target;
        next_load    <= next_load + 1'b1;
      end

      // build packets for the host
      if (pkt_valid && pkt_ready) begin
        pkt_index <= pkt_index + 1'b1;
        if (pkt_index == pkt_count - 1'b1) begin
          pkt_count <= '0;
          pkt_index <= '0;
        end
      end

      if (take && req.op == REQ_READ) begin
        pkt_words <= '{read_data, {16'd0, req.addr}, {PKT_REG_DATA, SRC_CONTROL, 10'd0, 16'd2}};
        pkt_count <= 2'd3;
        pkt_index <= '0;
      end else if (take && req.op == REQ_LOAD_BEGIN) begin
        pkt_words[0] <= {PKT_LOAD_ACK, SRC_CONTROL, 10'd0, 16'd1};
        pkt_words[1] <= {begin_result, begin_result == ACK_GRANTED ? next_load : 8'd0,
                         7'd0, req.data[8], 4'd0, req.data[3:0]};
        pkt_count    <= 2'd2;
        pkt_index    <= '0;
      end else if (send_ack) begin
        pkt_words[0] <= {PKT_LOAD_ACK, SRC_CONTROL, 10'd0, 16'd1};
        pkt_words[1] <= {ack_dropped[ack_target] ? ACK_DROPPED : ack_cancel[ack_target] ? ACK_CANCELLED : ACK_COMPLETE,
                         load_of[ack_target],
                         7'd0, ack_target >= 4'd9, 4'd0,
                         ack_target >= 4'd9 ? ack_target - 4'd9 : ack_target};
        pkt_count    <= 2'd2;
        pkt_index    <= '0;
      end

      // The trace unit clears its triggered flag one control cycle after an arm
      // edge, so STATUS hides it for that cycle to avoid a stale read.
      arm_rising <= is_write && req.addr == ADDR_CONTROL && req.data[3] && !control[3];

      // hand the stream to the trace unit until a packet of fewer than 512 events ends
      trace_dump_req <= take && req.op == REQ_TRACE_DUMP;
      if (take && req.op == REQ_TRACE_DUMP) begin
        dump_active    <= 1'b1;
        dump_discard   <= 1'b0;
        dump_at_header <= 1'b1;
      end else if (dump_word) begin
        dump_at_header <= trace_pkt_data[32];
        if (dump_at_header)
          dump_short <= trace_pkt_data[15:0] < 16'd1024;
        if (dump_last)
          dump_active <= 1'b0;
      end

      // A dump cut by link loss is drained and dropped, because its remaining
      // words would misframe the next session.
      if (loss_event && dump_active)
        dump_discard <= 1'b1;

      // A packet half written when the link drops would misframe the next session.
      // The core reset bit is cleared too, because the link comes back only after
      // the core reset ends and the host could not clear the bit without the link.
      // The capture arm is cleared because link loss ends the capture.
      if (loss_event) begin
        pkt_count  <= '0;
        pkt_index  <= '0;
        control[0] <= 1'b0;
        control[5] <= 1'b0;
      end
    end

  // Drive the reset and flush requests from registers, because they reach
  // asynchronous resets and synchronizers, where a decode of a state could glitch.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_req      <= 1'b0;
      core_reset_req <= 1'b0;
      host_reset_req <= 1'b1;
    end else if (ce) begin
      flush_req      <= core_reset == CR_HOLD || core_reset == CR_RELEASE;
      core_reset_req <= core_reset == CR_HOLD;
      host_reset_req <= link != L_UP;
    end

  assign chan_reset_req = control[2:1];
  assign trace_arm      = control[3];
  assign capture_arm    = control[5];
  assign abort_req      = abort_pending;
  assign link_up        = link == L_UP;
  assign error_any      = error != '0;
  assign timeout_valid  = ce && timeout_send;
  assign timeout_cycles = link_timeout;

endmodule
