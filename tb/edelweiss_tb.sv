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
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam longint HD_WATCHDOG_CYCLES = 500000;
  localparam longint HD_FIELD_LIMIT = 360000;     // 1080p at one block every two cycles

  // A short close stops the issue once the strobe has passed its three stages and the pending
  // flag. The FIFO (8) and the output register then hold at most nine issued blocks, and a few
  // more can issue on the way, so more than 16 blocks after a closing strobe is a fault.
  localparam int SHORT_CLOSE_TAIL = 16;

  // CASE STORAGE
  // The cases of a run share one store, which holds the 1080p case (170,160 entries).
  localparam int SLOTS = 3;
  localparam int CAPACITY = 262144;
  localparam logic [35:0] EMPTY_ENTRY = '1;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real period_ns;
  bit known_controls;   // +known_controls: no control output is X or Z once both resets have been applied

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

  edelweiss dut (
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

  // OUTPUT CHECKER STATE
  typedef enum int {
    FIELD_FULL,
    FIELD_ORDER_ERROR,
    FIELD_SHORT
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
    #(period_ns * real'(test_name == "hd" ? HD_WATCHDOG_CYCLES : WATCHDOG_CYCLES));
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
        if (expected_fields.size() == 0) begin
          fail($sformatf("output %09h with no field expected", {out_row_start, out_data}));
        end
        field = expected_fields[0];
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

  task automatic load_case(input int slot, input string name);
    string path;
    int    width;
    int    height;
    int    blocks;
    path = {"tests/cases/", name, ".cfg"};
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
    if (width < 16 || width > 512 || height < 8 || height > 512) fail($sformatf("%s has an illegal geometry", path));
    blocks = 0;
    for (int level = 0; level < 3; level++) blocks += level_size(width, level) * level_size(height, level);
    input_count[slot] = int'(config_buffer[CFG_INPUT_COUNT]);
    output_count[slot] = int'(config_buffer[CFG_OUTPUT_COUNT]);
    if (input_count[slot] != blocks || output_count[slot] != width * height) fail($sformatf("%s counts disagree with its geometry", path));
    if (inputs_stored + input_count[slot] > CAPACITY || outputs_stored + output_count[slot] > CAPACITY) begin
      fail($sformatf("%s does not fit beside the run's other cases", path));
    end

    input_base[slot] = inputs_stored;
    output_base[slot] = outputs_stored;
    inputs_stored += input_count[slot];
    outputs_stored += output_count[slot];
    read_entries({"tests/cases/", name, ".in.hex"}, input_count[slot]);
    for (int i = 0; i < input_count[slot]; i++) begin
      if (file_buffer[i][35] != (i == 0) || file_buffer[i][34:33] == 2'd3) fail($sformatf("%s.in.hex line %0d is malformed", name, i));
      case_input[input_base[slot] + i] = file_buffer[i];
    end
    read_entries({"tests/cases/", name, ".out.hex"}, output_count[slot]);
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

  // One field with nothing around it: strobe, wait, check the status.
  task automatic run_field(input int slot, input int count_after);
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
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(1);
    $display("FIGURE field_cycles %0d", field_done_cycle - field_start_cycle);
    expect_ended(1'b0, 1'b0, 1);
  endtask

  // TEST: HD
  // The 1080p field under the same conditions as the workload. It takes about 340,000 cycles,
  // so it is run on its own rather than with the sign-off runs.
  task automatic test_hd();
    longint cycles;
    configure(0);
    offer_field(0);
    expect_field(0);
    strobe_field_start();
    wait_fields_done(1);
    cycles = field_done_cycle - field_start_cycle;
    $display("FIGURE hd_field_cycles %0d", cycles);
    if (cycles > HD_FIELD_LIMIT) fail($sformatf("the 1080p field took %0d cycles, more than %0d", cycles, HD_FIELD_LIMIT));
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

    // Two commits back to back: the second finds the first open
    write_staging(1);
    apb_commit_pair();
    wait_configured();
    run_field(1, 4);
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
      writes.push_back('{ADDR_WIDTH, 32'h0000_03FF, 1'b1});
      writes.push_back('{ADDR_HEIGHT, 32'h0000_0007, 1'b1});
      writes.push_back('{ADDR_WIDTH, 32'h8000_0000 | 32'(case_width(slot)), 1'b1});
      writes.push_back('{ADDR_HEIGHT, 32'h0000_0000, 1'b1});
      writes.push_back('{12'h018, 32'h0000_0100, 1'b1});
      writes.push_back('{ADDR_STATUS, 32'hFFFF_FFFF, 1'b1});
      writes.push_back('{ADDR_WIDTH, 32'(case_width(slot)), 1'b0});
      writes.push_back('{ADDR_HEIGHT, 32'(case_height(slot)), 1'b0});
      writes.push_back('{weight_address(round), case_weight(slot, round), 1'b0});
      writes.push_back('{ADDR_HEIGHT, 32'h0000_0201, 1'b1});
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
    int widths [4] = '{16, 512, 341, 170};
    int heights [4] = '{8, 512, 341, 170};

    // Geometry registers, legal values and boundaries
    foreach (widths[i]) begin
      register_write(ADDR_WIDTH, 32'(widths[i]));
      register_expect(ADDR_WIDTH, 32'(widths[i]));
      register_write(ADDR_HEIGHT, 32'(heights[i]));
      register_expect(ADDR_HEIGHT, 32'(heights[i]));
    end

    // Out of range: pslverr, register unchanged
    register_write(ADDR_WIDTH, 32'd15, 1'b1);
    register_write(ADDR_WIDTH, 32'd513, 1'b1);
    register_write(ADDR_WIDTH, 32'd0, 1'b1);
    register_write(ADDR_WIDTH, 32'h0000_0420, 1'b1);
    register_write(ADDR_WIDTH, 32'h1000_0020, 1'b1);
    register_expect(ADDR_WIDTH, 32'd170);
    register_write(ADDR_HEIGHT, 32'd7, 1'b1);
    register_write(ADDR_HEIGHT, 32'd513, 1'b1);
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

  // RUN
  initial begin : run
    string names [SLOTS];
    string min_case;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", min_case)) min_case = "min";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.4175;
    known_controls = $test$plusargs("known_controls");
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
      "workload": names = '{"workload", "", ""};
      "hd": names = '{"hd", "", ""};
      "stalls", "abort_recovery": names = '{"odd", "", ""};
      "resets": names = '{"odd", "min", ""};
      "apb": names = '{"odd", "min", ""};
      "fields": names = '{"min", "odd", ""};
      "geometry": names = '{"geo_a", "geo_b", "odd"};
      "review": names = '{"r1", "v3", "edge"};
      "min": names = '{min_case, "", ""};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (names[slot]) begin
      if (names[slot] != "") load_case(slot, names[slot]);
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
      test_hd();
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
    @(test_start);
    if (test_name == "fields") begin
      test_fields();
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

endmodule
