// Walks the level rows of a field in stream order and offers them one job at a time.
module row_order #(
  parameter int MAX_BLOCKS = 512,
  parameter int MEDIAN_LAG = 0,           // 1 where the median of L16 row t-1 runs in step t
  localparam int GEOMETRY_BITS = $clog2(MAX_BLOCKS) + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     restart,
  input  logic [GEOMETRY_BITS-1:0] height16,
  input  logic [GEOMETRY_BITS-1:0] height8,
  input  logic [GEOMETRY_BITS-1:0] height4,
  input  logic                     advance,
  output logic                     job_valid,
  output logic [1:0]               job_level,
  output logic [GEOMETRY_BITS-1:0] job_row,
  output logic                     job_last
);

  localparam int WALK_BITS = GEOMETRY_BITS + 2;

  localparam logic [1:0] LEVEL16 = 2'd0;
  localparam logic [1:0] LEVEL8 = 2'd1;
  localparam logic [1:0] LEVEL4 = 2'd2;

  typedef enum logic [1:0] {
    PHASE16,
    PHASE8,
    PHASE4,
    PHASE_DONE
  } phase_t;

  // WALK STATE
  phase_t             phase;
  logic signed [WALK_BITS-1:0] row16;
  logic signed [WALK_BITS-1:0] row8;
  logic signed [WALK_BITS-1:0] row4;
  logic signed [WALK_BITS-1:0] limit8;  // 2t-3
  logic signed [WALK_BITS-1:0] limit4;  // 4t-7

  logic signed [WALK_BITS-1:0] rows16;
  logic signed [WALK_BITS-1:0] rows8;
  logic signed [WALK_BITS-1:0] rows4;

  assign rows16 = $signed({2'b00, height16});
  assign rows8 = $signed({2'b00, height8});
  assign rows4 = $signed({2'b00, height4});

  logic exists16;
  logic exists8;
  logic exists4;

  assign exists16 = !row16[WALK_BITS-1] && (row16 < rows16);
  assign exists8 = (row8 <= limit8) && (row8 < rows8);
  assign exists4 = (row4 <= limit4) && (row4 < rows4);

  // JOB QUEUE
  logic       slot0_valid;
  logic [1:0] slot0_level;
  logic [GEOMETRY_BITS-1:0] slot0_row;
  logic       slot0_last;
  logic       slot1_valid;
  logic [1:0] slot1_level;
  logic [GEOMETRY_BITS-1:0] slot1_row;
  logic       slot1_last;

  logic       room;
  logic       emit;
  logic [1:0] emit_level;
  logic [GEOMETRY_BITS-1:0] emit_row;
  logic       emit_last;

  assign room = !slot1_valid;

  always_comb begin
    emit = 1'b0;
    emit_level = LEVEL16;
    emit_row = row16[GEOMETRY_BITS-1:0];
    emit_last = 1'b0;
    case (phase)
      PHASE16: begin
        emit = room && exists16;
      end
      PHASE8: begin
        emit = room && exists8;
        emit_level = LEVEL8;
        emit_row = row8[GEOMETRY_BITS-1:0];
      end
      PHASE4: begin
        emit = room && exists4;
        emit_level = LEVEL4;
        emit_row = row4[GEOMETRY_BITS-1:0];
        emit_last = (row4 == rows4 - WALK_BITS'(1));
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  // WALK CLOCK
  // Without room in the queue the walk moves only into a phase whose row does
  // not exist, and a walk that stood still stands still until room, an advance
  // or a restart. The gate therefore opens on those and in the cycle after a move.
  logic exists_phase;
  logic walk_change;
  logic walk_moved;
  logic walk_clock;

  always_comb begin
    case (phase)
      PHASE16: exists_phase = exists16;
      PHASE8: exists_phase = exists8;
      default: exists_phase = exists4;
    endcase
  end

  assign walk_change = restart || ((phase != PHASE_DONE) && (room || !exists_phase));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_moved <= 1'b0;
    end else begin
      walk_moved <= walk_change;
    end
  end

  // The gate is also open in reset, so that the reset values load where the reset is low from the start.
  clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (restart || room || advance || walk_moved || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (walk_clock)
  );

  // WALK
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_DONE;
      row16 <= '0;
      row8 <= '0;
      row4 <= '0;
      limit8 <= '0;
      limit4 <= '0;
    end else if (restart) begin
      phase <= PHASE16;
      row16 <= -WALK_BITS'(MEDIAN_LAG);
      row8 <= '0;
      row4 <= '0;
      limit8 <= -WALK_BITS'(3);
      limit4 <= -WALK_BITS'(7);
    end else begin
      case (phase)
        PHASE16: begin
          if (room || !exists16) begin
            row16 <= row16 + WALK_BITS'(1);
            phase <= PHASE8;
          end
        end
        PHASE8: begin
          if (!exists8) begin
            phase <= PHASE4;
          end else if (room) begin
            row8 <= row8 + WALK_BITS'(1);
          end
        end
        PHASE4: begin
          if (!exists4) begin
            if (row4 == rows4) begin
              phase <= PHASE_DONE;
            end else begin
              limit8 <= limit8 + WALK_BITS'(2);
              limit4 <= limit4 + WALK_BITS'(4);
              phase <= PHASE16;
            end
          end else if (room) begin
            row4 <= row4 + WALK_BITS'(1);
          end
        end
        default: begin
          phase <= PHASE_DONE;
        end
      endcase
    end
  end

  // QUEUE UPDATE
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot0_level <= LEVEL16;
      slot0_row <= '0;
      slot0_last <= 1'b0;
      slot1_valid <= 1'b0;
      slot1_level <= LEVEL16;
      slot1_row <= '0;
      slot1_last <= 1'b0;
    end else if (restart) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      if (advance && slot0_valid) begin
        if (slot1_valid) begin
          slot0_valid <= 1'b1;
          slot0_level <= slot1_level;
          slot0_row <= slot1_row;
          slot0_last <= slot1_last;
        end else begin
          slot0_valid <= emit;
          slot0_level <= emit_level;
          slot0_row <= emit_row;
          slot0_last <= emit_last;
        end
        slot1_valid <= 1'b0;
      end else if (emit) begin
        if (slot0_valid) begin
          slot1_valid <= 1'b1;
          slot1_level <= emit_level;
          slot1_row <= emit_row;
          slot1_last <= emit_last;
        end else begin
          slot0_valid <= 1'b1;
          slot0_level <= emit_level;
          slot0_row <= emit_row;
          slot0_last <= emit_last;
        end
      end
    end
  end

  assign job_valid = slot0_valid;
  assign job_level = slot0_level;
  assign job_row = slot0_row;
  assign job_last = slot0_last;

endmodule
