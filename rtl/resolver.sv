// Weighted vector median over one candidate window.
module resolver #(
  parameter int CANDIDATES = 9,
  parameter int TAG_WIDTH = 32,
  localparam int LANES = (CANDIDATES > 9) ? CANDIDATES : 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        window_valid,
  input  logic [LANES-1:0][31:0]      window_entry,
  input  logic [LANES-1:0]            window_present,
  input  logic                        window_median,
  input  logic [TAG_WIDTH-1:0]        window_tag,
  output logic [CANDIDATES-1:0][3:0]  weight_index,
  input  logic [CANDIDATES-1:0][5:0]  weight_value,
  output logic                        pick_valid,
  output logic [31:0]                 pick_entry,
  output logic [TAG_WIDTH-1:0]        pick_tag
);

  // SIZES
  // Lanes from CANDIDATES up serve the median alone, where every weight is one. Their
  // terms are distances, gated by the lane's mask where a weighed lane sums them.
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int OTHERS = LANES - 1;
  localparam int PRODUCTS = CANDIDATES - 1;
  localparam int MEDIAN_LANES = LANES - CANDIDATES;
  localparam int MAX_DISTANCE = 2047 + 1023;
  localparam int MAX_TERM = 63 * MAX_DISTANCE;
  localparam int DISTANCE_WIDTH = $clog2(MAX_DISTANCE + 1);
  localparam int SUM_WIDTH = $clog2(PRODUCTS * MAX_TERM + MEDIAN_LANES * MAX_DISTANCE + 1);
  localparam int MEDIAN_SUM_WIDTH = $clog2(OTHERS * MAX_DISTANCE + 1);

  function automatic int pair_of(int first, int second);
    int low;
    int high;
    low = first < second ? first : second;
    high = first < second ? second : first;
    return low * LANES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  function automatic int other_of(int self, int slot);
    return slot < self ? slot : slot + 1;
  endfunction

  // STAGE VALIDS
  logic distance_valid;
  logic term_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      distance_valid <= window_valid;
      term_valid <= distance_valid;
      sum_valid <= term_valid;
    end
  end

  // STAGE CLOCKS
  logic distance_clk;
  logic term_clk;
  logic sum_clk;

  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (distance_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // MEDIAN LANE CLOCKS
  // Lanes from CANDIDATES up are masked at L8 and L4, so their distances, entries
  // and sums load only for a median window. The weighed lanes' sums mask these
  // stale distances by the lane's present bit, and the minimum search skips them.
  logic median_term;                      // the window in the edge 3 registers is a median
  logic median_distance_clk;
  logic median_sum_clk;

  if (LANES > CANDIDATES) begin : g_median_clocks
    clock_gate u_median_distance_gate (
      .clk         (clk),
      .enable      (window_valid && window_median),
      .test_enable (scan_en),
      .gated_clk   (median_distance_clk)
    );

    clock_gate u_median_sum_gate (
      .clk         (clk),
      .enable      (term_valid && median_term),
      .test_enable (scan_en),
      .gated_clk   (median_sum_clk)
    );
  end else begin : g_no_median_clocks
    assign median_distance_clk = 1'b0;
    assign median_sum_clk = 1'b0;
  end

  // WEIGHT LOOKUP
  // A masked candidate gets weight zero here, so its terms in the other sums vanish
  // without a mask at edge 4.
  logic [CANDIDATES-1:0][5:0] weight_next;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      weight_index[i] = window_entry[i][10:7];
      if (!window_present[i])
        weight_next[i] = 6'd0;
      else if (window_median)
        weight_next[i] = 6'd1;
      else
        weight_next[i] = weight_value[i];
    end
  end

  // PAIRWISE DISTANCES
  logic [PAIRS-1:0][DISTANCE_WIDTH-1:0] distance_next;

  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      logic signed [11:0] x_delta;
      logic signed [10:0] y_delta;
      logic [10:0]        x_size;
      logic [9:0]         y_size;

      assign x_delta = $signed({window_entry[i][31], window_entry[i][31:21]}) - $signed({window_entry[j][31], window_entry[j][31:21]});
      assign y_delta = $signed({window_entry[i][20], window_entry[i][20:11]}) - $signed({window_entry[j][20], window_entry[j][20:11]});
      assign x_size = x_delta[11] ? 11'(-x_delta) : x_delta[10:0];
      assign y_size = y_delta[10] ? 10'(-y_delta) : y_delta[9:0];
      assign distance_next[pair_of(i, j)] = DISTANCE_WIDTH'(x_size) + DISTANCE_WIDTH'(y_size);
    end
  end

  // EDGE 3 REGISTERS
  logic [PAIRS-1:0][DISTANCE_WIDTH-1:0] distance;
  logic [CANDIDATES-1:0][5:0]           weight;
  logic [LANES-1:0][31:0]               entry;
  logic [LANES-1:0]                     present;
  logic [TAG_WIDTH-1:0]                 tag;

  always_ff @(posedge distance_clk) begin
    weight <= weight_next;
    present <= window_present;
    tag <= window_tag;
    median_term <= window_median;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_distance_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_distance
      logic [DISTANCE_WIDTH-1:0] value;

      if (j < CANDIDATES) begin : g_weighed
        always_ff @(posedge distance_clk) begin
          value <= distance_next[pair_of(i, j)];
        end
      end else begin : g_median
        always_ff @(posedge median_distance_clk) begin
          value <= distance_next[pair_of(i, j)];
        end
      end

      assign distance[pair_of(i, j)] = value;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_entry
    logic [31:0] value;

    if (i < CANDIDATES) begin : g_weighed
      always_ff @(posedge distance_clk) begin
        value <= window_entry[i];
      end
    end else begin : g_median
      always_ff @(posedge median_distance_clk) begin
        value <= window_entry[i];
      end
    end

    assign entry[i] = value;
  end

  // FOLDED TERMS
  // A window stays in the edge 3 registers for two cycles, so each weighed lane
  // has multipliers for half its products and uses them in both cycles. The
  // first cycle adds the first half and the gated distances into a partial sum,
  // the second adds the other half to that partial sum. A multiplier with no
  // product in the second cycle gets zero.
  localparam int FIRST = (PRODUCTS + 1) / 2;
  localparam int SECOND = PRODUCTS - FIRST;

  logic [CANDIDATES-1:0][SUM_WIDTH-1:0] lane_total;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_lane
    logic                                 first_cycle;
    logic [FIRST-1:0][DISTANCE_WIDTH-1:0] slot_distance;
    logic [FIRST-1:0][5:0]                slot_weight;
    logic [SUM_WIDTH-1:0]                 extra;
    logic [SUM_WIDTH-1:0]                 partial;

    // Each lane has its own copy of distance_valid as the select, so that no
    // single flop drives the selects of every multiplier through a long tree.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        first_cycle <= 1'b0;
      else
        first_cycle <= window_valid;
    end

    always_comb begin
      for (int s = 0; s < FIRST; s++) begin
        if (first_cycle) begin
          slot_distance[s] = distance[pair_of(i, other_of(i, s))];
          slot_weight[s] = weight[other_of(i, s)];
        end else if (s < SECOND) begin
          slot_distance[s] = distance[pair_of(i, other_of(i, FIRST + s))];
          slot_weight[s] = weight[other_of(i, FIRST + s)];
        end else begin
          slot_distance[s] = '0;
          slot_weight[s] = '0;
        end
      end
    end

    always_comb begin
      extra = '0;
      if (first_cycle) begin
        for (int j = CANDIDATES; j < LANES; j++)
          extra = extra + SUM_WIDTH'(distance[pair_of(i, j)] & {DISTANCE_WIDTH{present[j]}});
      end else begin
        extra = partial;
      end
    end

    always_comb begin
      lane_total[i] = extra;
      for (int s = 0; s < FIRST; s++)
        lane_total[i] = lane_total[i] + SUM_WIDTH'(slot_weight[s] * slot_distance[s]);
    end

    // EDGE 4 REGISTER
    always_ff @(posedge term_clk) begin
      partial <= lane_total[i];
    end
  end

  // EDGE 5 REGISTERS
  // Entries, mask, tag and the median lanes' distances skip the edge 4 register,
  // because a window arrives at most every second cycle and the edge 3 copy is
  // still unchanged at edge 5.
  logic [CANDIDATES-1:0][SUM_WIDTH-1:0] sum;
  logic [LANES-1:0][31:0]               sum_entry;
  logic [LANES-1:0]                     sum_present;
  logic [TAG_WIDTH-1:0]                 sum_tag;

  always_ff @(posedge sum_clk) begin
    sum <= lane_total;
    sum_present <= present;
    sum_tag <= tag;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_sum_entry
    logic [31:0] value;

    if (i < CANDIDATES) begin : g_weighed
      always_ff @(posedge sum_clk) begin
        value <= entry[i];
      end
    end else begin : g_median
      always_ff @(posedge median_sum_clk) begin
        value <= entry[i];
      end
    end

    assign sum_entry[i] = value;
  end

  // MEDIAN LANE SUMS
  // A lane from CANDIDATES up is present only in the median, where all nine lanes
  // are, so its sum adds every distance without a mask.
  logic [LANES-1:0][SUM_WIDTH-1:0] lane_sum;

  assign lane_sum[CANDIDATES-1:0] = sum;

  for (genvar i = CANDIDATES; i < LANES; i++) begin : g_median_lane
    logic [MEDIAN_SUM_WIDTH-1:0] median_sum_next;
    logic [MEDIAN_SUM_WIDTH-1:0] median_sum;

    always_comb begin
      median_sum_next = '0;
      for (int k = 0; k < OTHERS; k++)
        median_sum_next = median_sum_next + MEDIAN_SUM_WIDTH'(distance[pair_of(i, other_of(i, k))]);
    end

    always_ff @(posedge median_sum_clk) begin
      median_sum <= median_sum_next;
    end

    assign lane_sum[i] = SUM_WIDTH'(median_sum);
  end

  // MINIMUM SEARCH
  logic [PAIRS-1:0] lower_wins;
  logic [LANES-1:0] winner;

  for (genvar i = 0; i < LANES; i++) begin : g_compare_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_compare
      assign lower_wins[pair_of(i, j)] = lane_sum[i] <= lane_sum[j];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = sum_present[i];
      for (int j = 0; j < i; j++)
        if (sum_present[j] && lower_wins[pair_of(j, i)])
          winner[i] = 1'b0;
      for (int j = i + 1; j < LANES; j++)
        if (sum_present[j] && !lower_wins[pair_of(i, j)])
          winner[i] = 1'b0;
    end
  end

  always_comb begin
    pick_entry = '0;
    for (int i = 0; i < LANES; i++)
      pick_entry = pick_entry | (sum_entry[i] & {32{winner[i]}});
  end

  assign pick_valid = sum_valid;
  assign pick_tag = sum_tag;

  // WINDOW SPACING
  /* verilator lint_off SYNCASYNCNET */
  window_spacing : assert property (@(posedge clk) disable iff (!rst_n) !(distance_valid && window_valid))
    else $error("resolver: windows arrive less than two cycles apart");
  /* verilator lint_on SYNCASYNCNET */

endmodule
