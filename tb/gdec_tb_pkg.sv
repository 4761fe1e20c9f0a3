`timescale 1ns / 1ps
// Register map and shared constants of the gdec testbench
`ifndef GDEC_LANES
`define GDEC_LANES 3
`endif

package gdec_tb_pkg;

  // Lane count of the design under test, from the same define as the RTL
  localparam int LANES = `GDEC_LANES;
  localparam logic [5:0] RING_ID = 6'h21;

  // Ring operations
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_READ = 2'b11;

  // Ring responses
  localparam logic [7:0] RESP_DONE = 8'h01;
  localparam logic [7:0] RESP_BUSY = 8'h02;
  localparam logic [7:0] RESP_RESET = 8'h03;
  localparam logic [7:0] RESP_ADDRESS = 8'h04;
  localparam logic [7:0] RESP_NONE = 8'hFF;

  // Registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_PROFILE = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_SLICES_DONE = 8'h04;
  localparam logic [7:0] REG_SLICES_DROPPED = 8'h06;
  localparam logic [7:0] REG_BINS = 8'h08;
  localparam logic [7:0] REG_BUSY_CYCLES = 8'h0C;
  localparam logic [7:0] REG_NODES = 8'h10;
  localparam logic [7:0] REG_CAL_CHECKSUM = 8'h14;
  localparam logic [7:0] REG_CAL_INDEX = 8'h20;
  localparam logic [7:0] REG_CAL_ELEV = 8'h21;
  localparam logic [7:0] REG_CAL_MIX = 8'h22;
  localparam logic [7:0] REG_CAL_OFFSET = 8'h23;

  // CTRL and STATUS bits
  localparam logic [7:0] CTRL_RUN = 8'h01;
  localparam logic [7:0] CTRL_CLEAR_DROPPED = 8'h02;
  localparam logic [7:0] STATUS_RUN = 8'h01;
  localparam logic [7:0] STATUS_STOPPED = 8'h02;
  localparam logic [7:0] STATUS_IDLE = 8'h04;
  localparam logic [7:0] STATUS_WRITE_DROPPED = 8'h08;

  // Write packets at this spacing are always accepted
  localparam int WRITE_SPACING = 12;

  // Past the first cycles after a reset, a write is refused exactly when its packet starts fewer than
  // this many ring cycles after the last write taken
  localparam int WRITE_FREE = 7;

  // Shadow refresh bound, plus a margin for the core's own latency
  localparam int REFRESH_WAIT = 24;

  // Two refreshes of the shadows are at least this many ring cycles apart, so reads four cycles apart
  // show at most two new values in a row
  localparam int REFRESH_SPACING = 6;
  localparam int REFRESH_RUN = 2;
  localparam int REFRESH_READS = 48;

  // Case storage
  localparam int INPUT_MAX = 16384;
  localparam int EXPECT_MAX = 16384;
  localparam int SLICE_MAX = 2048;

  // Calibration row checksum term: elevation, offset and index as unsigned values
  function automatic logic [15:0] cal_term(input logic [23:0] row, input int index);
    return 16'(row[11:0]) + 16'(row[23:12]) + 16'(index);
  endfunction

  // xorshift32
  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
