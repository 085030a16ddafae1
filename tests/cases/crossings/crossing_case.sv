// Crossing check test design

module crossing_case #(
  parameter bit PLANT = 1'b0
) (
  input  logic       osc_25m,
  input  logic       usb_clk,
  input  logic       board_reset_n,
  input  logic       trigger_in,
  output logic [3:0] status_led
);

  logic osc_rst_n, host_rst_n;

  yav1_reset_sync osc_reset  (.clk(osc_25m), .arst_n(board_reset_n), .rst_n(osc_rst_n));
  yav1_reset_sync host_reset (.clk(usb_clk), .arst_n(board_reset_n), .rst_n(host_rst_n));

  // count on osc and pass the count through a FIFO to host
  logic [2:0] count;
  logic       w_ready, r_valid;
  logic [2:0] r_data;

  always_ff @(posedge osc_25m or negedge osc_rst_n)
    if (!osc_rst_n)
      count <= '0;
    else if (w_ready)
      count <= count + 1'b1;

  yav1_async_fifo #(.WIDTH(3), .DEPTH_LOG2(2)) fifo (
    .wclk (osc_25m), .wrst_n (osc_rst_n), .w_valid (1'b1), .w_ready, .w_data (count), .wr_count (),
    .rclk (usb_clk), .rrst_n (host_rst_n), .r_valid, .r_ready (1'b1), .r_data
  );

  // the same count through a read-ahead FIFO and a block RAM FIFO
  logic       ahead_valid, block_valid;
  logic [2:0] ahead_data, block_data;

  yav1_async_fifo #(.WIDTH(3), .DEPTH_LOG2(2), .READ_AHEAD(1'b1)) ahead_fifo (
    .wclk (osc_25m), .wrst_n (osc_rst_n), .w_valid (1'b1), .w_ready (), .w_data (count), .wr_count (),
    .rclk (usb_clk), .rrst_n (host_rst_n), .r_valid (ahead_valid), .r_ready (1'b1), .r_data (ahead_data)
  );

  yav1_deep_fifo #(.WIDTH(3), .DEPTH_LOG2(9)) block_fifo (
    .wclk (osc_25m), .wrst_n (osc_rst_n), .w_valid (1'b1), .w_ready (), .w_data (count), .wr_count (),
    .rclk (usb_clk), .rrst_n (host_rst_n), .r_valid (block_valid), .r_ready (1'b1), .r_data (block_data),
    .rd_count ()
  );

  // a level through a synchronizer
  logic trigger_osc, trigger_host;

  always_ff @(posedge osc_25m)
    trigger_osc <= trigger_in;

  yav1_sync2 level_sync (.clk(usb_clk), .rst_n(host_rst_n), .d(trigger_osc), .q(trigger_host));

  // pass the count through a handshake
  logic       word_valid;
  logic [2:0] word_data, word_copy;

  yav1_handshake #(.WIDTH(3)) word_crossing (
    .src_clk (osc_25m), .src_rst_n (osc_rst_n), .src_valid (1'b1), .src_ready (), .src_data (count),
    .dst_clk (usb_clk), .dst_rst_n (host_rst_n), .dst_valid (word_valid), .dst_ready (1'b1), .dst_data (word_data)
  );

  always_ff @(posedge usb_clk)
    if (word_valid)
      word_copy <= word_data;

  // Hold a number beside a toggle, as control holds the frame number, and
  // copy it on the host side once the toggle has passed number_sync.
  logic       number_toggle, number_seen, number_last;
  logic [2:0] number;
  (* keep *) logic [2:0] number_copy;

  always_ff @(posedge osc_25m or negedge osc_rst_n)
    if (!osc_rst_n) begin
      number        <= '0;
      number_toggle <= 1'b0;
    end else if (count == 3'd7) begin
      number        <= number + 1'b1;
      number_toggle <= ~number_toggle;
    end

  yav1_sync2 number_sync (.clk(usb_clk), .rst_n(host_rst_n), .d(number_toggle), .q(number_seen));

  always_ff @(posedge usb_clk) begin
    number_last <= number_seen;
    if (number_seen != number_last)
      number_copy <= number;
  end

  // Count the handshake words in Gray code towards osc, as the bridge counts
  // the capture words that the USB chip takes.
  logic [2:0] sent_binary, sent_gray, sent_gray_osc, sent_step;
  (* keep *) logic [2:0] sent_osc;

  assign sent_step = sent_binary + 1'b1;

  always_ff @(posedge usb_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      sent_binary <= '0;
      sent_gray   <= '0;
    end else if (word_valid) begin
      sent_binary <= sent_step;
      sent_gray   <= sent_step ^ (sent_step >> 1);
    end

  yav1_sync2 #(.WIDTH(3)) u_capture_sent_sync (.clk(osc_25m), .rst_n(osc_rst_n), .d(sent_gray), .q(sent_gray_osc));

  always_ff @(posedge osc_25m)
    sent_osc <= {sent_gray_osc[2], ^sent_gray_osc[2:1], ^sent_gray_osc};

  // The planted fault samples the osc register straight into host.
  logic direct;

  always_ff @(posedge usb_clk)
    direct <= PLANT ? trigger_osc : trigger_host;

  always_ff @(posedge usb_clk)
    status_led <= {direct, (r_valid ? r_data : 3'd0) ^ (ahead_valid ? ahead_data : 3'd0)
                           ^ (block_valid ? block_data : 3'd0) ^ word_copy ^ number_copy};

endmodule
