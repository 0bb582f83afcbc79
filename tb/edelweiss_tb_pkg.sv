`timescale 1ns / 1ps

package edelweiss_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FIELD_COUNT = 12'h008;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_WEIGHT = 12'h040;

  // GEOMETRY OF THE LEVEL
  // The define UHD selects the derivative, since the bench overrides no parameter of the design.
`ifdef UHD
  localparam int MAX_BLOCKS = 1024;
  localparam int WIDTH_RESET = 960;
  localparam int HEIGHT_RESET = 540;
  localparam real CLK_PERIOD_NS = 10.101;
  localparam string WIDE_CASE = "uhd_wide";
  localparam string TALL_CASE = "uhd_tall";
  localparam string RESET_CASE = "uhd_reset";
`else
  localparam int MAX_BLOCKS = 512;
  localparam int WIDTH_RESET = 480;
  localparam int HEIGHT_RESET = 270;
  localparam real CLK_PERIOD_NS = 8.4175;
  localparam string WIDE_CASE = "wide";
  localparam string TALL_CASE = "tall";
  localparam string RESET_CASE = "reset";
`endif
  localparam int MIN_WIDTH = 16;
  localparam int MIN_HEIGHT = 8;

  // STATUS BITS
  localparam logic [31:0] COMMIT_BUSY = 32'h01;
  localparam logic [31:0] CONFIGURED = 32'h02;
  localparam logic [31:0] FIELD_OPEN = 32'h04;
  localparam logic [31:0] ORDER_ERROR = 32'h08;
  localparam logic [31:0] SHORT_FIELD = 32'h10;

  // CASE FILE LAYOUT
  localparam int CFG_LINES = 21;
  localparam int CFG_WIDTH = 0;
  localparam int CFG_HEIGHT = 1;
  localparam int CFG_WEIGHT = 2;
  localparam int CFG_INPUT_COUNT = 18;
  localparam int CFG_OUTPUT_COUNT = 19;
  localparam int CFG_CANDIDATES = 20;

  // SOURCE AND SINK MODES
  typedef enum int {
    SOURCE_STREAM,   // in_valid high whenever an entry is queued
    SOURCE_RANDOM,
    SOURCE_CADENCE   // one entry every source_cadence cycles at most
  } source_mode_t;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM
  } sink_mode_t;

  function automatic logic [11:0] weight_address(int index);
    return ADDR_WEIGHT + 12'(4 * index);
  endfunction

  function automatic int weight_reset(int index);
    return 48 - 3 * index;
  endfunction

  function automatic int level_size(int size_4x4, int level);
    int size = size_4x4;
    for (int i = level; i < 2; i++) begin
      size = (size + 1) / 2;
    end
    return size;
  endfunction

  // Xorshift keeps every run reproducible from +seed on any simulator.
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
