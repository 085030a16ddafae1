// Side reset of a crossing

module yav1_reset_handshake (
  input  logic clk,
  input  logic arst_n,

  // partner side, on its own clock
  input  logic partner_request_n,
  input  logic partner_held,

  output logic request_n,
  output logic held,
  output logic rst_n
);

  // Own reset clears the side at once. A partner's request reaches the side
  // through the two stages below, so the flags that logic outside this reset
  // decodes change only on this clock.
  logic partner_seen_held, acked;

  yav1_sync2 held_crossing (.clk, .rst_n(arst_n), .d(partner_held), .q(partner_seen_held));

  // Keep the own request up until the partner has been seen in reset. The
  // synchronizer above restarts with the own reset, so a stale sample from
  // before the request never counts.
  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      acked     <= 1'b0;
      request_n <= 1'b0;
    end else begin
      if (partner_seen_held)
        acked <= 1'b1;
      request_n <= acked;
    end

  // hold while the partner requests or the own request waits
  (* keep, async_reg = "true" *) logic sync_meta;
  (* keep, async_reg = "true" *) logic sync_out;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
      held      <= 1'b1;
    end else begin
      sync_meta <= partner_request_n;
      sync_out  <= sync_meta && acked;
      held      <= !(sync_meta && acked);
    end

  assign rst_n = sync_out;

endmodule
