// Device packet multiplexer

module yav1_host_tx
  import yav1_host_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // lane 0, lane 1, control and capture, packet words with last
  input  logic [3:0]       src_valid,
  output logic [3:0]       src_ready,
  input  logic [3:0][31:0] src_data,
  // the same words' zero length and lane end-of-frame header flags
  input  logic [3:0]       src_empty,
  input  logic [1:0]       src_eof,

  input  logic             flush_active,
  output logic             flush_ack,
  input  logic             frame_opened,
  input  logic [15:0]      frame_number,
  output logic             lane_wait,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [31:0]      tx_data
);

  typedef enum logic [1:0] {T_IDLE, T_FORWARD, T_PAD, T_EOF} state_e;

  state_e      state;
  logic [1:0]  source;
  logic [1:0]  last_source;
  logic        in_body;
  logic        ending;
  logic [15:0] remaining;
  logic [15:0] remaining_count, remaining_lane;
  logic        remaining_from_lane;
  logic        ending_flag, ending_lane, ending_from_lane;
  logic [1:0]  lane_open;
  // Keep the name, which the crossing exception for the frame number matches.
  (* keep *) logic [15:0] eof_number;
  logic        eof_lane;
  logic [2:0]  eof_word;

  logic        out_free;
  logic        word_valid;
  logic [31:0] word_other, word_lane;
  logic        lane_forward;
  logic [31:0] tx_other, tx_lane;
  logic        tx_from_lane;
  logic [1:0]  pick;
  logic        pick_valid;
  logic [3:0]  eligible;
  logic        src_go;

  assign out_free = !tx_valid || tx_ready;

  // Pick sources in turn at packet boundaries. A flush of the core's output
  // holds back the lanes only, because the capture is not reset with the core.
  assign eligible = flush_active ? {src_valid[3:2], 2'b00} : src_valid;

  logic [1:0] candidate;

  always_comb begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    candidate  = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      candidate = last_source + 2'd1 + 2'(step);
      if (eligible[candidate]) begin
        pick       = candidate;
        pick_valid = 1'b1;
      end
    end

    // Send a capture packet first whenever one is ready. Its queue then never
    // waits behind more than the packet in flight, and the other sources keep
    // their turns.
    if (eligible[SRC_CAPTURE]) begin
      pick       = SRC_CAPTURE;
      pick_valid = 1'b1;
    end
  end

  // The lane FIFOs hand their words over late in the cycle, straight from
  // block RAM. Lane words, and the length and flags of a lane header, are
  // therefore loaded into registers of their own through one multiplexer,
  // and each value is selected behind its registers.
  assign word_lane = source[0] ? src_data[1] : src_data[0];
  assign tx_data   = tx_from_lane ? tx_lane : tx_other;
  assign remaining = remaining_from_lane ? remaining_lane : remaining_count;
  assign ending    = ending_from_lane ? ending_lane : ending_flag;

  // select the word to send
  always_comb begin
    word_valid   = 1'b0;
    word_other   = 32'd0;
    lane_forward = 1'b0;
    src_ready    = 4'b0000;
    src_go       = 1'b0;

    case (state)
      T_FORWARD:
        if (!(flush_active && !source[1]) && !ending) begin
          word_valid        = src_valid[source];
          word_other        = source[0] ? src_data[SRC_CAPTURE] : src_data[SRC_CONTROL];
          lane_forward      = !source[1];
          src_ready[source] = out_free;
          src_go            = src_valid[source] && out_free;
        end
      T_PAD:
        word_valid = 1'b1;
      T_EOF: begin
        word_valid = 1'b1;
        case (eof_word)
          3'd0: word_other = {PKT_EOF, 1'b0, eof_lane, 1'b1, 9'd0, 16'd4};
          3'd1: word_other = {16'h0002, eof_number};
          default: word_other = 32'd0;
        endcase
      end
      default: ;
    endcase
  end

  // register the output word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      tx_valid <= 1'b0;
    else if (out_free)
      tx_valid <= word_valid;

  always_ff @(posedge clk)
    if (out_free && word_valid) begin
      tx_from_lane <= lane_forward;
      if (lane_forward)
        tx_lane <= word_lane;
      else
        tx_other <= word_other;
    end

  // Track packet boundaries. The end of a packet is noted in a register and
  // acted on one cycle later, to keep the length compare of a header word off
  // the path from the FIFO read to the state.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= T_IDLE;
      source              <= 2'd0;
      last_source         <= 2'd2;
      in_body             <= 1'b0;
      ending_flag         <= 1'b0;
      ending_lane         <= 1'b0;
      ending_from_lane    <= 1'b0;
      remaining_count     <= '0;
      remaining_lane      <= '0;
      remaining_from_lane <= 1'b0;
      lane_open           <= 2'b00;
      eof_number          <= '0;
      eof_lane            <= 1'b0;
      eof_word            <= '0;
      flush_ack           <= 1'b0;
    end else begin
      if (frame_opened) begin
        lane_open  <= 2'b11;
        eof_number <= frame_number;
      end

      if (!flush_active)
        flush_ack <= 1'b0;

      case (state)
        T_IDLE:
          if (flush_active && lane_open != 2'b00) begin
            eof_lane <= !lane_open[0];
            eof_word <= '0;
            state    <= T_EOF;
          end else if (pick_valid) begin
            source      <= pick;
            if (pick != SRC_CAPTURE)
              last_source <= pick;
            in_body          <= 1'b0;
            ending_flag      <= 1'b0;
            ending_from_lane <= 1'b0;
            state            <= T_FORWARD;
          end else if (flush_active) begin
            flush_ack <= 1'b1;
          end

        T_FORWARD:
          if (flush_active && !source[1]) begin
            if (in_body && remaining != 16'd0)
              state <= T_PAD;
            else
              state <= T_IDLE;
          end else if (ending) begin
            state <= T_IDLE;
          end else if (src_go) begin
            if (!in_body) begin
              in_body             <= 1'b1;
              remaining_from_lane <= !source[1];
              ending_from_lane    <= !source[1];
              if (!source[1]) begin
                remaining_lane <= word_lane[15:0];
                ending_lane    <= source[0] ? src_empty[1] : src_empty[0];
              end else begin
                remaining_count <= word_other[15:0];
                ending_flag     <= source[0] ? src_empty[SRC_CAPTURE] : src_empty[SRC_CONTROL];
              end
              if (src_eof[source[0]] && !source[1])
                lane_open[source[0]] <= 1'b0;
            end else begin
              remaining_count     <= remaining - 1'b1;
              remaining_from_lane <= 1'b0;
              ending_flag         <= remaining == 16'd1;
              ending_from_lane    <= 1'b0;
            end
          end

        T_PAD:
          if (out_free) begin
            remaining_count     <= remaining - 1'b1;
            remaining_from_lane <= 1'b0;
            if (remaining == 16'd1)
              state <= T_IDLE;
          end

        T_EOF:
          if (out_free) begin
            eof_word <= eof_word + 1'b1;
            if (eof_word == 3'd4) begin
              lane_open[eof_lane] <= 1'b0;
              state <= T_IDLE;
            end
          end

        default:
          state <= T_IDLE;
      endcase
    end

  // Flag a lane packet that waits for words from the core rather than for the
  // host, registered because it crosses to the core clock.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_wait <= 1'b0;
    else
      lane_wait <= state == T_FORWARD && !ending && !source[1] && !src_valid[source] && out_free;

endmodule
