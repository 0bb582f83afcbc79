// Core copy of the cost-to-weight table.
module weight_table #(
  parameter int LOOKUPS = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [15:0][5:0]         load_weights,
  input  logic [LOOKUPS-1:0][3:0]  index,
  output logic [LOOKUPS-1:0][5:0]  weight
);

  // TABLE
  logic [15:0][5:0] table_weight;
  logic             table_clock;

  // The gate is also open in reset, so that the reset values load where the reset is low from the start.
  clock_gate u_table_gate (
    .clk        (clk),
    .enable     (load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++)
        table_weight[k] <= 6'(48 - 3 * k);
    end else begin
      table_weight <= load_weights;
    end
  end

  // LOOKUPS
  always_comb begin
    for (int i = 0; i < LOOKUPS; i++)
      weight[i] = table_weight[index[i]];
  end

endmodule
