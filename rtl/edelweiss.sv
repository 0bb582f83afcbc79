// Motion vector field post-processor that filters the 16x16 field and resolves the 8x8 and 4x4 fields.
module edelweiss #(
  parameter int CANDIDATES = 7,
  parameter int MAX_BLOCKS = 512,
  parameter int RESET_WIDTH = 480,
  parameter int RESET_HEIGHT = 270
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic [1:0]  in_level,
  input  logic        in_row_start,
  input  logic        in_field_start,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_row_start,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        fld_start,
  output logic        fld_done,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,            // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RANGE CHECKS
  if ((CANDIDATES < 7) || (CANDIDATES > 11)) begin : g_candidates_check
    $fatal(1, "edelweiss: CANDIDATES must be 7 to 11");
  end

  if ((MAX_BLOCKS != 512) && (MAX_BLOCKS != 1024)) begin : g_max_blocks_check
    $fatal(1, "edelweiss: MAX_BLOCKS must be 512 or 1024");
  end

  if ((RESET_WIDTH < 16) || (RESET_WIDTH > MAX_BLOCKS)) begin : g_reset_width_check
    $fatal(1, "edelweiss: RESET_WIDTH must be 16 to MAX_BLOCKS");
  end

  if ((RESET_HEIGHT < 8) || (RESET_HEIGHT > MAX_BLOCKS)) begin : g_reset_height_check
    $fatal(1, "edelweiss: RESET_HEIGHT must be 8 to MAX_BLOCKS");
  end

  // The median keeps its nine lanes at any number of candidates.
  localparam int LANES = (CANDIDATES > 9) ? CANDIDATES : 9;

  // WIDTHS
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1;
  localparam int ADDRESS_BITS = $clog2(MAX_BLOCKS);
  localparam int TAG_WIDTH = ADDRESS_BITS + 5;  // level, row bits, row start, column

  assign scan_out = '0;

  // RESETS
  logic rst_core_n;
  logic presetn_sync;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(presetn_sync)
  );

  // CONFIGURATION
  logic             core_idle;
  logic             cfg_load;
  logic             cfg_valid;
  logic [GEOMETRY_BITS-1:0] cfg_width;
  logic [GEOMETRY_BITS-1:0] cfg_height;
  logic [15:0][5:0] held_weights;
  logic             input_open;
  logic [2:0]       start_flops;
  logic             stat_order_error;
  logic             stat_short_field;

  apb_registers #(
    .MAX_BLOCKS  (MAX_BLOCKS),
    .RESET_WIDTH (RESET_WIDTH),
    .RESET_HEIGHT(RESET_HEIGHT)
  ) u_apb_registers (
    .pclk            (pclk),
    .presetn_sync    (presetn_sync),
    .scan_en         (scan_en),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .core_idle       (core_idle),
    .cfg_load        (cfg_load),
    .cfg_valid       (cfg_valid),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .held_weights    (held_weights),
    .stat_field_open (input_open),
    .stat_order_error(stat_order_error),
    .stat_short_field(stat_short_field),
    .stat_field_end  (fld_done)
  );

  // SEQUENCER
  logic [GEOMETRY_BITS-1:0] width16;
  logic [GEOMETRY_BITS-1:0] width8;
  logic [GEOMETRY_BITS-1:0] width4;
  logic [GEOMETRY_BITS-1:0] height16;
  logic [GEOMETRY_BITS-1:0] height8;
  logic [GEOMETRY_BITS-1:0] height4;
  logic       field_begin;
  logic       order_error;
  logic       last_taken;
  logic       all_received;
  logic [GEOMETRY_BITS-1:0] written16;
  logic [GEOMETRY_BITS-1:0] written8;
  logic [GEOMETRY_BITS-1:0] written4;
  logic [GEOMETRY_BITS-1:0] released16;
  logic [GEOMETRY_BITS-1:0] released8;
  logic [GEOMETRY_BITS-1:0] released4;
  logic       hold16;
  logic       hold8;
  logic       row_load;
  logic [1:0] row_level;
  logic [GEOMETRY_BITS-1:0] row_index;
  logic       op_issue;
  logic       op_fill;
  logic       issue_room;
  logic       issue_output;
  logic       field_ending;

  level_sequencer #(
    .MAX_BLOCKS(MAX_BLOCKS)
  ) u_level_sequencer (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .fld_start       (fld_start),
    .cfg_valid       (cfg_valid),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .core_idle       (core_idle),
    .width16         (width16),
    .width8          (width8),
    .width4          (width4),
    .height16        (height16),
    .height8         (height8),
    .height4         (height4),
    .field_begin     (field_begin),
    .input_open      (input_open),
    .start_flops     (start_flops),
    .order_error     (order_error),
    .last_taken      (last_taken),
    .all_received    (all_received),
    .written16       (written16),
    .written8        (written8),
    .written4        (written4),
    .released16      (released16),
    .released8       (released8),
    .released4       (released4),
    .hold16          (hold16),
    .hold8           (hold8),
    .row_load        (row_load),
    .row_level       (row_level),
    .row_index       (row_index),
    .op_issue        (op_issue),
    .op_fill         (op_fill),
    .issue_room      (issue_room),
    .issue_output    (issue_output),
    .field_ending    (field_ending),
    .fld_done        (fld_done),
    .stat_order_error(stat_order_error),
    .stat_short_field(stat_short_field)
  );

  // INPUT
  logic [4:0]  store_write;
  logic [ADDRESS_BITS-1:0] store_address;
  logic [31:0] store_data;

  input_stream #(
    .MAX_BLOCKS(MAX_BLOCKS)
  ) u_input_stream (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_level      (in_level),
    .in_row_start  (in_row_start),
    .in_field_start(in_field_start),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .field_begin   (field_begin),
    .input_open    (input_open),
    .start_flops   (start_flops),
    .width16       (width16),
    .width8        (width8),
    .width4        (width4),
    .height16      (height16),
    .height8       (height8),
    .height4       (height4),
    .order_error   (order_error),
    .last_taken    (last_taken),
    .all_received  (all_received),
    .written16     (written16),
    .written8      (written8),
    .written4      (written4),
    .released16    (released16),
    .released8     (released8),
    .released4     (released4),
    .hold16        (hold16),
    .hold8         (hold8),
    .store_write   (store_write),
    .store_address (store_address),
    .store_data    (store_data)
  );

  // ROW FETCH
  logic                        window_valid;
  logic [LANES-1:0][31:0]      window_entry;
  logic [LANES-1:0]            window_present;
  logic                        window_median;
  logic [TAG_WIDTH-1:0]        window_tag;
  logic                        pick_valid;
  logic [31:0]                 pick_entry;
  logic [TAG_WIDTH-1:0]        pick_tag;
  logic                        bound_start;

  logic [3:0]       short_enable;
  logic [3:0]       short_write;
  logic [3:0][ADDRESS_BITS-2:0] short_address;
  logic [3:0][31:0] short_write_data;
  logic [3:0][31:0] short_read_data;
  logic [4:0]       long_enable;
  logic [4:0]       long_write;
  logic [4:0][ADDRESS_BITS-1:0] long_address;
  logic [4:0][31:0] long_write_data;
  logic [4:0][31:0] long_read_data;
  logic             above_write_enable;
  logic [ADDRESS_BITS-1:0] above_write_address;
  logic [31:0]      above_write_data;
  logic             above_read_enable;
  logic [ADDRESS_BITS-1:0] above_read_address;
  logic [31:0]      above_read_data;

  row_fetch #(
    .CANDIDATES(CANDIDATES),
    .MAX_BLOCKS(MAX_BLOCKS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_row_fetch (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .width16            (width16),
    .width8             (width8),
    .width4             (width4),
    .height16           (height16),
    .height8            (height8),
    .row_load           (row_load),
    .row_level          (row_level),
    .row_index          (row_index),
    .op_issue           (op_issue),
    .op_fill            (op_fill),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_data         (store_data),
    .window_valid       (window_valid),
    .window_entry       (window_entry),
    .window_present     (window_present),
    .window_median      (window_median),
    .window_tag         (window_tag),
    .pick_valid         (pick_valid),
    .pick_entry         (pick_entry),
    .pick_tag           (pick_tag),
    .bound_start        (bound_start),
    .short_enable       (short_enable),
    .short_write        (short_write),
    .short_address      (short_address),
    .short_write_data   (short_write_data),
    .short_read_data    (short_read_data),
    .long_enable        (long_enable),
    .long_write         (long_write),
    .long_address       (long_address),
    .long_write_data    (long_write_data),
    .long_read_data     (long_read_data),
    .above_write_enable (above_write_enable),
    .above_write_address(above_write_address),
    .above_write_data   (above_write_data),
    .above_read_enable  (above_read_enable),
    .above_read_address (above_read_address),
    .above_read_data    (above_read_data)
  );

  // ROW STORES
  // The store depths follow MAX_BLOCKS. Both branches carry one label, so a macro's path is
  // g_stores.<store>.u_macro at either depth.
  if (MAX_BLOCKS == 512) begin : g_stores
    sram_1p_256x32 est16_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[0]),
      .write    (short_write[0]),
      .addr     (short_address[0]),
      .wdata    (short_write_data[0]),
      .rdata    (short_read_data[0])
    );

    sram_1p_256x32 est16_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[1]),
      .write    (short_write[1]),
      .addr     (short_address[1]),
      .wdata    (short_write_data[1]),
      .rdata    (short_read_data[1])
    );

    sram_1p_256x32 res16_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[2]),
      .write    (short_write[2]),
      .addr     (short_address[2]),
      .wdata    (short_write_data[2]),
      .rdata    (short_read_data[2])
    );

    sram_1p_256x32 res16_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[3]),
      .write    (short_write[3]),
      .addr     (short_address[3]),
      .wdata    (short_write_data[3]),
      .rdata    (short_read_data[3])
    );

    sram_1p_512x32 est8 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[0]),
      .write    (long_write[0]),
      .addr     (long_address[0]),
      .wdata    (long_write_data[0]),
      .rdata    (long_read_data[0])
    );

    sram_1p_512x32 res8_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[1]),
      .write    (long_write[1]),
      .addr     (long_address[1]),
      .wdata    (long_write_data[1]),
      .rdata    (long_read_data[1])
    );

    sram_1p_512x32 res8_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[2]),
      .write    (long_write[2]),
      .addr     (long_address[2]),
      .wdata    (long_write_data[2]),
      .rdata    (long_read_data[2])
    );

    sram_1p_512x32 est4_0 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[3]),
      .write    (long_write[3]),
      .addr     (long_address[3]),
      .wdata    (long_write_data[3]),
      .rdata    (long_read_data[3])
    );

    sram_1p_512x32 est4_1 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[4]),
      .write    (long_write[4]),
      .addr     (long_address[4]),
      .wdata    (long_write_data[4]),
      .rdata    (long_read_data[4])
    );

    sram_2p_512x32 res4_above (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .write_enable(above_write_enable),
      .write_addr  (above_write_address),
      .write_data  (above_write_data),
      .read_enable (above_read_enable),
      .read_addr   (above_read_address),
      .read_data   (above_read_data)
    );
  end else begin : g_stores
    sram_1p_512x32 est16_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[0]),
      .write    (short_write[0]),
      .addr     (short_address[0]),
      .wdata    (short_write_data[0]),
      .rdata    (short_read_data[0])
    );

    sram_1p_512x32 est16_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[1]),
      .write    (short_write[1]),
      .addr     (short_address[1]),
      .wdata    (short_write_data[1]),
      .rdata    (short_read_data[1])
    );

    sram_1p_512x32 res16_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[2]),
      .write    (short_write[2]),
      .addr     (short_address[2]),
      .wdata    (short_write_data[2]),
      .rdata    (short_read_data[2])
    );

    sram_1p_512x32 res16_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (short_enable[3]),
      .write    (short_write[3]),
      .addr     (short_address[3]),
      .wdata    (short_write_data[3]),
      .rdata    (short_read_data[3])
    );

    sram_1p_1024x32 est8 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[0]),
      .write    (long_write[0]),
      .addr     (long_address[0]),
      .wdata    (long_write_data[0]),
      .rdata    (long_read_data[0])
    );

    sram_1p_1024x32 res8_even (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[1]),
      .write    (long_write[1]),
      .addr     (long_address[1]),
      .wdata    (long_write_data[1]),
      .rdata    (long_read_data[1])
    );

    sram_1p_1024x32 res8_odd (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[2]),
      .write    (long_write[2]),
      .addr     (long_address[2]),
      .wdata    (long_write_data[2]),
      .rdata    (long_read_data[2])
    );

    sram_1p_1024x32 est4_0 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[3]),
      .write    (long_write[3]),
      .addr     (long_address[3]),
      .wdata    (long_write_data[3]),
      .rdata    (long_read_data[3])
    );

    sram_1p_1024x32 est4_1 (
      .clk      (clk),
      .test_mode(test_mode),
      .scan_en  (scan_en),
      .enable   (long_enable[4]),
      .write    (long_write[4]),
      .addr     (long_address[4]),
      .wdata    (long_write_data[4]),
      .rdata    (long_read_data[4])
    );

    sram_2p_1024x32 res4_above (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .write_enable(above_write_enable),
      .write_addr  (above_write_address),
      .write_data  (above_write_data),
      .read_enable (above_read_enable),
      .read_addr   (above_read_address),
      .read_data   (above_read_data)
    );
  end

  // RESOLVER
  logic [CANDIDATES-1:0][3:0] weight_index;
  logic [CANDIDATES-1:0][5:0] weight_value;

  weight_table #(
    .LOOKUPS(CANDIDATES)
  ) u_weight_table (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .load        (cfg_load),
    .load_weights(held_weights),
    .index       (weight_index),
    .weight      (weight_value)
  );

  resolver #(
    .CANDIDATES(CANDIDATES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_resolver (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .window_valid  (window_valid),
    .window_entry  (window_entry),
    .window_present(window_present),
    .window_median (window_median),
    .window_tag    (window_tag),
    .weight_index  (weight_index),
    .weight_value  (weight_value),
    .pick_valid    (pick_valid),
    .pick_entry    (pick_entry),
    .pick_tag      (pick_tag)
  );

  // OUTPUT
  output_stream u_output_stream (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .pick_output   (pick_tag[TAG_WIDTH-1 -: 2] == 2'd2),
    .pick_row_start(pick_tag[ADDRESS_BITS]),
    .pick_entry    (pick_entry),
    .issue_output  (issue_output),
    .field_begin   (field_begin),
    .field_ending  (field_ending),
    .bound_start   (bound_start),
    .issue_room    (issue_room),
    .out_data      (out_data),
    .out_row_start (out_row_start),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .fld_done      (fld_done)
  );

endmodule
