// Reads the row stores, builds each block's candidate window and writes the resolved stores.
module row_fetch #(
  parameter int CANDIDATES = 9,
  parameter int MAX_BLOCKS = 512,
  parameter int TAG_WIDTH = 14,
  localparam int LANES = (CANDIDATES > 9) ? CANDIDATES : 9,
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1,
  localparam int ADDRESS_BITS = $clog2(MAX_BLOCKS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [GEOMETRY_BITS-1:0]      width16,
  input  logic [GEOMETRY_BITS-1:0]      width8,
  input  logic [GEOMETRY_BITS-1:0]      width4,
  input  logic [GEOMETRY_BITS-1:0]      height16,
  input  logic [GEOMETRY_BITS-1:0]      height8,

  input  logic                          row_load,
  input  logic [1:0]                    row_level,
  input  logic [GEOMETRY_BITS-1:0]      row_index,
  input  logic                          op_issue,
  input  logic                          op_fill,

  input  logic [4:0]                    store_write,
  input  logic [ADDRESS_BITS-1:0]       store_address,
  input  logic [31:0]                   store_data,

  output logic                          window_valid,
  output logic [LANES-1:0][31:0]        window_entry,
  output logic [LANES-1:0]              window_present,
  output logic                          window_median,
  output logic [TAG_WIDTH-1:0]          window_tag,

  input  logic                          pick_valid,
  input  logic [31:0]                   pick_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0]          pick_tag,           // row start bit goes to the output
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          bound_start,

  // est16_even, est16_odd, res16_even, res16_odd
  output logic [3:0]                    short_enable,
  output logic [3:0]                    short_write,
  output logic [3:0][ADDRESS_BITS-2:0]  short_address,
  output logic [3:0][31:0]              short_write_data,
  input  logic [3:0][31:0]              short_read_data,

  // est8, res8_even, res8_odd, est4_0, est4_1
  output logic [4:0]                    long_enable,
  output logic [4:0]                    long_write,
  output logic [4:0][ADDRESS_BITS-1:0]  long_address,
  output logic [4:0][31:0]              long_write_data,
  input  logic [4:0][31:0]              long_read_data,

  // res4_above
  output logic                          above_write_enable,
  output logic [ADDRESS_BITS-1:0]       above_write_address,
  output logic [31:0]                   above_write_data,
  output logic                          above_read_enable,
  output logic [ADDRESS_BITS-1:0]       above_read_address,
  input  logic [31:0]                   above_read_data
);

  localparam logic [1:0] LEVEL16 = 2'd0;
  localparam logic [1:0] LEVEL8 = 2'd1;
  localparam logic [1:0] LEVEL4 = 2'd2;

  localparam int EST16_EVEN = 0;
  localparam int EST16_ODD = 1;
  localparam int RES16_EVEN = 2;
  localparam int RES16_ODD = 3;
  localparam int EST8 = 0;
  localparam int RES8_EVEN = 1;
  localparam int RES8_ODD = 2;
  localparam int EST4_0 = 3;
  localparam int EST4_1 = 4;

  // The above row is read one column ahead of the block, or two with eleven candidates.
  localparam int AHEAD = (CANDIDATES == 11) ? 2 : 1;

  // ROW PARAMETERS
  // The upper, center and lower rows are those of the median window or of the
  // parent and its vertical neighbours, clamped to the coarse level.
  logic [1:0] level;
  logic       median;
  logic [2:0] row_bank;                   // upper, center, lower
  logic [2:0] row_half;                   // second row of the bank
  logic       lower_first;                // lower row shares the center's bank and reads in slot 0
  logic       above_present;
  logic [ADDRESS_BITS-1:0] own_last;
  logic [ADDRESS_BITS-1:0] parent_last;
  logic [1:0] row_bits;                   // low bits of the block row

  logic [GEOMETRY_BITS-1:0] center;
  logic [GEOMETRY_BITS-1:0] center_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GEOMETRY_BITS-1:0] row_upper;
  logic [GEOMETRY_BITS-1:0] row_lower;
  /* verilator lint_on UNUSEDSIGNAL */

  assign center = (row_level == LEVEL16) ? row_index : {1'b0, row_index[GEOMETRY_BITS-1:1]};
  assign center_rows = (row_level == LEVEL4) ? height8 : height16;
  assign row_upper = (center == '0) ? center : center - GEOMETRY_BITS'(1);
  assign row_lower = (center == center_rows - GEOMETRY_BITS'(1)) ? center : center + GEOMETRY_BITS'(1);

  logic [GEOMETRY_BITS-1:0] own_width;
  logic [GEOMETRY_BITS-1:0] parent_width;

  always_comb begin
    case (row_level)
      LEVEL16: begin
        own_width = width16;
        parent_width = width16;
      end
      LEVEL8: begin
        own_width = width8;
        parent_width = width16;
      end
      default: begin
        own_width = width4;
        parent_width = width8;
      end
    endcase
  end

  // The gates of this unit are also open in reset, so that the reset values
  // load where the reset is low from the start.
  logic row_clock;

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      level <= LEVEL16;
      row_bank <= '0;
      row_half <= '0;
      lower_first <= 1'b0;
      above_present <= 1'b0;
      own_last <= '0;
      parent_last <= '0;
      row_bits <= '0;
    end else begin
      level <= row_level;
      row_bank <= {row_lower[0], center[0], row_upper[0]};
      row_half <= {row_lower[1], center[1], row_upper[1]};
      lower_first <= (row_lower[0] == center[0]);
      above_present <= (row_index != '0);
      own_last <= ADDRESS_BITS'(own_width - GEOMETRY_BITS'(1));
      parent_last <= ADDRESS_BITS'(parent_width - GEOMETRY_BITS'(1));
      row_bits <= row_index[1:0];
    end
  end

  assign median = (level == LEVEL16);

  // The own row's parity picks est4_0 or est4_1 (or the est8 half), and the
  // row above lies in the other parity.
  logic own_bank;
  logic above_bank;
  logic above_half;

  assign own_bank = row_bits[0];
  assign above_bank = !row_bits[0];
  assign above_half = row_bits[1] ^ !row_bits[0];

  // OP SLOTS
  // Every op takes two cycles, slot 0 and slot 1. The last read of a block is
  // always in slot 1, so all blocks see the same distance to the resolver.
  logic slot1;
  logic slot1_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= 1'b0;
      slot1_fill <= 1'b0;
    end else begin
      slot1 <= op_issue;
      slot1_fill <= op_fill;
    end
  end

  logic fill;

  assign fill = op_issue ? op_fill : slot1_fill;

  // COLUMN COUNTERS
  logic [ADDRESS_BITS-1:0] column;
  logic [ADDRESS_BITS-1:0] lead;          // column read by the sliding median or above row
  logic [ADDRESS_BITS-1:0] parent_lead;   // parent column right of the center
  logic       parent_turn;                // the block starts a new parent column

  assign parent_turn = !column[0];

  logic block_end;

  assign block_end = slot1 && !slot1_fill;

  logic column_clock;

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (row_load || block_end || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (column_clock)
  );

  always_ff @(posedge column_clock or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      lead <= '0;
      parent_lead <= '0;
    end else if (row_load) begin
      column <= '0;
      lead <= (row_level == LEVEL16) ? ADDRESS_BITS'(1) : ADDRESS_BITS'(AHEAD);
      parent_lead <= ADDRESS_BITS'(1);
    end else begin
      column <= column + ADDRESS_BITS'(1);
      if (lead != own_last) begin
        lead <= lead + ADDRESS_BITS'(1);
      end
      if (parent_turn && (parent_lead != parent_last)) begin
        parent_lead <= parent_lead + ADDRESS_BITS'(1);
      end
    end
  end

  // READS OF THIS SLOT
  logic three_rows;                       // the op reads the upper, center and lower rows
  logic read_upper;
  logic read_center;
  logic read_lower;
  logic read_own;
  logic read_above;
  logic above_fill;
  logic [ADDRESS_BITS-2:0] column_upper_lower;
  logic [ADDRESS_BITS-2:0] column_center;
  logic [ADDRESS_BITS-1:0] column_above;

  // NEAR VERTICAL NEIGHBOUR
  // An even row takes the parent above unless the row is 0, and an odd row the
  // parent below unless that is clamped onto the parent, where the lower row
  // shares the center's bank. With seven candidates L8 and L4 weigh only this
  // neighbour, so the other coarse row is not read. The median reads all three.
  logic near_upper;
  logic upper_wanted;
  logic lower_wanted;

  assign near_upper = row_bits[0] ? lower_first : above_present;
  assign upper_wanted = median || (CANDIDATES != 7) || near_upper;
  assign lower_wanted = median || (CANDIDATES != 7) || !near_upper;

  assign three_rows = median || (!fill && parent_turn);
  assign read_upper = op_issue && three_rows && upper_wanted;
  assign read_center = slot1 && (three_rows || fill);
  assign read_lower = three_rows && (lower_first ? op_issue : slot1) && lower_wanted;
  assign read_own = slot1 && !fill && !median;
  assign above_fill = op_issue && fill;
  assign read_above = !median && above_present && (above_fill || (slot1 && (!fill || (AHEAD == 2))));

  always_comb begin
    if (median) begin
      column_upper_lower = fill ? '0 : lead[ADDRESS_BITS-2:0];
      column_center = column_upper_lower;
    end else begin
      column_upper_lower = column[ADDRESS_BITS-1:1];
      column_center = fill ? '0 : parent_lead[ADDRESS_BITS-2:0];
    end
    if (above_fill) begin
      column_above = '0;
    end else if (fill) begin
      column_above = ADDRESS_BITS'(1);
    end else begin
      column_above = lead;
    end
  end

  // Each bank of a pair is read for at most one row in a slot.
  logic [1:0] pair_read;
  logic [1:0][ADDRESS_BITS-1:0] pair_address;

  always_comb begin
    pair_read = 2'b00;
    pair_address = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (read_upper && (row_bank[0] == bank[0])) begin
        pair_read[bank] = 1'b1;
        pair_address[bank] = (level == LEVEL4) ? {row_half[0], column_upper_lower} : {1'b0, row_half[0], column_upper_lower[ADDRESS_BITS-3:0]};
      end
      if (read_center && (row_bank[1] == bank[0])) begin
        pair_read[bank] = 1'b1;
        pair_address[bank] = (level == LEVEL4) ? {row_half[1], column_center} : {1'b0, row_half[1], column_center[ADDRESS_BITS-3:0]};
      end
      if (read_lower && (row_bank[2] == bank[0])) begin
        pair_read[bank] = 1'b1;
        pair_address[bank] = (level == LEVEL4) ? {row_half[2], column_upper_lower} : {1'b0, row_half[2], column_upper_lower[ADDRESS_BITS-3:0]};
      end
    end
  end

  // READ REQUESTS
  logic [3:0]      short_read;
  logic [4:0]      long_read;
  logic            above_read;
  logic [1:0][ADDRESS_BITS-1:0] pair_read_address;
  logic [ADDRESS_BITS-1:0]      own_read_address;
  logic [ADDRESS_BITS-1:0]      above_read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_read <= '0;
      long_read <= '0;
      above_read <= 1'b0;
      pair_read_address <= '0;
      own_read_address <= '0;
      above_read_address_q <= '0;
    end else begin
      short_read[EST16_EVEN] <= median && pair_read[0];
      short_read[EST16_ODD] <= median && pair_read[1];
      short_read[RES16_EVEN] <= (level == LEVEL8) && pair_read[0];
      short_read[RES16_ODD] <= (level == LEVEL8) && pair_read[1];
      long_read[EST8] <= (level == LEVEL8) && read_own;
      long_read[RES8_EVEN] <= ((level == LEVEL4) && pair_read[0]) || ((level == LEVEL8) && read_above && !above_bank);
      long_read[RES8_ODD] <= ((level == LEVEL4) && pair_read[1]) || ((level == LEVEL8) && read_above && above_bank);
      long_read[EST4_0] <= (level == LEVEL4) && read_own && !own_bank;
      long_read[EST4_1] <= (level == LEVEL4) && read_own && own_bank;
      above_read <= (level == LEVEL4) && read_above;
      pair_read_address <= pair_address;
      own_read_address <= (level == LEVEL8) ? {own_bank, column[ADDRESS_BITS-2:0]} : column;
      above_read_address_q <= (level == LEVEL8) ? {above_half, column_above[ADDRESS_BITS-2:0]} : column_above;
    end
  end

  // WINDOW CONTROL PIPELINE
  // The control of a read follows it through the request register, the macro
  // and the pin register, and loads the window register at the next edge.
  typedef struct packed {
    logic [1:0]           level;
    logic                 read_upper;
    logic                 read_center;
    logic                 read_lower;
    logic                 read_own;
    logic                 read_above;
    logic                 fill;
    logic                 above_fill;
    logic                 clear_high;
    logic                 clear_above;
    logic [2:0]           row_bank;
    logic                 own_bank;
    logic                 above_bank;
    logic                 block_end;
    logic                 above_present;
    logic [TAG_WIDTH-1:0] tag;
  } control_t;

  control_t slot_control;
  control_t request_control;
  control_t macro_control;
  control_t pin_control;

  always_comb begin
    slot_control.level = level;
    slot_control.read_upper = read_upper;
    slot_control.read_center = read_center;
    slot_control.read_lower = read_lower;
    slot_control.read_own = read_own;
    slot_control.read_above = read_above;
    slot_control.fill = fill;
    slot_control.above_fill = above_fill;
    slot_control.clear_high = median && fill && op_issue;
    slot_control.clear_above = !median && !above_present && fill && slot1;
    slot_control.row_bank = row_bank;
    slot_control.own_bank = own_bank;
    slot_control.above_bank = above_bank;
    slot_control.block_end = block_end;
    slot_control.above_present = above_present;
    slot_control.tag = TAG_WIDTH'({level, row_bits, column == '0, column});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_control <= '0;
      macro_control <= '0;
      pin_control <= '0;
    end else begin
      request_control <= slot_control;
      macro_control <= request_control;
      pin_control <= macro_control;
    end
  end

  assign bound_start = request_control.block_end && (request_control.level == LEVEL4);

  // PIN REGISTERS
  // Each macro output goes straight into its own register, because the
  // macros' clock-to-output leaves little of the cycle. A port's register is
  // clocked only in the cycle after that port was read, so its gate takes a
  // copy of the read request one edge later and the data path stays bare.
  logic [3:0][31:0] short_pin;
  logic [4:0][31:0] long_pin;
  logic [31:0]      above_pin;
  logic [3:0]       short_pin_load;
  logic [4:0]       long_pin_load;
  logic             above_pin_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pin_load <= '0;
      long_pin_load <= '0;
      above_pin_load <= 1'b0;
    end else begin
      short_pin_load <= short_read;
      long_pin_load <= long_read;
      above_pin_load <= above_read;
    end
  end

  logic [3:0] short_pin_clock;
  logic [4:0] long_pin_clock;
  logic       above_pin_clock;

  for (genvar i = 0; i < 4; i++) begin : g_short_pin
    clock_gate u_gate (
      .clk        (clk),
      .enable     (short_pin_load[i]),
      .test_enable(scan_en),
      .gated_clk  (short_pin_clock[i])
    );

    always_ff @(posedge short_pin_clock[i]) begin
      short_pin[i] <= short_read_data[i];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_long_pin
    clock_gate u_gate (
      .clk        (clk),
      .enable     (long_pin_load[i]),
      .test_enable(scan_en),
      .gated_clk  (long_pin_clock[i])
    );

    always_ff @(posedge long_pin_clock[i]) begin
      long_pin[i] <= long_read_data[i];
    end
  end

  clock_gate u_above_pin_gate (
    .clk        (clk),
    .enable     (above_pin_load),
    .test_enable(scan_en),
    .gated_clk  (above_pin_clock)
  );

  always_ff @(posedge above_pin_clock) begin
    above_pin <= above_read_data;
  end

  // BANK SELECT
  control_t    load;
  logic [31:0] pair_even;
  logic [31:0] pair_odd;
  logic [31:0] incoming_upper;
  logic [31:0] incoming_center;
  logic [31:0] incoming_lower;
  logic [31:0] incoming_own;
  logic [31:0] incoming_above;

  assign load = pin_control;

  always_comb begin
    case (load.level)
      LEVEL16: begin
        pair_even = short_pin[EST16_EVEN];
        pair_odd = short_pin[EST16_ODD];
      end
      LEVEL8: begin
        pair_even = short_pin[RES16_EVEN];
        pair_odd = short_pin[RES16_ODD];
      end
      default: begin
        pair_even = long_pin[RES8_EVEN];
        pair_odd = long_pin[RES8_ODD];
      end
    endcase
    incoming_upper = load.row_bank[0] ? pair_odd : pair_even;
    incoming_center = load.row_bank[1] ? pair_odd : pair_even;
    incoming_lower = load.row_bank[2] ? pair_odd : pair_even;
    if (load.level == LEVEL8) begin
      incoming_own = long_pin[EST8];
      incoming_above = load.above_bank ? long_pin[RES8_ODD] : long_pin[RES8_EVEN];
    end else begin
      incoming_own = load.own_bank ? long_pin[EST4_1] : long_pin[EST4_0];
      incoming_above = above_pin;
    end
  end

  // WINDOW LOADS
  // The median keeps the nine lanes of C, N, S, W, E, NW, NE, SW, SE at every
  // value. With seven or eight candidates, L8 and L4 keep the parent's right
  // neighbour in lane 8, which they mask, and the left lane ends up with the near
  // horizontal neighbour.
  //
  //   CANDIDATES  left  parent  right  vertical  above (r-1, c), c-1, c+1, c-2, c+2
  //   7           3     1       8      2 (near)  4, 5, 6
  //   8           4     1       8      2, 3      5, 6, 7
  //   9 to 11     4     1       5      2, 3      6, 7, 8, 9, 10
  localparam int LEFT_LANE = (CANDIDATES == 7) ? 3 : 4;
  localparam int RIGHT_LANE = (CANDIDATES < 9) ? 8 : 5;
  localparam int VERTICAL_LANES = (CANDIDATES == 7) ? 1 : 2;
  localparam int ABOVE_LANE = (CANDIDATES < 9) ? CANDIDATES - 3 : 6;
  localparam int BEHIND = (CANDIDATES > 9) ? 2 : 1;    // above-row columns left of the block

  // Lane of the above-row block at column c + offset.
  function automatic int above_lane(input int offset);
    return ABOVE_LANE + ((offset < 0) ? -2 * offset - 1 : 2 * offset);
  endfunction

  logic [LANES-1:0]                window_load;
  logic [LANES-1:0][31:0]          window_next;
  logic [VERTICAL_LANES-1:0]       vertical_load;
  logic [VERTICAL_LANES-1:0][31:0] vertical_next;

  // In the median the upper row shifts through NW, N, NE (5, 1, 6), the center
  // row through W, C, E (3, 0, 4) and the lower row through SW, S, SE (7, 2, 8).
  // In L8 and L4 the center row shifts through the parent's left neighbour, the
  // parent and its right neighbour, the upper and lower rows load the parent's
  // vertical neighbours, and the above row shifts from the oldest column to the
  // newest.
  always_comb begin
    window_load = '0;
    window_next = '0;
    if (load.level == LEVEL16) begin
      if (load.read_upper) begin
        window_load[5] = 1'b1;
        window_load[1] = 1'b1;
        window_load[6] = 1'b1;
        window_next[5] = load.fill ? incoming_upper : window_entry[1];
        window_next[1] = load.fill ? incoming_upper : window_entry[6];
        window_next[6] = incoming_upper;
      end
      if (load.read_center) begin
        window_load[3] = 1'b1;
        window_load[0] = 1'b1;
        window_load[4] = 1'b1;
        window_next[3] = load.fill ? incoming_center : window_entry[0];
        window_next[0] = load.fill ? incoming_center : window_entry[4];
        window_next[4] = incoming_center;
      end
      if (load.read_lower) begin
        window_load[7] = 1'b1;
        window_load[2] = 1'b1;
        window_load[8] = 1'b1;
        window_next[7] = load.fill ? incoming_lower : window_entry[2];
        window_next[2] = load.fill ? incoming_lower : window_entry[8];
        window_next[8] = incoming_lower;
      end
      if (load.clear_high) begin
        for (int i = 9; i < LANES; i++) begin
          window_load[i] = 1'b1;
        end
      end
    end else begin
      if (load.read_own) begin
        window_load[0] = 1'b1;
        window_next[0] = incoming_own;
      end
      for (int v = 0; v < VERTICAL_LANES; v++) begin
        if (vertical_load[v]) begin
          window_load[2 + v] = 1'b1;
          window_next[2 + v] = vertical_next[v];
        end
      end
      if (load.read_center) begin
        window_load[LEFT_LANE] = 1'b1;
        window_load[1] = 1'b1;
        window_load[RIGHT_LANE] = 1'b1;
        window_next[LEFT_LANE] = load.fill ? incoming_center : window_entry[1];
        window_next[1] = load.fill ? incoming_center : window_entry[RIGHT_LANE];
        window_next[RIGHT_LANE] = incoming_center;
      end
      if (load.read_above) begin
        for (int offset = -BEHIND; offset <= AHEAD; offset++) begin
          window_load[above_lane(offset)] = 1'b1;
        end
        if (load.above_fill) begin
          for (int offset = -BEHIND; offset <= AHEAD; offset++) begin
            window_next[above_lane(offset)] = incoming_above;
          end
        end else begin
          for (int offset = -BEHIND; offset < AHEAD; offset++) begin
            window_next[above_lane(offset)] = window_entry[above_lane(offset + 1)];
          end
          window_next[above_lane(AHEAD)] = incoming_above;
        end
      end
      if (load.clear_above) begin
        for (int offset = -BEHIND; offset <= AHEAD; offset++) begin
          window_load[above_lane(offset)] = 1'b1;
        end
      end
    end
  end

  // NEAR VERTICAL LANE
  // The choice is fixed for the row and follows its reads to the load.
  if (CANDIDATES == 7) begin : g_near_vertical
    logic [2:0] near_upper_stage;         // request, macro, pin

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        near_upper_stage <= '0;
      end else begin
        near_upper_stage <= {near_upper_stage[1:0], near_upper};
      end
    end

    assign vertical_load[0] = near_upper_stage[2] ? load.read_upper : load.read_lower;
    assign vertical_next[0] = near_upper_stage[2] ? incoming_upper : incoming_lower;
  end else begin : g_vertical_pair
    assign vertical_load = {load.read_lower, load.read_upper};
    assign vertical_next = {incoming_lower, incoming_upper};
  end

  // WINDOW REGISTERS
  // With seven or eight candidates the left lane holds the near horizontal
  // neighbour of L8 and L4, so no mux follows the registers. Column 0 takes the
  // parent's right neighbour as it arrives, and an odd column copies it from the
  // right lane at its last load, unless it is clamped onto the parent. The next
  // even column no longer needs the left neighbour it overwrites.
  logic [LANES-1:0] window_clock;

  for (genvar i = 0; i < LANES; i++) begin : g_window
    logic        enable;
    logic [31:0] next;
    logic [31:0] entry;

    if ((CANDIDATES < 9) && (i == LEFT_LANE)) begin : g_near
      logic       near_right;
      logic [2:0] near_right_stage;       // request, macro, pin
      logic       copy;

      assign near_right = column[0] ? ({1'b0, column[ADDRESS_BITS-1:1]} != parent_last) : (column == '0);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          near_right_stage <= '0;
        end else begin
          near_right_stage <= {near_right_stage[1:0], near_right};
        end
      end

      assign copy = (load.level != LEVEL16) && load.block_end && near_right_stage[2];
      assign enable = window_load[i] || copy;
      assign next = copy ? (load.read_center ? incoming_center : window_entry[RIGHT_LANE]) : window_next[i];
    end else begin : g_row
      assign enable = window_load[i];
      assign next = window_next[i];
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (window_clock[i])
    );

    always_ff @(posedge window_clock[i]) begin
      entry <= next;
    end

    assign window_entry[i] = entry;
  end

  // WINDOW STATUS
  logic [LANES-1:0] present_median;
  logic [LANES-1:0] present_fine;
  logic [LANES-1:0] present_first_row;

  always_comb begin
    present_median = '0;
    present_fine = '0;
    present_first_row = '0;
    for (int i = 0; i < 9; i++) begin
      present_median[i] = 1'b1;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      present_fine[i] = 1'b1;
    end
    for (int i = 0; i < ABOVE_LANE; i++) begin
      present_first_row[i] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= load.block_end;
    end
  end

  logic status_clock;

  clock_gate u_status_gate (
    .clk        (clk),
    .enable     (load.block_end || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_present <= '0;
      window_median <= 1'b0;
      window_tag <= '0;
    end else begin
      window_median <= (load.level == LEVEL16);
      window_tag <= load.tag;
      if (load.level == LEVEL16) begin
        window_present <= present_median;
      end else if (load.above_present) begin
        window_present <= present_fine;
      end else begin
        window_present <= present_first_row;
      end
    end
  end

  // RESOLVED-STORE WRITE REGISTER
  logic [1:0] pick_level;
  logic [1:0] pick_row;
  logic [ADDRESS_BITS-1:0] pick_column;

  assign pick_level = pick_tag[TAG_WIDTH-1 -: 2];
  assign pick_row = pick_tag[TAG_WIDTH-3 -: 2];
  assign pick_column = pick_tag[ADDRESS_BITS-1:0];

  logic [4:0]  result_write;              // res16_even, res16_odd, res8_even, res8_odd, res4_above
  logic [ADDRESS_BITS-1:0] result_address;
  logic [31:0] result_data;

  // The pick path is the longest, so the address and data registers take the
  // pick's valid only at their gate and keep it out of their data path.
  logic [4:0] pick_write;
  logic [ADDRESS_BITS-1:0] pick_address;

  always_comb begin
    case (pick_level)
      LEVEL16: begin
        pick_write = pick_row[0] ? 5'b00010 : 5'b00001;
        pick_address = {1'b0, pick_row[1], pick_column[ADDRESS_BITS-3:0]};
      end
      LEVEL8: begin
        pick_write = pick_row[0] ? 5'b01000 : 5'b00100;
        pick_address = {pick_row[1], pick_column[ADDRESS_BITS-2:0]};
      end
      default: begin
        pick_write = 5'b10000;
        pick_address = pick_column;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= '0;
    end else begin
      result_write <= pick_valid ? pick_write : 5'b00000;
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (pick_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_address <= '0;
      result_data <= '0;
    end else begin
      result_address <= pick_address;
      result_data <= pick_entry;
    end
  end

  // MACRO PORTS
  // The input writes the estimate stores and the write register the resolved
  // stores. The stream rules keep every read off a macro that is written.
  logic [3:0] short_write_request;
  logic [4:0] long_write_request;

  assign short_write_request = {result_write[1], result_write[0], store_write[1], store_write[0]};
  assign long_write_request = {store_write[4], store_write[3], result_write[3], result_write[2], store_write[2]};

  logic [3:0][ADDRESS_BITS-2:0] short_read_address;
  logic [4:0][ADDRESS_BITS-1:0] long_read_address;

  always_comb begin
    short_read_address[EST16_EVEN] = pair_read_address[0][ADDRESS_BITS-2:0];
    short_read_address[EST16_ODD] = pair_read_address[1][ADDRESS_BITS-2:0];
    short_read_address[RES16_EVEN] = pair_read_address[0][ADDRESS_BITS-2:0];
    short_read_address[RES16_ODD] = pair_read_address[1][ADDRESS_BITS-2:0];
    long_read_address[EST8] = own_read_address;
    long_read_address[RES8_EVEN] = (request_control.level == LEVEL4) ? pair_read_address[0] : above_read_address_q;
    long_read_address[RES8_ODD] = (request_control.level == LEVEL4) ? pair_read_address[1] : above_read_address_q;
    long_read_address[EST4_0] = own_read_address;
    long_read_address[EST4_1] = own_read_address;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      short_enable[i] = short_read[i] || short_write_request[i];
      short_write[i] = short_write_request[i];
      short_address[i] = short_write_request[i] ? ((i < 2) ? store_address[ADDRESS_BITS-2:0] : result_address[ADDRESS_BITS-2:0]) : short_read_address[i];
      short_write_data[i] = (i < 2) ? store_data : result_data;
    end
    for (int i = 0; i < 5; i++) begin
      long_enable[i] = long_read[i] || long_write_request[i];
      long_write[i] = long_write_request[i];
      long_address[i] = long_write_request[i] ? (((i == RES8_EVEN) || (i == RES8_ODD)) ? result_address : store_address) : long_read_address[i];
      long_write_data[i] = ((i == RES8_EVEN) || (i == RES8_ODD)) ? result_data : store_data;
    end
  end

  assign above_write_enable = result_write[4];
  assign above_write_address = result_address;
  assign above_write_data = result_data;
  assign above_read_enable = above_read;
  assign above_read_address = above_read_address_q;

  // SINGLE-PORT CHECK
  /* verilator lint_off SYNCASYNCNET */
  short_single_port : assert property (@(posedge clk) disable iff (!rst_n) (short_read & short_write_request) == '0)
    else $error("row_fetch: an L16 store is read and written in one cycle");
  long_single_port : assert property (@(posedge clk) disable iff (!rst_n) (long_read & long_write_request) == '0)
    else $error("row_fetch: an L8 or L4 store is read and written in one cycle");
  /* verilator lint_on SYNCASYNCNET */

endmodule
