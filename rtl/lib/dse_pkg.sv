package dse_pkg;

  // byte classes of the dfa, set from the first synthesis
  parameter int NUM_CLASSES = 32;
  parameter int CLASS_BITS = 5;
  parameter int NUM_TRANSITION_MACROS = NUM_CLASSES / 8;

  // class table segments, each selected by its own copy of the byte's low bits
  parameter int CLASS_SEGMENTS = 8;
  parameter int CLASS_SEGMENT_BITS = 8 - $clog2(CLASS_SEGMENTS);

  // lane command link operations
  parameter logic [3:0] CMD_DESC_A = 4'd1;
  parameter logic [3:0] CMD_DESC_B = 4'd2;
  parameter logic [3:0] CMD_DESC_C = 4'd3;
  parameter logic [3:0] CMD_TABLE_ADDR = 4'd4;
  parameter logic [3:0] CMD_TABLE_DATA = 4'd5;

  // table targets
  parameter logic [1:0] TABLE_TRANSITION = 2'd0;
  parameter logic [1:0] TABLE_CLASS = 2'd1;
  parameter logic [1:0] TABLE_ACCEPT = 2'd2;

  // segment end codes
  parameter logic [3:0] END_OK = 4'd0;
  parameter logic [3:0] END_BAD_BLOCK_TYPE = 4'd1;
  parameter logic [3:0] END_BAD_CODE = 4'd2;
  parameter logic [3:0] END_BAD_DISTANCE = 4'd3;
  parameter logic [3:0] END_NOT_ON_BOUNDARY = 4'd4;
  parameter logic [3:0] END_BAD_STORED_LENGTH = 4'd5;
  parameter logic [3:0] END_BAD_MEMBER_HEADER = 4'd6;
  parameter logic [3:0] END_DATA_EXHAUSTED = 4'd7;

  // fetch request kinds
  parameter logic [1:0] FETCH_DESCRIPTOR = 2'd0;
  parameter logic [1:0] FETCH_WINDOW = 2'd1;
  parameter logic [1:0] FETCH_DATA = 2'd2;

  // credit of one lane in 128-bit lines, all of it in the fill fifo
  parameter int FILL_FIFO_DEPTH = 12;
  parameter int LANE_CREDIT = FILL_FIFO_DEPTH;

endpackage
