// Request and acknowledge crossing

module yav1_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  // Reset both sides through a handshake, as in yav1_async_fifo.
  logic src_request_n, src_held, src_side_rst_n;
  logic dst_request_n, dst_held, dst_side_rst_n;

  yav1_reset_handshake src_reset (
    .clk (src_clk), .arst_n (src_rst_n),
    .partner_request_n (dst_request_n), .partner_held (dst_held),
    .request_n (src_request_n), .held (src_held), .rst_n (src_side_rst_n)
  );

  yav1_reset_handshake dst_reset (
    .clk (dst_clk), .arst_n (dst_rst_n),
    .partner_request_n (src_request_n), .partner_held (src_held),
    .request_n (dst_request_n), .held (dst_held), .rst_n (dst_side_rst_n)
  );

  logic             req_toggle, ack_toggle, ack_sync, req_sync, ack_seen, req_seen;
  logic             src_open, dst_open;
  logic [WIDTH-1:0] data_hold;

  // source side
  yav1_sync2 ack_crossing (.clk(src_clk), .rst_n(src_side_rst_n), .d(ack_toggle), .q(ack_sync));

  // Compare each toggle one register behind its synchronizer. A partner
  // reset clears the toggle no later than it resets this side, so the reset
  // clears this side before a compare with the cleared toggle can leave it.
  assign src_ready = src_open && req_toggle == ack_seen;

  always_ff @(posedge src_clk or negedge src_side_rst_n)
    if (!src_side_rst_n) begin
      src_open   <= 1'b0;
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
    end else begin
      src_open <= 1'b1;
      ack_seen <= ack_sync;
      if (src_valid && src_ready)
        req_toggle <= ~req_toggle;
    end

  // Hold the word until the acknowledge returns. The destination reads it
  // only after the request has passed its synchronizer.
  always_ff @(posedge src_clk)
    if (src_valid && src_ready)
      data_hold <= src_data;

  // destination side
  yav1_sync2 req_crossing (.clk(dst_clk), .rst_n(dst_side_rst_n), .d(req_toggle), .q(req_sync));

  assign dst_valid = dst_open && req_seen != ack_toggle;
  assign dst_data  = data_hold;

  always_ff @(posedge dst_clk or negedge dst_side_rst_n)
    if (!dst_side_rst_n) begin
      dst_open   <= 1'b0;
      ack_toggle <= 1'b0;
      req_seen   <= 1'b0;
    end else begin
      dst_open <= 1'b1;
      req_seen <= req_sync;
      if (dst_valid && dst_ready)
        ack_toggle <= ~ack_toggle;
    end

endmodule
