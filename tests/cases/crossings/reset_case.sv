// Reset crossing test design

module reset_case #(
  parameter bit PLANT = 1'b0
) (
  input  logic       osc_25m,
  input  logic       usb_clk,
  input  logic       board_reset_n,
  input  logic       clear_in,
  input  logic [3:0] data_in,
  output logic [8:0] status_led
);

  logic osc_rst_n, host_rst_n;

  yav1_reset_sync osc_reset  (.clk(osc_25m), .arst_n(board_reset_n), .rst_n(osc_rst_n));
  yav1_reset_sync host_reset (.clk(usb_clk), .arst_n(board_reset_n), .rst_n(host_rst_n));

  // request a clear of the host side from osc
  logic clear_req, clear_seen;

  always_ff @(posedge osc_25m or negedge osc_rst_n)
    if (!osc_rst_n)
      clear_req <= 1'b0;
    else
      clear_req <= clear_in;

  yav1_sync2 clear_sync (.clk(usb_clk), .rst_n(host_rst_n), .d(clear_req), .q(clear_seen));

  // The side reset asserts at once, at any phase of usb_clk, as a FIFO side does.
  logic side_rst_n, flag;

  yav1_reset_sync side_reset (.clk(usb_clk), .arst_n(host_rst_n & ~clear_req), .rst_n(side_rst_n));

  always_ff @(posedge usb_clk or negedge side_rst_n)
    if (!side_rst_n)
      flag <= 1'b0;
    else
      flag <= !flag;

  // The planted fault decodes the flag in a counter that only the host reset
  // clears and in a word register that no reset clears.
  logic [3:0] count, word;
  logic       count_rst_n;

  assign count_rst_n = PLANT ? host_rst_n : side_rst_n;

  always_ff @(posedge usb_clk or negedge count_rst_n)
    if (!count_rst_n)
      count <= '0;
    else if (flag)
      count <= count + 1'b1;

  if (PLANT) begin : g_unreset
    always_ff @(posedge usb_clk)
      if (flag)
        word <= data_in;
  end else begin : g_reset
    always_ff @(posedge usb_clk or negedge side_rst_n)
      if (!side_rst_n)
        word <= '0;
      else if (flag)
        word <= data_in;
  end

  assign status_led = {clear_seen, count, word};

endmodule
