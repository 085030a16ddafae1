// Host link types

// Each side of the link uses only part of these constants.
/* verilator lint_off UNUSEDPARAM */
package yav1_host_pkg;

  // host packet opcodes
  parameter logic [7:0] OP_SYNC        = 8'h00;
  parameter logic [7:0] OP_REG_WRITE   = 8'h01;
  parameter logic [7:0] OP_REG_READ    = 8'h02;
  parameter logic [7:0] OP_LOAD_BEGIN  = 8'h03;
  parameter logic [7:0] OP_MEM_WRITE   = 8'h04;
  parameter logic [7:0] OP_LOAD_END    = 8'h05;
  parameter logic [7:0] OP_FRAME_START = 8'h06;
  parameter logic [7:0] OP_ABORT       = 8'h07;
  parameter logic [7:0] OP_TRACE_DUMP  = 8'h08;

  parameter logic [31:0] SYNC_WORD = 32'h00A5A5A5;

  // device packet types and sources
  parameter logic [3:0] PKT_PRED     = 4'd1;
  parameter logic [3:0] PKT_EOF      = 4'd2;
  parameter logic [3:0] PKT_REG_DATA = 4'd3;
  parameter logic [3:0] PKT_LOAD_ACK = 4'd4;
  parameter logic [3:0] PKT_TRACE    = 4'd5;
  parameter logic [3:0] PKT_CAPTURE  = 4'd6;

  parameter logic [1:0] SRC_CONTROL = 2'd2;
  parameter logic [1:0] SRC_CAPTURE = 2'd3;

  // write queue entry kinds
  parameter logic [1:0] WQ_ADDRESS = 2'd0;
  parameter logic [1:0] WQ_DATA    = 2'd1;
  parameter logic [1:0] WQ_FENCE   = 2'd2;

  // register bus requests, host to control
  typedef enum logic [2:0] {
    REQ_WRITE      = 3'd0,
    REQ_READ       = 3'd1,
    REQ_LOAD_BEGIN = 3'd2,
    REQ_LOAD_END   = 3'd3,
    REQ_ABORT      = 3'd4,
    REQ_TRACE_DUMP = 3'd5,
    REQ_ERROR      = 3'd6
  } req_op_e;

  typedef struct packed {
    req_op_e     op;
    logic [15:0] addr;
    logic [31:0] data;   // header bits [15:0] for LOAD_BEGIN, dropped flag for LOAD_END, error report for REQ_ERROR
  } reg_req_t;

  parameter int REQ_W = $bits(reg_req_t);

  // error flags carried by REQ_ERROR
  parameter int ERRF_BAD_PACKET    = 0;
  parameter int ERRF_WRITE_NOCLAIM = 1;

  // REQ_ERROR bits [31:16] count the bursts dropped since the last report
  parameter int ERRF_DROPPED_LSB = 16;

  // device load numbers, wider than the fences that can be in flight
  parameter int LOAD_NUMBER_W = 8;

  // default packet timeout, 100 ms of the 100 MHz host clock
  parameter logic [23:0] LINK_TIMEOUT_RESET = 24'd10_000_000;

  // register addresses
  parameter logic [15:0] ADDR_ID            = 16'h0000;
  parameter logic [15:0] ADDR_STATUS        = 16'h0001;
  parameter logic [15:0] ADDR_CONTROL       = 16'h0002;
  parameter logic [15:0] ADDR_ERROR         = 16'h0003;
  parameter logic [15:0] ADDR_SLOT_VALID    = 16'h0004;
  parameter logic [15:0] ADDR_SLOT_LOADING  = 16'h0005;
  parameter logic [15:0] ADDR_SLOT_IN_USE   = 16'h0006;
  parameter logic [15:0] ADDR_FRAME_SIZE    = 16'h0008;
  parameter logic [15:0] ADDR_FRAME_SLOTS   = 16'h0009;
  parameter logic [15:0] ADDR_FRAME_INFO    = 16'h000A;
  parameter logic [15:0] ADDR_FRAME_RECORDS = 16'h000B;
  parameter logic [15:0] ADDR_FRAME_NUMBER  = 16'h000C;
  parameter logic [15:0] ADDR_FRAME_START   = 16'h000D;
  parameter logic [15:0] ADDR_TRACE_TRIGGER = 16'h0010;
  parameter logic [15:0] ADDR_TRACE_CONTROL = 16'h0011;
  parameter logic [15:0] ADDR_LINK_TIMEOUT  = 16'h0013;
  parameter logic [15:0] ADDR_DROPPED       = 16'h0014;

  parameter logic [31:0] ID_VALUE = 32'h59415631;

  // LOAD_ACK results
  parameter logic [7:0] ACK_GRANTED   = 8'h00;
  parameter logic [7:0] ACK_IN_USE    = 8'h01;
  parameter logic [7:0] ACK_CLAIMED   = 8'h02;
  parameter logic [7:0] ACK_BAD_INDEX = 8'h03;
  parameter logic [7:0] ACK_HELD      = 8'h04;
  parameter logic [7:0] ACK_COMPLETE  = 8'h10;
  parameter logic [7:0] ACK_CANCELLED = 8'h11;
  parameter logic [7:0] ACK_DROPPED   = 8'h12;

endpackage
/* verilator lint_on UNUSEDPARAM */
