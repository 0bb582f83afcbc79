// Activity counters bound into the clock gates, the SRAM wrappers and the top, printed when the run finishes.

module gate_activity (
  input logic clk,
  input logic gated_clk
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  // Pulses are counted at the gate's output, so that an enable lost or
  // forced inside the wrapper shows too.
  always @(posedge clk) cycles <= cycles + 1;
  always @(posedge gated_clk) enabled <= enabled + 1;

  final $display("POWER GATE %m enabled %0d cycles %0d", enabled, cycles);

endmodule

module macro_port_activity #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic memory_enable,
  input logic read_enable,
  input logic write_enable
);

  longint unsigned enabled = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned other = 0;
  longint unsigned idle_pins = 0;

  always @(posedge clk) begin
    if (memory_enable) begin
      enabled <= enabled + 1;
      if (read_enable && !write_enable) reads <= reads + 1;
      else if (write_enable && !read_enable) writes <= writes + 1;
      else other <= other + 1;
    end else if (read_enable || write_enable) begin
      idle_pins <= idle_pins + 1;
    end
  end

  final $display("POWER PORT %m %s enabled %0d reads %0d writes %0d other %0d idle_pins %0d",
                 PORT, enabled, reads, writes, other, idle_pins);

endmodule

module top_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        fld_start,
  input logic        fld_done,
  input logic        in_valid,
  input logic        in_ready,
  input logic        out_valid,
  input logic        out_ready,
  input logic        pclk,
  input logic        presetn,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic        pready,
  input logic        pslverr,
  input logic [11:0] paddr,
  input logic [31:0] pwdata
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned resets = 0;
  longint unsigned starts = 0;
  longint unsigned fields = 0;
  longint unsigned entries = 0;
  longint unsigned blocks = 0;
  logic            reset_seen = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!rst_n) reset_cycles <= reset_cycles + 1;
    reset_seen <= !rst_n;
    if (reset_seen && rst_n) resets <= resets + 1;
    if (fld_start) starts <= starts + 1;
    if (fld_done) fields <= fields + 1;
    if (in_valid && in_ready) entries <= entries + 1;
    if (out_valid && out_ready) blocks <= blocks + 1;
  end

  longint unsigned apb_cycles = 0;
  longint unsigned apb_reset_cycles = 0;
  longint unsigned apb_writes = 0;
  longint unsigned commits = 0;

  always @(posedge pclk) begin
    apb_cycles <= apb_cycles + 1;
    if (!presetn) apb_reset_cycles <= apb_reset_cycles + 1;
    if (psel && penable && pready && pwrite && !pslverr) begin
      apb_writes <= apb_writes + 1;
      if ((paddr[11:2] == 10'd0) && pwdata[0]) commits <= commits + 1;
    end
  end

  final begin
    $display("POWER TOP %m cycles %0d reset_cycles %0d resets %0d starts %0d fields %0d entries %0d blocks %0d",
             cycles, reset_cycles, resets, starts, fields, entries, blocks);
    $display("POWER APB %m cycles %0d reset_cycles %0d writes %0d commits %0d",
             apb_cycles, apb_reset_cycles, apb_writes, commits);
  end

endmodule

// BINDS
// The macro pins are taken at the wrapper's macro instance, so that the
// counts see what the macro sees after every gate of the wrapper.
bind clock_gate gate_activity u_power_activity (
  .clk       (clk),
  .gated_clk (gated_clk)
);

bind sram_1p_512x32 macro_port_activity #(.PORT("A")) u_power_activity (
  .clk           (clk),
  .memory_enable (u_macro.A_MEN),
  .read_enable   (u_macro.A_REN),
  .write_enable  (u_macro.A_WEN)
);

bind sram_1p_256x32 macro_port_activity #(.PORT("A")) u_power_activity (
  .clk           (clk),
  .memory_enable (u_macro.A_MEN),
  .read_enable   (u_macro.A_REN),
  .write_enable  (u_macro.A_WEN)
);

bind sram_1p_1024x32 macro_port_activity #(.PORT("A")) u_power_activity (
  .clk           (clk),
  .memory_enable (u_macro.A_MEN),
  .read_enable   (u_macro.A_REN),
  .write_enable  (u_macro.A_WEN)
);

bind sram_2p_512x32 macro_port_activity #(.PORT("A")) u_power_activity_a (
  .clk           (clk),
  .memory_enable (u_macro.A_MEN),
  .read_enable   (u_macro.A_REN),
  .write_enable  (u_macro.A_WEN)
);

bind sram_2p_512x32 macro_port_activity #(.PORT("B")) u_power_activity_b (
  .clk           (clk),
  .memory_enable (u_macro.B_MEN),
  .read_enable   (u_macro.B_REN),
  .write_enable  (u_macro.B_WEN)
);

bind sram_2p_1024x32 macro_port_activity #(.PORT("A")) u_power_activity_a (
  .clk           (clk),
  .memory_enable (u_macro.A_MEN),
  .read_enable   (u_macro.A_REN),
  .write_enable  (u_macro.A_WEN)
);

bind sram_2p_1024x32 macro_port_activity #(.PORT("B")) u_power_activity_b (
  .clk           (clk),
  .memory_enable (u_macro.B_MEN),
  .read_enable   (u_macro.B_REN),
  .write_enable  (u_macro.B_WEN)
);

bind edelweiss top_activity u_power_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .fld_start (fld_start),
  .fld_done  (fld_done),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_ready (out_ready),
  .pclk      (pclk),
  .presetn   (presetn),
  .psel      (psel),
  .penable   (penable),
  .pwrite    (pwrite),
  .pready    (pready),
  .pslverr   (pslverr),
  .paddr     (paddr),
  .pwdata    (pwdata)
);
