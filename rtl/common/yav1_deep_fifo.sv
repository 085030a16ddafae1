// Dual-clock FIFO in block RAM

module yav1_deep_fifo #(
  parameter int WIDTH      = 33,
  parameter int DEPTH_LOG2 = 10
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
  output logic [WIDTH-1:0]    r_data,
  output logic [DEPTH_LOG2:0] rd_count
);

  localparam int PW = DEPTH_LOG2 + 1;

  // Reset both sides through a handshake, as in yav1_async_fifo.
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

  logic [PW-1:0] wptr_bin, wptr_gray, rptr_gray_wsync;
  logic [PW-1:0] rptr_bin, rptr_gray, wptr_gray_rsync;

  // write side
  yav1_sync2 #(.WIDTH(PW)) rptr_sync (
    .clk(wclk), .rst_n(wside_rst_n), .d(rptr_gray), .q(rptr_gray_wsync)
  );

  assign wr_count = wptr_bin - from_gray(rptr_gray_wsync);

  // Work out the next flag and pointer for a write and for none from
  // registers, so that the write handshake only selects between them and
  // stays off the pointer carry and the Gray compare.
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

  // read side
  yav1_sync2 #(.WIDTH(PW)) wptr_sync (
    .clk(rclk), .rst_n(rside_rst_n), .d(wptr_gray), .q(wptr_gray_rsync)
  );

  assign rd_count = from_gray(wptr_gray_rsync) - rptr_bin;

  // Select the next valid flag and pointer by the read handshake in the same
  // way, because r_ready comes from the transmitter's source decode.
  logic [PW-1:0] rptr_bin_step, rptr_gray_step;
  logic [DEPTH_LOG2-1:0] read_addr;
  logic          r_pop;
  logic          r_valid_hold, r_valid_step;
  logic          read_head;

  assign rptr_bin_step  = rptr_bin + 1'b1;
  assign rptr_gray_step = to_gray(rptr_bin_step);
  assign r_valid_hold   = rptr_gray != wptr_gray_rsync;
  assign r_valid_step   = rptr_gray_step != wptr_gray_rsync;
  assign r_pop          = r_valid && r_ready;
  assign read_addr      = r_pop ? rptr_bin_step[DEPTH_LOG2-1:0] : rptr_bin[DEPTH_LOG2-1:0];
  assign read_head      = r_pop ? r_valid_step : r_valid_hold;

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

  // Read the head at the next read pointer only when the read clock already
  // sees its write, so r_data is the RAM's own output register and the block
  // never reads a word while the write clock may be writing it. The write of
  // that word came at least two read clocks earlier, through the pointer
  // synchronizer, and the writer cannot reach it again before the reader has
  // passed it. A read of an unwritten head on every clock would meet the
  // write of the same word whenever the FIFO runs empty, which a DP16KD on
  // two clocks gives no defined result for.
  yav1_ram_dual_clock #(.WIDTH(WIDTH), .DEPTH(2 ** DEPTH_LOG2)) storage (
    .wclk  (wclk),
    .we    (w_push),
    .waddr (wptr_bin[DEPTH_LOG2-1:0]),
    .wdata (w_data),
    .rclk  (rclk),
    .re    (read_head),
    .raddr (read_addr),
    .rdata (r_data)
  );

endmodule
