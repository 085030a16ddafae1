// Reference fetch engine and tile cache

module yav1_fetch
  import yav1_pkg::*;
#(
  parameter logic [1:0] LANE        = 2'd0,
  parameter int         CACHE_TILES = 3072,
  parameter int         LOOKAHEAD   = 256,
  parameter int         QUEUE_DEPTH = 512,
  parameter int         OUTSTANDING = 8
) (
  input  logic               clk,
  input  logic               ce,
  input  logic               rst_n,

  input  logic               job_valid,
  output logic               job_ready,
  input  job_t               job,

  output logic               unit_valid,
  input  logic               unit_ready,
  output unit_t              unit,

  output logic               win_valid,
  input  logic               win_ready,
  output window_row_t        win_row,

  output logic               a_rd_req_valid,
  input  logic               a_rd_req_ready,
  output logic [19:0]        a_rd_req_addr,
  output logic [7:0]         a_rd_req_tag,
  input  logic               a_rd_ret_valid,
  input  logic [63:0]        a_rd_ret_data,
  input  logic [7:0]         a_rd_ret_tag,
  input  logic               a_rd_ret_last,
  input  logic               a_rd_ret_error,

  output logic               b_rd_req_valid,
  input  logic               b_rd_req_ready,
  output logic [19:0]        b_rd_req_addr,
  output logic [7:0]         b_rd_req_tag,
  input  logic               b_rd_ret_valid,
  input  logic [63:0]        b_rd_ret_data,
  input  logic [7:0]         b_rd_ret_tag,
  input  logic               b_rd_ret_last,
  input  logic               b_rd_ret_error,

  input  logic               frame_start_toggle,
  input  logic [10:0]        frame_width_m1,
  input  logic [10:0]        frame_height_m1,
  output logic               init_done,

  output logic               trace_valid,
  output logic [3:0]         trace_event,
  output logic [23:0]        trace_block
);

  // Size the cache
  localparam int WAYS      = 3;
  localparam int SETS      = CACHE_TILES / WAYS;
  localparam int SET_W     = $clog2(SETS);
  localparam int LINE_W    = $clog2(CACHE_TILES);
  localparam int ROW_BITS  = SET_W - 5;
  localparam int KEY_W     = 4 + 2 + 4 + (9 - ROW_BITS);
  localparam int SEQ_W     = 18;
  localparam int ENTRY_W   = 1 + KEY_W + SEQ_W;
  localparam int COUNT_W   = 14;
  localparam int QUEUE_W   = $clog2(QUEUE_DEPTH);
  localparam int PEND_W    = $clog2(OUTSTANDING);

  typedef struct packed {
    logic               valid;
    logic [KEY_W-1:0]   key;
    logic [SEQ_W-1:0]   last_use;
  } entry_t;

  typedef struct packed {
    unit_t              unit;
    logic [3:0]         slot;
    logic [4:0][4:0][1:0] ways;
    logic [COUNT_W-1:0] need_a;
    logic [COUNT_W-1:0] need_b;
    logic [8:0]         tile_x_lo;
    logic [8:0]         tile_y_lo;
  } queued_t;

  // Set index and key of a tile, each taking the part of the position it needs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SET_W-1:0] set_of(input logic [8:0] tx, input logic [8:0] ty,
                                              input logic [3:0] slot, input logic [1:0] plane);
    return {ty[ROW_BITS-1:0], tx[4:0] ^ {slot[2:0], plane}};
  endfunction

  function automatic logic [KEY_W-1:0] key_of(input logic [8:0] tx, input logic [8:0] ty,
                                              input logic [3:0] slot, input logic [1:0] plane);
    return {slot, plane, tx[8:5], ty[8:ROW_BITS]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Sign-extend a position, kept apart from casts so that no unsigned operand
  // nearby turns the extension into a zero fill
  function automatic logic signed [16:0] widen(input logic [15:0] position);
    return {position[15], position};
  endfunction

  // Clamp virtual tile column k of a window to the plane, with the first and
  // last sample columns that the clamped tile gives
  typedef struct packed {
    logic [8:0] tx;
    logic [1:0] lo;
    logic [1:0] hi;
  } column_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic column_t column_of(input logic signed [15:0] wx, input logic [2:0] k,
                                        input logic [10:0] w_m1);
    logic signed [14:0] virtual_tx;
    logic [8:0]         tile_max;
    column_t            column;
    virtual_tx = {wx[15], wx[15:2]} + {12'd0, k};
    tile_max   = w_m1[10:2];
    if (virtual_tx < 0) begin
      column.tx = '0;
      column.lo = 2'd0;
      column.hi = 2'd0;
    end else if (virtual_tx > $signed({6'd0, tile_max})) begin
      column.tx = tile_max;
      column.lo = w_m1[1:0];
      column.hi = w_m1[1:0];
    end else begin
      column.tx = virtual_tx[8:0];
      column.lo = 2'd0;
      column.hi = (virtual_tx[8:0] == tile_max) ? w_m1[1:0] : 2'd3;
    end
    return column;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Clamp a signed position to [0, last]
  function automatic logic [10:0] clamp(input logic signed [16:0] position, input logic [10:0] last);
    if (position < 0)
      return '0;
    if (position > $signed({6'd0, last}))
      return last;
    return position[10:0];
  endfunction

  // Window rows under the vertical taps, height plus taps less one. The
  // 4-tap sets 4 and 5 start at row 2, every other set and warp at row 0.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] first_row(input unit_t u);
    return (!u.warp && (u.filter_set_y == 3'd4 || u.filter_set_y == 3'd5)) ? 4'd2 : 4'd0;
  endfunction

  function automatic logic [3:0] last_row(input unit_t u);
    return (!u.warp && (u.filter_set_y == 3'd4 || u.filter_set_y == 3'd5)) ? u.h + 4'd4 : u.h + 4'd6;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Start frames and invalidate

  logic              toggle_seen;
  logic              start_pending;
  logic              sweeping;
  logic [SET_W-1:0]  sweep_set;
  logic [10:0]       luma_w_m1, luma_h_m1;
  logic              error_flag;
  logic              engine_idle;

  logic              generator_busy;
  logic              end_sent;
  logic              fill_error_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_seen   <= 1'b0;
      start_pending <= 1'b0;
      sweeping      <= 1'b1;
      sweep_set     <= '0;
      error_flag    <= 1'b0;
    end else if (ce) begin
      if (frame_start_toggle != toggle_seen) begin
        toggle_seen   <= frame_start_toggle;
        start_pending <= 1'b1;
      end else if (start_pending && engine_idle && !sweeping) begin
        start_pending <= 1'b0;
        sweeping      <= 1'b1;
      end

      if (sweeping) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == SET_W'(SETS - 1))
          sweeping <= 1'b0;
      end

      if (sweeping || end_sent)
        error_flag <= 1'b0;
      else if (fill_error_write)
        error_flag <= 1'b1;
    end

  // Flag the end of the sweeps after reset. A start toggle that is already
  // set when the reset ends counts as a frame start and adds a second sweep.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      init_done <= 1'b0;
    else if (ce && !sweeping && !start_pending)
      init_done <= 1'b1;

  always_ff @(posedge clk)
    if (ce && sweeping) begin
      luma_w_m1 <= frame_width_m1;
      luma_h_m1 <= frame_height_m1;
    end

  // Expand jobs into units

  logic        gen_valid, gen_ready;
  unit_t       gen_unit;
  logic [3:0]  gen_slot;

  yav1_fetch_units units (
    .clk, .ce, .rst_n,
    .enable     (!start_pending && !sweeping && frame_start_toggle == toggle_seen),
    .job_valid,
    .job_ready,
    .job,
    .unit_valid (gen_valid),
    .unit_ready (gen_ready),
    .unit       (gen_unit),
    .unit_slot  (gen_slot),
    .busy       (generator_busy)
  );

  // Walk the tiles of each unit

  typedef enum logic [1:0] {
    W_IDLE,
    W_TILES,
    W_DRAIN,
    W_PUSH
  } walk_state_e;

  walk_state_e       walk_state;
  logic [SEQ_W-1:0]  walk_seq;
  logic [SEQ_W-1:0]  read_seq;
  logic              end_barrier;
  unit_t             walk_unit;
  logic [3:0]        walk_slot;
  logic [8:0]        walk_x_lo, walk_x_hi, walk_y_lo, walk_y_hi;
  logic [8:0]        look_x, look_y;
  // Keep the ways of the 5x5 window tiles in a flat row-major array, because
  // Icarus accepts a variable index only in the last select.
  logic [24:0][1:0]  walk_ways;

  logic [10:0]       chroma_w_m1, chroma_h_m1;
  assign chroma_w_m1 = luma_w_m1 >> 1;
  assign chroma_h_m1 = luma_h_m1 >> 1;

  logic [10:0] gen_w_m1, gen_h_m1;
  assign gen_w_m1 = (gen_unit.plane == 2'd0) ? luma_w_m1 : chroma_w_m1;
  assign gen_h_m1 = (gen_unit.plane == 2'd0) ? luma_h_m1 : chroma_h_m1;

  logic [SEQ_W-1:0] in_flight_span;
  assign in_flight_span = walk_seq - read_seq;

  assign gen_ready = (walk_state == W_IDLE || walk_state == W_PUSH) && !end_barrier && !sweeping
                     && (in_flight_span < SEQ_W'(LOOKAHEAD));

  // Hold the lookup stage
  logic              look_valid;
  logic [SET_W-1:0]  look_set;

  // Hold the tag read stage
  logic              tag_valid;
  logic              tag_channel;
  logic [5:0]        tag_burst_low;
  logic [2:0]        tag_col, tag_row;
  logic [SET_W-1:0]  tag_set;
  logic [KEY_W-1:0]  tag_key;
  logic [13:0]       tag_global_row;
  logic              stage_advance;

  // Hold the decision stage
  logic              decide_valid;
  entry_t            decide_entry [WAYS];
  logic              decide_channel;
  logic [5:0]        decide_burst_low;
  logic [2:0]        decide_col, decide_row;
  logic [SET_W-1:0]  decide_set;
  logic [KEY_W-1:0]  decide_key;
  logic [13:0]       decide_global_row;
  logic              decide_fire;
  logic              decide_advance;
  assign decide_advance = !decide_valid || decide_fire;
  assign stage_advance  = !tag_valid || decide_advance;

  // Find the global row of a tile
  logic [13:0] slot_base;
  always_comb
    case (walk_slot)
      4'd0: slot_base = 14'd0;
      4'd1: slot_base = 14'd1530;
      4'd2: slot_base = 14'd3060;
      4'd3: slot_base = 14'd4590;
      4'd4: slot_base = 14'd6120;
      4'd5: slot_base = 14'd7650;
      4'd6: slot_base = 14'd9180;
      4'd7: slot_base = 14'd10710;
      default: slot_base = 14'd12240;
    endcase

  logic [13:0] region_row, plane_base, global_row;
  always_comb begin
    logic [13:0] ry;
    ry = 14'(look_y[8:3]);
    region_row = (walk_unit.plane == 2'd0) ? (ry << 5) - (ry << 1) : (ry << 4) - ry;
    case (walk_unit.plane)
      2'd1:    plane_base = 14'd1020;
      2'd2:    plane_base = 14'd1275;
      default: plane_base = 14'd0;
    endcase
    global_row = slot_base + plane_base + region_row + 14'(look_x[8:4]);
  end

  // Tag memories. The tiles of one unit fall in distinct sets, and the next
  // unit's first lookup comes two cycles after the unit's last write, so no
  // tag read overlaps a write to the same set.
  entry_t            tag_rdata [WAYS];
  logic              tag_we    [WAYS];
  logic [SET_W-1:0]  tag_waddr;
  entry_t            tag_wdata;
  logic              tag_re;

  assign tag_re = look_valid && stage_advance;

  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic [ENTRY_W-1:0] rdata;
    yav1_ram_1r1w #(.WIDTH(ENTRY_W), .DEPTH(SETS)) tags (
      .clk, .ce,
      .we    (tag_we[w]),
      .waddr (tag_waddr),
      .wdata (tag_wdata),
      .re    (tag_re),
      .raddr (look_set),
      .rdata (rdata)
    );
    assign tag_rdata[w] = rdata;
  end


  // A line is in use while its last user lies in [read_seq, walk_seq], that
  // is while its age is at most the span between them.
  logic [2:0]       hit;
  logic [2:0]       empty;
  logic [2:0]       evictable;
  logic [SEQ_W-1:0] age [WAYS];
  // Copy each way to a scalar struct first, because Icarus cannot select a
  // member of an array element under a loop index.
  entry_t way_entry;
  always_comb
    for (int w = 0; w < WAYS; w++) begin
      way_entry    = decide_entry[w];
      hit[w]       = way_entry.valid && way_entry.key == decide_key;
      empty[w]     = !way_entry.valid;
      age[w]       = walk_seq - way_entry.last_use;
      evictable[w] = empty[w] || age[w] > in_flight_span;
    end

  // Choose an empty way, else the oldest evictable one
  logic       older_01, older_02, older_12;
  logic [1:0] oldest;
  logic [1:0] victim;
  logic       victim_found;
  always_comb begin
    older_01 = age[0] >= age[1];
    older_02 = age[0] >= age[2];
    older_12 = age[1] >= age[2];
    oldest[0] = evictable[0] && (!evictable[1] || older_01) && (!evictable[2] || older_02);
    oldest[1] = evictable[1] && (!evictable[0] || !older_01) && (!evictable[2] || older_12);
    victim_found = |evictable;
    if (empty[0])
      victim = 2'd0;
    else if (empty[1])
      victim = 2'd1;
    else if (empty[2])
      victim = 2'd2;
    else if (oldest[0])
      victim = 2'd0;
    else if (oldest[1])
      victim = 2'd1;
    else
      victim = 2'd2;
  end

  logic [1:0] hit_way;
  always_comb begin
    hit_way = 2'd0;
    for (int w = 0; w < WAYS; w++)
      if (hit[w])
        hit_way = 2'(w);
  end

  // Track requests and fills per channel
  logic               request_valid   [2];
  logic [19:0]        request_addr    [2];
  logic [7:0]         request_tag     [2];
  logic               request_ready   [2];
  logic [COUNT_W-1:0] issue_count     [2];
  logic [COUNT_W-1:0] done_count      [2];
  logic [PEND_W:0]    pending_count   [2];
  logic [PEND_W-1:0]  pending_head    [2];
  logic [PEND_W-1:0]  pending_tail    [2];
  logic [1:0][OUTSTANDING-1:0][LINE_W-1:0] pending_line;
  logic [1:0][OUTSTANDING-1:0][23:0]       pending_block;
  logic               fill_take       [2];

  assign request_ready[0] = a_rd_req_ready;
  assign request_ready[1] = b_rd_req_ready;

  logic       trace_room_issue;
  logic       channel_free;
  logic       decide_hit;
  logic       decide_miss;
  assign decide_hit     = |hit;
  assign channel_free   = (pending_count[decide_channel] < (PEND_W+1)'(OUTSTANDING))
                          && (!request_valid[decide_channel] || request_ready[decide_channel])
                          && trace_room_issue;
  assign decide_miss    = decide_valid && !decide_hit && victim_found && channel_free;
  assign decide_fire    = decide_valid && (decide_hit || (victim_found && channel_free));

  logic [1:0] decide_way;
  assign decide_way = decide_hit ? hit_way : victim;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      tag_we[w] = sweeping || (decide_fire && decide_way == 2'(w));
    tag_waddr = sweeping ? sweep_set : decide_set;
    tag_wdata = '0;
    if (!sweeping) begin
      tag_wdata.valid    = 1'b1;
      tag_wdata.key      = decide_key;
      tag_wdata.last_use = walk_seq;
    end
  end

  // Sequence the walker
  logic last_look;
  assign last_look = (look_x == walk_x_hi) && (look_y == walk_y_hi);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walk_state    <= W_IDLE;
      walk_seq      <= '0;
      look_valid    <= 1'b0;
      tag_valid     <= 1'b0;
      decide_valid  <= 1'b0;
      end_barrier   <= 1'b0;
    end else if (ce) begin
      if (end_sent)
        end_barrier <= 1'b0;

      if (stage_advance)
        tag_valid <= look_valid;
      if (decide_advance)
        decide_valid <= tag_valid;

      case (walk_state)
        W_IDLE:
          if (gen_valid && gen_ready) begin
            if (gen_unit.kind == JOB_END_FRAME) begin
              walk_state  <= W_PUSH;
              end_barrier <= 1'b1;
            end else begin
              walk_state <= W_TILES;
              look_valid <= 1'b1;
            end
          end

        W_TILES:
          if (stage_advance && last_look) begin
            look_valid <= 1'b0;
            walk_state <= W_DRAIN;
          end

        W_DRAIN:
          if (!tag_valid && (!decide_valid || decide_fire))
            walk_state <= W_PUSH;

        W_PUSH: begin
          walk_seq <= walk_seq + 1'b1;
          if (gen_valid && gen_ready) begin
            if (gen_unit.kind == JOB_END_FRAME) begin
              end_barrier <= 1'b1;
            end else begin
              walk_state <= W_TILES;
              look_valid <= 1'b1;
            end
          end else begin
            walk_state <= W_IDLE;
          end
        end

        default:
          walk_state <= W_IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (decide_fire)
        for (int r = 0; r < 5; r++)
          for (int c = 0; c < 5; c++)
            if (decide_row == 3'(r) && decide_col == 3'(c))
              walk_ways[5 * r + c] <= decide_way;

      // clamp the window corners and keep their tiles
      if (gen_valid && gen_ready) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [10:0] x_lo, x_hi, y_lo, y_hi;
        /* verilator lint_on UNUSEDSIGNAL */
        x_lo = clamp(widen(gen_unit.window_x), gen_w_m1);
        x_hi = clamp(widen(gen_unit.window_x) + 17'sd14, gen_w_m1);
        y_lo = clamp(widen(gen_unit.window_y) + 17'(first_row(gen_unit)), gen_h_m1);
        y_hi = clamp(widen(gen_unit.window_y) + 17'(last_row(gen_unit)), gen_h_m1);
        walk_unit <= gen_unit;
        walk_slot <= gen_slot;
        walk_x_lo <= x_lo[10:2];
        walk_x_hi <= x_hi[10:2];
        walk_y_lo <= y_lo[10:2];
        walk_y_hi <= y_hi[10:2];
        look_x    <= x_lo[10:2];
        look_y    <= y_lo[10:2];
        walk_ways <= '0;
      end else if (walk_state == W_TILES && stage_advance) begin
        if (look_x == walk_x_hi) begin
          look_x <= walk_x_lo;
          look_y <= look_y + 1'b1;
        end else begin
          look_x <= look_x + 1'b1;
        end
      end

      if (stage_advance) begin
        tag_channel    <= look_x[0] ^ look_y[0];
        tag_burst_low  <= {look_y[2:0], look_x[3:1]};
        tag_col        <= 3'(look_x - walk_x_lo);
        tag_row        <= 3'(look_y - walk_y_lo);
        tag_set        <= look_set;
        tag_key        <= key_of(look_x, look_y, walk_slot, walk_unit.plane);
        tag_global_row <= global_row;
      end

      // register the tag memory output to keep it off the decision path
      if (decide_advance) begin
        decide_channel    <= tag_channel;
        decide_burst_low  <= tag_burst_low;
        decide_col        <= tag_col;
        decide_row        <= tag_row;
        decide_set        <= tag_set;
        decide_key        <= tag_key;
        decide_global_row <= tag_global_row;
        for (int w = 0; w < WAYS; w++)
          decide_entry[w] <= tag_rdata[w];
      end
    end

  assign look_set = set_of(look_x, look_y, walk_slot, walk_unit.plane);

  // Issue requests and count fills
  logic issue [2];
  assign issue[0] = decide_miss && !decide_channel;
  assign issue[1] = decide_miss && decide_channel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        request_valid[c] <= 1'b0;
        issue_count[c]   <= '0;
        done_count[c]    <= '0;
        pending_count[c] <= '0;
        pending_head[c]  <= '0;
        pending_tail[c]  <= '0;
      end
    end else if (ce) begin
      for (int c = 0; c < 2; c++) begin
        if (issue[c])
          request_valid[c] <= 1'b1;
        else if (request_ready[c])
          request_valid[c] <= 1'b0;

        if (issue[c]) begin
          issue_count[c]  <= issue_count[c] + 1'b1;
          pending_tail[c] <= pending_tail[c] + 1'b1;
        end
        if (fill_take[c]) begin
          done_count[c]   <= done_count[c] + 1'b1;
          pending_head[c] <= pending_head[c] + 1'b1;
        end
        pending_count[c] <= pending_count[c] + (PEND_W+1)'(issue[c]) - (PEND_W+1)'(fill_take[c]);
      end
    end

  always_ff @(posedge clk)
    if (ce)
      for (int c = 0; c < 2; c++)
        if (issue[c]) begin
          request_addr[c] <= {decide_global_row, decide_burst_low};
          request_tag[c]  <= {LANE, issue_count[c][5:0]};
        end

  // Store fill table entries
  for (genvar c = 0; c < 2; c++) begin : g_pending
    for (genvar e = 0; e < OUTSTANDING; e++) begin : g_entry
      logic [LINE_W-1:0] line;
      logic [23:0]       block;
      always_ff @(posedge clk)
        if (ce && issue[c] && pending_tail[c] == PEND_W'(e)) begin
          line  <= {decide_way, decide_set};
          block <= walk_unit.block_id;
        end
      assign pending_line[c][e]  = line;
      assign pending_block[c][e] = block;
    end
  end

  assign a_rd_req_valid = request_valid[0];
  assign a_rd_req_addr  = request_addr[0];
  assign a_rd_req_tag   = request_tag[0];
  assign b_rd_req_valid = request_valid[1];
  assign b_rd_req_addr  = request_addr[1];
  assign b_rd_req_tag   = request_tag[1];

  // Queue units for the loader

  logic [QUEUE_W-1:0] queue_write_ptr, queue_read_ptr;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_push, queue_pop_read;
  logic               head_valid, head_loading;
  logic               head_take;
  queued_t            queue_wdata;
  logic [$bits(queued_t)-1:0] queue_rdata;
  queued_t            head;

  assign queue_push = (walk_state == W_PUSH);
  assign queue_pop_read = (queue_count != 0) && !head_valid && !head_loading;
  assign head = queue_rdata;

  always_comb begin
    queue_wdata           = '0;
    queue_wdata.unit      = walk_unit;
    queue_wdata.slot      = walk_slot;
    queue_wdata.ways      = walk_ways;
    queue_wdata.need_a    = issue_count[0];
    queue_wdata.need_b    = issue_count[1];
    queue_wdata.tile_x_lo = walk_x_lo;
    queue_wdata.tile_y_lo = walk_y_lo;
  end

  yav1_ram_1r1w #(.WIDTH($bits(queued_t)), .DEPTH(QUEUE_DEPTH)) queue (
    .clk, .ce,
    .we    (queue_push),
    .waddr (queue_write_ptr),
    .wdata (queue_wdata),
    .re    (queue_pop_read),
    .raddr (queue_read_ptr),
    .rdata (queue_rdata)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      head_valid      <= 1'b0;
      head_loading    <= 1'b0;
    end else if (ce) begin
      if (queue_push)
        queue_write_ptr <= queue_write_ptr + 1'b1;
      if (queue_pop_read)
        queue_read_ptr <= queue_read_ptr + 1'b1;
      queue_count  <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop_read);
      head_loading <= queue_pop_read;
      if (head_loading)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;
    end

  // Store tiles as six 36-bit words

  logic [LINE_W-1:0]      data_raddr;
  logic                   data_re;
  logic [5:0][35:0]       data_rdata;
  logic                   data_we;
  logic [LINE_W-1:0]      data_waddr;
  logic [5:0][35:0]       data_wdata;

  for (genvar k = 0; k < 6; k++) begin : g_data
    yav1_ram_1r1w #(.WIDTH(36), .DEPTH(CACHE_TILES)) data (
      .clk, .ce,
      .we    (data_we),
      .waddr (data_waddr),
      .wdata (data_wdata[k]),
      .re    (data_re),
      .raddr (data_raddr),
      .rdata (data_rdata[k])
    );
  end

  // Assemble fills from both channels

  logic [15:0][11:0] fill_samples [2];
  logic              fill_valid   [2];
  logic              fill_error   [2];
  logic              fill_turn;
  // Kept as nets so that the choice is made once for all the muxes it drives
  (* keep *) logic              fill_channel;
  (* keep *) logic [PEND_W-1:0] fill_entry;
  logic              fill_write;
  logic              trace_room_fill;

  yav1_fetch_fill fill_a (
    .clk, .ce, .rst_n,
    .ret_valid    (a_rd_ret_valid),
    .ret_data     (a_rd_ret_data),
    .ret_last     (a_rd_ret_last),
    .ret_error    (a_rd_ret_error),
    .tile_valid   (fill_valid[0]),
    .tile_take    (fill_take[0]),
    .tile_samples (fill_samples[0]),
    .tile_error   (fill_error[0])
  );

  yav1_fetch_fill fill_b (
    .clk, .ce, .rst_n,
    .ret_valid    (b_rd_ret_valid),
    .ret_data     (b_rd_ret_data),
    .ret_last     (b_rd_ret_last),
    .ret_error    (b_rd_ret_error),
    .tile_valid   (fill_valid[1]),
    .tile_take    (fill_take[1]),
    .tile_samples (fill_samples[1]),
    .tile_error   (fill_error[1])
  );

  // Returned tags are not checked, because each channel returns in request order.
  logic unused_tags;
  assign unused_tags = ^{a_rd_ret_tag, b_rd_ret_tag};

  // Alternate between channels when both hold a tile
  assign fill_channel = (fill_valid[0] && fill_valid[1]) ? fill_turn : fill_valid[1];
  assign fill_write   = (fill_valid[0] || fill_valid[1]) && trace_room_fill;
  assign fill_take[0] = fill_write && !fill_channel;
  assign fill_take[1] = fill_write && fill_channel;
  assign fill_error_write = fill_write && fill_error[fill_channel];

  assign data_we    = fill_write;
  assign fill_entry = pending_head[fill_channel];
  logic [23:0] fill_entry_block;
  always_comb begin
    data_waddr       = '0;
    fill_entry_block = '0;
    for (int e = 0; e < OUTSTANDING; e++)
      if (fill_entry == PEND_W'(e)) begin
        data_waddr       = fill_channel ? pending_line[1][e] : pending_line[0][e];
        fill_entry_block = fill_channel ? pending_block[1][e] : pending_block[0][e];
      end
  end
  // Pack sixteen samples into six words, the last two slots unused
  logic [17:0][11:0] fill_slots;
  always_comb begin
    fill_slots = '0;
    if (!fill_error[fill_channel])
      fill_slots[15:0] = fill_samples[fill_channel];
    for (int k = 0; k < 6; k++)
      data_wdata[k] = {fill_slots[3 * k + 2], fill_slots[3 * k + 1], fill_slots[3 * k]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fill_turn <= 1'b0;
    else if (ce && fill_write)
      fill_turn <= !fill_channel;

  // Report trace events

  // One holding register per source. When both hold an event they take turns,
  // and a source may load its register in the cycle that it is sent.
  logic        issue_held, fill_held;
  logic [23:0] issue_block, fill_block;
  logic        trace_turn;
  logic        send_fill, send_issue;
  logic        trace_issue, trace_fill;

  assign send_fill  = fill_held && (!issue_held || trace_turn);
  assign send_issue = issue_held && !send_fill;
  assign trace_room_issue = !issue_held || send_issue;
  assign trace_room_fill  = !fill_held || send_fill;
  assign trace_issue = decide_miss;
  assign trace_fill  = fill_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_held <= 1'b0;
      fill_held  <= 1'b0;
      trace_turn <= 1'b0;
    end else if (ce) begin
      issue_held <= trace_issue || (issue_held && !send_issue);
      fill_held  <= trace_fill || (fill_held && !send_fill);
      if (send_fill || send_issue)
        trace_turn <= send_issue;
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (trace_issue)
        issue_block <= walk_unit.block_id;
      if (trace_fill)
        fill_block <= fill_entry_block;
    end

  assign trace_valid = issue_held || fill_held;
  assign trace_event = send_fill ? 4'd5 : 4'd4;
  assign trace_block = send_fill ? fill_block : issue_block;

  // Load windows into band buffers

  typedef enum logic [0:0] {
    L_IDLE,
    L_READ
  } load_state_e;

  load_state_e        load_state;
  logic [3:0]         load_slot;
  logic [1:0]         load_plane;
  logic [24:0][1:0]   load_ways;
  logic [COUNT_W-1:0] load_need [2];
  logic [8:0]         load_x_lo, load_y_lo, load_y_hi;
  logic signed [15:0] load_wx, load_wy;
  logic [10:0]        load_w_m1, load_h_m1;
  logic [8:0]         load_ty;
  logic [2:0]         load_k;
  logic [2:0]         load_k_last;

  // Queue two descriptors for the output
  unit_t              desc_store [2];
  logic               desc_head, desc_tail;
  logic [1:0]         desc_count;
  logic               desc_push, desc_pop;

  // Buffer two bands of four rows by 15 columns
  logic [1:0][3:0][WINDOW-1:0][SAMPLE_W-1:0] band;
  logic                band_full [2];
  logic [8:0]          band_ty [2];
  logic signed [15:0]  band_wy [2];
  logic [10:0]         band_h_m1 [2];
  logic                band_write_sel, band_read_sel;
  logic                band_pop;

  // Keep a copy of the read band select for each tile row of the band mux,
  // to split its 700 loads. Each copy toggles its own value, so that
  // synthesis cannot merge it back into band_read_sel.
  (* keep *) logic [3:0] band_read_row_sel;

  logic [10:0] head_w_m1, head_h_m1;
  assign head_w_m1 = (head.unit.plane == 2'd0) ? luma_w_m1 : chroma_w_m1;
  assign head_h_m1 = (head.unit.plane == 2'd0) ? luma_h_m1 : chroma_h_m1;

  logic load_ready_data;
  assign load_ready_data = !(COUNT_W'(done_count[0] - load_need[0]) >= COUNT_W'(1 << (COUNT_W - 1)))
                        && !(COUNT_W'(done_count[1] - load_need[1]) >= COUNT_W'(1 << (COUNT_W - 1)));

  assign head_take = (load_state == L_IDLE) && head_valid && (desc_count != 2'd2);
  assign desc_push = head_take;

  // Keep the clamped column of tile k in registers, so that the read address
  // and the collision compare of the RAM wrapper in front of the block's read
  // enable start at flops. The column of the next band and tile is worked out
  // from registers, and the read handshake only selects one. The first column
  // of a unit is taken from the queue's output while it loads, a cycle before
  // the unit can be taken. The plane width cannot change in between, because
  // a frame start sweeps the cache only while no unit is queued.
  column_t    load_column, column_head, column_wrap, column_step;
  logic [2:0] load_way_col, head_way_col;
  logic [8:0] physical_tx;
  logic [1:0] column_lo, column_hi;

  column_t column_first;
  assign column_first = column_of(head.unit.window_x, 3'd0, head_w_m1);

  always_ff @(posedge clk)
    if (ce && head_loading) begin
      column_head  <= column_first;
      head_way_col <= 3'(column_first.tx - head.tile_x_lo);
    end

  assign column_wrap = column_of(load_wx, 3'd0, load_w_m1);
  assign column_step = column_of(load_wx, load_k + 3'd1, load_w_m1);
  assign physical_tx = load_column.tx;
  assign column_lo   = load_column.lo;
  assign column_hi   = load_column.hi;

  logic [2:0] way_col, way_row;
  logic [1:0] load_way;
  assign way_col  = load_way_col;
  assign way_row  = 3'(load_ty - load_y_lo);
  always_comb begin
    load_way = '0;
    for (int r = 0; r < 5; r++)
      for (int c = 0; c < 5; c++)
        if (way_row == 3'(r) && way_col == 3'(c))
          load_way = load_ways[5 * r + c];
  end

  // Pipeline the tile read
  logic       read_valid;
  logic       read_buffer;
  logic       read_band_last;
  logic [2:0] read_k;
  logic [1:0] read_lo, read_hi;
  logic [1:0] read_shift;

  // Unpack the six words of a tile into its sixteen samples
  logic [215:0]              tile_bits;
  logic [15:0][SAMPLE_W-1:0] read_samples;
  assign tile_bits = data_rdata;
  always_comb
    for (int n = 0; n < 16; n++)
      read_samples[n] = tile_bits[12 * n +: SAMPLE_W];

  // Write each tile straight into the window columns it covers. Column c of
  // the window is column (shift + c) & 3 of virtual tile (shift + c) >> 2,
  // clamped inside the tile where the plane ends.
  for (genvar c = 0; c < WINDOW; c++) begin : g_column
    logic [4:0] position;
    logic [1:0] source_column;
    logic [3:0][SAMPLE_W-1:0] source;
    assign position      = 5'(read_shift) + 5'(c);
    assign source_column = (position[1:0] < read_lo) ? read_lo
                         : (position[1:0] > read_hi) ? read_hi : position[1:0];
    always_comb
      for (int i = 0; i < 4; i++) begin
        source[i] = read_samples[4 * i];
        for (int k = 1; k < 4; k++)
          if (source_column == 2'(k))
            source[i] = read_samples[4 * i + k];
      end

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic [3:0][SAMPLE_W-1:0] samples;
      always_ff @(posedge clk)
        if (ce && read_valid && read_buffer == 1'(b) && position[4:2] == read_k)
          samples <= source;
      for (genvar i = 0; i < 4; i++) begin : g_row
        assign band[b][i][c] = samples[i];
      end
    end
  end

  logic issue_read;
  assign issue_read = (load_state == L_READ) && load_ready_data && !band_full[band_write_sel]
                      && !(read_valid && read_band_last && read_buffer == band_write_sel);
  assign data_re    = issue_read;
  assign data_raddr = {load_way, set_of(physical_tx, load_ty, load_slot, load_plane)};

`ifndef SYNTHESIS
  // Stop the simulation if the column registers differ from the column of
  // tile k while a unit loads.
  column_t expected_column;
  assign expected_column = column_of(load_wx, load_k, load_w_m1);

  always @(posedge clk)
    if (load_state == L_READ
        && (load_column != expected_column || load_way_col != 3'(expected_column.tx - load_x_lo)))
      $error("fetch lane %0d: column registers of tile %0d are stale", LANE, load_k);
`endif

  logic last_read_of_band, last_read_of_unit;
  assign last_read_of_band = (load_k == load_k_last);
  assign last_read_of_unit = last_read_of_band && (load_ty == load_y_hi);


  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_state     <= L_IDLE;
      read_seq       <= '0;
      read_valid     <= 1'b0;
      band_write_sel <= 1'b0;
      band_full[0]   <= 1'b0;
      band_full[1]   <= 1'b0;
    end else if (ce) begin
      read_valid <= issue_read;

      // switch buffers while the band's last tile is written
      if (issue_read && last_read_of_band)
        band_write_sel <= !band_write_sel;
      if (read_valid && read_band_last)
        band_full[read_buffer] <= 1'b1;
      if (band_pop)
        band_full[band_read_sel] <= 1'b0;

      case (load_state)
        L_IDLE:
          if (head_take) begin
            if (head.unit.kind == JOB_END_FRAME)
              read_seq <= read_seq + 1'b1;
            else
              load_state <= L_READ;
          end

        L_READ:
          if (issue_read && last_read_of_unit) begin
            load_state <= L_IDLE;
            read_seq   <= read_seq + 1'b1;
          end

        default:
          load_state <= L_IDLE;
      endcase
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (head_take) begin
        /* verilator lint_off UNUSEDSIGNAL */
        logic [10:0] y_hi;
        /* verilator lint_on UNUSEDSIGNAL */
        y_hi = clamp(widen(head.unit.window_y) + 17'(last_row(head.unit)), head_h_m1);
        load_slot    <= head.slot;
        load_plane   <= head.unit.plane;
        load_ways    <= head.ways;
        load_need[0] <= head.need_a;
        load_need[1] <= head.need_b;
        load_x_lo    <= head.tile_x_lo;
        load_y_lo    <= head.tile_y_lo;
        load_y_hi    <= y_hi[10:2];
        load_ty      <= head.tile_y_lo;
        load_wx      <= head.unit.window_x;
        load_wy      <= head.unit.window_y;
        load_w_m1    <= head_w_m1;
        load_h_m1    <= head_h_m1;
        load_k       <= '0;
        load_k_last  <= (head.unit.window_x[1:0] >= 2'd2) ? 3'd4 : 3'd3;
        load_column  <= column_head;
        load_way_col <= head_way_col;
      end else if (issue_read) begin
        if (last_read_of_band) begin
          load_k       <= '0;
          load_ty      <= load_ty + 1'b1;
          load_column  <= column_wrap;
          load_way_col <= 3'(column_wrap.tx - load_x_lo);
        end else begin
          load_k       <= load_k + 1'b1;
          load_column  <= column_step;
          load_way_col <= 3'(column_step.tx - load_x_lo);
        end
      end

      // record band details with its first read
      if (issue_read && load_k == 3'd0) begin
        band_ty[band_write_sel]    <= load_ty;
        band_wy[band_write_sel]    <= load_wy;
        band_h_m1[band_write_sel]  <= load_h_m1;
      end

      read_k         <= load_k;
      read_buffer    <= band_write_sel;
      read_band_last <= last_read_of_band;
      read_lo <= column_lo;
      read_hi <= column_hi;
      read_shift <= load_wx[1:0];


    end

  // Send the descriptor, then the rows under the vertical taps

  typedef enum logic [0:0] {
    O_DESC,
    O_ROWS
  } out_state_e;

  out_state_e  out_state;
  logic [3:0]  out_row;
  logic [3:0]  out_last;
  logic        row_step;

  // Clamp the current window row
  logic [10:0] row_clamped;
  logic [8:0]  row_tile;
  logic        row_in_band;
  assign row_clamped = clamp(widen(band_wy[band_read_sel]) + 17'(out_row), band_h_m1[band_read_sel]);
  assign row_tile    = row_clamped[10:2];
  assign row_in_band = (row_tile == band_ty[band_read_sel]);

  assign row_step = (out_state == O_ROWS) && band_full[band_read_sel] && row_in_band
                    && (!win_valid || win_ready);
  assign band_pop = (out_state == O_ROWS) && band_full[band_read_sel]
                    && (!row_in_band || (row_step && out_row == out_last));

  // Pick the tile row of the current window row
  window_row_t band_row;
  always_comb begin
    band_row = band_read_row_sel[0] ? band[1][0] : band[0][0];
    for (int r = 1; r < 4; r++)
      if (row_clamped[1:0] == 2'(r))
        band_row = band_read_row_sel[r] ? band[1][r] : band[0][r];
  end

  always_comb begin
    unit = desc_store[desc_head];
    if (unit.kind == JOB_END_FRAME)
      unit.status[0] = unit.status[0] | error_flag;
  end
  assign unit_valid = (out_state == O_DESC) && (desc_count != 0) && !win_valid;
  assign end_sent   = unit_valid && unit_ready && (unit.kind == JOB_END_FRAME);
  assign desc_pop   = end_sent || (row_step && out_row == out_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_state     <= O_DESC;
      out_row       <= '0;
      out_last      <= '0;
      win_valid     <= 1'b0;
      band_read_sel <= 1'b0;
      band_read_row_sel <= '0;
      desc_head     <= 1'b0;
      desc_tail     <= 1'b0;
      desc_count    <= '0;
    end else if (ce) begin
      if (win_valid && win_ready)
        win_valid <= 1'b0;
      if (row_step)
        win_valid <= 1'b1;

      if (band_pop) begin
        band_read_sel     <= !band_read_sel;
        band_read_row_sel <= ~band_read_row_sel;
      end

      case (out_state)
        O_DESC:
          if (unit_valid && unit_ready && unit.kind != JOB_END_FRAME) begin
            out_state <= O_ROWS;
            out_row   <= first_row(unit);
            out_last  <= last_row(unit);
          end
        O_ROWS:
          if (row_step) begin
            if (out_row == out_last) begin
              out_state <= O_DESC;
            end else begin
              out_row <= out_row + 1'b1;
            end
          end
        default:
          out_state <= O_DESC;
      endcase

      if (desc_push)
        desc_tail <= !desc_tail;
      if (desc_pop)
        desc_head <= !desc_head;
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end

  always_ff @(posedge clk)
    if (ce) begin
      if (desc_push)
        desc_store[desc_tail] <= head.unit;
      if (row_step)
        win_row <= band_row;
    end

  assign engine_idle = !generator_busy && walk_state == W_IDLE && !gen_valid
                       && queue_count == 0 && !head_valid && !head_loading
                       && load_state == L_IDLE && desc_count == 0
                       && pending_count[0] == 0 && pending_count[1] == 0
                       && !request_valid[0] && !request_valid[1];

endmodule
