// Replay capture

module yav1_capture #(
  parameter int DEPTH_LOG2 = 10,
  parameter int READY_SLOTS = 4,
  parameter int BURST_SLOTS = 16,
  parameter int FREEZE_MARK = 384
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ce,
  input  logic             core_rst_n,

  input  logic             arm,
  input  logic             link_up,
  input  logic             abort_req,
  input  logic             frame_start_toggle,
  input  logic [7:0]       frame_number,

  input  logic [1:0]       rd_ret_valid,
  input  logic [1:0]       rd_ret_last,
  input  logic [1:0]       rd_ret_error,
  input  logic [1:0]       chan_flush,
  input  logic [1:0]       out_ready,

  output logic             running,
  output logic             lost,
  output logic             above_mark,

  output logic             pkt_valid,
  input  logic             pkt_ready,
  output logic [31:0]      pkt_data,
  input  logic [5:0]       pkt_sent
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;
  localparam int SEND_FILL = 64;
  localparam int RW    = $clog2(READY_SLOTS);
  localparam int BW    = $clog2(BURST_SLOTS);

  localparam logic [1:0] ENTRY_BURST = 2'd0;
  localparam logic [1:0] ENTRY_READY = 2'd1;
  localparam logic [1:0] ENTRY_DATA  = 2'd2;
  localparam logic [1:0] ENTRY_EVENT = 2'd3;

  localparam logic [3:0] CODE_FRAME_START = 4'd0;
  localparam logic [3:0] CODE_FLAGS       = 4'd1;
  localparam logic [3:0] CODE_STAMP       = 4'd2;
  localparam logic [3:0] CODE_ABORT       = 4'd3;
  localparam logic [3:0] CODE_CORE_RESET  = 4'd4;
  localparam logic [3:0] CODE_FLUSH       = 4'd5;
  localparam logic [3:0] CODE_LINK_LOST   = 4'd6;
  localparam logic [3:0] CODE_END         = 4'd7;

  localparam logic [3:0] PKT_CAPTURE = 4'd6;

  // serializer steps of one record
  localparam logic [3:0] STEP_STAMP = 4'd0;
  localparam logic [3:0] STEP_LOW   = 4'd1;
  localparam logic [3:0] STEP_HIGH  = 4'd2;
  localparam logic [3:0] STEP_FLAGS = 4'd3;
  localparam logic [3:0] STEP_MAIN  = 4'd4;
  localparam logic [3:0] STEP_BEAT1 = 4'd5;
  localparam logic [3:0] STEP_BEAT3 = 4'd7;

  typedef enum logic [2:0] {C_IDLE, C_ARMED, C_RECORD, C_WAIT, C_ENDING, C_CUT} capture_e;
  typedef enum logic [2:0] {K_START, K_EVENT, K_READY, K_BURST, K_FINAL} kind_e;

  typedef struct packed {
    logic [31:0]      cycle;
    logic             error;
    logic             gap;
    logic [2:0][15:0] delta;
  } burst_t;

  capture_e    state;
  logic        arm_last, link_last, reset_last, abort_seen;
  logic        alive, toggle_seen, first_pending;
  logic [31:0] cycle;
  logic [7:0]  start_number;
  logic [1:0]  lost_hold;

  // count unfrozen cycles since the frame start, as the trace stamps do
  logic frame_start;

  assign frame_start = core_ce && alive && frame_start_toggle != toggle_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alive       <= 1'b0;
      toggle_seen <= 1'b0;
      cycle       <= '0;
    end else if (core_ce) begin
      alive       <= 1'b1;
      toggle_seen <= frame_start_toggle;
      if (frame_start)
        cycle <= '0;
      else
        cycle <= cycle + 32'd1;
    end

  // decode the capture edges
  logic arm_rise, arm_fall, link_drop, link_rise, reset_rise, recording, first_cycle;
  logic [1:0] stream_closed, stream_lost;
  logic       open_start, take_frame;

  assign arm_rise    = arm && !arm_last;
  assign arm_fall    = !arm && arm_last;
  assign link_drop   = !link_up && link_last;
  assign link_rise   = link_up && !link_last;
  assign reset_rise  = !core_rst_n && !reset_last;
  assign recording   = state == C_RECORD;
  assign first_cycle = recording && first_pending && core_ce;
  assign open_start  = state == C_ARMED || state == C_RECORD || state == C_WAIT;
  assign take_frame  = frame_start && open_start && !link_drop && !arm_fall;

  // A capture is idle only once both closing entries have reached the USB
  // chip, so a link loss in any other state cuts it.
  logic capture_cut, stream_quiet, cut_over;

  assign capture_cut  = link_drop && state != C_IDLE;
  assign cut_over     = state == C_CUT && link_rise;
  assign stream_quiet = stream_closed == 2'b11;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= C_IDLE;
      arm_last      <= 1'b0;
      link_last     <= 1'b0;
      reset_last    <= 1'b0;
      abort_seen    <= 1'b0;
      first_pending <= 1'b0;
      start_number  <= '0;
      lost_hold     <= '0;
    end else begin
      arm_last   <= arm;
      link_last  <= link_up;
      // The core reset is sampled as a level to stamp it. It is asserted from a
      // register on this clock, so the sample is synchronous.
      /* verilator lint_off SYNCASYNCNET */
      reset_last <= !core_rst_n;
      /* verilator lint_on SYNCASYNCNET */

      // Hold the lost flag for two cycles, so that a control edge sees it.
      if (stream_lost != 2'b00)
        lost_hold <= 2'd2;
      else if (lost_hold != 2'd0)
        lost_hold <= lost_hold - 2'd1;

      if (abort_req && recording)
        abort_seen <= 1'b1;

      if (first_cycle)
        first_pending <= 1'b0;

      if (capture_cut) begin
        state         <= C_CUT;
        first_pending <= 1'b0;
      end else if (cut_over) begin
        state <= C_ENDING;
      end else if (arm_fall && open_start) begin
        state         <= C_ENDING;
        first_pending <= 1'b0;
      end else if (take_frame) begin
        state         <= C_RECORD;
        first_pending <= 1'b1;
        start_number  <= frame_number;
        abort_seen    <= 1'b0;
      end else if (reset_rise && recording) begin
        state         <= C_WAIT;
        first_pending <= 1'b0;
        abort_seen    <= 1'b0;
      end else begin
        case (state)
          C_IDLE:
            if (arm_rise && link_up)
              state <= C_ARMED;
          C_ENDING:
            if (stream_quiet)
              state <= C_IDLE;
          default: ;
        endcase
      end
    end

  assign running = state != C_IDLE;
  assign lost    = lost_hold != 2'd0;

  // The event that a core reset writes, decided once for both streams
  logic [3:0] reset_code;

  assign reset_code = abort_seen || abort_req ? CODE_ABORT : CODE_CORE_RESET;

  // packet builder state, used by the streams to see their closing entries go
  typedef enum logic [1:0] {P_IDLE, P_HEADER, P_BODY} packet_e;

  packet_e     packet;
  logic        source, word_ready;

  // RAM read side, shared by the packet builder
  logic [1:0]                 ram_read;
  logic [1:0][DEPTH_LOG2:0]   fill;
  logic [1:0]                 ready_to_send;
  logic [1:0][17:0]           ram_data;
  logic                       drop_queue;

  assign drop_queue = capture_cut;

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // collect the beats of a burst
    logic        burst_open, at_first_beat;
    logic [1:0]  beat_count;
    logic [31:0] burst_cycle, beat_cycle;
    logic        burst_error, burst_gap;
    logic [1:0][15:0] burst_delta;
    logic        beat_taken, beat_late, burst_close;
    logic [31:0] beat_step;

    assign beat_taken  = core_ce && rd_ret_valid[s];
    assign beat_step   = cycle - beat_cycle;
    assign beat_late   = beat_step > 32'h0000_FFFF;
    assign burst_close = beat_taken && rd_ret_last[s] && burst_open;

    // completed burst, waiting for the serializer
    logic        done_valid, done_error, done_gap;
    logic [31:0] done_cycle;
    logic [2:0][15:0] done_delta;
    burst_t      closing;

    assign closing = {burst_cycle, burst_error || rd_ret_error[s], burst_gap || beat_step != 32'd1,
                      beat_step[15:0], burst_delta};

    // Keep later bursts in distributed RAM behind the head register, which
    // the serializer reads. See the unit guide for the depth.
    burst_t      burst_store [BURST_SLOTS];
    burst_t      store_out;
    logic [BW-1:0] store_head, store_tail;
    logic [BW:0]   store_count;
    logic        store_push, store_pop, store_full;

    assign store_out  = burst_store[store_head];
    assign store_full = store_count == (BW + 1)'(BURST_SLOTS);

    // out_ready changes, oldest first
    logic [READY_SLOTS-1:0][31:0] ready_cycle;
    logic [RW:0] ready_count;
    logic        ready_last, ready_change;

    assign ready_change = core_ce && recording && core_rst_n && !first_pending && !take_frame && out_ready[s] != ready_last;

    // timed event, frame start and closing record
    logic        event_valid, final_valid, start_valid;
    logic [3:0]  event_code, final_code;
    logic [31:0] event_cycle;
    logic        start_ready, flush_last;
    logic        event_new;
    logic [3:0]  event_new_code;

    always_comb begin
      event_new      = 1'b0;
      event_new_code = CODE_FLUSH;
      if (reset_rise && recording) begin
        event_new      = 1'b1;
        event_new_code = reset_code;
      end else if (chan_flush[s] && !flush_last && recording) begin
        event_new = 1'b1;
      end
    end

    // serializer state
    logic        busy;
    kind_e       kind, pick_kind, cur_kind;
    logic        pick_valid;
    logic [3:0]  step, first_step, cur_step, next_step;
    logic [31:0] anchor, record_cycle;
    logic        with_stamp, with_flags, with_data;
    logic        emit, record_done, room;
    logic [17:0] entry;

    // Pick the next record. A pending frame start holds back everything
    // until the lane's out_ready in its first cycle is known.
    always_comb begin
      pick_valid = 1'b1;
      pick_kind  = K_START;
      if (start_valid)
        pick_valid = !first_pending;
      else if (event_valid)
        pick_kind = K_EVENT;
      else if (ready_count != '0)
        pick_kind = K_READY;
      else if (done_valid)
        pick_kind = K_BURST;
      else if (final_valid && !burst_open)
        pick_kind = K_FINAL;
      else
        pick_valid = 1'b0;
    end

    assign cur_kind = kind_e'(busy ? kind : pick_kind);

    always_comb begin
      case (cur_kind)
        K_EVENT: record_cycle = event_cycle;
        K_READY: record_cycle = ready_cycle[0];
        K_BURST: record_cycle = done_cycle;
        default: record_cycle = '0;
      endcase
    end

    // A record written after a later one, or far from the anchor, carries a
    // stamp. Work out the delta and the stamp decision of both timed kinds
    // from registers, so that the record kind only selects between them and
    // stays off the subtract and the compares.
    logic [31:0] ready_delta, burst_delta_main;
    logic [15:0] record_delta;
    logic        ready_far, burst_far;

    assign ready_delta      = ready_cycle[0] - anchor;
    assign burst_delta_main = done_cycle - anchor;
    assign ready_far        = ready_cycle[0] < anchor || ready_delta > 32'h0000_FFFF;
    assign burst_far        = done_cycle < anchor || burst_delta_main > 32'h0000_FFFF;
    assign record_delta     = (cur_kind == K_READY) ? ready_delta[15:0] : burst_delta_main[15:0];
    assign with_stamp       = cur_kind == K_EVENT
                           || (cur_kind == K_READY && ready_far)
                           || (cur_kind == K_BURST && burst_far);
    assign with_flags   = cur_kind == K_BURST && (done_error || done_gap);
    assign with_data    = cur_kind == K_BURST && done_gap;

    assign first_step = with_stamp ? STEP_STAMP : with_flags ? STEP_FLAGS : STEP_MAIN;
    assign cur_step   = busy ? step : first_step;
    assign emit       = !drop_queue && room && (busy || pick_valid);

    always_comb begin
      case (cur_step)
        STEP_HIGH: next_step = with_flags ? STEP_FLAGS : STEP_MAIN;
        default:   next_step = cur_step + 4'd1;
      endcase
    end

    assign record_done = emit && ((cur_step == STEP_MAIN && !with_data) || cur_step == STEP_BEAT3);

    // build the entry
    always_comb begin
      case (cur_step)
        STEP_STAMP: entry = {ENTRY_EVENT, CODE_STAMP, 12'd0};
        STEP_LOW:   entry = {ENTRY_DATA, record_cycle[15:0]};
        STEP_HIGH:  entry = {ENTRY_DATA, record_cycle[31:16]};
        STEP_FLAGS: entry = {ENTRY_EVENT, CODE_FLAGS, 10'd0, done_gap, done_error};
        STEP_MAIN:
          case (cur_kind)
            K_START: entry = {ENTRY_EVENT, CODE_FRAME_START, start_number, 3'd0, start_ready};
            K_EVENT: entry = {ENTRY_EVENT, event_code, 12'd0};
            K_READY: entry = {ENTRY_READY, record_delta};
            K_BURST: entry = {ENTRY_BURST, record_delta};
            default: entry = {ENTRY_EVENT, final_code, 12'd0};
          endcase
        default:    entry = {ENTRY_DATA, done_delta[2'(cur_step - STEP_BEAT1)]};
      endcase
    end

    // queue storage, one DP16KD
    logic [DEPTH_LOG2:0] wptr, rptr;

    assign fill[s] = wptr - rptr;
    assign room    = fill[s] != (DEPTH_LOG2 + 1)'(DEPTH);

    yav1_ram_1r1w #(.WIDTH(18), .DEPTH(DEPTH)) u_queue (
      .clk   (clk),
      .ce    (1'b1),
      .we    (emit),
      .waddr (wptr[DEPTH_LOG2-1:0]),
      .wdata (entry),
      .re    (ram_read[s]),
      .raddr (rptr[DEPTH_LOG2-1:0]),
      .rdata (ram_data[s])
    );

    // Send a stream once it has 64 entries, or once it has been quiet for 255
    // cycles, to keep the share of packet headers small. LINK_LOST goes out
    // at once, so that it comes ahead of the answers of the new session.
    logic [7:0] quiet;
    logic       send_now;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        quiet    <= '0;
        send_now <= 1'b0;
      end else begin
        if (emit)
          quiet <= '0;
        else if (quiet != 8'd255)
          quiet <= quiet + 8'd1;

        if (cut_over)
          send_now <= 1'b1;
        else if (fill[s] == '0 && !final_valid)
          send_now <= 1'b0;
      end

    assign ready_to_send[s] = fill[s] >= (DEPTH_LOG2 + 1)'(SEND_FILL) || (fill[s] != '0 && (quiet == 8'd255 || send_now));

    // records that cannot be held
    logic ready_pop, event_pop, burst_pop;
    logic keep_ready, keep_event, keep_burst;
    logic lost_burst, lost_event, lost_ready, lost_stale, lost_gap;

    assign ready_pop  = record_done && cur_kind == K_READY;
    assign event_pop  = record_done && cur_kind == K_EVENT;
    assign burst_pop  = record_done && cur_kind == K_BURST;
    assign keep_ready = busy && kind == K_READY && !ready_pop;
    assign keep_event = busy && kind == K_EVENT && !event_pop;
    assign keep_burst = busy && kind == K_BURST && !burst_pop;

    assign store_pop  = (burst_pop || !done_valid) && store_count != '0;
    assign store_push = burst_close && ((done_valid && !burst_pop) || store_count != '0) && (!store_full || store_pop);
    assign lost_burst = burst_close && done_valid && !burst_pop && store_full;
    assign lost_event = event_new && event_valid && !event_pop;
    assign lost_ready = ready_change && ready_count == (RW + 1)'(READY_SLOTS) && !ready_pop;
    assign lost_gap   = beat_taken && burst_open && beat_late;
    assign lost_stale = take_frame && recording
                        && (burst_open || (done_valid && !keep_burst) || store_count != '0 || (event_valid && !keep_event)
                            || ready_count > (RW + 1)'(keep_ready));

    assign stream_lost[s] = lost_burst || lost_event || lost_ready || lost_stale || lost_gap;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        burst_open       <= 1'b0;
        at_first_beat    <= 1'b1;
        beat_count       <= '0;
        burst_error      <= 1'b0;
        burst_gap        <= 1'b0;
        done_valid       <= 1'b0;
        store_head       <= '0;
        store_tail       <= '0;
        store_count      <= '0;
        ready_count      <= '0;
        ready_last       <= 1'b0;
        event_valid      <= 1'b0;
        event_code       <= CODE_FLUSH;
        final_valid      <= 1'b0;
        final_code       <= CODE_END;
        start_valid      <= 1'b0;
        start_ready      <= 1'b0;
        flush_last       <= 1'b0;
        busy             <= 1'b0;
        kind             <= K_START;
        step             <= STEP_MAIN;
        anchor           <= '0;
        wptr             <= '0;
      end else begin
        flush_last <= chan_flush[s];

        if (core_ce)
          ready_last <= out_ready[s];

        // track burst boundaries whether or not a capture runs
        if (!core_rst_n)
          at_first_beat <= 1'b1;
        else if (beat_taken)
          at_first_beat <= rd_ret_last[s];

        // collect a burst
        if (beat_taken && recording && core_rst_n && (burst_open || at_first_beat)) begin
          beat_cycle <= cycle;
          if (!burst_open) begin
            burst_open  <= !rd_ret_last[s];
            burst_cycle <= cycle;
            burst_error <= rd_ret_error[s];
            burst_gap   <= 1'b0;
            beat_count  <= 2'd1;
          end else begin
            if (!rd_ret_last[s])
              burst_delta[1'(beat_count - 2'd1)] <= beat_step[15:0];
            burst_error <= burst_error || rd_ret_error[s];
            burst_gap   <= burst_gap || beat_step != 32'd1;
            beat_count  <= beat_count + 2'd1;
            if (rd_ret_last[s])
              burst_open <= 1'b0;
          end
        end

        // refill the head from the store, or from the burst that closes
        if (store_pop) begin
          done_valid <= 1'b1;
          done_cycle <= store_out.cycle;
          done_error <= store_out.error;
          done_gap   <= store_out.gap;
          done_delta <= store_out.delta;
        end else if (burst_close && (!done_valid || burst_pop)) begin
          done_valid <= 1'b1;
          done_cycle <= closing.cycle;
          done_error <= closing.error;
          done_gap   <= closing.gap;
          done_delta <= closing.delta;
        end else if (burst_pop) begin
          done_valid <= 1'b0;
        end

        if (store_push)
          store_tail <= store_tail + 1'b1;
        if (store_pop)
          store_head <= store_head + 1'b1;
        store_count <= store_count + (BW + 1)'(store_push) - (BW + 1)'(store_pop);

        // queue an out_ready change
        if (ready_change && ready_pop) begin
          ready_cycle <= ready_cycle >> 32;
          ready_cycle[RW'(ready_count - 1'b1)] <= cycle;
        end else if (ready_change && ready_count != (RW + 1)'(READY_SLOTS)) begin
          ready_cycle[RW'(ready_count)] <= cycle;
          ready_count <= ready_count + 1'b1;
        end else if (ready_pop) begin
          ready_cycle <= ready_cycle >> 32;
          ready_count <= ready_count - 1'b1;
        end

        // queue a timed event
        if (event_new && (!event_valid || event_pop)) begin
          event_valid <= 1'b1;
          event_code  <= event_new_code;
          event_cycle <= cycle;
        end else if (event_pop) begin
          event_valid <= 1'b0;
        end

        if (first_cycle)
          start_ready <= out_ready[s];

        // write an entry and advance the serializer
        if (emit) begin
          wptr <= wptr + 1'b1;
          if (cur_step == STEP_HIGH || (cur_step == STEP_MAIN && (cur_kind == K_EVENT
                                        || cur_kind == K_READY || cur_kind == K_BURST)))
            anchor <= record_cycle;
          if (cur_step == STEP_MAIN && cur_kind == K_START)
            anchor <= '0;
          busy <= !record_done;
          kind <= cur_kind;
          step <= next_step;
        end

        if (record_done && cur_kind == K_START)
          start_valid <= 1'b0;

        if (record_done && cur_kind == K_FINAL)
          final_valid <= 1'b0;

        // a core reset cuts the burst in flight
        if (reset_rise && recording)
          burst_open <= 1'b0;

        // A frame start drops what is left of the previous frame, except the
        // record being written.
        if (take_frame) begin
          start_valid <= 1'b1;
          burst_open  <= 1'b0;
          done_valid  <= keep_burst;
          store_head  <= '0;
          store_tail  <= '0;
          store_count <= '0;
          event_valid <= keep_event;
          ready_count <= (RW + 1)'(keep_ready);
        end

        // close the capture
        if (arm_fall && open_start && !capture_cut) begin
          final_valid <= 1'b1;
          final_code  <= CODE_END;
          burst_open  <= 1'b0;
          start_valid <= 1'b0;
        end

        // A link loss leaves nothing worth sending, so the queue is emptied.
        // The closing entry waits until the link is back, because only then
        // is it known whether the one already sent reached the chip.
        if (cut_over && !stream_closed[s]) begin
          final_valid <= 1'b1;
          final_code  <= CODE_LINK_LOST;
        end

        if (capture_cut) begin
          final_valid <= 1'b0;
          burst_open  <= 1'b0;
          start_valid <= 1'b0;
          done_valid  <= 1'b0;
          store_head  <= '0;
          store_tail  <= '0;
          store_count <= '0;
          event_valid <= 1'b0;
          ready_count <= '0;
          busy        <= 1'b0;
          wptr        <= rptr;
        end
      end

    always_ff @(posedge clk)
      if (store_push)
        burst_store[store_tail] <= closing;

    // read pointer, advanced by the packet builder
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        rptr <= '0;
      else if (ram_read[s])
        rptr <= rptr + 1'b1;

  end

  // Freeze well below full, because a lane wait can add 513 bursts to a queue.
  assign above_mark = fill[0] > (DEPTH_LOG2 + 1)'(FREEZE_MARK) || fill[1] > (DEPTH_LOG2 + 1)'(FREEZE_MARK);

  // Build CAPTURE packets of at most 256 entries from what is already queued,
  // taking the streams in turn.
  logic        last_source, pick_source, pick_found;
  logic [8:0]  reads_left, words_left;
  logic [8:0]  pick_length;
  logic [DEPTH_LOG2:0] pick_fill;

  always_comb begin
    pick_found  = 1'b0;
    pick_source = 1'b0;
    if (ready_to_send[!last_source]) begin
      pick_found  = 1'b1;
      pick_source = !last_source;
    end else if (ready_to_send[last_source]) begin
      pick_found  = 1'b1;
      pick_source = last_source;
    end
  end

  assign pick_fill   = fill[pick_source];
  assign pick_length = pick_fill > (DEPTH_LOG2 + 1)'(256) ? 9'd256 : 9'(pick_fill);

  assign pkt_valid = packet == P_HEADER || (packet == P_BODY && word_ready);
  assign pkt_data  = packet == P_HEADER ? {PKT_CAPTURE, 1'b0, source, 10'd0, 7'd0, words_left}
                                        : {14'd0, ram_data[source]};

  always_comb begin
    ram_read = 2'b00;
    if (!drop_queue && reads_left != '0
        && ((packet == P_BODY && (!word_ready || pkt_ready)) || (packet == P_HEADER && !word_ready)))
      ram_read[source] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      packet      <= P_IDLE;
      source      <= 1'b0;
      last_source <= 1'b1;
      reads_left  <= '0;
      words_left  <= '0;
      word_ready  <= 1'b0;
    end else if (drop_queue || !link_up) begin
      // a link loss cuts the packet, and the bridge drops its words
      packet     <= P_IDLE;
      reads_left <= '0;
      word_ready <= 1'b0;
    end else begin
      if (ram_read != 2'b00)
        reads_left <= reads_left - 1'b1;
      if (ram_read != 2'b00)
        word_ready <= 1'b1;
      else if (packet == P_BODY && pkt_ready)
        word_ready <= 1'b0;

      case (packet)
        P_IDLE:
          if (pick_found) begin
            source      <= pick_source;
            last_source <= pick_source;
            reads_left  <= pick_length;
            words_left  <= pick_length;
            packet      <= P_HEADER;
          end
        P_HEADER:
          if (pkt_ready)
            packet <= P_BODY;
        P_BODY:
          if (word_ready && pkt_ready) begin
            words_left <= words_left - 1'b1;
            if (words_left == 9'd1)
              packet <= P_IDLE;
          end
        default:
          packet <= P_IDLE;
      endcase
    end

  // Follow each closing entry to the USB chip. The bridge counts the capture
  // words that the chip has taken, and the entry has arrived once that count
  // passes the word that carried it. At most 20 words lie between the counts
  // (16 in the bridge's FIFO and 4 in its output path), so six bits suffice.
  logic [5:0] handed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      handed <= '0;
    else if (link_rise)
      // The host reset dropped the words still on their way, so the count
      // starts again from the bridge's.
      handed <= pkt_sent;
    else if (pkt_valid && pkt_ready)
      handed <= handed + 1'b1;

  for (genvar s = 0; s < 2; s++) begin : g_close
    logic       close_entry, close_handed, close_reached, closed;
    logic [5:0] close_word;

    assign close_entry   = ram_data[s] == {ENTRY_EVENT, CODE_END, 12'd0}
                        || ram_data[s] == {ENTRY_EVENT, CODE_LINK_LOST, 12'd0};
    assign close_reached = $signed(6'(pkt_sent - close_word)) >= 0;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        close_handed <= 1'b0;
        close_word   <= '0;
        closed       <= 1'b1;
      end else begin
        // note the word that carries the closing entry
        if (packet == P_BODY && word_ready && pkt_ready && source == 1'(s) && close_entry) begin
          close_handed <= 1'b1;
          close_word   <= handed + 1'b1;
        end
        if (close_handed && close_reached)
          closed <= 1'b1;

        // open the stream at the arm, forget a word that a link loss dropped
        if (state == C_IDLE && arm_rise && link_up) begin
          close_handed <= 1'b0;
          closed       <= 1'b0;
        end
        if (cut_over)
          close_handed <= 1'b0;
      end

    assign stream_closed[s] = closed;
  end

endmodule
