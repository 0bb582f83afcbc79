// APB register file with the configuration handshake and the status crossings from the core.
module apb_registers #(
  parameter int MAX_BLOCKS = 512,
  parameter int RESET_WIDTH = 480,
  parameter int RESET_HEIGHT = 270,
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1
) (
  // APB DOMAIN
  input  logic                     pclk,
  input  logic                     presetn_sync,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              paddr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // CORE DOMAIN
  input  logic                     clk,
  input  logic                     rst_core_n,
  input  logic                     core_idle,
  output logic                     cfg_load,
  output logic                     cfg_valid,
  output logic [GEOMETRY_BITS-1:0] cfg_width,
  output logic [GEOMETRY_BITS-1:0] cfg_height,
  output logic [15:0][5:0]         held_weights,  // APB domain, sampled on cfg_load only
  input  logic                     stat_field_open,
  input  logic                     stat_order_error,
  input  logic                     stat_short_field,
  input  logic                     stat_field_end
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_FIELD_COUNT = 10'h002;
  localparam logic [9:0] WORD_WIDTH = 10'h004;
  localparam logic [9:0] WORD_HEIGHT = 10'h005;
  localparam logic [5:0] WEIGHT_PAGE = 6'h01;  // 0x040 to 0x07C

  localparam logic [GEOMETRY_BITS-1:0] WIDTH_DEFAULT = GEOMETRY_BITS'(RESET_WIDTH);
  localparam logic [GEOMETRY_BITS-1:0] HEIGHT_DEFAULT = GEOMETRY_BITS'(RESET_HEIGHT);

  // APB DOMAIN SIGNALS
  logic [9:0]       word;
  logic [3:0]       weight_index;
  logic             hit_ctrl;
  logic             hit_status;
  logic             hit_field_count;
  logic             hit_width;
  logic             hit_height;
  logic             hit_weight;
  logic             hit_any;
  logic             access;
  logic             write_access;
  logic             width_legal;
  logic             height_legal;
  logic             width_write;
  logic             height_write;
  logic             weight_write;
  logic             commit_write;
  logic             commit_busy;
  logic             write_error;
  logic             staging_enable;
  logic             staging_clk;
  logic [GEOMETRY_BITS-1:0] staging_width;
  logic [GEOMETRY_BITS-1:0] staging_height;
  logic [15:0][5:0] staging_weights;
  logic             held_load;
  logic             held_clk;
  logic [GEOMETRY_BITS-1:0] held_width;
  logic [GEOMETRY_BITS-1:0] held_height;
  logic             request;
  logic             ack_sync;
  logic             need_config_sync;
  logic             configured_sync;
  logic             field_open_sync;
  logic             order_error_sync;
  logic             short_field_sync;
  logic             count_request_sync;
  logic             count_ack;
  logic [15:0]      field_count;
  logic [31:0]      read_data;

  // CORE DOMAIN SIGNALS
  logic             request_sync;
  logic             core_ack;
  logic             need_config;
  logic             field_open_core;
  logic             order_error_core;
  logic             short_field_core;
  logic [15:0]      field_counter;
  logic [15:0]      count_hold;
  logic             count_request;
  logic             count_ack_sync;

  // ADDRESS DECODE
  assign word = paddr[11:2];
  assign weight_index = paddr[5:2];
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_field_count = word == WORD_FIELD_COUNT;
  assign hit_width = word == WORD_WIDTH;
  assign hit_height = word == WORD_HEIGHT;
  assign hit_weight = word[9:4] == WEIGHT_PAGE;
  assign hit_any = hit_ctrl | hit_status | hit_field_count | hit_width | hit_height | hit_weight;

  // TRANSFER AND ERRORS
  // pready only drops while the APB domain is in reset, so no transfer completes against registers still held there.
  assign pready = presetn_sync;
  assign access = psel & penable & pready;
  assign write_access = access & pwrite;

  assign width_legal = (pwdata >= 32'd16) && (pwdata <= 32'(MAX_BLOCKS));
  assign height_legal = (pwdata >= 32'd8) && (pwdata <= 32'(MAX_BLOCKS));
  assign commit_busy = request | ack_sync;

  assign write_error = hit_status
                     | hit_field_count
                     | (hit_width & ~width_legal)
                     | (hit_height & ~height_legal)
                     | (hit_ctrl & pwdata[0] & commit_busy);

  assign pslverr = psel & penable & (~hit_any | (pwrite & write_error));

  // STAGING REGISTERS
  assign width_write = write_access & hit_width & width_legal;
  assign height_write = write_access & hit_height & height_legal;
  assign weight_write = write_access & hit_weight;
  // The gate is also open in reset, so that the reset values load even where the reset is low from the start.
  assign staging_enable = width_write | height_write | weight_write | ~presetn_sync;

  clock_gate u_staging_gate (
    .clk         (pclk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      staging_width <= WIDTH_DEFAULT;
      staging_height <= HEIGHT_DEFAULT;
      for (int k = 0; k < 16; k++) begin
        staging_weights[k] <= 6'(48 - 3 * k);
      end
    end else begin
      if (width_write) begin
        staging_width <= pwdata[GEOMETRY_BITS-1:0];
      end
      if (height_write) begin
        staging_height <= pwdata[GEOMETRY_BITS-1:0];
      end
      if (weight_write) begin
        staging_weights[weight_index] <= pwdata[5:0];
      end
    end
  end

  // HELD SET
  // The held set has no reset, so an APB reset during an open request never shows defaults to the core.
  assign commit_write = write_access & hit_ctrl & pwdata[0];
  assign held_load = ~commit_busy & (commit_write | need_config_sync);

  clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_width <= staging_width;
    held_height <= staging_height;
    held_weights <= staging_weights;
  end

  // CONFIGURATION REQUEST
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      request <= 1'b0;
    end else if (held_load) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // The acknowledge synchronizer has no reset, so after an APB reset it cannot show 0 while the core still acknowledges.
  sync_2ff_noreset u_ack_sync (
    .clk (pclk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff u_need_config_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (need_config),
    .q     (need_config_sync)
  );

  // CORE LOAD
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  assign cfg_load = request_sync & ~core_ack & core_idle;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else if (cfg_load) begin
      core_ack <= 1'b1;
    end else if (!request_sync) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      need_config <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (cfg_load) begin
      need_config <= 1'b0;
      cfg_valid <= 1'b1;
    end
  end

  // The core's gates are also open in reset, so that the reset values load where the reset is low from the start.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_load | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_width <= WIDTH_DEFAULT;
      cfg_height <= HEIGHT_DEFAULT;
    end else begin
      cfg_width <= held_width;
      cfg_height <= held_height;
    end
  end

  // STATUS CROSSINGS
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field_open_core <= 1'b0;
      order_error_core <= 1'b0;
      short_field_core <= 1'b0;
    end else begin
      field_open_core <= stat_field_open;
      order_error_core <= stat_order_error;
      short_field_core <= stat_short_field;
    end
  end

  sync_2ff u_configured_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (cfg_valid),
    .q     (configured_sync)
  );

  sync_2ff u_field_open_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (field_open_core),
    .q     (field_open_sync)
  );

  sync_2ff u_order_error_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (order_error_core),
    .q     (order_error_sync)
  );

  sync_2ff u_short_field_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (short_field_core),
    .q     (short_field_sync)
  );

  // FIELD COUNTER
  logic counter_clk;

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (stat_field_end | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      field_counter <= '0;
    end else begin
      field_counter <= field_counter + 16'd1;
    end
  end

  // The count is sent again on every round trip of the toggle, and the held copy changes only between round trips.
  // It has no reset, so a core reset cannot change it under a capture that is already in flight.
  logic count_turn;
  logic count_hold_clk;

  assign count_turn = count_ack_sync == count_request;

  clock_gate u_count_hold_gate (
    .clk         (clk),
    .enable      (count_turn),
    .test_enable (scan_en),
    .gated_clk   (count_hold_clk)
  );

  always_ff @(posedge count_hold_clk) begin
    count_hold <= field_counter;
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_request <= 1'b0;
    end else if (count_turn) begin
      count_request <= ~count_request;
    end
  end

  sync_2ff u_count_request_sync (
    .clk   (pclk),
    .rst_n (presetn_sync),
    .d     (count_request),
    .q     (count_request_sync)
  );

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      count_ack <= 1'b0;
      field_count <= '0;
    end else if (count_request_sync != count_ack) begin
      count_ack <= count_request_sync;
      field_count <= count_hold;
    end
  end

  sync_2ff_noreset u_count_ack_sync (
    .clk (clk),
    .d   (count_ack),
    .q   (count_ack_sync)
  );

  // READ DATA
  always_comb begin
    read_data = '0;
    if (hit_status) begin
      read_data[4:0] = {short_field_sync, order_error_sync, field_open_sync, configured_sync, commit_busy};
    end
    if (hit_field_count) begin
      read_data[15:0] = field_count;
    end
    if (hit_width) begin
      read_data[GEOMETRY_BITS-1:0] = staging_width;
    end
    if (hit_height) begin
      read_data[GEOMETRY_BITS-1:0] = staging_height;
    end
    if (hit_weight) begin
      read_data[5:0] = staging_weights[weight_index];
    end
  end

  assign prdata = (psel & ~pwrite) ? read_data : '0;

endmodule
