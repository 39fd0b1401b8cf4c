// Shared sizes and codes
package rsp_pkg;

  // Sizing
  localparam int RANGE_SLOTS = 5;
  localparam int ENGINES = 8;
  localparam int LOCAL_INDEX_BITS = 8;
  localparam int RESULT_BITS = 416;
  localparam int BEAT_BITS = 208;

  // Descriptor widths
  localparam int SEG_BITS = 96;
  localparam int DLV_BITS = 96;
  localparam int ACK_BITS = 320;

  // Delivery status
  localparam logic [2:0] STATUS_IN_ORDER = 3'd0;
  localparam logic [2:0] STATUS_HELD = 3'd1;
  localparam logic [2:0] STATUS_DUPLICATE = 3'd2;
  localparam logic [2:0] STATUS_DROP_RANGE_FULL = 3'd3;
  localparam logic [2:0] STATUS_DROP_WINDOW = 3'd4;
  localparam logic [2:0] STATUS_DROP_NOT_SET_UP = 3'd5;
  localparam logic [2:0] STATUS_DROP_DISCARDED = 3'd6;

  // Command codes
  localparam logic [2:0] OP_SETUP = 3'd1;
  localparam logic [2:0] OP_TEARDOWN = 3'd2;
  localparam logic [2:0] OP_READ_STATE = 3'd3;
  localparam logic [2:0] OP_READ_COUNTER = 3'd4;

  // Counters
  localparam int COUNTERS = 5;
  localparam logic [2:0] COUNTER_SEGMENTS = 3'd0;
  localparam logic [2:0] COUNTER_RANGE_FULL = 3'd1;
  localparam logic [2:0] COUNTER_WINDOW = 3'd2;
  localparam logic [2:0] COUNTER_NOT_SET_UP = 3'd3;
  localparam logic [2:0] COUNTER_DUPLICATE = 3'd4;

endpackage
