// SDRAM channel

module yav1_sdram_channel #(
  parameter int POWERUP_CYCLES = 20_000,
  parameter int REFRESH_CYCLES = 750,
  parameter int CAPTURE_EDGE   = 2
) (
  // core read port
  input  logic        clk_core,
  input  logic        ce_core,
  input  logic        rst_core_n,
  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [19:0] rd_req_addr,
  input  logic [7:0]  rd_req_tag,
  output logic        rd_ret_valid,
  output logic [63:0] rd_ret_data,
  output logic [7:0]  rd_ret_tag,
  output logic        rd_ret_last,
  output logic        rd_ret_error, rd_flush,

  // host write queue
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        wq_valid,
  output logic        wq_ready,
  input  logic [33:0] wq_entry,

  // control
  input  logic        clk_ctrl,
  input  logic        ce_ctrl,
  input  logic        rst_ctrl_n,
  output logic        fence_valid,
  output logic [31:0] fence_data,
  input  logic        chan_reset_req,
  output logic        chan_in_reset,

  // SDRAM
  input  logic        clk_sdram,
  input  logic        rst_sdram_n,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  localparam int TAG_DEPTH_LOG2    = 4;
  localparam int RETURN_DEPTH_LOG2 = 4;
  localparam int BURST_DEPTH_LOG2  = 3;

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic chan_reset_hold, chan_run;
  logic por_rst_n, chan_rst_n, core_seen_rst_n;
  logic flush_hold, read_fifo_rst_n;
  logic ctrl_busy;

  logic        ctrl_init_done;
  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
  logic [1:0]  pin_ba;
  logic [11:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out, pin_dq_in;
  logic        pin_dq_oe;

  // Register the request for the status, and once more, active low, for
  // the reset. The second copy also holds the channel in reset from
  // power-on until the first control cycle.
  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      chan_reset_hold <= 1'b0;
      chan_run        <= 1'b0;
    end else if (ce_ctrl) begin
      chan_reset_hold <= chan_reset_req;
      chan_run        <= !chan_reset_req;
    end

  // Carry the channel and core resets into the sdram domain through reset
  // handshakes, so that they assert on the sdram clock, where the
  // controller's power-on registers and the pin registers decode the
  // registers that they clear. The requesting side keeps its request until
  // the sdram side has been held, so a pulse that passes while the sdram
  // clock is held still flushes the channel.
  logic chan_request_n, chan_held, sdram_chan_request_n, sdram_chan_held;
  logic core_request_n, core_held, sdram_core_request_n, sdram_core_held;

  yav1_reset_sync por_reset (.clk(clk_sdram), .arst_n(rst_sdram_n), .rst_n(por_rst_n));

  /* verilator lint_off PINCONNECTEMPTY */
  yav1_reset_handshake chan_reset_request (
    .clk (clk_ctrl), .arst_n (chan_run),
    .partner_request_n (sdram_chan_request_n), .partner_held (sdram_chan_held),
    .request_n (chan_request_n), .held (chan_held), .rst_n ()
  );

  yav1_reset_handshake chan_reset (
    .clk (clk_sdram), .arst_n (rst_sdram_n),
    .partner_request_n (chan_request_n), .partner_held (chan_held),
    .request_n (sdram_chan_request_n), .held (sdram_chan_held), .rst_n (chan_rst_n)
  );

  yav1_reset_handshake core_reset_request (
    .clk (clk_core), .arst_n (rst_core_n),
    .partner_request_n (sdram_core_request_n), .partner_held (sdram_core_held),
    .request_n (core_request_n), .held (core_held), .rst_n ()
  );

  yav1_reset_handshake core_seen (
    .clk (clk_sdram), .arst_n (chan_rst_n),
    .partner_request_n (core_request_n), .partner_held (core_held),
    .request_n (sdram_core_request_n), .held (sdram_core_held), .rst_n (core_seen_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hold the sdram side of both read FIFOs in reset after a core reset
  // until the controller has finished or dropped every read it accepted.
  // The FIFOs pass the hold to their core sides, so the core port stays
  // closed until no stale word can follow.
  always_ff @(posedge clk_sdram or negedge core_seen_rst_n)
    if (!core_seen_rst_n)
      flush_hold <= 1'b1;
    else if (!ctrl_busy)
      flush_hold <= 1'b0;

  assign read_fifo_rst_n = core_seen_rst_n & ~flush_hold;

  // Give the core side a flop copy of the channel reset to synchronize.
  logic chan_live;

  always_ff @(posedge clk_sdram or negedge chan_rst_n)
    if (!chan_rst_n)
      chan_live <= 1'b0;
    else
      chan_live <= 1'b1;

  // ------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------

  logic        req_w_valid, req_w_ready;
  logic        req_r_valid, req_r_ready;
  logic [19:0] req_r_addr;

  logic        ret_w_valid;
  logic [31:0] ret_w_data;
  logic [5:0]  ret_w_count;
  logic        beat_w_valid;
  logic [63:0] beat_w_data;
  logic [4:0]  beat_w_count;
  logic        ret_r_valid, ret_r_ready;
  logic [63:0] ret_r_data;
  logic        burst_w_valid;
  logic        burst_r_valid, burst_r_ready;

  logic        wq_r_valid, wq_r_ready;
  logic [33:0] wq_r_entry;

  logic        fence_src_valid, fence_src_ready;
  logic [31:0] fence_src_data;
  logic        fence_dst_valid;
  logic [31:0] fence_dst_data;

  // The fill counts of the request and write FIFOs and the return FIFO's
  // ready are not needed, because the controller reserves return space.
  // The return count can be wrong for one cycle before a core reset reaches
  // the sdram side. A read started on it returns into a side already in
  // reset, and the flush hold waits for that read.
  /* verilator lint_off PINCONNECTEMPTY */
  yav1_async_fifo #(.WIDTH(20), .DEPTH_LOG2(4)) request_fifo (
    .wclk(clk_core), .wrst_n(rst_core_n),
    .w_valid(req_w_valid), .w_ready(req_w_ready), .w_data(rd_req_addr), .wr_count(),
    .rclk(clk_sdram), .rrst_n(read_fifo_rst_n),
    .r_valid(req_r_valid), .r_ready(req_r_ready), .r_data(req_r_addr)
  );

  yav1_async_fifo #(.WIDTH(64), .DEPTH_LOG2(RETURN_DEPTH_LOG2)) return_fifo (
    .wclk(clk_sdram), .wrst_n(read_fifo_rst_n),
    .w_valid(beat_w_valid), .w_ready(), .w_data(beat_w_data), .wr_count(beat_w_count),
    .rclk(clk_core), .rrst_n(rst_core_n),
    .r_valid(ret_r_valid), .r_ready(ret_r_ready), .r_data(ret_r_data)
  );

  // One entry per burst whose four beats are all in the return FIFO. The
  // core side presents a burst only when its entry has crossed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic burst_r_data;
  /* verilator lint_on UNUSEDSIGNAL */

  yav1_async_fifo #(.WIDTH(1), .DEPTH_LOG2(BURST_DEPTH_LOG2)) burst_fifo (
    .wclk(clk_sdram), .wrst_n(read_fifo_rst_n),
    .w_valid(burst_w_valid), .w_ready(), .w_data(1'b1), .wr_count(),
    .rclk(clk_core), .rrst_n(rst_core_n),
    .r_valid(burst_r_valid), .r_ready(burst_r_ready), .r_data(burst_r_data)
  );

  // The controller decodes the head entry's kind into its ready, so the
  // write FIFO reads ahead into a register.
  yav1_async_fifo #(.WIDTH(34), .DEPTH_LOG2(5), .READ_AHEAD(1'b1)) write_fifo (
    .wclk(clk_host), .wrst_n(rst_host_n),
    .w_valid(wq_valid), .w_ready(wq_ready), .w_data(wq_entry), .wr_count(),
    .rclk(clk_sdram), .rrst_n(chan_rst_n),
    .r_valid(wq_r_valid), .r_ready(wq_r_ready), .r_data(wq_r_entry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  yav1_handshake #(.WIDTH(32)) fence_crossing (
    .src_clk(clk_sdram), .src_rst_n(chan_rst_n),
    .src_valid(fence_src_valid), .src_ready(fence_src_ready), .src_data(fence_src_data),
    .dst_clk(clk_ctrl), .dst_rst_n(rst_ctrl_n),
    .dst_valid(fence_dst_valid), .dst_ready(ce_ctrl), .dst_data(fence_dst_data)
  );

  // ------------------------------------------------------------------
  // Return beats, sdram side
  // ------------------------------------------------------------------

  logic        word_odd;
  logic [1:0]  beat_index;
  logic [31:0] even_word;
  logic        burst_mark;

  // Pair the controller's words into beats. A burst's eight words come on
  // consecutive sdram cycles, so a beat is written on every odd word.
  assign beat_w_valid = ret_w_valid && word_odd;
  assign beat_w_data  = {ret_w_data, even_word};
  assign ret_w_count  = {beat_w_count, word_odd};

  // Write the burst entry one sdram cycle after beat 3. Its pointer then
  // changes a whole sdram cycle after the return FIFO's, so the core side
  // never sees the entry before the beats.
  assign burst_w_valid = burst_mark;

  always_ff @(posedge clk_sdram or negedge read_fifo_rst_n)
    if (!read_fifo_rst_n) begin
      word_odd   <= 1'b0;
      beat_index <= '0;
      burst_mark <= 1'b0;
    end else begin
      if (ret_w_valid)
        word_odd <= !word_odd;
      if (beat_w_valid)
        beat_index <= beat_index + 1'b1;
      burst_mark <= beat_w_valid && beat_index == 2'd3;
    end

  always_ff @(posedge clk_sdram)
    if (ret_w_valid && !word_odd)
      even_word <= ret_w_data;

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  logic [7:0]              tag_queue [2**TAG_DEPTH_LOG2];
  logic [TAG_DEPTH_LOG2-1:0] tag_head, tag_tail;
  logic [TAG_DEPTH_LOG2:0]   tag_count;
  logic [1:0]              beat_count;
  logic                    chan_up_core, retiring;
  logic                    take_request, take_return, retire_beat, emit_beat, tag_done;

  yav1_sync2 chan_up_sync (.clk(clk_core), .rst_n(rst_core_n), .d(chan_live), .q(chan_up_core));

  // Stop taking requests from the first sign of a channel flush until
  // every outstanding read has been retired.
  assign rd_req_ready = req_w_ready && chan_up_core && !retiring &&
                        tag_count != (TAG_DEPTH_LOG2+1)'(2**TAG_DEPTH_LOG2);
  assign req_w_valid  = ce_core && rd_req_valid && chan_up_core && !retiring &&
                        tag_count != (TAG_DEPTH_LOG2+1)'(2**TAG_DEPTH_LOG2);
  assign take_request = req_w_valid && req_w_ready;

  // Start a burst only once its entry has crossed, then take one beat a cycle.
  assign retire_beat   = ce_core && retiring && tag_count != '0;
  assign take_return   = ce_core && !retiring && ret_r_valid && tag_count != '0 &&
                         (beat_count != 2'd0 || burst_r_valid);
  assign ret_r_ready   = take_return;
  assign burst_r_ready = take_return && beat_count == 2'd0;
  assign emit_beat     = retire_beat || take_return;
  assign tag_done      = emit_beat && beat_count == 2'd3;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      tag_head     <= '0;
      tag_tail     <= '0;
      tag_count    <= '0;
      beat_count   <= '0;
      retiring     <= 1'b0;
      rd_ret_valid <= 1'b0;
    end else if (ce_core) begin
      if (take_request)
        tag_tail <= tag_tail + 1'b1;
      if (tag_done)
        tag_head <= tag_head + 1'b1;
      tag_count <= tag_count + (TAG_DEPTH_LOG2+1)'(take_request) - (TAG_DEPTH_LOG2+1)'(tag_done);

      if (emit_beat)
        beat_count <= beat_count + 1'b1;

      // A partly returned burst is completed with error beats.
      if (!chan_up_core)
        retiring <= 1'b1;
      else if (tag_count == '0 || tag_count == 1 && tag_done)
        retiring <= 1'b0;

      rd_ret_valid <= emit_beat;
    end

  always_ff @(posedge clk_core) begin
    if (ce_core && take_request)
      tag_queue[tag_tail] <= rd_req_tag;
    if (ce_core) begin
      rd_ret_data  <= take_return ? ret_r_data : '0;
      rd_ret_tag   <= tag_queue[tag_head];
      rd_ret_last  <= beat_count == 2'd3;
      rd_ret_error <= retire_beat;
    end
  end

  assign rd_flush = retiring;

  // ------------------------------------------------------------------
  // Control side
  // ------------------------------------------------------------------

  logic chan_ready_ctrl;

  yav1_sync2 chan_ready_sync (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .d(ctrl_init_done), .q(chan_ready_ctrl));

  // Keep the status up after a short request until the synchronized ready
  // has fallen. Otherwise it drops for a cycle while ready still shows the
  // controller from before the reset.
  logic ready_pending;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      fence_valid   <= 1'b0;
      chan_in_reset <= 1'b1;
      ready_pending <= 1'b0;
    end else if (ce_ctrl) begin
      fence_valid   <= fence_dst_valid;
      chan_in_reset <= !chan_ready_ctrl || chan_reset_hold || ready_pending;
      if (chan_reset_hold)
        ready_pending <= 1'b1;
      else if (!chan_ready_ctrl)
        ready_pending <= 1'b0;
    end

  always_ff @(posedge clk_ctrl)
    if (ce_ctrl && fence_dst_valid)
      fence_data <= fence_dst_data;

  // ------------------------------------------------------------------
  // Controller and pins
  // ------------------------------------------------------------------

  yav1_sdram_ctrl #(
    .POWERUP_CYCLES (POWERUP_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .CAPTURE_EDGE   (CAPTURE_EDGE),
    .RETURN_WORDS   (2 * 2**RETURN_DEPTH_LOG2)
  ) controller (
    .clk         (clk_sdram),
    .por_rst_n   (por_rst_n),
    .rst_n       (chan_rst_n),
    .rq_valid    (req_r_valid),
    .rq_ready    (req_r_ready),
    .rq_addr     (req_r_addr),
    .rt_valid    (ret_w_valid),
    .rt_data     (ret_w_data),
    .rt_count    (ret_w_count),
    .core_flush  (flush_hold),
    .core_busy   (ctrl_busy),
    .wq_valid    (wq_r_valid),
    .wq_ready    (wq_r_ready),
    .wq_entry    (wq_r_entry),
    .fence_valid (fence_src_valid),
    .fence_ready (fence_src_ready),
    .fence_data  (fence_src_data),
    .init_done   (ctrl_init_done),
    .cke         (pin_cke),
    .cs_n        (pin_cs_n),
    .ras_n       (pin_ras_n),
    .cas_n       (pin_cas_n),
    .we_n        (pin_we_n),
    .ba          (pin_ba),
    .a           (pin_a),
    .dqm         (pin_dqm),
    .dq_out      (pin_dq_out),
    .dq_oe       (pin_dq_oe),
    .dq_in       (pin_dq_in)
  );

  yav1_io_clk_fwd clock_pin (.clk(clk_sdram), .pad(sdram_clk));

  // The pin registers are reset with the power-on reset only. The refresh
  // keeper drives the command pins while a channel reset holds the controller,
  // and a data word already on the bus must still reach the SDRAM.
  yav1_io_out #(.WIDTH(23), .RESET_VALUE({1'b0, 4'b1111, 2'b00, 12'h000, 4'hf})) command_pins (
    .clk   (clk_sdram),
    .rst_n (por_rst_n),
    .d     ({pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_ba, pin_a, pin_dqm}),
    .pad   ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})
  );

  yav1_io_inout #(.WIDTH(32)) data_pins (
    .clk   (clk_sdram),
    .rst_n (por_rst_n),
    .d     (pin_dq_out),
    .oe    (pin_dq_oe),
    .q     (pin_dq_in),
    .pad   (sdram_dq)
  );

endmodule
