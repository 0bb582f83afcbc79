// Takes the estimator's entries, checks their order and writes them into the estimate stores.
module input_stream #(
  parameter int MAX_BLOCKS = 512,
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1,
  localparam int ADDRESS_BITS = $clog2(MAX_BLOCKS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [31:0]              in_data,
  input  logic [1:0]               in_level,
  input  logic                     in_row_start,
  input  logic                     in_field_start,
  input  logic                     in_valid,
  output logic                     in_ready,

  input  logic                     field_begin,
  input  logic                     input_open,
  input  logic [2:0]               start_flops,
  input  logic [GEOMETRY_BITS-1:0] width16,
  input  logic [GEOMETRY_BITS-1:0] width8,
  input  logic [GEOMETRY_BITS-1:0] width4,
  input  logic [GEOMETRY_BITS-1:0] height16,
  input  logic [GEOMETRY_BITS-1:0] height8,
  input  logic [GEOMETRY_BITS-1:0] height4,
  output logic                     order_error,
  output logic                     last_taken,
  output logic                     all_received,

  output logic [GEOMETRY_BITS-1:0] written16,
  output logic [GEOMETRY_BITS-1:0] written8,
  output logic [GEOMETRY_BITS-1:0] written4,
  input  logic [GEOMETRY_BITS-1:0] released16,
  input  logic [GEOMETRY_BITS-1:0] released8,
  input  logic [GEOMETRY_BITS-1:0] released4,
  input  logic                     hold16,
  input  logic                     hold8,

  output logic [4:0]               store_write,        // est16_even, est16_odd, est8, est4_0, est4_1
  output logic [ADDRESS_BITS-1:0]  store_address,
  output logic [31:0]              store_data
);

  localparam int WIDE_BITS = GEOMETRY_BITS + 1;

  localparam logic [1:0] LEVEL16 = 2'd0;
  localparam logic [1:0] LEVEL8 = 2'd1;

  typedef struct packed {
    logic        field_start;
    logic [1:0]  level;
    logic        row_start;
    logic [31:0] data;
  } entry_t;

  // PIN REGISTERS
  entry_t pin_entry;
  logic   pin_valid_raw;
  logic   ready_shown;                    // in_ready as the estimator saw it

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_entry <= '0;
      pin_valid_raw <= 1'b0;
    end else begin
      pin_entry.field_start <= in_field_start;
      pin_entry.level <= in_level;
      pin_entry.row_start <= in_row_start;
      pin_entry.data <= in_data;
      pin_valid_raw <= in_valid;
    end
  end

  logic pin_valid;

  assign pin_valid = pin_valid_raw && ready_shown;

  // SKID BUFFER
  logic [1:0][35:0] skid;
  logic       skid_read;
  logic       skid_write;
  logic [1:0] skid_count;

  entry_t head;
  logic   head_valid;
  logic   head_from_pin;

  assign head_from_pin = (skid_count == 2'd0);
  assign head = head_from_pin ? pin_entry : skid[skid_read];
  assign head_valid = head_from_pin ? pin_valid : 1'b1;

  logic take;
  logic push_skid;
  logic pop_skid;

  assign push_skid = pin_valid && !(head_from_pin && take);
  assign pop_skid = !head_from_pin && take;

  logic [1:0] skid_count_next;

  always_comb begin
    skid_count_next = skid_count;
    if (push_skid && !pop_skid) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop_skid && !push_skid) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // Ready is registered, so one more entry may arrive after it falls, and the
  // entry in the pin register still needs a place. Both count against the skid.
  logic ready_next;

  assign ready_next = (skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !in_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
      in_ready <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      if (push_skid) begin
        skid_write <= !skid_write;
      end
      if (pop_skid) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count_next;
      in_ready <= ready_next;
      ready_shown <= in_ready;
    end
  end

  // Every arriving entry is copied into the free skid slot and kept only if it
  // is not taken at once, which keeps the take decision off the slot's clock enable.
  logic [1:0] skid_clock;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    clock_gate u_gate (
      .clk        (clk),
      .enable     (pin_valid && (skid_write == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (skid_clock[i])
    );

    entry_t slot;

    always_ff @(posedge skid_clock[i]) begin
      slot <= pin_entry;
    end

    assign skid[i] = slot;
  end

  // EXPECTED POSITION
  logic       job_valid;
  logic [1:0] job_level;
  logic [GEOMETRY_BITS-1:0] job_row;
  logic       job_last;
  logic       job_advance;

  row_order #(
    .MAX_BLOCKS(MAX_BLOCKS),
    .MEDIAN_LAG(0)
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

  logic       job_loaded;                 // column state and slot flag belong to the job
  logic [ADDRESS_BITS-1:0] column;
  logic       column_zero;
  logic [GEOMETRY_BITS-1:0] columns_left;
  logic       first_entry;
  logic       slot_free;

  logic [GEOMETRY_BITS-1:0] job_width;

  always_comb begin
    case (job_level)
      LEVEL16: job_width = width16;
      LEVEL8: job_width = width8;
      default: job_width = width4;
    endcase
  end

  // A row may overwrite the row held in its slot once the resolver has read that row for the last time.
  logic [GEOMETRY_BITS:0] released_plus;
  logic        slot_free_next;

  always_comb begin
    case (job_level)
      LEVEL16: released_plus = {1'b0, released16} + WIDE_BITS'(2);
      LEVEL8: released_plus = {1'b0, released8} + WIDE_BITS'(1);
      default: released_plus = {1'b0, released4} + WIDE_BITS'(1);
    endcase
  end

  assign slot_free_next = job_valid && (released_plus >= {1'b0, job_row});

  // ACCEPT OR REFUSE
  logic field_open;
  logic match;
  logic position_ready;
  logic store_idle;
  logic write_now;
  logic opener;                           // the head can open a field
  logic [2:0] opener_age;
  logic hold_first;
  logic stale_first;

  assign match = (head.level == job_level) && (head.row_start == column_zero) && (head.field_start == first_entry);
  assign opener = head.field_start && (head.level == LEVEL16) && head.row_start;
  // The cycle after a refused entry is already outside the field.
  assign field_open = input_open && !order_error;
  assign position_ready = field_open && job_valid && job_loaded;

  always_comb begin
    case (job_level)
      LEVEL16: store_idle = !hold16;
      LEVEL8: store_idle = !hold8;
      default: store_idle = 1'b1;
    endcase
  end

  logic refuse;
  logic stray;

  // Leftovers of an aborted field can still arrive after the next field has opened, so until the
  // marked first entry comes every unmarked entry is dropped rather than refused.
  assign stray = field_open && first_entry && head_valid && !head.field_start;
  // A field that waits for its first entry cannot tell its own from that of a strobe on its way. It takes a
  // first entry only after four cycles at the head, and not while the strobe flops hold a strobe sampled at
  // most four edges after the entry arrived, so that such a strobe closes the waiting field and the entry
  // opens the next one. An older entry belongs to the waiting field.
  assign hold_first = first_entry && ((opener_age < 3'd4) || (start_flops[0] && (opener_age <= 3'd4))
                      || (start_flops[1] && (opener_age <= 3'd5)) || (start_flops[2] && (opener_age <= 3'd6)));
  // A strobe that closes a waiting field five or more edges after its first entry arrived, before the field could
  // take it, leaves that entry to the closed field, so it is dropped rather than passed to the next one.
  assign stale_first = first_entry && head_valid && opener && (opener_age == 3'd7) && start_flops[2];
  assign refuse = position_ready && head_valid && !match && !stray;
  assign write_now = position_ready && head_valid && match && store_idle && slot_free && !hold_first;

  // Outside a field every entry is dropped except one that can open a field, which waits for the field to open.
  always_comb begin
    if (!field_open) begin
      take = head_valid && !opener;
    end else if (stray) begin
      take = 1'b1;
    end else if (refuse) begin
      take = !opener;
    end else begin
      take = write_now || stale_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opener_age <= '0;
    end else if (!head_valid || !opener || take) begin
      opener_age <= '0;
    end else if (opener_age != 3'd7) begin
      opener_age <= opener_age + 3'd1;
    end
  end

  logic       row_end;
  logic       row_written;
  logic [1:0] row_written_level;

  // The last entries may wait in the skid for their slot after the estimator
  // has sent them. A field start from then on is not a short close.
  logic [1:0] held;
  logic       last_held;

  assign held = skid_count + {1'b0, pin_valid};
  assign last_held = job_valid && job_last && job_loaded && (columns_left < GEOMETRY_BITS'(held));

  assign row_end = write_now && (columns_left == '0);
  assign job_advance = row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_loaded <= 1'b0;
      first_entry <= 1'b0;
      slot_free <= 1'b0;
      order_error <= 1'b0;
      last_taken <= 1'b0;
      row_written <= 1'b0;
      row_written_level <= LEVEL16;
      all_received <= 1'b0;
    end else begin
      if (field_begin) begin
        all_received <= 1'b0;
      end else if (last_held) begin
        all_received <= 1'b1;
      end
      order_error <= refuse;
      last_taken <= row_end && job_last;
      slot_free <= slot_free_next;
      row_written <= row_end;
      row_written_level <= job_level;
      if (field_begin) begin
        job_loaded <= 1'b0;
        first_entry <= 1'b1;
      end else if (row_end) begin
        job_loaded <= 1'b0;
        first_entry <= 1'b0;
      end else if (write_now) begin
        first_entry <= 1'b0;
      end else if (!job_loaded && job_valid) begin
        job_loaded <= 1'b1;
      end
    end
  end

  // ROW COUNTS
  logic count_clock;

  // The gates are also open in reset, so that the reset values load where the reset is low from the start.
  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (field_begin || row_written || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      written16 <= '0;
      written8 <= '0;
      written4 <= '0;
    end else if (field_begin) begin
      written16 <= '0;
      written8 <= '0;
      written4 <= '0;
    end else begin
      case (row_written_level)
        LEVEL16: written16 <= written16 + GEOMETRY_BITS'(1);
        LEVEL8: written8 <= written8 + GEOMETRY_BITS'(1);
        default: written4 <= written4 + GEOMETRY_BITS'(1);
      endcase
    end
  end

  // STORE WRITE
  logic [4:0] write_select;
  logic [ADDRESS_BITS-1:0] write_address;

  always_comb begin
    case (job_level)
      LEVEL16: begin
        write_select = job_row[0] ? 5'b00010 : 5'b00001;
        write_address = {1'b0, job_row[1], column[ADDRESS_BITS-3:0]};
      end
      LEVEL8: begin
        write_select = 5'b00100;
        write_address = {job_row[0], column[ADDRESS_BITS-2:0]};
      end
      default: begin
        write_select = job_row[0] ? 5'b10000 : 5'b01000;
        write_address = column;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= '0;
    end else begin
      store_write <= write_now ? write_select : 5'b00000;
    end
  end

  // COLUMN AND WRITE REGISTER
  // The address and data only matter with a write, so they share the column's gate.
  logic write_clock;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_now || (!job_loaded && job_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      column_zero <= 1'b0;
      columns_left <= '0;
      store_address <= '0;
      store_data <= '0;
    end else begin
      if (!field_begin && !row_end) begin
        if (write_now) begin
          column <= column + ADDRESS_BITS'(1);
          column_zero <= 1'b0;
          columns_left <= columns_left - GEOMETRY_BITS'(1);
        end else begin
          column <= '0;
          column_zero <= 1'b1;
          columns_left <= job_width - GEOMETRY_BITS'(1);
        end
      end
      store_address <= write_address;
      store_data <= head.data;
    end
  end

endmodule
