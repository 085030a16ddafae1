// USB FIFO bridge bus engine

module yav1_host_phy #(
  parameter int BURST_MAX = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_wr_n,
  output logic        usb_siwu_n,
  output logic        usb_wakeup_n,
  output logic        usb_reset_n,
  output logic [1:0]  usb_gpio,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_mark,
  output logic        mark_taken,
  input  logic        output_first
);

  localparam int RX_DEPTH = 16;

  typedef enum logic [2:0] {
    ST_IDLE, ST_RD_OE, ST_READ, ST_TURN, ST_WRITE
  } state_e;

  state_e state, state_next;

  logic        rd_n_d, oe_n_d, wr_n_d, drive_d;
  logic [2:0]  rd_n_history, oe_n_history;
  logic        rxf_pad, txe_pad, rxf_q;
  logic [31:0] data_pad, data_q;
  logic        turn_done;
  logic [5:0]  burst;
  logic        rx_want, tx_want, word_in, rx_pop, tx_push;
  logic        chip_full;
  logic        send;
  logic [4:0]  rx_count_next;
  logic [1:0]  tx_count_next;
  logic [31:0] send_data;

  // register every pin in its I/O cell
  yav1_io_in #(.WIDTH(2)) u_flags (
    .clk (clk),
    .pad ({usb_rxf_n, usb_txe_n}),
    .q   ({rxf_pad, txe_pad})
  );

  // Strobes and held controls are inactive from configuration and in reset.
  yav1_io_out #(.WIDTH(8), .RESET_VALUE(8'b1111_1100)) u_strobes (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rd_n_d, oe_n_d, wr_n_d, 3'b111, 2'b00}),
    .pad   ({usb_rd_n, usb_oe_n, usb_wr_n, usb_siwu_n, usb_wakeup_n, usb_reset_n, usb_gpio})
  );

  yav1_io_inout #(.WIDTH(32)) u_data (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (send_data),
    .oe    (drive_d),
    .q     (data_pad),
    .pad   (usb_data)
  );

  // Byte enables are driven all ones and never read back.
  /* verilator lint_off PINCONNECTEMPTY */
  yav1_io_inout #(.WIDTH(4)) u_be (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (4'hf),
    .oe    (drive_d),
    .q     (),
    .pad   (usb_be)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Register the receive flag and data once more in the fabric, because the
  // input cells span the whole top side and feed the receive buffer. The
  // data copy takes the host reset of the input cells that it samples.
  always_ff @(posedge clk)
    rxf_q <= rxf_pad;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      data_q <= '0;
    else
      data_q <= data_pad;

  // Delay the strobes by three cycles, so that they line up with the rxf_n and
  // data samples of the chip edge that saw them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_n_history <= '1;
      oe_n_history <= '1;
    end else begin
      rd_n_history <= {rd_n_history[1:0], rd_n_d};
      oe_n_history <= {oe_n_history[1:0], oe_n_d};
    end

  assign word_in = !rd_n_history[2] && !oe_n_history[2] && !rxf_q;

  // buffer received words
  logic [31:0] rx_mem [RX_DEPTH];
  logic [3:0]  rx_wptr, rx_rptr;
  logic [4:0]  rx_count;
  logic [31:0] rx_skid;
  logic        rx_skid_valid, rx_advance;

  // The buffer is read from registers only: a word leaves it whenever the
  // skid register is empty. The parser's ready chooses only where that word
  // goes, so it reaches load enables and not the buffer count.
  assign rx_pop        = rx_count != 0 && !rx_skid_valid;
  assign rx_count_next = rx_count + 5'(word_in) - 5'(rx_pop);
  assign rx_advance    = !rx_valid || rx_ready;

  always_ff @(posedge clk)
    if (word_in)
      rx_mem[rx_wptr] <= data_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_wptr  <= '0;
      rx_rptr  <= '0;
      rx_count <= '0;
    end else begin
      if (word_in)
        rx_wptr <= rx_wptr + 1'b1;
      if (rx_pop)
        rx_rptr <= rx_rptr + 1'b1;
      rx_count <= rx_count_next;
    end

  // Present the oldest word from a register, to keep the buffer read out of
  // the parser's decode paths. A word read while the parser holds the one
  // presented waits in the skid register and is presented next.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_valid      <= 1'b0;
      rx_skid_valid <= 1'b0;
    end else if (rx_advance) begin
      rx_valid      <= rx_skid_valid || rx_pop;
      rx_skid_valid <= 1'b0;
    end else if (rx_pop) begin
      rx_skid_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rx_advance) begin
      if (rx_skid_valid)
        rx_data <= rx_skid;
      else if (rx_pop)
        rx_data <= rx_mem[rx_rptr];
    end else if (rx_pop) begin
      rx_skid <= rx_mem[rx_rptr];
    end

  // Hold device words in a two-entry buffer next to the pads. Its ready is
  // a register of its own, so the chip flags reach only the strobes and the
  // buffer pointers, not the packet multiplexer and its FIFO reads behind it.
  logic [31:0] tx_slot [2];
  logic        tx_head, tx_tail;
  logic [1:0]  tx_count;

  assign tx_push       = tx_valid && tx_ready;
  assign tx_count_next = tx_count + 2'(tx_push) - 2'(send);
  assign send_data     = tx_slot[tx_head];

  always_ff @(posedge clk)
    if (tx_push)
      tx_slot[tx_tail] <= tx_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_head  <= 1'b0;
      tx_tail  <= 1'b0;
      tx_count <= '0;
      tx_ready <= 1'b0;
    end else begin
      if (tx_push)
        tx_tail <= !tx_tail;
      if (send)
        tx_head <= !tx_head;
      tx_count <= tx_count_next;
      tx_ready <= tx_count_next != 2'd2;
    end

  // Follow marked words to the chip. The flag is cleared by the same reset as
  // the write strobe's pad register, so a word that a reset keeps from the
  // chip is never reported as taken. The chip takes the word on the edge
  // after the flag rises.
  logic [1:0] tx_slot_mark;
  logic       mark_pad;

  always_ff @(posedge clk)
    if (tx_push)
      tx_slot_mark[tx_tail] <= tx_mark;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      mark_pad <= 1'b0;
    else
      mark_pad <= send && tx_slot_mark[tx_head];

  assign mark_taken = mark_pad;

  // Decide the wish to read or write from the pad flags into registers, so
  // that a flag passes one LUT before its fabric register and the direction
  // logic starts from registers only. The write wish sees the flag as a second
  // register would and the next buffer count, which keeps the three-word slack
  // after txe_n rises.
  //
  // A read strobe needs room for four more words, because three words are
  // already on their way through the pad and fabric registers. The read wish
  // takes the count of the cycle before, and the count can grow by one in a
  // cycle, so its limit is one word lower. This keeps the parser's ready out
  // of the path.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_want   <= 1'b0;
      tx_want   <= 1'b0;
      chip_full <= 1'b1;
    end else begin
      rx_want   <= (rx_count <= 5'(RX_DEPTH - 5)) && !rxf_pad;
      tx_want   <= (tx_count_next != 2'd0) && !txe_pad;
      chip_full <= txe_pad;
    end

  // Choose the bus direction. While output_first is high a read run ends as
  // soon as a word waits to go out, and a write run gives way to host words
  // only while the chip refuses device words. The bus would otherwise idle,
  // and a host that stops reading while it writes would never be answered.
  always_comb begin
    state_next = state;
    case (state)
      ST_IDLE:
        if (rx_want && !(output_first && tx_want))
          state_next = ST_RD_OE;
        else if (tx_want)
          state_next = ST_WRITE;
      ST_RD_OE:
        state_next = ST_READ;
      ST_READ:
        if (tx_want && (output_first || !rx_want || burst >= 6'(BURST_MAX)))
          state_next = ST_TURN;
      ST_TURN:
        if (turn_done)
          state_next = ST_WRITE;
      ST_WRITE:
        if (rx_want && (output_first ? chip_full : (!tx_want || burst >= 6'(BURST_MAX))))
          state_next = ST_RD_OE;
      default:
        state_next = ST_IDLE;
    endcase
  end

  // compute the next pad values
  always_comb begin
    oe_n_d   = !(state_next == ST_RD_OE || state_next == ST_READ);
    rd_n_d   = !(state_next == ST_READ && (state == ST_RD_OE || state == ST_READ) && rx_want);
    drive_d  = state_next == ST_WRITE;
    send     = state_next == ST_WRITE && tx_want;
    wr_n_d   = !send;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state     <= ST_IDLE;
      turn_done <= 1'b0;
      burst     <= '0;
    end else begin
      state     <= state_next;
      turn_done <= state == ST_TURN;
      if (state_next != state)
        burst <= '0;
      else if ((!rd_n_d || !wr_n_d) && burst != 6'h3f)
        burst <= burst + 1'b1;
    end

endmodule
