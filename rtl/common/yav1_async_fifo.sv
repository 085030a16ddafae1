// Dual-clock FIFO

module yav1_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter bit READ_AHEAD = 1'b0
) (
  input  logic                wclk,
  input  logic                wrst_n,
  input  logic                w_valid,
  output logic                w_ready,
  input  logic [WIDTH-1:0]    w_data,
  output logic [DEPTH_LOG2:0] wr_count,

  input  logic                rclk,
  input  logic                rrst_n,
  output logic                r_valid,
  input  logic                r_ready,
  output logic [WIDTH-1:0]    r_data
);

  localparam int PW = DEPTH_LOG2 + 1;

  // Each side takes its own reset at once and the other side's through a
  // reset handshake on its own clock, and leaves reset only once both sides
  // have been held. A side that resets a few cycles after its partner sees
  // the partner's request no later than its pointer change, and the flags are
  // registered after the pointer synchronizer, so its reset clears them in
  // the same clock edge that could first load a stale compare. The fill
  // count is not registered and can show one such compare for a cycle.
  logic wside_request_n, wside_held, wside_rst_n;
  logic rside_request_n, rside_held, rside_rst_n;

  yav1_reset_handshake wside_reset (
    .clk (wclk), .arst_n (wrst_n),
    .partner_request_n (rside_request_n), .partner_held (rside_held),
    .request_n (wside_request_n), .held (wside_held), .rst_n (wside_rst_n)
  );

  yav1_reset_handshake rside_reset (
    .clk (rclk), .arst_n (rrst_n),
    .partner_request_n (wside_request_n), .partner_held (wside_held),
    .request_n (rside_request_n), .held (rside_held), .rst_n (rside_rst_n)
  );

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] bin;
    bin[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // storage and pointers
  logic [WIDTH-1:0] mem [2**DEPTH_LOG2];
  logic [PW-1:0]    wptr_bin, wptr_gray, rptr_gray_wsync;
  logic [PW-1:0]    rptr_bin, rptr_gray, wptr_gray_rsync;

  // write side

  yav1_sync2 #(.WIDTH(PW)) rptr_sync (
    .clk(wclk), .rst_n(wside_rst_n), .d(rptr_gray), .q(rptr_gray_wsync)
  );

  assign wr_count = wptr_bin - from_gray(rptr_gray_wsync);

  // Register the ready flag from the next write pointer and the present
  // synchronized read pointer, so that it leaves a flop. Space freed by a read
  // is then seen one write clock later, which only delays a write. The next
  // flag and pointer are worked out from registers for a write and for none,
  // so that the write handshake only selects between them.
  logic [PW-1:0] rptr_gray_full;
  logic [PW-1:0] wptr_bin_step, wptr_gray_step;
  logic          w_push;
  logic          w_ready_hold, w_ready_step;

  assign rptr_gray_full = {~rptr_gray_wsync[PW-1:PW-2], rptr_gray_wsync[PW-3:0]};
  assign wptr_bin_step  = wptr_bin + 1'b1;
  assign wptr_gray_step = to_gray(wptr_bin_step);
  assign w_ready_hold   = wptr_gray != rptr_gray_full;
  assign w_ready_step   = wptr_gray_step != rptr_gray_full;
  assign w_push         = w_valid && w_ready;

  always_ff @(posedge wclk or negedge wside_rst_n)
    if (!wside_rst_n) begin
      w_ready   <= 1'b0;
      wptr_bin  <= '0;
      wptr_gray <= '0;
    end else if (w_push) begin
      w_ready   <= w_ready_step;
      wptr_bin  <= wptr_bin_step;
      wptr_gray <= wptr_gray_step;
    end else begin
      w_ready   <= w_ready_hold;
    end

  always_ff @(posedge wclk)
    if (w_valid && w_ready)
      mem[wptr_bin[DEPTH_LOG2-1:0]] <= w_data;

  // read side
  yav1_sync2 #(.WIDTH(PW)) wptr_sync (
    .clk(rclk), .rst_n(rside_rst_n), .d(wptr_gray), .q(wptr_gray_rsync)
  );

  // Register the valid flag the same way, with both outcomes of the read
  // handshake worked out from registers. A write is then seen one read clock
  // later, which only delays a read.
  logic [PW-1:0] rptr_bin_step, rptr_gray_step;
  logic          r_pop;
  logic          r_valid_hold, r_valid_step;

  assign rptr_bin_step  = rptr_bin + 1'b1;
  assign rptr_gray_step = to_gray(rptr_bin_step);
  assign r_valid_hold   = rptr_gray != wptr_gray_rsync;
  assign r_valid_step   = rptr_gray_step != wptr_gray_rsync;
  assign r_pop          = r_valid && r_ready;

  // The read is asynchronous across the clocks. An entry is read only after
  // its write pointer has passed the synchronizer, so it has been stable for
  // at least two read clocks. With READ_AHEAD the head entry is read at the
  // next read pointer into a register, so that a reader whose r_ready decodes
  // r_data starts at a flop. The register loads on every clock and r_valid
  // rises no earlier than the entry is stable, so r_data is the same word, in
  // the same cycle, as the direct read.
  if (READ_AHEAD) begin : g_read_ahead
    logic [WIDTH-1:0] head;

    always_ff @(posedge rclk)
      head <= mem[r_pop ? rptr_bin_step[DEPTH_LOG2-1:0] : rptr_bin[DEPTH_LOG2-1:0]];

    assign r_data = head;
  end else begin : g_direct_read
    assign r_data = mem[rptr_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rclk or negedge rside_rst_n)
    if (!rside_rst_n) begin
      r_valid   <= 1'b0;
      rptr_bin  <= '0;
      rptr_gray <= '0;
    end else if (r_pop) begin
      r_valid   <= r_valid_step;
      rptr_bin  <= rptr_bin_step;
      rptr_gray <= rptr_gray_step;
    end else begin
      r_valid   <= r_valid_hold;
    end

endmodule
