`timescale 1ns / 1ps

module edelweiss_tb #(
  parameter int CANDIDATES = 7            // the value the design is built with, which the cases must match
);

  import edelweiss_tb_pkg::*;

  // TIMING
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.1;

  // LIMITS
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 64;
  localparam int RELOAD_POLLS = 4;    // STATUS reads, two pclk cycles each
  localparam int WATCH_MARGIN = 4;     // the pin register and the skid hold three entries, and one more passes
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam longint HD_WATCHDOG_CYCLES = 500000;
  localparam longint UHD_WATCHDOG_CYCLES = 2000000;
  localparam longint STALLED_WATCHDOG_CYCLES = 4000000;
  localparam longint HD_FIELD_LIMIT = 360000;     // 1080p at one block every two cycles
  localparam longint UHD_FIELD_LIMIT = 1440000;   // 2160p, four times the 1080p bound

  // OUTPUT VECTOR LIMITS
  localparam int MVX_MIN = -512;
  localparam int MVX_MAX = 511;
  localparam int MVY_MIN = -256;
  localparam int MVY_MAX = 255;

  // OUTPUT COST LIMIT
  localparam int COST_MAX = 1023;

  localparam int OUTPUT_SLOTS = 9;           // the output FIFO (8) and the output register
  localparam int HOLD_CYCLES = 64;

  // STALL SCHEDULE
  localparam int LONG_STALL = 600;
  localparam int STALL_LIMIT = 20000;
  localparam int INPUT_HELD = 64;       // cycles of in_ready low with an entry on offer that end a long stall
  localparam int ROW_END_LEAD = 3;      // blocks of the row still to leave when a long stall starts
  localparam int LEVEL_LEAD = 4;        // entries still to take before the first entry of the new level
  localparam int FIELD_END_LEAD = 6;
  localparam int STALL_PERIOD = 8;      // output rows, of which the last RANDOM_ROWS have random stalls
  localparam int RANDOM_ROWS = 2;

  // A short close stops the issue once the strobe has passed its three stages and the pending
  // flag. The FIFO (8) and the output register then hold at most nine issued blocks, and a few
  // more can issue on the way, so more than 16 blocks after a closing strobe is a fault.
  localparam int SHORT_CLOSE_TAIL = 16;

  // CASE STORAGE
  // The cases of a run share one store, which holds the level's largest field: 1080p (170,160 entries),
  // or 2160p (680,400) on the derivative.
  localparam int SLOTS = 6;
  localparam int CAPACITY = (MAX_BLOCKS > 512) ? 1048576 : 262144;
  localparam logic [35:0] EMPTY_ENTRY = '1;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  bit known_controls;   // +known_controls: no control output is X or Z once both resets have been applied
  string case_folder;   // +cases=DIR, default tests/cases/

  // DUT PORTS
  logic        clk;
  logic        rst_n;
  logic [31:0] in_data;
  logic [1:0]  in_level;
  logic        in_row_start;
  logic        in_field_start;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_row_start;
  logic        out_valid;
  logic        out_ready;
  logic        fld_start;
  logic        fld_done;
  logic        pclk;
  logic        presetn;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef UHD
  edelweiss_uhd dut (
`else
  edelweiss dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_level       (in_level),
    .in_row_start   (in_row_start),
    .in_field_start (in_field_start),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_data       (out_data),
    .out_row_start  (out_row_start),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .fld_start      (fld_start),
    .fld_done       (fld_done),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCK PHASES
  event clk_sample;   // just before a rising clk edge
  event clk_drive;    // DRIVE_DELAY_NS after it
  event pclk_sample;
  event pclk_drive;
  event test_start;

  longint cycle;
  int unsigned main_random;
  int unsigned source_random;
  int unsigned sink_random;

  // CASES
  logic [35:0] case_input [CAPACITY];
  logic [35:0] case_output [CAPACITY];
  logic [31:0] case_config [SLOTS * CFG_LINES];
  logic [35:0] file_buffer [CAPACITY];
  int          input_base [SLOTS];
  int          output_base [SLOTS];
  int          inputs_stored;
  int          outputs_stored;
  logic [31:0] config_buffer [CFG_LINES];
  int          input_count [SLOTS];
  int          output_count [SLOTS];
  string       case_name [SLOTS];

  // SOURCE STATE
  logic [35:0]  source_queue [$];
  source_mode_t source_mode;
  int           source_cadence;
  int           source_gap;
  bit           source_offering;
  bit           source_transferred;
  int           source_truncate_keep;  // -1 when no truncation is asked for
  int unsigned  source_pushed;
  int unsigned  source_taken;

  // SINK STATE
  sink_mode_t sink_mode;
  int         sink_run;
  bit         sink_level;
  bit         sink_hold;   // out_ready low whatever the mode

  // OUTPUT CHECKER STATE
  typedef enum int {
    FIELD_FULL,
    FIELD_ORDER_ERROR,
    FIELD_SHORT,
    FIELD_EMPTY    // closed short before its first entry, so it sends no block
  } field_end_t;

  // An aborted field may end after any prefix of its output.
  typedef struct {
    int          slot;
    field_end_t  ending;
    int unsigned input_end;    // source_pushed after the field's last entry
  } field_t;

  field_t      expected_fields [$];
  int          output_index;
  int          strobe_output_index;  // output_index at the last fld_start
  int          fields_done;
  int          blocks_checked;
  longint      field_start_cycle;
  longint      take_cycle;           // cycle of the last input transfer
  longint      field_done_cycle;
  bit          stall_previous;
  logic [32:0] stall_entry;
  bit          transfer_previous;
  bit          done_previous;
  int          core_release_samples;
  bit          watch_active;         // in_ready must stay high while the input takes L8 row 0
  int unsigned watch_first;
  int unsigned watch_last;
  int          apb_release_samples;
  bit          resets_applied;

  // APB MASTER STATE
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          release_reset;  // presetn rises with this transfer's setup phase
  } apb_request_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    bit          refused;
  } storm_write_t;

  apb_request_t apb_requests [$];
  logic [31:0]  apb_read_data [$];
  bit           apb_errors [$];
  int           apb_wait_counts [$];
  int           apb_last_waits;   // wait states of the transfer that apb_result returned last
  int           apb_submitted;
  int           apb_completed;
  event         apb_transfer_done;

  // FAILURE AND PASS
  bit   failed;
  event halted;

  // A simulator may finish the time step after $finish, so the failing process stops here for good.
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, reason, cycle, $time);
    failed = 1'b1;
    $finish;
    @(halted);
  endtask

  task automatic pass();
    repeat (64) @(clk_drive);
    if (expected_fields.size() != 0) begin
      fail($sformatf("%0d expected fields never ended", expected_fields.size()));
    end
    if (source_queue.size() != 0) fail($sformatf("the input never took the last %0d entries", source_queue.size()));
    $display("%0d fields ended, %0d blocks checked, %0d entries taken, %0d APB transfers in %0d cycles",
             fields_done, blocks_checked, source_taken, apb_completed, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  function automatic bit within_limits(input logic [31:0] data);
    int mvx;
    int mvy;
    mvx = int'($signed(data[31:21]));
    mvy = int'($signed(data[20:11]));
    return mvx >= MVX_MIN && mvx <= MVX_MAX && mvy >= MVY_MIN && mvy <= MVY_MAX;
  endfunction

  function automatic bit on_limit(input logic [31:0] data);
    int mvx;
    int mvy;
    mvx = int'($signed(data[31:21]));
    mvy = int'($signed(data[20:11]));
    return mvx == MVX_MIN || mvx == MVX_MAX || mvy == MVY_MIN || mvy == MVY_MAX;
  endfunction

  // A resolved entry as it leaves on out_data, with its vector and its cost limited.
  function automatic logic [31:0] sent_entry(input logic [31:0] data);
    int mvx;
    int mvy;
    int cost;
    mvx = int'($signed(data[31:21]));
    mvy = int'($signed(data[20:11]));
    cost = int'(data[10:0]);
    mvx = (mvx > MVX_MAX) ? MVX_MAX : (mvx < MVX_MIN) ? MVX_MIN : mvx;
    mvy = (mvy > MVY_MAX) ? MVY_MAX : (mvy < MVY_MIN) ? MVY_MIN : mvy;
    cost = (cost > COST_MAX) ? COST_MAX : cost;
    return {11'(mvx), 10'(mvy), 11'(cost)};
  endfunction

  // CLOCK GENERATORS
  task automatic core_clock();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      -> clk_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      #(DRIVE_DELAY_NS);
      -> clk_drive;
      #(period_ns / 2.0 - DRIVE_DELAY_NS);
      clk = 1'b0;
    end
  endtask

  task automatic apb_clock();
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> pclk_sample;
      #(SAMPLE_LEAD_NS);
      pclk = 1'b1;
      #(DRIVE_DELAY_NS);
      -> pclk_drive;
      #(PCLK_PERIOD_NS / 2.0 - DRIVE_DELAY_NS);
      pclk = 1'b0;
    end
  endtask

  task automatic watchdog();
    longint cycles;
    cycles = (test_name == "stalled") ? STALLED_WATCHDOG_CYCLES : (test_name == "uhd") ? UHD_WATCHDOG_CYCLES
             : (test_name == "hd") ? HD_WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    #(period_ns * real'(cycles));
    fail("watchdog expired");
  endtask

  // CORE SIDE MONITOR
  // Runs just before every clk edge, so it sees what the edge will take.
  task automatic core_monitor();
    bit     transfer;
    field_t field;
    forever begin
      @(clk_sample);
      cycle++;
      if (rst_n === 1'b0 && presetn === 1'b0) resets_applied = 1'b1;
      if (known_controls && resets_applied && $isunknown({in_ready, out_valid, out_row_start, fld_done, scan_out})) begin
        fail($sformatf("unknown control output: in_ready %b, out_valid %b, out_row_start %b, fld_done %b, scan_out %b",
                       in_ready, out_valid, out_row_start, fld_done, scan_out));
      end
      if (rst_n !== 1'b1) begin
        core_release_samples = 0;
      end else if (core_release_samples < 8) begin
        core_release_samples++;
      end

      // Outputs stay quiet in reset and until the two synchronizer stages have released it.
      // The first two samples are not judged, because a netlist flop whose reset net
      // starts low in simulation resets only at its first clock edge.
      if (core_release_samples <= 2) begin
        if (cycle > 2) begin
          if (in_ready !== 1'b0) fail("in_ready is not low in core reset");
          if (out_valid !== 1'b0) fail("out_valid is not low in core reset");
          if (fld_done !== 1'b0) fail("fld_done is not low in core reset");
        end
        stall_previous = 1'b0;
        transfer_previous = 1'b0;
        done_previous = 1'b0;
        source_transferred = 1'b0;
        continue;
      end

      if ($isunknown({in_ready, out_valid, fld_done})) fail("unknown level on in_ready, out_valid or fld_done");

      // No stall rule holds the input of a field's first L8 row: the resolver reads est8 only in its
      // L8 rows, which need that row first, no slot is in use yet and no block waits at the output.
      if (watch_active && source_taken >= watch_first && source_taken < watch_last && in_ready !== 1'b1) begin
        fail($sformatf("in_ready fell after %0d entries of the first L8 row", source_taken - watch_first + WATCH_MARGIN));
      end
      if (watch_active && source_taken >= watch_last) watch_active = 1'b0;

      // INPUT TRANSFERS
      if (in_valid && in_ready) begin
        source_transferred = 1'b1;
        source_taken++;
        take_cycle = cycle;
      end

      if (fld_start) begin
        field_start_cycle = cycle;
        strobe_output_index = output_index;
      end

      // OUTPUT STABILITY
      if (stall_previous) begin
        if (out_valid !== 1'b1) fail("out_valid fell while out_ready was low");
        if ({out_row_start, out_data} !== stall_entry) begin
          fail($sformatf("output changed while stalled: %09h became %09h", stall_entry, {out_row_start, out_data}));
        end
      end
      stall_previous = out_valid && !out_ready;
      stall_entry = {out_row_start, out_data};

      // OUTPUT TRANSFERS
      transfer = out_valid && out_ready;
      if (transfer) begin
        if (!within_limits(out_data)) begin
          fail($sformatf("block %09h leaves with mvx %0d and mvy %0d, outside %0d..%0d and %0d..%0d", {out_row_start, out_data},
                         $signed(out_data[31:21]), $signed(out_data[20:11]), MVX_MIN, MVX_MAX, MVY_MIN, MVY_MAX));
        end
        if (out_data[10] !== 1'b0) begin
          fail($sformatf("block %09h leaves with cost %0d, above %0d", {out_row_start, out_data}, out_data[10:0], COST_MAX));
        end
        if (expected_fields.size() == 0) begin
          fail($sformatf("output %09h with no field expected", {out_row_start, out_data}));
        end
        field = expected_fields[0];
        if (field.ending == FIELD_EMPTY) begin
          fail($sformatf("output %09h from a field closed before its first entry", {out_row_start, out_data}));
        end
        if (output_index >= output_count[field.slot]) begin
          fail($sformatf("field %s sent more than %0d blocks", case_name[field.slot], output_count[field.slot]));
        end
        if ({out_row_start, out_data} !== case_output[output_base[field.slot] + output_index][32:0]) begin
          fail($sformatf("field %s block %0d: expected %09h, got %09h", case_name[field.slot], output_index,
                         case_output[output_base[field.slot] + output_index][32:0], {out_row_start, out_data}));
        end
        output_index++;
        blocks_checked++;
      end

      // FIELD END
      if (fld_done) begin
        if (done_previous) fail("fld_done is longer than one cycle");
        if (transfer) fail("an output transfer in the fld_done cycle");
        if (expected_fields.size() == 0) fail("fld_done with no field expected");
        field = expected_fields.pop_front();
        if (field.ending == FIELD_SHORT && output_index - strobe_output_index > SHORT_CLOSE_TAIL) begin
          fail($sformatf("field %s sent %0d blocks after the strobe that closed it", case_name[field.slot],
                         output_index - strobe_output_index));
        end
        if (field.ending == FIELD_FULL) begin
          if (output_index != output_count[field.slot]) begin
            fail($sformatf("field %s ended after %0d of %0d blocks", case_name[field.slot], output_index,
                           output_count[field.slot]));
          end
          if (!transfer_previous) fail("fld_done is not in the cycle after the last transfer");
          if (source_taken < field.input_end) fail("fld_done before the input took the whole field");
        end
        output_index = 0;
        fields_done++;
        field_done_cycle = cycle;
      end
      done_previous = fld_done;
      transfer_previous = transfer;
    end
  endtask

  // CORE SIDE DRIVERS
  task automatic core_driver();
    forever begin
      @(clk_drive);
      drive_source();
      drive_sink();
    end
  endtask

  function automatic int source_gap_after_transfer();
    int draw;
    case (source_mode)
      SOURCE_RANDOM: begin
        draw = random_range(source_random, 0, 31);
        if (draw < 18) return 0;
        if (draw < 26) return 1;
        if (draw < 31) return random_range(source_random, 2, 4);
        return random_range(source_random, 8, 30);
      end
      SOURCE_CADENCE: return source_cadence - 1;
      default: return 0;
    endcase
  endfunction

  // The source holds an offered entry until it transfers, as a valid/ready estimator must.
  task automatic drive_source();
    if (source_transferred) begin
      void'(source_queue.pop_front());
      source_offering = 1'b0;
      source_transferred = 1'b0;
      source_gap = source_gap_after_transfer();
    end
    if (source_truncate_keep >= 0) begin
      while (source_queue.size() > source_truncate_keep + int'(source_offering)) begin
        void'(source_queue.pop_back());
      end
      source_truncate_keep = -1;
    end
    if (!source_offering && source_queue.size() != 0) begin
      if (source_gap == 0) begin
        source_offering = 1'b1;
      end else begin
        source_gap--;
      end
    end
    in_valid = source_offering;
    if (source_offering) begin
      {in_field_start, in_level, in_row_start, in_data} = source_queue[0];
    end else begin
      {in_field_start, in_level, in_row_start} = 4'(next_random(source_random));
      in_data = next_random(source_random);
    end
  endtask

  task automatic drive_sink();
    int draw;
    if (sink_hold) begin
      out_ready = 1'b0;
      return;
    end
    if (sink_mode == SINK_READY) begin
      out_ready = 1'b1;
      return;
    end
    if (sink_run == 0) begin
      sink_level = !sink_level;
      if (sink_level) begin
        sink_run = random_range(sink_random, 1, 6);
      end else begin
        draw = random_range(sink_random, 0, 15);
        if (draw < 7) sink_run = 1;
        else if (draw < 13) sink_run = random_range(sink_random, 2, 4);
        else if (draw < 15) sink_run = random_range(sink_random, 5, 12);
        else sink_run = random_range(sink_random, 16, 40);
      end
    end
    sink_run--;
    out_ready = sink_level;
  endtask

  // APB SIDE MONITOR
  task automatic apb_monitor();
    int samples = 0;
    forever begin
      @(pclk_sample);
      if (samples < 8) samples++;
      if (known_controls && resets_applied && $isunknown({pready, pslverr})) begin
        fail($sformatf("unknown control output: pready %b, pslverr %b", pready, pslverr));
      end
      if (presetn !== 1'b1) begin
        apb_release_samples = 0;
      end else if (apb_release_samples < 8) begin
        apb_release_samples++;
      end
      // Test mode bypasses the reset synchronizer, so pready follows presetn at once.
      if (test_mode === 1'b1) begin
        if (pready !== presetn) fail("pready does not follow presetn in test mode");
        continue;
      end
      if (samples > 2 && apb_release_samples <= 2 && pready !== 1'b0) fail("pready is not low in APB reset");

      // The slave has no wait states, so pready is high from the cycle after the release on.
      if (apb_release_samples > 3 && pready !== 1'b1) fail("pready is low outside APB reset");
    end
  endtask

  // APB MASTER
  // One process runs every transfer. Requests queued together go back to back, with no idle cycle.
  task automatic apb_master();
    apb_request_t request;
    int           waits;
    forever begin
      @(pclk_drive);
      if (apb_requests.size() == 0) begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'(next_random(main_random));
        paddr = 12'(next_random(main_random));
        continue;
      end
      request = apb_requests.pop_front();
      if (request.release_reset) presetn = 1'b1;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request.write;
      paddr = request.address;
      pwdata = request.write ? request.data : next_random(main_random);
      @(pclk_drive);
      penable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_sample);
        if (pready === 1'b1) break;
        waits++;
        if (waits == APB_WAIT_LIMIT) fail($sformatf("APB access to %03h never completed", request.address));
      end
      if ($isunknown(pslverr)) fail($sformatf("pslverr unknown at %03h", request.address));
      if (!request.write && $isunknown(prdata)) fail($sformatf("prdata unknown at %03h", request.address));
      apb_read_data.push_back(prdata);
      apb_errors.push_back(pslverr);
      apb_wait_counts.push_back(waits);
      apb_completed++;
      -> apb_transfer_done;
    end
  endtask

  task automatic apb_submit(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit release_reset = 1'b0);
    apb_requests.push_back('{write, address, data, release_reset});
    apb_submitted++;
  endtask

  task automatic apb_result(output logic [31:0] data, output bit error);
    while (apb_completed < apb_submitted) @(apb_transfer_done);
    data = apb_read_data.pop_front();
    error = apb_errors.pop_front();
    apb_last_waits = apb_wait_counts.pop_front();
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_submit(1'b1, address, data);
    apb_result(unused, error);
    if (error != expect_error) begin
      fail($sformatf("write %08h to %03h gave pslverr %0d, expected %0d", data, address, error, expect_error));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_submit(1'b0, address, 32'h0);
    apb_result(data, error);
    if (error != expect_error) begin
      fail($sformatf("read of %03h gave pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("register %03h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(ADDR_STATUS, status);
  endtask

  // Polls STATUS until (STATUS & mask) == value, because the core's bits cross through synchronizers.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read_status(status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS stays %08h, waiting for %s", status, what));
  endtask

  task automatic wait_field_count(input int expected);
    logic [31:0] count;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      register_read(ADDR_FIELD_COUNT, count);
      if (count == 32'(expected)) return;
      if (count > 32'(expected)) fail($sformatf("FIELD_COUNT is %0d, expected %0d", count, expected));
    end
    fail($sformatf("FIELD_COUNT stays %0d, expected %0d", count, expected));
  endtask

  // CASE LOADING
  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) fail($sformatf("cannot read %s", path));
    $fclose(descriptor);
  endtask

  task automatic read_entries(input string path, input int count);
    require_file(path);
    for (int i = 0; i < CAPACITY; i++) file_buffer[i] = EMPTY_ENTRY;
    $readmemh(path, file_buffer);
    for (int i = 0; i < count; i++) begin
      if (file_buffer[i] === EMPTY_ENTRY || $isunknown(file_buffer[i])) fail($sformatf("%s has fewer than %0d lines", path, count));
    end
    if (count < CAPACITY && file_buffer[count] !== EMPTY_ENTRY) fail($sformatf("%s has more than %0d lines", path, count));
  endtask

  // A partial case holds the first steps of a field's stream and the L4 rows that they resolve.
  task automatic load_case(input int slot, input string name, input bit partial = 1'b0);
    string path;
    int    width;
    int    height;
    int    blocks;
    path = {case_folder, name, ".cfg"};
    require_file(path);
    for (int i = 0; i < CFG_LINES; i++) config_buffer[i] = '1;
    $readmemh(path, config_buffer);
    for (int i = 0; i < CFG_LINES; i++) begin
      if (config_buffer[i] === '1 || $isunknown(config_buffer[i])) fail($sformatf("%s line %0d is missing", path, i));
      case_config[slot * CFG_LINES + i] = config_buffer[i];
    end

    if (int'(config_buffer[CFG_CANDIDATES]) != CANDIDATES) begin
      fail($sformatf("%s is made for CANDIDATES %0d, the bench is set for %0d", path, config_buffer[CFG_CANDIDATES], CANDIDATES));
    end

    // Geometry and counts must agree with the stream order.
    width = int'(config_buffer[CFG_WIDTH]);
    height = int'(config_buffer[CFG_HEIGHT]);
    if (width < MIN_WIDTH || width > MAX_BLOCKS || height < MIN_HEIGHT || height > MAX_BLOCKS) begin
      fail($sformatf("%s has a geometry that this level refuses", path));
    end
    blocks = 0;
    for (int level = 0; level < 3; level++) blocks += level_size(width, level) * level_size(height, level);
    input_count[slot] = int'(config_buffer[CFG_INPUT_COUNT]);
    output_count[slot] = int'(config_buffer[CFG_OUTPUT_COUNT]);
    if (partial) begin
      if (input_count[slot] <= 0 || input_count[slot] >= blocks || output_count[slot] <= 0
          || output_count[slot] % width != 0 || output_count[slot] >= width * height) begin
        fail($sformatf("%s counts are not those of the first rows of a field", path));
      end
    end else if (input_count[slot] != blocks || output_count[slot] != width * height) begin
      fail($sformatf("%s counts disagree with its geometry", path));
    end
    if (inputs_stored + input_count[slot] > CAPACITY || outputs_stored + output_count[slot] > CAPACITY) begin
      fail($sformatf("%s does not fit beside the run's other cases", path));
    end

    input_base[slot] = inputs_stored;
    output_base[slot] = outputs_stored;
    inputs_stored += input_count[slot];
    outputs_stored += output_count[slot];
    read_entries({case_folder, name, ".in.hex"}, input_count[slot]);
    for (int i = 0; i < input_count[slot]; i++) begin
      if (file_buffer[i][35] != (i == 0) || file_buffer[i][34:33] == 2'd3) fail($sformatf("%s.in.hex line %0d is malformed", name, i));
      case_input[input_base[slot] + i] = file_buffer[i];
    end
    read_entries({case_folder, name, ".out.hex"}, output_count[slot]);
    for (int i = 0; i < output_count[slot]; i++) begin
      if (file_buffer[i][35:33] != 3'b000) fail($sformatf("%s.out.hex line %0d is malformed", name, i));
      case_output[output_base[slot] + i] = file_buffer[i];
    end
    case_name[slot] = name;
  endtask

  function automatic int case_width(int slot);
    return int'(case_config[slot * CFG_LINES + CFG_WIDTH]);
  endfunction

  function automatic int case_height(int slot);
    return int'(case_config[slot * CFG_LINES + CFG_HEIGHT]);
  endfunction

  function automatic logic [31:0] case_weight(int slot, int index);
    return case_config[slot * CFG_LINES + CFG_WEIGHT + index];
  endfunction

  function automatic logic [35:0] case_entry(int slot, int index);
    return case_input[input_base[slot] + index];
  endfunction

  // CONFIGURATION
  task automatic write_staging(input int slot);
    register_write(ADDR_WIDTH, 32'(case_width(slot)));
    register_write(ADDR_HEIGHT, 32'(case_height(slot)));
    for (int k = 0; k < 16; k++) register_write(weight_address(k), case_weight(slot, k));
  endtask

  task automatic expect_staging(input int slot);
    register_expect(ADDR_WIDTH, 32'(case_width(slot)));
    register_expect(ADDR_HEIGHT, 32'(case_height(slot)));
    for (int k = 0; k < 16; k++) register_expect(weight_address(k), case_weight(slot, k));
  endtask

  task automatic commit(input bit expect_error = 1'b0);
    register_write(ADDR_CTRL, 32'h1, expect_error);
  endtask

  task automatic wait_configured();
    wait_status(COMMIT_BUSY | CONFIGURED, CONFIGURED, "a loaded configuration and no open commit");
  endtask

  task automatic configure(input int slot);
    write_staging(slot);
    commit();
    wait_configured();
  endtask

  // FIELDS
  task automatic offer_entries(input int slot, input int first, input int last);
    for (int i = first; i <= last; i++) source_queue.push_back(case_entry(slot, i));
    source_pushed += last - first + 1;
  endtask

  task automatic offer_entry(input logic [35:0] entry);
    source_queue.push_back(entry);
    source_pushed++;
  endtask

  task automatic offer_field(input int slot);
    offer_entries(slot, 0, input_count[slot] - 1);
  endtask

  // Offers the markers of a case's field with the data of every entry replaced.
  task automatic offer_field_as(input int slot, input logic [31:0] data);
    logic [35:0] entry;
    for (int i = 0; i < input_count[slot]; i++) begin
      entry = case_entry(slot, i);
      offer_entry({entry[35:32], data});
    end
  endtask

  // In a field whose entries all carry the same data every candidate is that entry, so
  // every block resolves to it. The case keeps the geometry and weights of its pattern.
  task automatic make_uniform_case(input int slot, input int pattern, input logic [31:0] data);
    logic [35:0] entry;
    for (int i = 0; i < CFG_LINES; i++) case_config[slot * CFG_LINES + i] = case_config[pattern * CFG_LINES + i];
    input_count[slot] = input_count[pattern];
    output_count[slot] = output_count[pattern];
    input_base[slot] = inputs_stored;
    output_base[slot] = outputs_stored;
    inputs_stored += input_count[slot];
    outputs_stored += output_count[slot];
    for (int i = 0; i < input_count[slot]; i++) begin
      entry = case_entry(pattern, i);
      case_input[input_base[slot] + i] = {entry[35:32], data};
    end
    for (int i = 0; i < output_count[slot]; i++) begin
      case_output[output_base[slot] + i] = {3'b000, i % case_width(pattern) == 0, sent_entry(data)};
    end
    case_name[slot] = {case_name[pattern], "_uniform"};
  endtask

  task automatic expect_field(input int slot, input field_end_t ending = FIELD_FULL);
    field_t field;
    field.slot = slot;
    field.ending = ending;
    field.input_end = source_pushed;
    expected_fields.push_back(field);
  endtask

  // Keeps the entry on offer and `keep` more, as an estimator that drops the rest of its field.
  task automatic truncate_source(input int keep);
    source_truncate_keep = keep;
    @(clk_drive);
    #(0.1);
    source_pushed = source_taken + source_queue.size();
  endtask

  task automatic strobe_field_start();
    @(clk_drive);
    fld_start = 1'b1;
    @(clk_drive);
    fld_start = 1'b0;
  endtask

  // The strobe comes in the first cycle after the input takes entry `target`, while the
  // field's last entries can still wait in the skid, so it must stay pending.
  task automatic strobe_after_entry(input int unsigned target);
    if (source_taken >= target) @(clk_drive);
    wait_taken(target);
    fld_start = 1'b1;
    @(clk_drive);
    fld_start = 1'b0;
  endtask

  // The field's last entry is held back until the skid is empty and in_ready is steady, so that
  // it crosses the port two edges after it is queued. The strobe is sampled `offset` edges after that.
  task automatic strobe_near_last_entry(input int slot, input int offset);
    int push_step;
    int strobe_step;
    push_step = 2;
    strobe_step = push_step + 1 + offset;
    wait_taken(source_pushed);
    wait_cycles(4);
    if (in_ready !== 1'b1) fail("in_ready is low before the last entry of the field");
    for (int step = 0; step <= strobe_step + 1; step++) begin
      @(clk_drive);
      #(0.2);
      if (step == push_step) offer_entries(slot, input_count[slot] - 1, input_count[slot] - 1);
      fld_start = (step == strobe_step);
    end
    wait_taken(source_pushed);
    if (field_start_cycle - take_cycle != longint'(offset)) begin
      fail($sformatf("the strobe came %0d cycles after the last entry, not %0d", field_start_cycle - take_cycle, offset));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_drive);
  endtask

  task automatic wait_fields_done(input int target);
    longint limit = cycle + 20000 + 8 * longint'(source_queue.size());
    while (fields_done < target) begin
      @(clk_drive);
      if (cycle > limit) fail($sformatf("fld_done of field %0d never came", target));
    end
  endtask

  task automatic wait_taken(input int unsigned target);
    longint limit = cycle + 20000 + 8 * (longint'(target) - longint'(source_taken));
    while (source_taken < target) begin
      @(clk_drive);
      if (cycle > limit) fail($sformatf("the input stopped after %0d of %0d entries", source_taken, target));
    end
  endtask

  task automatic wait_output(input int count);
    longint limit = cycle + 20000 + 8 * longint'(count);
    while (output_index < count) begin
      @(clk_drive);
      if (cycle > limit) fail($sformatf("output stopped after %0d blocks", output_index));
    end
  endtask

  task automatic expect_ended(input bit order_error, input bit short_field, input int count);
    logic [31:0] value;
    value = (order_error ? ORDER_ERROR : 32'h0) | (short_field ? SHORT_FIELD : 32'h0);
    wait_status(ORDER_ERROR | SHORT_FIELD, value, "the end state of the last field");
    wait_field_count(count);
  endtask

  // The entries of L8 row 0 follow the first three L16 rows. The first WATCH_MARGIN of them may still
  // wait behind the last L16 entry, which the median can hold.
  task automatic watch_level8_row(input int slot);
    int rows16;
    int first;
    rows16 = level_size(case_height(slot), 0);
    first = level_size(case_width(slot), 0) * (rows16 < 3 ? rows16 : 3);
    watch_first = source_pushed + first + WATCH_MARGIN;
    watch_last = source_pushed + first + level_size(case_width(slot), 1);
    watch_active = 1'b1;
  endtask

  // One field with nothing around it: strobe, wait, check the status.
  task automatic run_field(input int slot, input int count_after);
    watch_level8_row(slot);
    offer_field(slot);
    expect_field(slot);
    strobe_field_start();
    wait_fields_done(fields_done + 1);
    expect_ended(1'b0, 1'b0, count_after);
    wait_status(COMMIT_BUSY | CONFIGURED | FIELD_OPEN, CONFIGURED, "an idle core");
  endtask

  // Asserts a reset between clock edges, away from the sample and drive points.
  task automatic assert_core_reset();
    @(clk_drive);
    #(0.5 + (period_ns - 2.5) * real'(random_range(main_random, 0, 99)) / 100.0);
    rst_n = 1'b0;
    watch_active = 1'b0;
    expected_fields.delete();
    output_index = 0;
  endtask

  task automatic assert_apb_reset();
    @(pclk_drive);
    #(0.5 + 17.0 * real'(random_range(main_random, 0, 99)) / 100.0);
    presetn = 1'b0;
  endtask

  task automatic start_up(input bit release_core);
    repeat (4) @(pclk_drive);
    presetn = 1'b1;
    if (!release_core) return;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_configured();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    configure(0);
    watch_level8_row(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(1);
    $display("FIGURE field_cycles %0d", field_done_cycle - field_start_cycle);
    expect_ended(1'b0, 1'b0, 1);
  endtask

  // TEST: HD AND UHD
  // The 1080p field, and the derivative's 2160p field, under the same conditions as the workload.
  // They take about 340,000 and 1,360,000 cycles, so they run on their own rather than with the
  // sign-off runs.
  task automatic test_full_field(input string figure, input string what, input longint limit);
    longint cycles;
    configure(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(1);
    cycles = field_done_cycle - field_start_cycle;
    $display("FIGURE %s %0d", figure, cycles);
    if (cycles > limit) fail($sformatf("the %s field took %0d cycles, more than %0d", what, cycles, limit));
    expect_ended(1'b0, 1'b0, 1);
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    configure(0);
    sink_mode = SINK_RANDOM;

    // Random gaps, then one entry every second and every third cycle
    source_mode = SOURCE_RANDOM;
    run_field(0, 1);
    source_mode = SOURCE_CADENCE;
    source_cadence = 2;
    run_field(0, 2);
    source_cadence = 3;
    run_field(0, 3);

    // Back to back with random gaps
    source_mode = SOURCE_RANDOM;
    offer_field(0);
    expect_field(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    strobe_after_entry(source_pushed - input_count[0]);
    wait_fields_done(5);
    expect_ended(1'b0, 1'b0, 5);
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    int lightest;
    int heaviest;
    int count;  // FIELD_COUNT, one behind fields_done after the second core reset
    configure(0);

    // Core reset in mid-traffic loses the field
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_output(output_count[0] / 2);
    assert_core_reset();
    truncate_source(0);
    wait_status(CONFIGURED | FIELD_OPEN, 32'h0, "CONFIGURED and FIELD_OPEN to fall in core reset");
    offer_field(0);
    expect_field(0);
    wait_cycles(6);

    // The strobe in the first cycle after the release is kept
    @(clk_drive);
    rst_n = 1'b1;
    fld_start = 1'b1;
    @(clk_drive);
    fld_start = 1'b0;
    wait_fields_done(1);
    expect_ended(1'b0, 1'b0, 1);
    expect_staging(0);

    // Again, with the strobe in the last cycle before the release
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_output(output_count[0] / 3);
    assert_core_reset();
    truncate_source(0);
    offer_field(0);
    expect_field(0);
    wait_cycles(6);
    @(clk_drive);
    fld_start = 1'b1;
    @(clk_drive);
    fld_start = 1'b0;
    rst_n = 1'b1;
    wait_fields_done(2);
    expect_ended(1'b0, 1'b0, 1);
    count = 1;

    // APB reset in mid-traffic, with a write in the first cycle after the release
    sink_mode = SINK_RANDOM;
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_output(output_count[0] / 3);
    assert_apb_reset();
    repeat (4) @(pclk_drive);
    apb_submit(1'b1, ADDR_WIDTH, 32'(case_width(0)), 1'b1);
    apb_result(data, error);
    if (error) fail("the write after the APB reset gave pslverr");
    register_expect(ADDR_WIDTH, 32'(case_width(0)));
    register_expect(ADDR_HEIGHT, 32'(HEIGHT_RESET));
    register_expect(weight_address(5), 32'(weight_reset(5)));

    // Again with a read in the first cycle
    assert_apb_reset();
    repeat (2) @(pclk_drive);
    apb_submit(1'b0, ADDR_WIDTH, 32'h0, 1'b1);
    apb_result(data, error);
    if (error || data !== 32'(WIDTH_RESET)) fail($sformatf("the read after the APB reset gave %08h, pslverr %0d", data, error));
    if (fields_done != count + 1) fail("the field did not run on through the APB reset");
    wait_fields_done(count + 2);
    count++;
    expect_ended(1'b0, 1'b0, count);
    write_staging(0);

    // APB reset while a commit waits for the end of the field
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_output(output_count[0] / 4);
    commit();
    wait_status(COMMIT_BUSY, COMMIT_BUSY, "COMMIT_BUSY during the field");
    assert_apb_reset();
    repeat (4) @(pclk_drive);
    presetn = 1'b1;
    if (fields_done != count + 1) fail("the field ended before the APB reset");
    wait_fields_done(count + 2);
    count++;
    expect_ended(1'b0, 1'b0, count);
    wait_status(COMMIT_BUSY, 32'h0, "COMMIT_BUSY to fall after the APB reset");
    expect_staging_reset();
    run_field(0, ++count);

    // APB reset just after a commit, swept across the core's load. A reset that
    // lands between the two stages of the request synchronizer lets the core load
    // while the APB side is in reset, which is when a reset held set would show.
    for (int i = 0; i < 8; i++) begin
      write_staging(0);
      commit();
      #(0.1 + 3.0 * real'(i + 1));
      presetn = 1'b0;
      repeat (3) @(pclk_drive);
      presetn = 1'b1;
      wait_configured();
      run_field(0, ++count);
    end

    // Core resets at random points of a small field, from before it opens to after it ends.
    // An entry still on offer is kept, and when it is the first entry of the field it opens
    // the next field, as it would for an estimator that restarts the field.
    configure(1);
    for (int i = 0; i < 8; i++) begin
      offer_field(1);
      expect_field(1);
      strobe_field_start();
      wait_cycles(random_range(main_random, 0, 500));
      assert_core_reset();
      truncate_source(0);
      wait_cycles(3);
      @(clk_drive);
      rst_n = 1'b1;
      wait_configured();
      if (source_queue.size() != 0 && source_queue[0][35]) begin
        offer_entries(1, 1, input_count[1] - 1);
      end else begin
        offer_field(1);
      end
      expect_field(1);
      strobe_field_start();
      wait_fields_done(fields_done + 1);
      expect_ended(1'b0, 1'b0, 1);
    end

    // APB reset in test mode, where the monitor expects pready to follow presetn without the
    // synchronizer's delay. Test mode also holds the macro enables low, so the core must be idle.
    @(pclk_drive);
    test_mode = 1'b1;
    assert_apb_reset();
    repeat (2) @(pclk_drive);
    presetn = 1'b1;
    expect_staging_reset();
    repeat (2) @(pclk_drive);
    test_mode = 1'b0;
    configure(1);
    run_field(1, 2);

    // A field in test mode. The macro enables are held low, so the stores take none of the
    // field's entries and keep returning what they returned last, which a uniform field in
    // function makes one known entry. Every block must repeat it. The offered data gets the
    // heaviest weight and the stored entry the lightest, so that an offered entry that reached
    // a window would beat all the stored candidates, of which there are ten at most.
    lightest = 0;
    heaviest = 0;
    for (int k = 1; k < 16; k++) begin
      if (case_weight(1, k) < case_weight(1, lightest)) lightest = k;
      if (case_weight(1, k) > case_weight(1, heaviest)) heaviest = k;
    end
    if (case_weight(1, heaviest) < 10 * case_weight(1, lightest)) fail("the weights of min cannot show an offered entry");
    make_uniform_case(2, 1, {11'd100, 10'h3CE, 4'(lightest), 7'd5});
    run_field(2, 3);
    @(clk_drive);
    test_mode = 1'b1;
    offer_field_as(1, {11'h6D4, 10'd200, 4'(heaviest), 7'd9});
    expect_field(2);
    strobe_field_start();
    wait_fields_done(fields_done + 1);
    expect_ended(1'b0, 1'b0, 4);
    wait_status(FIELD_OPEN, 32'h0, "an idle core in test mode");
    @(clk_drive);
    test_mode = 1'b0;
    run_field(1, 5);
  endtask

  task automatic expect_staging_reset();
    register_expect(ADDR_WIDTH, 32'(WIDTH_RESET));
    register_expect(ADDR_HEIGHT, 32'(HEIGHT_RESET));
    for (int k = 0; k < 16; k++) register_expect(weight_address(k), 32'(weight_reset(k)));
  endtask

  // TEST: APB
  task automatic test_apb();
    logic [31:0] status;

    // Reset values while the core is still in reset
    expect_staging_reset();
    register_expect(ADDR_CTRL, 32'h0);
    register_expect(ADDR_FIELD_COUNT, 32'h0);
    read_status(status);
    if ((status & ~COMMIT_BUSY) != 32'h0) fail($sformatf("STATUS reads %08h in core reset", status));
    @(clk_drive);
    rst_n = 1'b1;
    wait_configured();
    configure(0);

    // Writes in every cycle around the release of a core reset. Every accepted write
    // repeats the staged value, so any snapshot the reload takes must be the case.
    assert_core_reset();
    apb_storm_around_core_reset(0);
    wait_configured();
    expect_staging(0);
    run_field(0, 1);

    // Commit during a field, and a second commit while the first is open
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_taken(input_count[0] / 10);
    wait_status(FIELD_OPEN, FIELD_OPEN, "FIELD_OPEN during the field");
    write_staging(1);
    commit();
    wait_status(COMMIT_BUSY, COMMIT_BUSY, "COMMIT_BUSY while the core is busy");
    register_write(ADDR_WIDTH, 32'd100);
    commit(1'b1);
    if (fields_done != 1) fail("the field ended before the second commit");
    read_status(status);
    if ((status & COMMIT_BUSY) == 0) fail("COMMIT_BUSY fell before the end of the field");
    wait_fields_done(2);
    expect_ended(1'b0, 1'b0, 2);
    wait_status(COMMIT_BUSY | CONFIGURED | FIELD_OPEN, CONFIGURED, "an idle core after the load");
    register_expect(ADDR_WIDTH, 32'd100);
    run_field(1, 3);

    // Read and write back every register
    register_tests();

    // Two commits back to back: the second finds the first open. The writes one past each limit
    // before them must leave the committed set as staged.
    write_staging(1);
    register_write(ADDR_WIDTH, 32'(MIN_WIDTH - 1), 1'b1);
    register_write(ADDR_WIDTH, 32'(MAX_BLOCKS + 1), 1'b1);
    register_write(ADDR_HEIGHT, 32'(MIN_HEIGHT - 1), 1'b1);
    register_write(ADDR_HEIGHT, 32'(MAX_BLOCKS + 1), 1'b1);
    apb_commit_pair();
    wait_configured();
    run_field(1, 4);

    commit_in_core_reset(0, 1);
  endtask

  // Within a few pclk cycles of rst_n falling, the APB side opens the core's reload. A commit while
  // rst_n is held low then ends with pslverr, without a wait state, and has no effect: the core loads
  // the set copied for the reload, not the staging registers written after it. Software commits again
  // once COMMIT_BUSY has fallen.
  task automatic commit_in_core_reset(input int slot, input int other);
    logic [31:0] status;
    if (case_width(slot) == case_width(other)) fail("the commit in core reset needs two widths");
    configure(other);
    assert_core_reset();
    for (int i = 0; i < RELOAD_POLLS; i++) begin
      read_status(status);
      if (status == COMMIT_BUSY) break;
    end
    if (status != COMMIT_BUSY) fail($sformatf("STATUS reads %08h in core reset, expected the reload open", status));
    write_staging(slot);
    commit(1'b1);
    if (apb_last_waits != 0) fail($sformatf("the commit in core reset waited %0d cycles", apb_last_waits));
    expect_staging(slot);
    wait_cycles(200);
    read_status(status);
    if (status != COMMIT_BUSY) fail($sformatf("STATUS reads %08h while rst_n is held low", status));
    commit(1'b1);
    if (apb_last_waits != 0) fail($sformatf("the second commit in core reset waited %0d cycles", apb_last_waits));
    wait_cycles(3);
    @(clk_drive);
    rst_n = 1'b1;
    wait_configured();
    run_field(other, 1);
    commit();
    wait_configured();
    run_field(slot, 2);
  endtask

  task automatic apb_storm_around_core_reset(input int slot);
    storm_write_t writes [$];
    logic [31:0]  unused;
    bit           error;
    int           release_at;

    // Stage the case once, then repeat it among writes that must be refused.
    writes.push_back('{ADDR_WIDTH, 32'(case_width(slot)), 1'b0});
    writes.push_back('{ADDR_HEIGHT, 32'(case_height(slot)), 1'b0});
    for (int k = 0; k < 16; k++) writes.push_back('{weight_address(k), case_weight(slot, k) | 32'hFFFF_FFC0, 1'b0});
    release_at = writes.size() + 6;
    for (int round = 0; round < 6; round++) begin
      writes.push_back('{ADDR_WIDTH, 32'(2 * MAX_BLOCKS - 1), 1'b1});
      writes.push_back('{ADDR_HEIGHT, 32'h0000_0007, 1'b1});
      writes.push_back('{ADDR_WIDTH, 32'h8000_0000 | 32'(case_width(slot)), 1'b1});
      writes.push_back('{ADDR_HEIGHT, 32'h0000_0000, 1'b1});
      writes.push_back('{12'h018, 32'h0000_0100, 1'b1});
      writes.push_back('{ADDR_STATUS, 32'hFFFF_FFFF, 1'b1});
      writes.push_back('{ADDR_WIDTH, 32'(case_width(slot)), 1'b0});
      writes.push_back('{ADDR_HEIGHT, 32'(case_height(slot)), 1'b0});
      writes.push_back('{weight_address(round), case_weight(slot, round), 1'b0});
      writes.push_back('{ADDR_HEIGHT, 32'(MAX_BLOCKS + 1), 1'b1});
    end

    foreach (writes[i]) apb_submit(1'b1, writes[i].address, writes[i].data);
    while (apb_completed < apb_submitted - writes.size() + release_at) @(apb_transfer_done);
    @(clk_drive);
    rst_n = 1'b1;
    foreach (writes[i]) begin
      apb_result(unused, error);
      if (error != writes[i].refused) begin
        fail($sformatf("write %08h to %03h around the core release gave pslverr %0d", writes[i].data, writes[i].address, error));
      end
    end
  endtask

  task automatic apb_commit_pair();
    logic [31:0] unused;
    bit error;
    apb_submit(1'b1, ADDR_CTRL, 32'h1);
    apb_submit(1'b1, ADDR_CTRL, 32'h1);
    apb_result(unused, error);
    if (error) fail("the first of two commits gave pslverr");
    apb_result(unused, error);
    if (!error) fail("a commit while COMMIT_BUSY gave no pslverr");
  endtask

  task automatic register_tests();
    logic [11:0] unmapped [10] = '{12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h080, 12'h084, 12'h100, 12'h440, 12'h810, 12'hFFC};
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] count;
    int widths [5] = '{MIN_WIDTH, MAX_BLOCKS, MAX_BLOCKS - 1, 341, 170};
    int heights [5] = '{MIN_HEIGHT, MAX_BLOCKS, MAX_BLOCKS - 1, 341, 170};

    // Geometry registers, legal values and boundaries
    foreach (widths[i]) begin
      register_write(ADDR_WIDTH, 32'(widths[i]));
      register_expect(ADDR_WIDTH, 32'(widths[i]));
      register_write(ADDR_HEIGHT, 32'(heights[i]));
      register_expect(ADDR_HEIGHT, 32'(heights[i]));
    end

    // One past each limit, and values whose field bits alone would be legal: pslverr, register unchanged
    register_write(ADDR_WIDTH, 32'(MIN_WIDTH - 1), 1'b1);
    register_write(ADDR_WIDTH, 32'(MAX_BLOCKS + 1), 1'b1);
    register_write(ADDR_WIDTH, 32'd0, 1'b1);
    register_write(ADDR_WIDTH, 32'(2 * MAX_BLOCKS + 32), 1'b1);
    register_write(ADDR_WIDTH, 32'h1000_0020, 1'b1);
    register_expect(ADDR_WIDTH, 32'd170);
    register_write(ADDR_HEIGHT, 32'(MIN_HEIGHT - 1), 1'b1);
    register_write(ADDR_HEIGHT, 32'(MAX_BLOCKS + 1), 1'b1);
    register_write(ADDR_HEIGHT, 32'(2 * MAX_BLOCKS + 8), 1'b1);
    register_write(ADDR_HEIGHT, 32'h0001_0010, 1'b1);
    register_expect(ADDR_HEIGHT, 32'd170);

    // Weights are six bits and each has its own address
    for (int k = 0; k < 16; k++) register_write(weight_address(k), 32'hABCD_EF00 | 32'((7 + 5 * k) % 64));
    for (int k = 0; k < 16; k++) register_expect(weight_address(k), 32'((7 + 5 * k) % 64));
    for (int k = 0; k < 16; k++) register_write(weight_address(k), 32'(63 - k));
    for (int k = 0; k < 16; k++) register_expect(weight_address(k), 32'(63 - k));

    // The two lowest address bits are ignored
    register_write(ADDR_WIDTH | 12'h3, 32'd77);
    register_expect(ADDR_WIDTH | 12'h2, 32'd77);
    register_write(weight_address(9) | 12'h1, 32'd11);
    register_expect(weight_address(9), 32'd11);

    // Unmapped addresses and read-only registers
    register_read(ADDR_FIELD_COUNT, count);
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      register_read(unmapped[i], data, 1'b1);
      if (data != 32'h0) fail($sformatf("unmapped %03h reads %08h", unmapped[i], data));
    end
    register_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    register_write(ADDR_FIELD_COUNT, 32'h0, 1'b1);
    register_expect(ADDR_FIELD_COUNT, count);
    read_status(status);
    if (status != CONFIGURED) fail($sformatf("STATUS reads %08h after writes to read-only registers", status));
    register_expect(ADDR_WIDTH, 32'd77);
    register_expect(ADDR_HEIGHT, 32'd170);
    register_expect(weight_address(0), 32'd63);
    register_expect(weight_address(9), 32'd11);
    register_expect(weight_address(15), 32'd48);

    // CTRL reads zero, and a write without bit 0 commits nothing
    register_expect(ADDR_CTRL, 32'h0);
    register_write(ADDR_CTRL, 32'hFFFF_FFFE);
    read_status(status);
    if ((status & COMMIT_BUSY) != 0) fail("a CTRL write without COMMIT started a commit");
  endtask

  // TEST: FIELDS
  task automatic test_fields();
    logic [35:0] entry;
    int cut;
    int count = 0;
    int last_offsets [4] = '{-2, -1, 0, 1};
    configure(0);

    // Back to back, the second strobe while the first field drains
    offer_field(0);
    expect_field(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    strobe_after_entry(input_count[0]);
    wait_fields_done(count + 2);
    count += 2;
    expect_ended(1'b0, 1'b0, count);

    // Strobe during an open field closes it short and opens the next
    offer_field(0);
    expect_field(0, FIELD_SHORT);
    strobe_field_start();
    wait_taken(source_pushed - input_count[0] / 2);
    fork
      strobe_field_start();
      truncate_source(1);
    join
    offer_field(0);
    expect_field(0);
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b1, count);
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b0, count);

    // Order errors: wrong level, then a row start inside a row
    for (int variant = 0; variant < 2; variant++) begin
      cut = random_range(main_random, input_count[0] / 4, 3 * input_count[0] / 4);
      entry = case_entry(0, cut);
      if (variant == 0) begin
        entry[34:33] = entry[34:33] == 2'd2 ? 2'd0 : entry[34:33] + 2'd1;
      end else begin
        while (entry[32]) begin
          cut++;
          entry = case_entry(0, cut);
        end
        entry[32] = 1'b1;
      end
      offer_entries(0, 0, cut - 1);
      offer_entry(entry);
      offer_entries(0, cut + 1, input_count[0] - 1);
      expect_field(0, FIELD_ORDER_ERROR);
      strobe_field_start();
      wait_fields_done(count + 1);
      count++;
      expect_ended(1'b1, 1'b0, count);
      offer_field(0);
      expect_field(0);
      wait_taken(source_pushed - input_count[0]);
      strobe_field_start();
      wait_fields_done(count + 1);
      count++;
      expect_ended(1'b0, 1'b0, count);
    end

    // A truncated field followed at once by the next field's first entry
    cut = input_count[0] / 2;
    offer_entries(0, 0, cut - 1);
    expect_field(0, FIELD_ORDER_ERROR);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b1, 1'b0, count);
    strobe_field_start();
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b0, count);

    // A truncated field followed by a strobe
    offer_entries(0, 0, cut - 1);
    expect_field(0, FIELD_SHORT);
    strobe_field_start();
    wait_taken(source_pushed);
    wait_cycles(200);
    strobe_field_start();
    offer_field(0);
    expect_field(0);
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b1, count);
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b0, count);

    // Two strobes while the field drains open one field only
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    strobe_after_entry(source_pushed);
    wait_cycles(3);
    strobe_field_start();
    offer_field(0);
    expect_field(0);
    wait_fields_done(count + 2);
    count += 2;
    expect_ended(1'b0, 1'b0, count);
    offer_field(0);
    wait_cycles(300);
    if (source_taken > source_pushed - input_count[0] + 2) fail("the input took a field that no strobe opened");
    if (fields_done != count) fail("a field ended that no strobe opened");
    wait_status(FIELD_OPEN, 32'h0, "FIELD_OPEN low without a strobe");
    expect_field(0);
    strobe_field_start();
    wait_fields_done(count + 1);
    count++;
    expect_ended(1'b0, 1'b0, count);

    // Strobes next to the last entry. One sampled at the edge that takes the entry, or at the
    // next, comes after the field has all its entries and must stay pending, although the entry
    // is still on its way to the store. One sampled two edges before closes the field short.
    foreach (last_offsets[i]) begin
      offer_entries(0, 0, input_count[0] - 2);
      expect_field(0, last_offsets[i] < -1 ? FIELD_SHORT : FIELD_FULL);
      strobe_field_start();
      strobe_near_last_entry(0, last_offsets[i]);
      offer_field(0);
      expect_field(0);
      wait_fields_done(count + 1);
      count++;
      expect_ended(1'b0, last_offsets[i] < -1, count);
      wait_fields_done(count + 1);
      count++;
      expect_ended(1'b0, 1'b0, count);
    end

    // Commit during a field takes effect for the next one
    offer_field(0);
    expect_field(0);
    offer_field(1);
    expect_field(1);
    strobe_field_start();
    wait_taken(source_pushed - input_count[1] - input_count[0] + 8);
    write_staging(1);
    commit();
    if (fields_done != count) fail("the field ended before the commit");
    strobe_after_entry(source_pushed - input_count[1]);
    wait_fields_done(count + 2);
    count += 2;
    expect_ended(1'b0, 1'b0, count);
  endtask

  // TIMED STROBES
  // Bit k of `mask` strobes the edge E+k, and the field's first entry must cross the port at E+offset,
  // so the input must be taking entries then, as it does while no field is open or an open field waits.
  task automatic strobe_with_entry(input int slot, input int offset, input field_end_t ending = FIELD_FULL,
                                   input int mask = 1);
    int strobe_step;
    int push_step;
    int last_step;
    int unsigned first;
    longint strobe_cycle;
    longint entry_cycle;
    if (source_queue.size() != 0) fail("entries still queued before a field with a timed first entry");
    strobe_step = 6;
    push_step = strobe_step + offset - 1;
    last_step = push_step > strobe_step + 8 ? push_step : strobe_step + 8;
    first = source_taken + 1;
    entry_cycle = -1;
    for (int step = 0; step <= last_step || entry_cycle < 0; step++) begin
      @(clk_drive);
      #(0.2);
      if (entry_cycle < 0 && source_taken >= first) entry_cycle = take_cycle;
      if (step == strobe_step) strobe_cycle = cycle + 1;
      if (step == push_step) begin
        offer_field(slot);
        expect_field(slot, ending);
      end
      fld_start = step >= strobe_step && step - strobe_step < 31 && mask[step - strobe_step];
      if (step > last_step + 2000) fail("the input never took the first entry of the field");
    end
    if (entry_cycle - strobe_cycle != longint'(offset)) begin
      fail($sformatf("the first entry crossed %0d edges after the strobe, not %0d", entry_cycle - strobe_cycle, offset));
    end
  endtask

  // fld_done is sampled at the edge after the field's last transfer, so the strobe is timed from that transfer.
  task automatic strobe_after_done(input int done, input int offset);
    if (fields_done != done) fail("the field ended before the strobe after its fld_done was set up");
    do begin
      @(clk_drive);
      if (fields_done != done) fail("the field ended without its last block");
    end while (expected_fields.size() == 0 || output_index != output_count[expected_fields[0].slot]);
    repeat (offset) @(clk_drive);
    fld_start = 1'b1;
    @(clk_drive);
    fld_start = 1'b0;
    if (field_start_cycle - field_done_cycle != longint'(offset)) begin
      fail($sformatf("the strobe came %0d edges after fld_done, not %0d", field_start_cycle - field_done_cycle, offset));
    end
  endtask

  // No field without a strobe
  task automatic expect_no_field(input int cycles);
    logic [31:0] status;
    int done;
    done = fields_done;
    wait_cycles(cycles);
    read_status(status);
    if ((status & FIELD_OPEN) != 0) fail($sformatf("STATUS reads %08h, a field is open with no strobe pending", status));
    if (fields_done != done) fail("a field ended that no strobe opened");
  endtask

  // TEST: FIRST ENTRY
  // Entries with in_field_start set that cannot open a field, taken while no field is open and inside one.
  task automatic test_first_entry(inout int count);
    logic [35:0] entry;
    logic [3:0]  markers [3];
    int cut;
    configure(0);
    markers[0] = {1'b1, 2'd1, 1'(next_random(main_random))};
    markers[1] = {1'b1, 2'd2, 1'(next_random(main_random))};
    markers[2] = {1'b1, 2'd0, 1'b0};

    // Outside a field
    foreach (markers[variant]) begin
      entry = case_entry(0, 0);
      offer_entry({markers[variant], entry[31:0]});
      offer_entries(0, 1, 2);
      wait_cycles(random_range(main_random, 180, 220));
      if (source_queue.size() != 0) fail($sformatf("the input holds a first entry with markers %04b", markers[variant]));
      expect_no_field(0);
      for (int i = 0; i < 4; i++) begin
        strobe_with_entry(0, i == 0 ? 0 : random_range(main_random, -4, 2));
        wait_fields_done(fields_done + 1);
        count++;
        expect_ended(1'b0, 1'b0, count);
      end
    end

    // Inside a field
    foreach (markers[variant]) begin
      cut = random_range(main_random, input_count[0] / 4, 3 * input_count[0] / 4);
      entry = case_entry(0, cut);
      offer_entries(0, 0, cut - 1);
      offer_entry({markers[variant], entry[31:0]});
      offer_entries(0, cut + 1, input_count[0] - 1);
      expect_field(0, FIELD_ORDER_ERROR);
      strobe_field_start();
      wait_fields_done(fields_done + 1);
      count++;
      expect_ended(1'b1, 1'b0, count);
      wait_taken(source_pushed);
      expect_no_field(20);
      for (int i = 0; i < 2; i++) begin
        strobe_with_entry(0, random_range(main_random, -4, 2));
        wait_fields_done(fields_done + 1);
        count++;
        expect_ended(1'b0, 1'b0, count);
      end
    end
  endtask

  // TEST: MERGED STROBES
  // A strobe sampled at edge E opens an idle core's field at E+7, and one that waits opens its field at
  // D+4, D being the edge that samples fld_done of the field before. Strobes up to three edges before
  // the opening edge are merged, and later ones close the new field short.
  task automatic test_merged_strobes(inout int count);
    int masks [9] = '{'b11, 'b101, 'b1001, 'b10001, 'b111, 'b1111, 'b11111, 'b100001, 'b1000001};
    int done;
    configure(0);

    // The field after a short close carries other data, so that it shows whose entries it took
    make_uniform_case(5, 0, {11'd40, 10'h3F8, 11'd300});

    // Second strobe after an idle one
    foreach (masks[i]) begin
      done = fields_done;
      if (masks[i] >= 'b100000) expect_field(0, FIELD_EMPTY);
      strobe_with_entry(0, 20, FIELD_FULL, masks[i]);
      if (masks[i] >= 'b100000) begin
        wait_fields_done(done + 1);
        count++;
        expect_ended(1'b0, 1'b1, count);
      end
      wait_fields_done(fields_done + 1);
      count++;
      expect_ended(1'b0, 1'b0, count);
      expect_no_field(300);
    end

    // Third strobe near fld_done of a stalled field
    for (int offset = 0; offset < 4; offset++) begin
      done = fields_done;
      offer_field(0);
      expect_field(0);
      strobe_field_start();
      offer_field(0);
      expect_field(0, offset < 2 ? FIELD_FULL : FIELD_SHORT);
      strobe_after_entry(source_pushed - input_count[0]);
      sink_hold = 1'b1;
      wait_cycles(random_range(main_random, 40, 120));
      sink_hold = 1'b0;
      strobe_after_done(done, offset);
      if (offset < 2) begin
        wait_fields_done(done + 2);
        count += 2;
        expect_ended(1'b0, 1'b0, count);
        expect_no_field(300);
      end else begin
        offer_field(5);
        expect_field(5);
        wait_fields_done(done + 2);
        count += 2;
        expect_ended(1'b0, 1'b1, count);
        wait_fields_done(done + 3);
        count++;
        expect_ended(1'b0, 1'b0, count);
        expect_no_field(300);
      end
    end
  endtask

  // TEST: WAITING FIELD
  // A strobe that no entries follow opens a field that waits, and the next strobe closes it short and empty.
  task automatic waiting_field(input int idle);
    fork
      wait_status(FIELD_OPEN, FIELD_OPEN, "the field to open and wait for its first entry");
      wait_cycles(idle);
    join
  endtask

  // Every offset from -4 to 2 comes at each place over seven rotations.
  task automatic three_fields(inout int count, input int rotation);
    longint strobe_cycle;
    int done;
    int offset;
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        if (random_range(main_random, 0, 2) == 0) begin
          wait_cycles(random_range(main_random, 0, 8));
        end else begin
          strobe_cycle += random_range(main_random, 760, 840);
          while (cycle < strobe_cycle) @(clk_drive);
        end
      end
      done = fields_done;
      offset = (rotation + 3 * i) % 7 - 4;
      strobe_cycle = cycle;
      strobe_with_entry(0, offset);
      if (i == 0) begin
        wait_fields_done(done + 1);
        count++;
        expect_ended(1'b0, 1'b1, count);
      end
      wait_fields_done(fields_done + 1);
      count++;
      expect_ended(1'b0, 1'b0, count);
    end
  endtask

  task automatic test_waiting_field(inout int count);
    int rotation;
    configure(0);
    rotation = int'(seed % 7);
    for (int round = 0; round < 7; round++) begin
      strobe_with_entry(0, random_range(main_random, -4, 2));
      wait_fields_done(fields_done + 1);
      count++;
      expect_ended(1'b0, 1'b0, count);
      expect_field(0, FIELD_EMPTY);
      strobe_field_start();
      waiting_field(random_range(main_random, 50, 500));
      three_fields(count, rotation + round);
    end

    // Strobe kept through a core reset, most often at the first edge after the release
    for (int round = 0; round < 7; round++) begin
      strobe_with_entry(0, random_range(main_random, -4, 2));
      if (round % 2 == 0) begin
        wait_output(output_count[0] / 2);
        assert_core_reset();
        truncate_source(0);
      end else begin
        wait_fields_done(fields_done + 1);
        count++;
        expect_ended(1'b0, 1'b0, count);
        assert_core_reset();
      end
      wait_cycles(random_range(main_random, 4, 12));
      expect_field(0, FIELD_EMPTY);
      @(clk_drive);
      rst_n = 1'b1;
      wait_cycles(round % 4 == 3 ? random_range(main_random, 1, 2) : 0);
      fld_start = 1'b1;
      @(clk_drive);
      fld_start = 1'b0;
      count = 0;
      wait_configured();
      wait_taken(source_pushed);
      waiting_field(random_range(main_random, 50, 500));
      three_fields(count, rotation + round);
    end
  endtask

  // TEST: GEOMETRY
  task automatic test_geometry();
    configure(0);

    // geo_a then geo_b, committed while geo_a runs
    offer_field(0);
    expect_field(0);
    offer_field(1);
    expect_field(1);
    strobe_field_start();
    wait_taken(input_count[0] / 4);
    write_staging(1);
    commit();
    if (fields_done != 0) fail("geo_a ended before the commit");
    strobe_after_entry(input_count[0]);
    wait_fields_done(2);
    expect_ended(1'b0, 1'b0, 2);
    wait_configured();

    // Odd size, then back to a smaller field
    sink_mode = SINK_RANDOM;
    configure(2);
    run_field(2, 3);
    configure(0);
    run_field(0, 4);

    // The level's widest and tallest fields
    configure(3);
    run_field(3, 5);
    configure(5);
    run_field(5, 6);

    reset_geometry(4);
  endtask

  // An APB reset returns the staging registers to the reset geometry, and a core reset, with no commit
  // open, loads them. A field at that geometry is far too long for the bench, so its first rows are
  // checked and the field is then closed short.
  task automatic reset_geometry(input int slot);
    require_reset_configuration(slot);
    assert_apb_reset();
    repeat (3) @(pclk_drive);
    presetn = 1'b1;
    expect_staging_reset();
    assert_core_reset();
    wait_cycles(4);
    @(clk_drive);
    rst_n = 1'b1;
    wait_configured();

    offer_field(slot);
    expect_field(slot, FIELD_SHORT);
    strobe_field_start();
    wait_output(output_count[slot]);
    wait_cycles(200);
    if (output_index != output_count[slot]) fail("blocks left past the first rows of the field at the reset geometry");
    wait_status(FIELD_OPEN, FIELD_OPEN, "the field at the reset geometry to stay open");
    strobe_field_start();
    wait_fields_done(fields_done + 1);
    expect_ended(1'b0, 1'b1, 1);
  endtask

  task automatic require_reset_configuration(input int slot);
    bit reset_weights;
    reset_weights = 1'b1;
    for (int k = 0; k < 16; k++) if (int'(case_weight(slot, k)) != weight_reset(k)) reset_weights = 1'b0;
    if (case_width(slot) != WIDTH_RESET || case_height(slot) != HEIGHT_RESET || !reset_weights) begin
      fail($sformatf("%s is not made for the reset configuration", case_name[slot]));
    end
  endtask

  // TEST: STALLED FIELD
  // A whole field at the reset configuration, which the core reset loads with no APB write. Long
  // stalls hold the output across row ends, across level changes of the input and at the field end.
  // Some rows have random stalls, and the others keep out_ready high long enough for the RTL's
  // bound assertion to judge their blocks.
  task automatic test_stalled_field(input int slot);
    int rows [$];
    int levels [$];   // -1 for the end of the row, else the level that the input changes to
    int height;
    int width;
    int first;
    int change;
    int row_ends;
    int changes;
    longint cycles;
    require_reset_configuration(slot);
    expect_staging_reset();
    height = case_height(slot);
    width = case_width(slot);

    // Schedule by output row
    rows = {0, 2, 6, 10, height / 4, height / 2 - 1, height / 2 + 4, height / 2 + 8, height / 2 + 12,
            3 * height / 4, height - 24, height - 20, height - 16, height - 2};
    levels = {-1, 0, 1, 2, -1, -1, 0, 1, 2, -1, 0, 1, 2, -1};

    first = source_pushed;
    watch_level8_row(slot);
    offer_field(slot);
    expect_field(slot);
    strobe_field_start();
    row_ends = 0;
    changes = 0;
    foreach (rows[i]) begin
      while (output_index < rows[i] * width) stall_step(width);
      if (levels[i] < 0) begin
        while (output_index < (rows[i] + 1) * width - ROW_END_LEAD) stall_step(width);
        if (output_index >= (rows[i] + 1) * width) fail($sformatf("the stall schedule missed the end of row %0d", rows[i]));
        long_stall(-1);
        row_ends++;
      end else begin
        change = next_level_start(slot, source_taken - first + LEVEL_LEAD, levels[i]);
        if (change < 0) fail($sformatf("no entry of level %0d starts after output row %0d", levels[i], rows[i]));
        while (source_taken < first + change - LEVEL_LEAD) stall_step(width);
        long_stall(first + change);
        changes++;
      end
    end
    while (output_index < output_count[slot] - FIELD_END_LEAD) stall_step(width);
    long_stall(-1);
    sink_mode = SINK_READY;

    wait_fields_done(1);
    cycles = field_done_cycle - field_start_cycle;
    $display("%0d long stalls: %0d across row ends, %0d across level changes and one at the field end",
             row_ends + changes + 1, row_ends, changes);
    $display("FIGURE stalled_field_cycles %0d", cycles);
    expect_ended(1'b0, 1'b0, 1);
  endtask

  // Index of the first entry at or after `from` that starts a run of entries of `level`, or -1.
  function automatic int next_level_start(input int slot, input int from, input int level);
    for (int i = (from > 1 ? from : 1); i < input_count[slot]; i++) begin
      if (case_entry(slot, i)[34:33] == 2'(level) && case_entry(slot, i - 1)[34:33] != 2'(level)) return i;
    end
    return -1;
  endfunction

  // One clk edge, then the sink mode of the output row that leaves next.
  task automatic stall_step(input int width);
    @(clk_drive);
    if (expected_fields.size() == 0) fail("the field ended before its last planned stall");
    sink_mode = ((output_index / width) % STALL_PERIOD >= STALL_PERIOD - RANDOM_ROWS) ? SINK_RANDOM : SINK_READY;
  endtask

  // Holds out_ready low for at least LONG_STALL cycles, and until the back-pressure has stopped the
  // input too, unless it has nothing left to offer. With `entry` set, the input must take that entry
  // during the stall, while a block waits at the output.
  task automatic long_stall(input int entry);
    longint start;
    bit taken;
    int held;
    int unsigned entries;
    sink_hold = 1'b1;
    start = cycle;
    entries = source_taken;
    taken = (entry < 0);
    held = 0;
    while (cycle - start < LONG_STALL || !taken || (held < INPUT_HELD && source_queue.size() != 0)) begin
      @(clk_drive);
      held = (in_valid && !in_ready) ? held + 1 : 0;
      if (!taken && source_taken > entry) begin
        taken = 1'b1;
        if (out_valid !== 1'b1) fail($sformatf("the input took entry %0d before a block waited at the output", entry));
      end
      if (cycle - start > STALL_LIMIT) begin
        if (!taken) fail($sformatf("the input did not take entry %0d while the output was held", entry));
        fail($sformatf("the input did not stop within %0d cycles of a long stall", STALL_LIMIT));
      end
    end
    if (out_valid !== 1'b1) fail("no block waited through a long stall");
    $display("out_ready low for %0d cycles before block %0d while the input took %0d entries%s", cycle - start,
             output_index, source_taken - entries, entry < 0 ? "" : $sformatf(", entry %0d among them", entry));
    sink_hold = 1'b0;
  endtask

  // TEST: REVIEW CASES
  // The R1 median, V3 and V4 edge cases, one field each with its own configuration.
  task automatic test_review();
    for (int slot = 0; slot < 3; slot++) begin
      configure(slot);
      run_field(slot, slot + 1);
    end
  endtask

  // TEST: ABORT RECOVERY
  // After each abort the estimator still offers the rest of the old field, as valid/ready requires.
  task automatic test_abort_recovery();
    logic [35:0] entry;
    int cut;
    int next_start;
    configure(0);

    // Order error
    cut = random_range(main_random, input_count[0] / 3, 2 * input_count[0] / 3);
    entry = case_entry(0, cut);
    entry[34:33] = 2'd3;
    offer_entries(0, 0, cut - 1);
    offer_entry(entry);
    offer_entries(0, cut + 1, input_count[0] - 1);
    expect_field(0, FIELD_ORDER_ERROR);
    next_start = source_pushed;
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(1);
    expect_ended(1'b1, 1'b0, 1);
    wait_taken(next_start);
    strobe_field_start();
    wait_fields_done(2);
    expect_ended(1'b0, 1'b0, 2);

    // Short close
    sink_mode = SINK_RANDOM;
    offer_field(0);
    expect_field(0, FIELD_SHORT);
    strobe_field_start();
    wait_taken(source_pushed - input_count[0] / 2);
    fork
      strobe_field_start();
      truncate_source(2);
    join
    offer_field(0);
    expect_field(0);
    wait_fields_done(3);
    expect_ended(1'b0, 1'b1, 3);
    wait_fields_done(4);
    expect_ended(1'b0, 1'b0, 4);

    // Short close with every leftover entry still offered, so that they arrive after the next field opens
    offer_field(0);
    expect_field(0, FIELD_SHORT);
    strobe_field_start();
    wait_taken(source_pushed - input_count[0] / 2);
    strobe_field_start();
    offer_field(0);
    expect_field(0);
    wait_fields_done(5);
    expect_ended(1'b0, 1'b1, 5);
    wait_fields_done(6);
    expect_ended(1'b0, 1'b0, 6);

    // Core reset
    sink_mode = SINK_READY;
    offer_field(0);
    expect_field(0);
    next_start = source_pushed;
    strobe_field_start();
    wait_output(output_count[0] / 2);
    assert_core_reset();
    wait_cycles(8);
    @(clk_drive);
    rst_n = 1'b1;
    offer_field(0);
    expect_field(0);
    wait_taken(next_start);
    strobe_field_start();
    wait_fields_done(7);
    expect_ended(1'b0, 1'b0, 1);
  endtask

  // TEST: MIN
  task automatic test_min();
    configure(0);
    sink_mode = SINK_RANDOM;
    source_mode = SOURCE_RANDOM;
    run_field(0, 1);

    // Back to back at one entry every third cycle
    source_mode = SOURCE_CADENCE;
    source_cadence = 3;
    offer_field(0);
    expect_field(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    strobe_after_entry(source_pushed - input_count[0]);
    wait_fields_done(3);
    expect_ended(1'b0, 1'b0, 3);
  endtask

  // TEST: LIMITS
  // Holds out_ready low from the cycle in which block `index` of the running field is next to
  // leave, until the output register and the FIFO are full. The block must then wait in the
  // output register with its limited vector.
  task automatic hold_output_at(input int slot, input int index);
    if (!on_limit(case_output[output_base[slot] + index][31:0])) fail($sformatf("block %0d of %s is not on a limit", index, case_name[slot]));
    hold_output(slot, index);
  endtask

  task automatic hold_output(input int slot, input int index);
    logic [32:0] expected;
    expected = case_output[output_base[slot] + index][32:0];
    wait_output(index);
    sink_hold = 1'b1;
    out_ready = 1'b0;
    wait_cycles(HOLD_CYCLES);
    if (out_valid !== 1'b1 || {out_row_start, out_data} !== expected) begin
      fail($sformatf("block %0d does not wait in the output register: out_valid %b, %09h, expected %09h", index, out_valid,
                     {out_row_start, out_data}, expected));
    end
  endtask

  // Raises out_ready and counts the transfers that follow back to back.
  task automatic release_output(output int run);
    int start;
    start = output_index;
    sink_hold = 1'b0;
    out_ready = 1'b1;
    run = 0;
    forever begin
      @(clk_drive);
      if (output_index != start + run + 1) break;
      run++;
    end
  endtask

  // The first L4 row of the case whose blocks all lie on a limit. The case puts blocks past a
  // limit in that row and the next.
  function automatic int first_limited_row(input int slot);
    bit limited;
    for (int row = 0; row + 1 < case_height(slot); row++) begin
      limited = 1'b1;
      for (int column = 0; column < case_width(slot); column++) begin
        if (!on_limit(case_output[output_base[slot] + row * case_width(slot) + column][31:0])) limited = 1'b0;
      end
      if (limited) return row;
    end
    return -1;
  endfunction

  task automatic test_limits();
    int first;
    int run;
    configure(0);
    if (first_limited_row(0) < 0) fail($sformatf("%s has no row on the limits followed by another", case_name[0]));
    first = first_limited_row(0) * case_width(0);
    for (int i = first; i < first + OUTPUT_SLOTS; i++) begin
      if (!on_limit(case_output[output_base[0] + i][31:0])) fail($sformatf("block %0d of %s is not on a limit", i, case_name[0]));
    end

    // Limited blocks in the output register and the FIFO
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    hold_output_at(0, first);
    release_output(run);
    $display("%0d blocks left back to back after the stall at block %0d", run, first);
    if (run < OUTPUT_SLOTS) fail($sformatf("only %0d blocks left back to back after the stall, expected %0d", run, OUTPUT_SLOTS));
    wait_fields_done(1);
    expect_ended(1'b0, 1'b0, 1);

    // Core reset while a limited block waits in the output register
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    hold_output_at(0, first + case_width(0));
    assert_core_reset();
    truncate_source(0);
    wait_cycles(6);
    @(clk_drive);
    rst_n = 1'b1;
    wait_configured();
    sink_hold = 1'b0;

    // The field again in full, with random stalls
    sink_mode = SINK_RANDOM;
    run_field(0, 1);
  endtask

  // TEST: COST
  // The first L4 row of the case whose blocks all leave at the cost limit.
  function automatic int first_cost_row(input int slot);
    bit limited;
    for (int row = 0; row < case_height(slot); row++) begin
      limited = 1'b1;
      for (int column = 0; column < case_width(slot); column++) begin
        if (int'(case_output[output_base[slot] + row * case_width(slot) + column][10:0]) != COST_MAX) limited = 1'b0;
      end
      if (limited) return row;
    end
    return -1;
  endfunction

  // The limits run follows its own case with this one, in the case's slot and
  // with the field count where the limits case left it.
  task automatic test_cost(input int slot, input int count);
    int first;
    int run;
    int done;
    sink_mode = SINK_READY;
    source_mode = SOURCE_STREAM;
    configure(slot);
    if (first_cost_row(slot) < 0 || case_width(slot) < OUTPUT_SLOTS) begin
      fail($sformatf("%s has no row at the cost limit", case_name[slot]));
    end
    first = first_cost_row(slot) * case_width(slot);

    // Straight through, with out_ready high
    run_field(slot, count + 1);

    // Blocks at the cost limit in the output register and the FIFO
    done = fields_done;
    offer_field(slot);
    expect_field(slot);
    strobe_field_start();
    hold_output(slot, first);
    release_output(run);
    $display("%0d blocks left back to back after the stall at block %0d", run, first);
    if (run < OUTPUT_SLOTS) fail($sformatf("only %0d blocks left back to back after the stall, expected %0d", run, OUTPUT_SLOTS));
    wait_fields_done(done + 1);
    expect_ended(1'b0, 1'b0, count + 2);

    // Random stalls and input gaps
    sink_mode = SINK_RANDOM;
    source_mode = SOURCE_RANDOM;
    run_field(slot, count + 3);
  endtask

  // RUN
  initial begin : run
    string names [SLOTS];
    string named_case;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", named_case)) named_case = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = CLK_PERIOD_NS;
    known_controls = $test$plusargs("known_controls");
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/";
    if (case_folder.len() == 0 || case_folder.substr(case_folder.len() - 1, case_folder.len() - 1) != "/") begin
      case_folder = {case_folder, "/"};
    end
    if (period_ns < 4.0) begin
      $display("BENCH FAIL bad period_ns %f", period_ns);
      $finish;
    end
    main_random = 32'h9E37_79B9 ^ seed;
    source_random = 32'h85EB_CA6B ^ (seed * 3);
    sink_random = 32'hC2B2_AE35 ^ (seed * 7);
    void'(next_random(main_random));
    void'(next_random(source_random));
    void'(next_random(sink_random));

    // Every variable is set here, because gate-level runs start the bench from random values too.
    failed = 1'b0;
    cycle = 0;
    field_start_cycle = 0;
    take_cycle = 0;
    field_done_cycle = 0;
    apb_submitted = 0;
    apb_completed = 0;
    apb_last_waits = 0;
    source_mode = SOURCE_STREAM;
    source_cadence = 1;
    source_gap = 0;
    source_offering = 1'b0;
    source_transferred = 1'b0;
    source_truncate_keep = -1;
    source_pushed = 0;
    source_taken = 0;
    sink_mode = SINK_READY;
    sink_run = 0;
    sink_level = 1'b0;
    sink_hold = 1'b0;
    output_index = 0;
    strobe_output_index = 0;
    fields_done = 0;
    blocks_checked = 0;
    inputs_stored = 0;
    outputs_stored = 0;
    stall_previous = 1'b0;
    stall_entry = '0;
    transfer_previous = 1'b0;
    done_previous = 1'b0;
    core_release_samples = 0;
    watch_active = 1'b0;
    watch_first = 0;
    watch_last = 0;
    apb_release_samples = 0;
    resets_applied = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    fld_start = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_level = '0;
    in_row_start = 1'b0;
    in_field_start = 1'b0;
    out_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      core_clock();
      apb_clock();
      core_monitor();
      core_driver();
      apb_monitor();
      apb_master();
      watchdog();
    join_none

    // Both resets fall after time zero, so asynchronous resets act whatever state the netlist starts from.
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;

    // Each test names its cases here, so the loader is built once.
    case (test_name)
      "workload": names = '{"workload", "", "", "", "", ""};
      "hd": names = '{named_case == "" ? "hd" : named_case, "", "", "", "", ""};
      "uhd": names = '{named_case == "" ? "uhd_2160p" : named_case, "", "", "", "", ""};
      "stalled": names = '{named_case == "" ? {RESET_CASE, "_field"} : named_case, "", "", "", "", ""};
      "stalls", "abort_recovery": names = '{"odd", "", "", "", "", ""};
      "resets": names = '{"odd", "min", "", "", "", ""};
      "apb": names = '{"odd", "min", "", "", "", ""};
      "fields": names = '{"min", "odd", "", "", "", ""};
      "geometry": names = '{"geo_a", "geo_b", "odd", WIDE_CASE, RESET_CASE, TALL_CASE};
      "review": names = '{"r1", "v3", "edge", "", "", ""};
      "min": names = '{named_case == "" ? "min" : named_case, "", "", "", "", ""};
      "limits": names = '{"limits", "cost", "", "", "", ""};
      "cost": names = '{"cost", "", "", "", "", ""};
      "first_entry", "merged_strobes", "waiting_field": names = '{"min", "", "", "", "", ""};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (names[slot]) begin
      if (names[slot] != "") load_case(slot, names[slot], names[slot] == RESET_CASE);
    end
    start_up(test_name != "apb");
    -> test_start;
  end

  // Each test runs in a process of its own, which keeps the compiled bench small.
  initial begin : workload_run
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      pass();
    end
  end

  initial begin : hd_run
    @(test_start);
    if (test_name == "hd") begin
      test_full_field("hd_field_cycles", "1080p", HD_FIELD_LIMIT);
      pass();
    end
  end

  initial begin : uhd_run
    @(test_start);
    if (test_name == "uhd") begin
      test_full_field("uhd_field_cycles", "2160p", UHD_FIELD_LIMIT);
      pass();
    end
  end

  initial begin : stalled_run
    @(test_start);
    if (test_name == "stalled") begin
      test_stalled_field(0);
      pass();
    end
  end

  initial begin : stalls_run
    @(test_start);
    if (test_name == "stalls") begin
      test_stalls();
      pass();
    end
  end

  initial begin : resets_run
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      pass();
    end
  end

  initial begin : apb_run
    @(test_start);
    if (test_name == "apb") begin
      test_apb();
      pass();
    end
  end

  initial begin : fields_run
    int count;
    @(test_start);
    if (test_name == "fields") begin
      test_fields();

      // The sign-off takes at most twelve runs, so this run ends with the three field tests.
      count = fields_done;
      test_first_entry(count);
      test_waiting_field(count);
      test_merged_strobes(count);
      pass();
    end
  end

  initial begin : first_entry_run
    int count;
    @(test_start);
    if (test_name == "first_entry") begin
      count = 0;
      test_first_entry(count);
      pass();
    end
  end

  initial begin : merged_strobes_run
    int count;
    @(test_start);
    if (test_name == "merged_strobes") begin
      count = 0;
      test_merged_strobes(count);
      pass();
    end
  end

  initial begin : waiting_field_run
    int count;
    @(test_start);
    if (test_name == "waiting_field") begin
      count = 0;
      test_waiting_field(count);
      pass();
    end
  end

  initial begin : geometry_run
    @(test_start);
    if (test_name == "geometry") begin
      test_geometry();
      pass();
    end
  end

  initial begin : review_run
    @(test_start);
    if (test_name == "review") begin
      test_review();
      pass();
    end
  end

  initial begin : abort_recovery_run
    @(test_start);
    if (test_name == "abort_recovery") begin
      test_abort_recovery();
      pass();
    end
  end

  initial begin : min_run
    @(test_start);
    if (test_name == "min") begin
      test_min();
      pass();
    end
  end

  initial begin : limits_run
    @(test_start);
    if (test_name == "limits") begin
      test_limits();
      test_cost(1, 1);
      pass();
    end
  end

  initial begin : cost_run
    @(test_start);
    if (test_name == "cost") begin
      test_cost(0, 0);
      pass();
    end
  end

endmodule
