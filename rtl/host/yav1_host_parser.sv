// Host packet parser

module yav1_host_parser
  import yav1_host_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rx_valid,
  output logic                  rx_ready,
  input  logic [31:0]           rx_data,

  output logic                  req_valid,
  input  logic                  req_ready,
  output reg_req_t              req,

  input  logic                  claim_valid,
  output logic                  claim_ready,
  input  logic                  claim_granted,
  input  logic [LOAD_NUMBER_W-1:0] claim_number,

  input  logic [23:0]           timeout_cycles,
  output logic                  timed_out,

  input  logic [1:0]            chan_held,
  output logic [1:0]            wq_valid,
  input  logic [1:0]            wq_ready,
  output logic [1:0][33:0]      wq_entry
);

  typedef enum logic [3:0] {
    P_HEADER, P_REG_DATA, P_REQUEST, P_CLAIM_WAIT, P_MEM_ADDR, P_BURST_ADDR,
    P_BURST_DATA, P_FENCE, P_DESCRIPTOR, P_DROP
  } state_e;

  state_e      state;
  // Header bits [23:16] are reserved in every host packet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] header;
  /* verilator lint_on UNUSEDSIGNAL */
  reg_req_t    pending;
  logic        claim_held;
  logic        writes_enabled;
  logic [LOAD_NUMBER_W-1:0] claim_load;
  logic        claim_kind;
  logic [3:0]  claim_index;
  logic        claim_dropped;
  logic        claim_cut;
  logic [13:0] row_low, row_high;
  logic        burst_in_range;
  logic        burst_keep;
  logic [15:0] dropped_unreported;
  logic [23:0] quiet_cycles;
  logic        mem_channel;
  logic        mem_keep;
  logic [15:0] bursts_left;
  logic [19:0] burst_address;
  logic [2:0]  word_index;
  logic [1:0]  fence_done;
  logic [1:0]  descriptor_index;
  logic [1:0]  error_flags;

  logic [7:0]  opcode;
  logic        take;
  logic        wq_push;
  logic [33:0] wq_next;
  logic [1:0]  fence_push;
  logic        burst_drop;
  logic        burst_write;
  logic        waiting_word;
  logic        reporting;
  logic [23:0] timeout_limit;
  logic        timeout_enabled;
  logic [13:0] next_row;

  assign next_row = burst_address[19:6] + 14'(burst_address[5:0] == 6'h3F);

  assign opcode = rx_data[31:24];

  // First row of each target, as in the external memory map
  function automatic logic [13:0] target_low(input logic kind, input logic [3:0] index);
    if (kind)
      return index[0] ? 14'd15070 : 14'd13770;
    case (index)
      4'd0:    return 14'd0;
      4'd1:    return 14'd1530;
      4'd2:    return 14'd3060;
      4'd3:    return 14'd4590;
      4'd4:    return 14'd6120;
      4'd5:    return 14'd7650;
      4'd6:    return 14'd9180;
      4'd7:    return 14'd10710;
      default: return 14'd12240;
    endcase
  endfunction

  function automatic logic in_rows(input logic [13:0] row, input logic [13:0] low, input logic [13:0] high);
    return row >= low && row < high;
  endfunction

  // Check the next burst's row a cycle ahead, so that the last word of a
  // burst only loads a flop. The address changes at a burst's last word or
  // at a MEM_WRITE address, and the rows at a claim, each at least eight
  // cycles before the next last word, so the flag has settled by then.
  logic next_in_range;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      next_in_range <= 1'b0;
    else
      next_in_range <= in_rows(next_row, row_low, row_high);

  // Register the write queue outputs. A held channel's entry is dropped, so
  // the parser never waits on the queue that its reset closes.
  logic [1:0] out_free;

  for (genvar c = 0; c < 2; c++) begin : g_wq
    assign out_free[c] = !wq_valid[c] || wq_ready[c] || chan_held[c];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        wq_valid[c] <= 1'b0;
      else if (out_free[c])
        wq_valid[c] <= fence_push[c] || (wq_push && mem_channel == c);

    always_ff @(posedge clk)
      if (out_free[c])
        wq_entry[c] <= fence_push[c]
                       ? {WQ_FENCE, 16'd0, claim_index, 3'd0, claim_kind, claim_load}
                       : wq_next;
  end

  // Burst addresses and data entries are dropped, not queued, when no claim is held.
  always_comb begin
    rx_ready    = 1'b0;
    wq_push     = 1'b0;
    wq_next     = {WQ_DATA, rx_data};
    fence_push  = 2'b00;
    req_valid   = 1'b0;
    req         = pending;
    claim_ready = 1'b0;

    case (state)
      P_HEADER:
        rx_ready = 1'b1;
      P_REG_DATA, P_MEM_ADDR, P_DROP:
        rx_ready = 1'b1;
      P_REQUEST: begin
        req_valid = 1'b1;
      end
      P_CLAIM_WAIT:
        claim_ready = 1'b1;
      P_BURST_ADDR: begin
        wq_next = {WQ_ADDRESS, claim_load, 1'b0, burst_address, 3'd0};
        wq_push = burst_write && out_free[mem_channel];
      end
      P_BURST_DATA: begin
        rx_ready = !burst_keep || out_free[mem_channel];
        wq_push  = burst_keep && rx_valid && !chan_held[mem_channel] && out_free[mem_channel];
      end
      P_FENCE:
        fence_push = ~fence_done & out_free & ~chan_held;
      P_DESCRIPTOR: begin
        rx_ready = 1'b1;
      end
      default: ;
    endcase

    // Stop reading after a time-out, because the words that follow belong to
    // the next session and the bridge reset is on its way.
    if (timed_out) begin
      rx_ready = 1'b0;
      wq_push  = 1'b0;
    end

    // report errors whenever the parser does not need the request queue
    if (reporting) begin
      req_valid = 1'b1;
      req       = reg_req_t'({REQ_ERROR, 16'd0, dropped_unreported, 14'd0, error_flags});
    end
  end

  assign take = rx_valid && rx_ready;

  // drop a granted burst outside the claimed rows
  assign burst_drop = state == P_BURST_ADDR && mem_keep && !burst_in_range;

  // Write a burst only while its load is whole and its channel is not held.
  // A burst whose channel becomes held part way is cut there, because the
  // reset empties the queue that holds its first words.
  assign burst_write = state == P_BURST_ADDR && mem_keep && burst_in_range && !claim_cut && !chan_held[mem_channel];

  // An error report carries every dropped burst counted so far. The report is
  // decided from the state, to keep the request multiplexer off the count.
  assign reporting = state != P_REQUEST && (error_flags != 2'b00 || dropped_unreported != 16'd0);

  // Time a packet that waits for its next word, and a held claim that waits
  // for its next packet, so that a new session never inherits an open load.
  assign waiting_word = !rx_valid && (state == P_REG_DATA || state == P_MEM_ADDR || state == P_BURST_DATA
                                      || state == P_DESCRIPTOR || (state == P_HEADER && claim_held));

  // Register the limit, which changes only on a write of LINK_TIMEOUT.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      quiet_cycles    <= '0;
      timed_out       <= 1'b0;
      timeout_limit   <= '1;
      timeout_enabled <= 1'b0;
    end else begin
      timeout_limit   <= timeout_cycles - 1'b1;
      timeout_enabled <= timeout_cycles != 24'd0;
      quiet_cycles    <= waiting_word ? quiet_cycles + 1'b1 : 24'd0;
      if (waiting_word && timeout_enabled && quiet_cycles >= timeout_limit)
        timed_out <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= P_HEADER;
      header           <= '0;
      pending          <= '0;
      claim_held       <= 1'b0;
      writes_enabled   <= 1'b0;
      claim_load       <= '0;
      claim_kind       <= 1'b0;
      claim_index      <= '0;
      claim_dropped    <= 1'b0;
      claim_cut        <= 1'b0;
      row_low          <= '0;
      row_high         <= '0;
      burst_in_range   <= 1'b0;
      burst_keep       <= 1'b0;
      dropped_unreported <= '0;
      mem_channel      <= 1'b0;
      mem_keep         <= 1'b0;
      bursts_left      <= '0;
      burst_address    <= '0;
      word_index       <= '0;
      fence_done       <= '0;
      descriptor_index <= '0;
      error_flags      <= '0;
    end else begin
      // clear reported errors
      if (req_valid && req_ready && req.op == REQ_ERROR)
        error_flags <= '0;

      // count dropped bursts until they are reported, saturating
      if (reporting && req_ready)
        dropped_unreported <= 16'(burst_drop);
      else if (burst_drop && dropped_unreported != 16'hFFFF)
        dropped_unreported <= dropped_unreported + 1'b1;
      if (burst_drop)
        claim_dropped <= 1'b1;

      // Cut the load when either channel is held. Control grants no load
      // while a channel reset bit is set, and the grant crosses to this side
      // behind the bit, so a held channel seen here means a reset that
      // started after the grant and that control answers with LOAD_ACK 0x11.
      // The load's later bursts and fences are dropped on both channels.
      if (claim_held && writes_enabled && chan_held != 2'b00)
        claim_cut <= 1'b1;

      case (state)
        P_HEADER:
          if (take) begin
            header <= rx_data;
            case (opcode)
              OP_SYNC:
                if (rx_data != SYNC_WORD) begin
                  error_flags[ERRF_BAD_PACKET] <= 1'b1;
                  state <= P_DROP;
                end
              OP_REG_WRITE:
                state <= P_REG_DATA;
              OP_REG_READ: begin
                pending <= reg_req_t'({REQ_READ, rx_data[15:0], 32'd0});
                state   <= P_REQUEST;
              end
              OP_LOAD_BEGIN: begin
                pending <= reg_req_t'({REQ_LOAD_BEGIN, 16'd0, {16'd0, rx_data[15:0]}});
                state   <= P_REQUEST;
              end
              OP_MEM_WRITE: begin
                mem_channel <= rx_data[16];
                bursts_left <= rx_data[15:0];
                mem_keep    <= writes_enabled;
                if (!writes_enabled)
                  error_flags[ERRF_WRITE_NOCLAIM] <= 1'b1;
                state <= P_MEM_ADDR;
              end
              OP_LOAD_END:
                if (claim_held) begin
                  pending <= reg_req_t'({REQ_LOAD_END, 16'd0, {31'd0, claim_dropped}});
                  state   <= P_REQUEST;
                end
              OP_FRAME_START: begin
                descriptor_index <= '0;
                state            <= P_DESCRIPTOR;
              end
              OP_ABORT: begin
                pending <= reg_req_t'({REQ_ABORT, 16'd0, 32'd0});
                state   <= P_REQUEST;
              end
              OP_TRACE_DUMP: begin
                pending <= reg_req_t'({REQ_TRACE_DUMP, 16'd0, 32'd0});
                state   <= P_REQUEST;
              end
              default: begin
                error_flags[ERRF_BAD_PACKET] <= 1'b1;
                state <= P_DROP;
              end
            endcase
          end

        P_REG_DATA:
          if (take) begin
            pending <= reg_req_t'({REQ_WRITE, header[15:0], rx_data});
            state   <= P_REQUEST;
          end

        P_DESCRIPTOR:
          if (take) begin
            pending <= reg_req_t'({REQ_WRITE, ADDR_FRAME_SIZE + 16'(descriptor_index), rx_data});
            state   <= P_REQUEST;
          end

        P_REQUEST:
          if (req_ready) begin
            state <= P_HEADER;
            case (pending.op)
              REQ_LOAD_BEGIN:
                state <= P_CLAIM_WAIT;
              REQ_LOAD_END: begin
                claim_held     <= 1'b0;
                writes_enabled <= 1'b0;
                claim_cut      <= 1'b0;
                fence_done     <= {2{claim_cut}};
                state          <= P_FENCE;
              end
              REQ_WRITE:
                // follow the four descriptor words with the start itself
                if (header[31:24] == OP_FRAME_START && pending.addr != ADDR_FRAME_START) begin
                  if (descriptor_index == 2'd3)
                    pending <= reg_req_t'({REQ_WRITE, ADDR_FRAME_START, {16'd0, header[15:0]}});
                  descriptor_index <= descriptor_index + 1'b1;
                  if (descriptor_index != 2'd3)
                    state <= P_DESCRIPTOR;
                  else
                    state <= P_REQUEST;
                end
              default: ;
            endcase
          end

        P_CLAIM_WAIT:
          // A refused claim stops the writes that follow but keeps an earlier
          // granted claim, so that its own LOAD_END can still release it.
          if (claim_valid) begin
            writes_enabled <= claim_granted;
            if (claim_granted) begin
              claim_held    <= 1'b1;
              claim_load    <= claim_number;
              claim_kind    <= header[8];
              claim_index   <= header[3:0];
              claim_dropped <= 1'b0;
              claim_cut     <= 1'b0;
              row_low       <= target_low(header[8], header[3:0]);
              row_high      <= target_low(header[8], header[3:0]) + (header[8] ? 14'd1300 : 14'd1530);
            end
            state <= P_HEADER;
          end

        P_MEM_ADDR:
          if (take) begin
            burst_address  <= rx_data[22:3];
            burst_in_range <= in_rows(rx_data[22:9], row_low, row_high);
            word_index     <= '0;
            if (rx_data[2:0] != 3'd0 || rx_data[31:23] != 9'd0) begin
              error_flags[ERRF_BAD_PACKET] <= 1'b1;
              mem_keep <= 1'b0;
            end
            if (bursts_left == 16'd0)
              state <= P_HEADER;
            else
              state <= P_BURST_ADDR;
          end

        P_BURST_ADDR:
          if (!burst_write || out_free[mem_channel]) begin
            burst_keep <= burst_write;
            state      <= P_BURST_DATA;
          end

        P_BURST_DATA:
          if (take) begin
            word_index <= word_index + 1'b1;
            if (word_index == 3'd7) begin
              bursts_left    <= bursts_left - 1'b1;
              burst_address  <= burst_address + 1'b1;
              burst_in_range <= next_in_range;
              if (bursts_left == 16'd1)
                state <= P_HEADER;
              else
                state <= P_BURST_ADDR;
            end
          end

        // drop the fence of a held channel
        P_FENCE: begin
          fence_done <= fence_done | fence_push | chan_held;
          if ((fence_done | fence_push | chan_held) == 2'b11)
            state <= P_HEADER;
        end

        P_DROP:
          if (take && rx_data == SYNC_WORD)
            state <= P_HEADER;

        default:
          state <= P_HEADER;
      endcase
    end

`ifndef SYNTHESIS
  // Stop the simulation if the flag taken at a last word is stale.
  always @(posedge clk)
    if (state == P_BURST_DATA && take && word_index == 3'd7
        && next_in_range != in_rows(next_row, row_low, row_high))
      $error("range flag of burst %0h taken before it settled", burst_address + 1'b1);
`endif

endmodule
