`timescale 1ns / 1ps

module resolver_tb #(
  parameter int CANDIDATES = 9,
  parameter int TAG_WIDTH = 32,
  parameter real PERIOD_NS = 8.4175
);

  localparam int LANES = (CANDIDATES > 9) ? CANDIDATES : 9;
  localparam int MEDIAN_WINDOW = 9;
  localparam int LATENCY = 3;
  localparam int REPORT_LIMIT = 8;

  // The blocks above take the last lanes of a weighed window, from lane 4 at 7 candidates,
  // lane 5 at 8 and lane 6 from 9 up.
  localparam int FIRST_ABOVE = (CANDIDATES == 7) ? 4 : (CANDIDATES == 8) ? 5 : 6;

  localparam logic [31:0] CORNER_LOW = {11'h400, 10'h200, 11'd0};
  localparam logic [31:0] CORNER_HIGH = {11'h3ff, 10'h1ff, 11'd0};

  typedef logic [LANES-1:0][31:0] entries_t;
  typedef logic [LANES-1:0] lanes_t;
  typedef logic [15:0][5:0] weights_t;

  // WINDOW KINDS
  localparam int RANDOM = 0;
  localparam int WIDEST = 1;
  localparam int TIES = 2;
  localparam int MASKED = 3;
  localparam int MEDIAN = 4;
  localparam int AFTER_RESET = 5;
  localparam int REVIEW = 6;
  localparam int KINDS = 7;

  string kind_name [KINDS] = '{"random", "widest", "ties", "masked", "median", "after reset", "review"};

  // DUT PORTS
  logic                             clk;
  logic                             rst_n;
  logic                             scan_en;
  logic                             window_valid;
  entries_t                         window_entry;
  lanes_t                           window_present;
  logic                             window_median;
  logic [TAG_WIDTH-1:0]             window_tag;
  logic [CANDIDATES-1:0][3:0]       weight_index;
  logic [CANDIDATES-1:0][5:0]       weight_value;
  logic                             pick_valid;
  logic [31:0]                      pick_entry;
  logic [TAG_WIDTH-1:0]             pick_tag;

  resolver #(
    .CANDIDATES (CANDIDATES),
    .TAG_WIDTH  (TAG_WIDTH)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window_entry   (window_entry),
    .window_present (window_present),
    .window_median  (window_median),
    .window_tag     (window_tag),
    .weight_index   (weight_index),
    .weight_value   (weight_value),
    .pick_valid     (pick_valid),
    .pick_entry     (pick_entry),
    .pick_tag       (pick_tag)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // WEIGHT TABLE
  weights_t table_weight;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++)
      weight_value[i] = table_weight[weight_index[i]];
  end

  // REFERENCE
  function automatic int horizontal(logic [31:0] entry);
    return int'($signed(entry[31:21]));
  endfunction

  function automatic int vertical(logic [31:0] entry);
    return int'($signed(entry[20:11]));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int distance(logic [31:0] first, logic [31:0] second);
    return magnitude(horizontal(first) - horizontal(second)) + magnitude(vertical(first) - vertical(second));
  endfunction

  // Lanes from CANDIDATES up are present only in the median, so they always weigh one.
  function automatic int weight_of(weights_t weights, int lane, logic [31:0] entry, logic median);
    if (median || lane >= CANDIDATES)
      return 1;
    return int'(weights[entry[10:7]]);
  endfunction

  // The reference functions are kept out of line, because Verilator otherwise copies
  // them into every call and the bench takes several times as long to build.
  function automatic longint lane_sum(weights_t weights, int lane, entries_t entries, lanes_t present, logic median);
    /* verilator no_inline_task */
    longint total = 0;
    for (int k = 0; k < LANES; k++)
      if (present[k] && k != lane)
        total += longint'(weight_of(weights, k, entries[k], median)) * distance(entries[lane], entries[k]);
    return total;
  endfunction

  // Equal sums go to the lower lane, so only a strictly smaller sum replaces the best.
  function automatic int reference_lane(weights_t weights, entries_t entries, lanes_t present, logic median);
    /* verilator no_inline_task */
    int best = -1;
    longint best_sum = 0;
    for (int i = 0; i < LANES; i++) begin
      if (present[i]) begin
        longint total = lane_sum(weights, i, entries, present, median);
        if (best < 0 || total < best_sum) begin
          best = i;
          best_sum = total;
        end
      end
    end
    return best;
  endfunction

  function automatic logic ties_above(weights_t weights, int lane, entries_t entries, lanes_t present, logic median);
    /* verilator no_inline_task */
    longint best_sum = lane_sum(weights, lane, entries, present, median);
    for (int i = lane + 1; i < LANES; i++)
      if (present[i] && lane_sum(weights, i, entries, present, median) == best_sum)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint largest_sum(weights_t weights, entries_t entries, lanes_t present, logic median);
    /* verilator no_inline_task */
    longint largest = 0;
    for (int i = 0; i < LANES; i++)
      if (present[i] && lane_sum(weights, i, entries, present, median) > largest)
        largest = lane_sum(weights, i, entries, present, median);
    return largest;
  endfunction

  // EXPECTED PICKS
  typedef struct {
    longint               due;
    int                   number;
    int                   kind;
    int                   lane;
    logic [31:0]          entry;
    logic [TAG_WIDTH-1:0] tag;
    entries_t             entries;
    lanes_t               present;
    logic                 median;
    weights_t             weights;
  } expected_t;

  expected_t expected [$];
  longint edge_count = 0;
  int failures = 0;
  int picks = 0;
  int lost = 0;
  int sent [KINDS];
  int windows_sent = 0;
  int ties_sent = 0;
  longint largest = 0;
  int resets = 0;
  int caught [4];

  function automatic void report_window(expected_t window);
    $display("BENCH   window %0d (%s) sent for edge %0d, median %0b, present %b", window.number,
             kind_name[window.kind], window.due - LATENCY, window.median, window.present);
    for (int i = 0; i < LANES; i++) begin
      string state = "masked";
      if (window.present[i])
        state = $sformatf("sum %0d", lane_sum(window.weights, i, window.entries, window.present, window.median));
      $display("BENCH     lane %0d entry %08h (%0d, %0d) cost %0d weight %0d %s", i, window.entries[i],
               horizontal(window.entries[i]), vertical(window.entries[i]), window.entries[i][10:0],
               weight_of(window.weights, i, window.entries[i], window.median), state);
    end
    $display("BENCH     expected lane %0d entry %08h tag %08h", window.lane, window.entry, window.tag);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %s", message);
  endfunction

  // PICK MONITOR
  // The monitor samples the outputs at the edge that would load them downstream, so a
  // reset that clears a pick before that edge loses it.
  always @(posedge clk) begin
    expected_t window;
    edge_count++;
    if (!rst_n && pick_valid !== 1'b0)
      fail($sformatf("pick_valid not low during reset at edge %0d", edge_count));
    if (rst_n && $isunknown(pick_valid))
      fail($sformatf("pick_valid unknown at edge %0d", edge_count));
    if (rst_n && pick_valid) begin
      picks++;
      if (expected.size() == 0) begin
        fail($sformatf("extra pick at edge %0d, entry %08h tag %08h", edge_count, pick_entry, pick_tag));
      end else begin
        window = expected.pop_front();
        if (window.due != edge_count || pick_entry !== window.entry || pick_tag !== window.tag) begin
          fail($sformatf("pick at edge %0d entry %08h tag %08h, expected edge %0d entry %08h (lane %0d) tag %08h",
                         edge_count, pick_entry, pick_tag, window.due, window.entry, window.lane, window.tag));
          if (failures <= REPORT_LIMIT)
            report_window(window);
        end
      end
    end else if (expected.size() != 0 && expected[0].due <= edge_count) begin
      window = expected.pop_front();
      fail($sformatf("missing pick at edge %0d for window %0d, tag %08h", window.due, window.number, window.tag));
      if (failures <= REPORT_LIMIT)
        report_window(window);
    end
  end

  // Windows still in the pipeline when rst_n falls are lost. Each reset is counted by the
  // places where it finds windows: at the input, or after edge 3, 4 or 5.
  always @(negedge rst_n) begin
    logic [3:0] places;
    places = '0;
    if (edge_count > 0)
      resets++;
    foreach (expected[n])
      places[(expected[n].due - edge_count > LATENCY) ? 0 : LATENCY + 1 - int'(expected[n].due - edge_count)] = 1'b1;
    for (int k = 0; k < 4; k++)
      caught[k] += places[k];
    lost += expected.size();
    expected.delete();
  end

  // STEPS
  localparam int WINDOW = 0;
  localparam int TABLE = 1;
  localparam int RESET = 2;
  localparam int DRAIN = 3;

  typedef struct {
    int       action;
    int       kind;
    entries_t entries;
    lanes_t   present;
    logic     median;
    int       cycles;
    int       delay_ps;
    int       hold;
    weights_t weights;
  } step_t;

  // STIMULUS
  // The phases write the whole run as a list of steps, which one driver then plays. They
  // live in a class, because Verilator copies module functions into every call.
  class stimulus;

    // RANDOM NUMBERS
    // A generator of our own keeps the windows of a seed the same in every simulator. No
    // expression draws twice, and no draw sits in a branch of ?: or behind && or ||,
    // because Verilator evaluates arguments right to left and both branches of ?:.
    logic [63:0] random_state;

    function new(int unsigned seed);
      random_state = {32'h9e3779b9, seed} | 64'd1;
    endfunction

    function logic [31:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0];
    endfunction

    function int pick_below(int limit);
      return int'(next_random() % limit);
    endfunction

    function int pick_between(int low, int high);
      return low + pick_below(high - low + 1);
    endfunction

    step_t steps [$];

    // A window every second cycle is the full rate. A window with no cycles after it is
    // left on the inputs for the reset that follows.
    function void add_window(int kind, entries_t entries, lanes_t present, logic median, int spacing);
      step_t step;
      step.action = WINDOW;
      step.kind = kind;
      step.entries = entries;
      step.present = present;
      step.median = median;
      step.cycles = spacing;
      steps.push_back(step);
    endfunction

    function void add_table(weights_t weights);
      step_t step;
      step.action = TABLE;
      step.weights = weights;
      steps.push_back(step);
    endfunction

    function void add_reset(int offset, int delay_ps, int hold);
      step_t step;
      step.action = RESET;
      step.cycles = offset;
      step.delay_ps = delay_ps;
      step.hold = hold;
      steps.push_back(step);
    endfunction

    function void add_drain();
      step_t step;
      step.action = DRAIN;
      steps.push_back(step);
    endfunction

    // WEIGHT TABLES
    function weights_t random_table();
      weights_t weights;
      for (int k = 0; k < 16; k++)
        weights[k] = 6'(next_random());
      return weights;
    endfunction

    function weights_t constant_table(int value);
      weights_t weights;
      for (int k = 0; k < 16; k++)
        weights[k] = 6'(value);
      return weights;
    endfunction

    // MASKS
    function lanes_t weighed_lanes();
      lanes_t present = '0;
      for (int i = 0; i < CANDIDATES; i++)
        present[i] = 1'b1;
      return present;
    endfunction

    function lanes_t first_row_lanes();
      lanes_t present = weighed_lanes();
      for (int i = FIRST_ABOVE; i < CANDIDATES; i++)
        present[i] = 1'b0;
      return present;
    endfunction

    function lanes_t median_lanes();
      lanes_t present = '0;
      for (int i = 0; i < MEDIAN_WINDOW; i++)
        present[i] = 1'b1;
      return present;
    endfunction

    // The own estimate is never masked.
    function lanes_t random_weighed_mask();
      lanes_t present = weighed_lanes() & lanes_t'(next_random());
      present[0] = 1'b1;
      return present;
    endfunction

    function lanes_t random_legal_mask(logic median);
      if (median)
        return median_lanes();
      return (pick_below(3) == 0) ? first_row_lanes() : weighed_lanes();
    endfunction

    // ENTRIES
    function logic [31:0] make_entry(int x, int y, int cost);
      return {11'(x), 10'(y), 11'(cost)};
    endfunction

    function entries_t random_entries();
      entries_t entries;
      for (int i = 0; i < LANES; i++)
        entries[i] = next_random();
      return entries;
    endfunction

    function entries_t near_entries(int spread);
      entries_t entries;
      int x = pick_between(-1024 + spread, 1023 - spread);
      int y = pick_between(-512 + spread, 511 - spread);
      for (int i = 0; i < LANES; i++) begin
        int dx = pick_between(-spread, spread);
        int dy = pick_between(-spread, spread);
        entries[i] = make_entry(x + dx, y + dy, pick_below(2048));
      end
      return entries;
    endfunction

    function entries_t random_or_near_entries(int widest_spread);
      if (pick_below(2) == 0)
        return random_entries();
      return near_entries(pick_between(1, widest_spread));
    endfunction

    // Corners of the vector range, so that distances are 0 or 3,070, with a few lanes
    // moved by a quarter-pel in the last style to make the largest sums differ.
    function entries_t widest_entries(int style);
      entries_t entries;
      int lone = pick_below(LANES);
      for (int i = 0; i < LANES; i++) begin
        logic high;
        case (style)
          0: high = (i != lone);
          1: high = (i == lone);
          default: high = next_random() % 2;
        endcase
        entries[i] = (high ? CORNER_HIGH : CORNER_LOW) | 32'(pick_below(2048));
        if (style == 3) begin
          if (pick_below(4) == 0)
            entries[i][31:21] = high ? 11'h3fe : 11'h401;
        end
      end
      return entries;
    endfunction

    // Entries from a palette of two or three vectors, with costs from two weight groups, so
    // that several lanes share each sum.
    function entries_t palette_entries();
      entries_t entries;
      logic [31:0] palette [3];
      int colours = pick_between(2, 3);
      for (int p = 0; p < 3; p++) begin
        int x = pick_between(-40, 40);
        palette[p] = make_entry(x, pick_between(-40, 40), 0);
      end
      for (int i = 0; i < LANES; i++) begin
        entries[i] = palette[pick_below(colours)];
        entries[i][10:0] = 11'(pick_below(256));
      end
      return entries;
    endfunction

    // Lane 0 sits off the axis of two clusters mirrored about a center, at equal distance
    // from both, so the clusters' sums tie when they hold equal weight.
    function entries_t mirrored_entries();
      entries_t entries;
      int x = pick_between(-600, 600);
      int y = pick_between(-300, 300);
      int reach = pick_between(1, 400);
      int rise = pick_between(1, 200);
      int cost = pick_below(2048);
      entries[0] = make_entry(x, y + rise, cost);
      for (int i = 1; i < LANES; i++)
        entries[i] = make_entry((i % 2) ? x + reach : x - reach, y, cost);
      return entries;
    endfunction

    function entries_t equal_entries();
      entries_t entries;
      logic [31:0] vector = next_random() & 32'hfffff800;
      for (int i = 0; i < LANES; i++)
        entries[i] = vector | 32'(pick_below(2048));
      return entries;
    endfunction

    // Masked lanes sit at a far corner, so that counting one would move the pick.
    function entries_t with_masked_far(entries_t entries, lanes_t present);
      for (int i = 0; i < LANES; i++)
        if (!present[i]) begin
          entries[i] = pick_below(2) ? CORNER_HIGH : CORNER_LOW;
          entries[i][10:0] = 11'(pick_below(2048));
        end
      return entries;
    endfunction

    // TEST PHASES
    function void random_phase(int count, int spacing_low, int spacing_high);
      add_table(random_table());
      repeat (count) begin
        logic median = (pick_below(4) == 0);
        entries_t entries = random_or_near_entries(64);
        lanes_t present = random_legal_mask(median);
        add_window(RANDOM, entries, present, median, pick_between(spacing_low, spacing_high));
      end
      add_drain();
    endfunction

    // Weights of 62 and 63 in the second half make the largest sums differ by 3,070.
    function void widest_phase(int count);
      weights_t mixed;
      for (int k = 0; k < 16; k++)
        mixed[k] = 6'(62 + k % 2);
      add_table(constant_table(63));
      repeat (count) begin
        logic median = (pick_below(5) == 0);
        entries_t entries = widest_entries(pick_below(4));
        add_window(WIDEST, entries, median ? median_lanes() : weighed_lanes(), median, pick_between(2, 3));
      end
      add_drain();
      add_table(mixed);
      repeat (count) begin
        lanes_t present = (pick_below(3) == 0) ? first_row_lanes() : weighed_lanes();
        add_window(WIDEST, widest_entries(pick_below(4)), present, 1'b0, 2);
      end
      add_drain();
    endfunction

    // The table changes between windows, after the edge that took the last window's weights.
    function void ties_phase(int count);
      weights_t paired;
      for (int k = 0; k < 16; k++)
        paired[k] = (k % 2) ? 6'd7 : 6'd3;
      repeat (count) begin
        logic median = (pick_below(4) == 0);
        lanes_t present = median_lanes();
        entries_t entries;
        if (!median) begin
          if (pick_below(2) == 0)
            present = weighed_lanes();
          else
            present = random_weighed_mask();
        end
        case (pick_below(3))
          0: begin
            add_table(constant_table(pick_between(1, 63)));
            entries = equal_entries();
          end
          1: begin
            add_table(constant_table(pick_between(1, 63)));
            entries = mirrored_entries();
          end
          default: begin
            add_table(paired);
            entries = palette_entries();
          end
        endcase
        add_window(TIES, entries, present, median, pick_between(2, 5));
      end
      add_drain();
    endfunction

    function void masked_phase(int count);
      add_table(random_table());
      repeat (count) begin
        lanes_t present = first_row_lanes();
        entries_t entries;
        if (pick_below(2) != 0)
          present = random_weighed_mask();
        entries = with_masked_far(random_or_near_entries(200), present);
        add_window(MASKED, entries, present, 1'b0, pick_between(2, 5));
      end
      add_drain();
    endfunction

    // Slots C, W, E and NW at (100, 0) and N, S, NE, SW and SE at (0, 0) filter to (0, 0).
    function void median_phase(int count);
      entries_t entries = random_entries();
      add_table(random_table());
      for (int i = 0; i < MEDIAN_WINDOW; i++)
        entries[i] = make_entry((i == 0 || i == 3 || i == 4 || i == 5) ? 100 : 0, 0, 16 * i);
      add_window(MEDIAN, entries, median_lanes(), 1'b1, 2);
      repeat (count) begin
        entries = random_or_near_entries(32);
        add_window(MEDIAN, entries, median_lanes(), 1'b1, pick_between(2, 5));
      end
      add_drain();
    endfunction

    // The design review's windows for the fold, with lanes 0 to 7 present: F2, where a
    // product counted twice in the second cycle ties lanes 3 and 6, and two windows where a
    // select stuck in the first cycle or a lost partial sum turns the winner into a tie
    // that the lower lane takes. The review worked them out for 8 candidates, and with
    // the same lanes present the winner is the same at 9 to 11.
    function void review_phase();
      int vectors [3][8][2] = '{
        '{'{0, 4}, '{0, 16}, '{-16, 16}, '{20, -16}, '{8, -12}, '{24, 0}, '{16, -12}, '{-8, -12}},
        '{'{-24, 0}, '{24, -12}, '{16, 12}, '{-20, 16}, '{-12, 0}, '{0, 4}, '{24, -4}, '{-24, -12}},
        '{'{0, -16}, '{-8, -8}, '{16, 0}, '{-24, -12}, '{0, 8}, '{12, -4}, '{-8, 4}, '{24, 12}}};
      int weights [3][8] = '{
        '{2, 63, 8, 63, 13, 13, 13, 1},
        '{8, 8, 8, 8, 2, 2, 3, 1},
        '{8, 3, 8, 3, 13, 2, 3, 2}};
      int winners [3] = '{6, 5, 4};
      weights_t table_weights = constant_table(0);
      if (CANDIDATES < 8)
        return;
      for (int w = 0; w < 3; w++) begin
        entries_t entries;
        lanes_t present = '0;
        for (int i = 0; i < 8; i++)
          table_weights[i] = 6'(weights[w][i]);
        for (int i = 0; i < LANES; i++) begin
          if (i < 8) begin
            entries[i] = make_entry(vectors[w][i][0], vectors[w][i][1], 128 * i + i);
            present[i] = 1'b1;
          end else begin
            entries[i] = CORNER_HIGH;
          end
        end
        if (reference_lane(table_weights, entries, present, 1'b0) != winners[w])
          fail($sformatf("review window %0d: the reference picks lane %0d, the review lane %0d", w,
                         reference_lane(table_weights, entries, present, 1'b0), winners[w]));
        add_table(table_weights);
        add_window(REVIEW, entries, present, 1'b0, 2);
      end
      add_drain();
    endfunction

    // rst_n falls at a random point of the cycle 0 to 4 cycles after the last window of a
    // burst is driven, so it catches windows at the input and after every edge. It rises
    // at a falling edge, and the next window comes in the first cycle after the reset.
    function void reset_phase(int count);
      int half_ps = int'(PERIOD_NS * 500.0);
      add_table(random_table());
      for (int round = 0; round < count; round++) begin
        int burst = pick_between(1, 5);
        int spacing = pick_between(2, 3);
        int delay_ps;
        for (int b = 0; b < burst; b++) begin
          logic median = (pick_below(4) == 0);
          entries_t entries = random_entries();
          add_window(RANDOM, entries, random_legal_mask(median), median, (b < burst - 1) ? spacing : 0);
        end
        delay_ps = pick_between(500, half_ps - 500);
        delay_ps += pick_below(2) ? half_ps : 0;
        add_reset(round % 5, delay_ps, pick_between(1, 3));
        repeat (pick_between(2, 6)) begin
          logic median = (pick_below(4) == 0);
          entries_t entries = near_entries(pick_between(1, 64));
          lanes_t present = random_legal_mask(median);
          add_window(AFTER_RESET, entries, present, median, pick_between(2, 5));
        end
        add_drain();
      end
    endfunction

  endclass

  stimulus source;

  // DRIVER
  // Inputs change at the falling edge, and outside windows they carry random values that
  // the resolver must ignore.
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      window_valid = 1'b0;
      for (int i = 0; i < LANES; i++)
        window_entry[i] = source.next_random();
      window_present = lanes_t'(source.next_random());
      window_median = source.next_random() % 2;
      window_tag = source.next_random();
    end
  endtask

  task automatic send(step_t step);
    expected_t window;
    window_valid = 1'b1;
    window_entry = step.entries;
    window_present = step.present;
    window_median = step.median;
    window_tag = source.next_random();
    window.due = edge_count + 1 + LATENCY;
    window.number = windows_sent;
    window.kind = step.kind;
    window.lane = reference_lane(table_weight, step.entries, step.present, step.median);
    window.entry = step.entries[window.lane];
    window.tag = window_tag;
    window.entries = step.entries;
    window.present = step.present;
    window.median = step.median;
    window.weights = table_weight;
    expected.push_back(window);
    windows_sent++;
    sent[step.kind]++;
    if (ties_above(table_weight, window.lane, step.entries, step.present, step.median))
      ties_sent++;
    if (largest_sum(table_weight, step.entries, step.present, step.median) > largest)
      largest = largest_sum(table_weight, step.entries, step.present, step.median);
  endtask

  task automatic play(step_t step);
    case (step.action)
      WINDOW: begin
        send(step);
        idle(step.cycles);
      end
      TABLE: table_weight = step.weights;
      RESET: begin
        idle(step.cycles);
        #(step.delay_ps * 1ps);
        rst_n = 1'b0;
        idle(step.hold + 1);
        rst_n = 1'b1;
      end
      default: begin
        idle(LATENCY + 2);
        if (expected.size() != 0)
          fail($sformatf("%0d picks still due after the drain", expected.size()));
      end
    endcase
  endtask

  // RUN
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    source = new(seed);
    for (int k = 0; k < KINDS; k++)
      sent[k] = 0;
    for (int k = 0; k < 4; k++)
      caught[k] = 0;

    source.random_phase(800, 2, 2);
    source.random_phase(400, 3, 5);
    source.widest_phase(200);
    source.ties_phase(400);
    source.masked_phase(400);
    source.median_phase(300);
    source.reset_phase(60);
    source.review_phase();
    source.random_phase(1500, 2, 5);

    scan_en = 1'b0;
    rst_n = 1'b0;
    table_weight = source.random_table();
    idle(3);
    rst_n = 1'b1;
    idle(2);
    foreach (source.steps[n])
      play(source.steps[n]);

    $display("BENCH CANDIDATES=%0d TAG_WIDTH=%0d windows %0d picks %0d lost in resets %0d, ties to the lower lane %0d",
             CANDIDATES, TAG_WIDTH, windows_sent, picks, lost, ties_sent);
    for (int k = 0; k < KINDS; k++)
      $display("BENCH   %s windows %0d", kind_name[k], sent[k]);
    $display("BENCH   largest sum %0d", largest);
    $display("BENCH   resets %0d, finding windows at the input %0d, after edge 3 %0d, after edge 4 %0d, after edge 5 %0d",
             resets, caught[0], caught[1], caught[2], caught[3]);
    if (picks + lost != windows_sent)
      fail($sformatf("%0d windows sent, %0d picked and %0d lost", windows_sent, picks, lost));
    for (int k = 0; k < 4; k++)
      if (caught[k] == 0)
        fail("no reset found a window at one of the places in the pipeline");
    if (failures != 0)
      $display("BENCH FAIL %0d mismatches", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
