// Opens and closes fields and issues the rows of every level to the row fetch.
module level_sequencer #(
  parameter int MAX_BLOCKS = 512,
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     fld_start,

  input  logic                     cfg_valid,
  input  logic [GEOMETRY_BITS-1:0] cfg_width,
  input  logic [GEOMETRY_BITS-1:0] cfg_height,
  output logic                     core_idle,

  output logic [GEOMETRY_BITS-1:0] width16,
  output logic [GEOMETRY_BITS-1:0] width8,
  output logic [GEOMETRY_BITS-1:0] width4,
  output logic [GEOMETRY_BITS-1:0] height16,
  output logic [GEOMETRY_BITS-1:0] height8,
  output logic [GEOMETRY_BITS-1:0] height4,

  output logic                     field_begin,
  output logic                     input_open,
  output logic [2:0]               start_flops,
  input  logic                     order_error,
  input  logic                     last_taken,
  input  logic                     all_received,
  input  logic [GEOMETRY_BITS-1:0] written16,
  input  logic [GEOMETRY_BITS-1:0] written8,
  input  logic [GEOMETRY_BITS-1:0] written4,
  output logic [GEOMETRY_BITS-1:0] released16,
  output logic [GEOMETRY_BITS-1:0] released8,
  output logic [GEOMETRY_BITS-1:0] released4,
  output logic                     hold16,
  output logic                     hold8,

  output logic                     row_load,
  output logic [1:0]               row_level,
  output logic [GEOMETRY_BITS-1:0] row_index,
  output logic                     op_issue,
  output logic                     op_fill,

  input  logic                     issue_room,
  output logic                     issue_output,
  output logic                     field_ending,
  input  logic                     fld_done,

  output logic                     stat_order_error,
  output logic                     stat_short_field
);

  localparam int WIDE_BITS = GEOMETRY_BITS + 1;

  localparam logic [1:0] LEVEL16 = 2'd0;
  localparam logic [1:0] LEVEL8 = 2'd1;
  localparam logic [1:0] LEVEL4 = 2'd2;

  // FIELD START STROBE
  // Three stages without reset, one more than the reset synchronizer, so a strobe sampled
  // at any edge after rst_n rises reaches the pending flag after it leaves reset.
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    start_delay <= {start_delay[1:0], fld_start};
  end

  logic start_seen;

  assign start_seen = start_delay[2];
  assign start_flops = start_delay;

  // FIELD STATE
  logic pending;
  logic field_running;
  logic open_now;
  logic begin_geometry;
  logic open_input;
  logic aborted;
  logic all_issued;
  logic closed_by_order;
  logic closed_short;
  logic [3:0] pipe_timer;

  logic short_close;
  logic opening;

  // A strobe that arrives while the field is being opened could not close it yet, so it is merged with it.
  assign short_close = start_seen && input_open && !order_error && !all_received;
  assign open_now = pending && !field_running && core_idle && cfg_valid;
  assign opening = begin_geometry || field_begin || open_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      field_running <= 1'b0;
      begin_geometry <= 1'b0;
      field_begin <= 1'b0;
      open_input <= 1'b0;
      input_open <= 1'b0;
      aborted <= 1'b0;
      closed_by_order <= 1'b0;
      closed_short <= 1'b0;
      stat_order_error <= 1'b0;
      stat_short_field <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      pending <= open_now ? 1'b0 : (pending || (start_seen && !opening));
      begin_geometry <= open_now;
      field_begin <= begin_geometry;
      open_input <= field_begin;

      if (open_now) begin
        field_running <= 1'b1;
      end else if (fld_done) begin
        field_running <= 1'b0;
      end

      if (open_input) begin
        input_open <= 1'b1;
      end else if (last_taken || order_error || short_close) begin
        input_open <= 1'b0;
      end

      if (field_begin) begin
        aborted <= 1'b0;
        closed_by_order <= 1'b0;
        closed_short <= 1'b0;
      end else if (input_open && order_error) begin
        aborted <= 1'b1;
        closed_by_order <= 1'b1;
      end else if (short_close) begin
        aborted <= 1'b1;
        closed_short <= 1'b1;
      end

      if (fld_done) begin
        stat_order_error <= closed_by_order;
        stat_short_field <= closed_short;
      end

      core_idle <= !open_now && !(field_running && !fld_done) && ((pipe_timer == 4'd0) || fld_done);
    end
  end

  // FIELD GEOMETRY
  logic geometry_clock;

  clock_gate u_geometry_gate (
    .clk        (clk),
    .enable     (begin_geometry),
    .test_enable(scan_en),
    .gated_clk  (geometry_clock)
  );

  always_ff @(posedge geometry_clock or negedge rst_n) begin
    if (!rst_n) begin
      width16 <= GEOMETRY_BITS'(16);
      width8 <= GEOMETRY_BITS'(16);
      width4 <= GEOMETRY_BITS'(16);
      height16 <= GEOMETRY_BITS'(8);
      height8 <= GEOMETRY_BITS'(8);
      height4 <= GEOMETRY_BITS'(8);
    end else begin
      width4 <= cfg_width;
      width8 <= GEOMETRY_BITS'((WIDE_BITS'(cfg_width) + WIDE_BITS'(1)) >> 1);
      width16 <= GEOMETRY_BITS'((WIDE_BITS'(cfg_width) + WIDE_BITS'(3)) >> 2);
      height4 <= cfg_height;
      height8 <= GEOMETRY_BITS'((WIDE_BITS'(cfg_height) + WIDE_BITS'(1)) >> 1);
      height16 <= GEOMETRY_BITS'((WIDE_BITS'(cfg_height) + WIDE_BITS'(3)) >> 2);
    end
  end

  // ROW JOBS
  logic       job_valid;
  logic [1:0] job_level;
  logic [GEOMETRY_BITS-1:0] job_row;
  logic       job_last;
  logic       job_advance;

  row_order #(
    .MAX_BLOCKS(MAX_BLOCKS),
    .MEDIAN_LAG(1)
  ) u_order (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .restart  (field_begin),
    .height16 (height16),
    .height8  (height8),
    .height4  (height4),
    .advance  (job_advance),
    .job_valid(job_valid),
    .job_level(job_level),
    .job_row  (job_row),
    .job_last (job_last)
  );

  // INPUT PROGRESS
  // A median row needs the estimate row below it, and both L8 rows of a step
  // must be in est8 before the first is read, since the input stalls on est8 while L8 rows are read.
  logic [GEOMETRY_BITS:0] job_needed;
  logic [GEOMETRY_BITS:0] row_needed;
  logic [GEOMETRY_BITS:0] row_written;
  logic        inputs_ready;

  always_comb begin
    case (job_level)
      LEVEL16: begin
        job_needed = ({1'b0, job_row} + WIDE_BITS'(2) < {1'b0, height16}) ? {1'b0, job_row} + WIDE_BITS'(2) : {1'b0, height16};
      end
      LEVEL8: begin
        job_needed = ({1'b0, job_row[GEOMETRY_BITS-1:1], 1'b1} + WIDE_BITS'(1) < {1'b0, height8}) ? {1'b0, job_row[GEOMETRY_BITS-1:1], 1'b1} + WIDE_BITS'(1) : {1'b0, height8};
      end
      default: begin
        job_needed = {1'b0, job_row} + WIDE_BITS'(1);
      end
    endcase
  end

  always_comb begin
    case (row_level)
      LEVEL16: row_written = {1'b0, written16};
      LEVEL8: row_written = {1'b0, written8};
      default: row_written = {1'b0, written4};
    endcase
  end

  assign inputs_ready = (row_written >= row_needed);

  // RESOLVED-STORE BANKS
  // A bank stays busy until the last block issued into it has been written.
  // The next row's first read of that bank then comes one edge after that write.
  localparam logic [3:0] WRITE_DELAY = 4'd8;

  logic [3:0] bank_timer [4];             // res16_even, res16_odd, res8_even, res8_odd
  logic [3:0] bank_free;
  logic [3:0] bank_write;

  // ROW STATE
  typedef enum logic [1:0] {
    ROW_NONE,
    ROW_WAIT,
    ROW_RUN
  } row_state_t;

  row_state_t row_state;
  logic [GEOMETRY_BITS-1:0] blocks_left;
  logic       last_row;

  logic [3:0] banks_read;

  always_comb begin
    case (row_level)
      LEVEL8: begin
        banks_read = 4'b0011;
        if (row_index != '0) begin
          banks_read[2] = row_index[0];
          banks_read[3] = !row_index[0];
        end
      end
      LEVEL4: banks_read = 4'b1100;
      default: banks_read = 4'b0000;
    endcase
  end

  logic row_ready;
  logic decide_fill;
  logic decide_block;
  logic row_done;
  logic row_start;

  assign row_ready = inputs_ready && ((banks_read & ~bank_free) == 4'b0000);
  // An op decided in the previous cycle still holds its second slot.
  assign decide_fill = (row_state == ROW_WAIT) && !op_issue && !aborted && row_ready;
  assign decide_block = (row_state == ROW_RUN) && !op_issue && !aborted && ((row_level != LEVEL4) || issue_room);
  assign row_done = decide_block && (blocks_left == GEOMETRY_BITS'(1));
  assign row_start = job_valid && field_running && !aborted;
  assign job_advance = row_done;

  always_comb begin
    bank_write = 4'b0000;
    if (decide_block) begin
      case (row_level)
        LEVEL16: bank_write = row_index[0] ? 4'b0010 : 4'b0001;
        LEVEL8: bank_write = row_index[0] ? 4'b1000 : 4'b0100;
        default: bank_write = 4'b0000;
      endcase
    end
  end

  logic [GEOMETRY_BITS-1:0] row_width;

  always_comb begin
    case (row_level)
      LEVEL16: row_width = width16;
      LEVEL8: row_width = width8;
      default: row_width = width4;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_state <= ROW_NONE;
      row_load <= 1'b0;
      op_issue <= 1'b0;
      op_fill <= 1'b0;
      issue_output <= 1'b0;
      all_issued <= 1'b0;
    end else begin
      row_load <= 1'b0;
      op_issue <= decide_fill || decide_block;
      op_fill <= decide_fill;
      issue_output <= decide_block && (row_level == LEVEL4);
      if (field_begin) begin
        row_state <= ROW_NONE;
        all_issued <= 1'b0;
      end else begin
        case (row_state)
          ROW_NONE: begin
            if (row_start) begin
              row_load <= 1'b1;
              row_state <= ROW_WAIT;
            end
          end
          ROW_WAIT: begin
            if (decide_fill) begin
              row_state <= ROW_RUN;
            end
          end
          default: begin
            if (row_done) begin
              row_state <= ROW_NONE;
              all_issued <= last_row;
            end
          end
        endcase
      end
    end
  end

  // ROW REGISTERS
  // A row's registers load only while no row runs, and the block count only in a
  // cycle that can decide an op. The gates are also open in reset, so that the
  // reset values load where the reset is low from the start.
  logic row_clock;
  logic block_clock;

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (((row_state == ROW_NONE) && job_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (row_clock)
  );

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_level <= LEVEL16;
      row_index <= '0;
      row_needed <= '0;
      last_row <= 1'b0;
    end else if (!field_begin && (row_state == ROW_NONE) && row_start) begin
      row_level <= job_level;
      row_index <= job_row;
      row_needed <= job_needed;
      last_row <= job_last;
    end
  end

  clock_gate u_block_gate (
    .clk        (clk),
    .enable     (((row_state != ROW_NONE) && !op_issue && !aborted && !field_begin) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      blocks_left <= '0;
    end else if (decide_fill) begin
      blocks_left <= row_width;
    end else if (decide_block) begin
      blocks_left <= blocks_left - GEOMETRY_BITS'(1);
    end
  end

  // BANK TIMERS
  // Only L16 and L8 blocks write the banks that the timers guard.
  logic bank_clock;

  clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (((row_state == ROW_RUN) && !op_issue && (row_level != LEVEL4)) || (bank_timer[0] != 4'd0)
                 || (bank_timer[1] != 4'd0) || (bank_timer[2] != 4'd0) || (bank_timer[3] != 4'd0) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        bank_timer[i] <= '0;
      end
      bank_free <= 4'b1111;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (bank_write[i]) begin
          bank_timer[i] <= WRITE_DELAY;
          bank_free[i] <= 1'b0;
        end else if (bank_timer[i] != 4'd0) begin
          bank_timer[i] <= bank_timer[i] - 4'd1;
          bank_free[i] <= (bank_timer[i] == 4'd1);
        end
      end
    end
  end

  // PIPELINE OCCUPANCY
  // After a normal end the field's last op has left through the output, so fld_done empties the pipeline at
  // once. An aborted field ends only when its last op has passed, so that the next field always opens at the
  // same edge after fld_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_timer <= '0;
    end else if (decide_fill || decide_block) begin
      pipe_timer <= 4'd12;
    end else if (fld_done) begin
      pipe_timer <= '0;
    end else if (pipe_timer != 4'd0) begin
      pipe_timer <= pipe_timer - 4'd1;
    end
  end

  // STORE HOLDS AND SLOT RELEASE
  // The input may write a store again from the third cycle after the decision
  // of a row's last block, when the last read of that block has reached the macro.
  logic [1:0] release_delay;
  logic [1:0] release_level;
  logic [1:0] release_level_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= '0;
      release_level <= LEVEL16;
      release_level_delay <= LEVEL16;
      hold16 <= 1'b0;
      hold8 <= 1'b0;
    end else begin
      release_delay <= {release_delay[0], row_done};
      release_level <= row_level;
      release_level_delay <= release_level;
      if (field_begin) begin
        hold16 <= 1'b0;
        hold8 <= 1'b0;
      end else begin
        if (decide_fill && (row_level == LEVEL16)) begin
          hold16 <= 1'b1;
        end else if (release_delay[1] && (release_level_delay == LEVEL16)) begin
          hold16 <= 1'b0;
        end
        if (decide_fill && (row_level == LEVEL8)) begin
          hold8 <= 1'b1;
        end else if (release_delay[1] && (release_level_delay == LEVEL8)) begin
          hold8 <= 1'b0;
        end
      end
    end
  end

  logic release_clock;

  clock_gate u_release_gate (
    .clk        (clk),
    .enable     (field_begin || release_delay[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (release_clock)
  );

  always_ff @(posedge release_clock or negedge rst_n) begin
    if (!rst_n) begin
      released16 <= '0;
      released8 <= '0;
      released4 <= '0;
    end else if (field_begin) begin
      released16 <= '0;
      released8 <= '0;
      released4 <= '0;
    end else begin
      case (release_level_delay)
        LEVEL16: released16 <= released16 + GEOMETRY_BITS'(1);
        LEVEL8: released8 <= released8 + GEOMETRY_BITS'(1);
        default: released4 <= released4 + GEOMETRY_BITS'(1);
      endcase
    end
  end

  assign field_ending = all_issued || (aborted && (pipe_timer == 4'd0));

endmodule
