// Count of the 4x4 blocks that the 7-cycle bound assertion of output_stream judges, printed when the run finishes.

module bound_judged (
  input logic clk,
  input logic rst_n,
  input logic judged
);

  longint unsigned count = 0;

  // The assertion is disabled while its reset is low, so the count is too.
  always @(posedge clk) begin
    if (rst_n && judged) count <= count + 1;
  end

  final $display("FIGURE bound_judged_blocks %0d", count);

endmodule

bind output_stream bound_judged u_bound_judged (
  .clk    (clk),
  .rst_n  (rst_n),
  .judged (bound_age[6] && out_ready)
);
