// Sends the resolved 4x4 blocks to the frame interpolator and ends each field.
module output_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pick_valid,
  input  logic        pick_output,        // the pick is a 4x4 block
  input  logic        pick_row_start,
  input  logic [31:0] pick_entry,

  input  logic        issue_output,
  input  logic        field_begin,
  input  logic        field_ending,
  input  logic        bound_start,
  output logic        issue_room,

  output logic [31:0] out_data,
  output logic        out_row_start,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        fld_done
);

  localparam int DEPTH = 8;

  // Issued blocks in the pipeline, the FIFO and the output register
  localparam logic [3:0] OUTSTANDING_LIMIT = 4'(DEPTH + 1);

  logic arrive;

  assign arrive = pick_valid && pick_output;

  // FIFO
  logic [DEPTH-1:0][32:0] fifo_entry;
  logic [2:0]             fifo_read;
  logic [2:0]             fifo_write;
  logic [3:0]             fifo_count;
  logic                   fifo_empty;

  assign fifo_empty = (fifo_count == 4'd0);

  // out_ready reaches the output register load and the FIFO pop through these
  // few gates only, because a registered ready would drop or repeat a block.
  logic transfer;
  logic out_load;
  logic push;
  logic pop;

  assign transfer = out_valid && out_ready;
  assign out_load = !out_valid || out_ready;
  assign pop = out_load && !fifo_empty;
  assign push = arrive && !(out_load && fifo_empty);

  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (fifo_write == 3'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[i])
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= {pick_row_start, pick_entry};
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // OUTPUT VECTOR LIMITS
  // Only the transferred copy is limited, because the resolved rows feed the
  // candidates of later blocks at their full range.
  localparam logic signed [10:0] MVX_MIN = -11'sd512;
  localparam logic signed [10:0] MVX_MAX = 11'sd511;
  localparam logic signed [9:0]  MVY_MIN = -10'sd256;
  localparam logic signed [9:0]  MVY_MAX = 10'sd255;

  logic [32:0]        next_entry;
  logic signed [10:0] next_mvx;
  logic signed [9:0]  next_mvy;
  logic signed [10:0] limited_mvx;
  logic signed [9:0]  limited_mvy;

  assign next_entry = fifo_empty ? {pick_row_start, pick_entry} : fifo_entry[fifo_read];
  assign next_mvx = next_entry[31:21];
  assign next_mvy = next_entry[20:11];

  always_comb begin
    limited_mvx = next_mvx;
    if (next_mvx > MVX_MAX) begin
      limited_mvx = MVX_MAX;
    end else if (next_mvx < MVX_MIN) begin
      limited_mvx = MVX_MIN;
    end
    limited_mvy = next_mvy;
    if (next_mvy > MVY_MAX) begin
      limited_mvy = MVY_MAX;
    end else if (next_mvy < MVY_MIN) begin
      limited_mvy = MVY_MIN;
    end
  end

  // OUTPUT COST LIMIT
  // From release 1.4.1 the sent cost is limited to 10 bits. The FIFO and the
  // resolved rows keep the full cost.
  localparam logic [10:0] COST_MAX = 11'd1023;

  logic [10:0] limited_cost;

  assign limited_cost = next_entry[10] ? COST_MAX : next_entry[10:0];

  // OUTPUT REGISTER
  logic output_clock;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (out_load && (arrive || !fifo_empty)),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_row_start <= 1'b0;
    end else begin
      out_row_start <= next_entry[32];
      out_data <= {limited_mvx, limited_mvy, limited_cost};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= !fifo_empty || arrive;
    end
  end

  // OUTSTANDING BLOCKS AND FIELD END
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       done_sent;
  logic       done_next;

  always_comb begin
    outstanding_next = outstanding;
    if (issue_output && !transfer) begin
      outstanding_next = outstanding + 4'd1;
    end else if (transfer && !issue_output) begin
      outstanding_next = outstanding - 4'd1;
    end
  end

  assign done_next = field_ending && !done_sent && (outstanding_next == 4'd0);
  assign issue_room = (outstanding < OUTSTANDING_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      done_sent <= 1'b0;
      fld_done <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      fld_done <= done_next;
      if (field_begin) begin
        done_sent <= 1'b0;
      end else if (done_next) begin
        done_sent <= 1'b1;
      end
    end
  end

  // BOUND CHECK
  // A 4x4 block whose last read reaches its macro at edge 0 must be in the
  // output register in cycle 6 and leave at edge 7 when out_ready stays high.
  // Blocks are numbered in issue order and counted again as they leave.
  // Blocks queued by an earlier stall take up to 18 cycles to drain, so the
  // check starts after 24 cycles of out_ready.
  logic [4:0]      ready_run;
  logic [6:0]      bound_age;
  logic [6:0][3:0] bound_number;
  logic [3:0]      started_count;
  logic [3:0]      sent_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_run <= '0;
      bound_age <= '0;
      bound_number <= '0;
      started_count <= '0;
      sent_count <= '0;
    end else begin
      if (!out_ready) begin
        ready_run <= '0;
      end else if (ready_run != 5'd31) begin
        ready_run <= ready_run + 5'd1;
      end
      bound_age <= {bound_age[5:0] & {6{out_ready}}, bound_start && (ready_run >= 5'd24)};
      bound_number <= {bound_number[5:0], started_count};
      if (bound_start) begin
        started_count <= started_count + 4'd1;
      end
      if (transfer) begin
        sent_count <= sent_count + 4'd1;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  block_bound : assert property (@(posedge clk) disable iff (!rst_n) (bound_age[6] && out_ready) |-> (out_valid && (sent_count == bound_number[6])))
    else $error("output_stream: a 4x4 block missed the 7-cycle bound");

  fifo_room : assert property (@(posedge clk) disable iff (!rst_n) push |-> (fifo_count != 4'(DEPTH)))
    else $error("output_stream: FIFO overflow");
  /* verilator lint_on SYNCASYNCNET */

endmodule
