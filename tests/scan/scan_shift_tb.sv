`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 50.0;
  localparam real SAMPLE_LEAD_NS = 1.0;

  // The flush must be longer than any chain, or the marker is read from an unknown flop.
  localparam int LONGEST = 2048;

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

  // SHIFT CLOCKS
  // Chains 0 to 6 hold clk flops and chain 7 pclk flops, so both clocks run in phase.
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // SHIFT STATE
  int          cycle;
  int          length [CHAINS];
  bit          failed;
  event        halted;
  logic [CHAINS-1:0] shifted [$];         // scan_in of every shift cycle
  int unsigned random_state [CHAINS];

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][0];
  endfunction

  // The failing process waits here for good, in case the simulator finishes the time step.
  task automatic fail(input string reason);
    if (!failed) $display("SCAN FAIL %s (cycle %0d)", reason, cycle);
    failed = 1'b1;
    $finish;
    @(halted);
  endtask

  // The bits change at the falling edge, and the outputs are read just before the next one.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    shifted.push_back(bits);
    @(posedge clk);
    #(PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
    seen = scan_out;
    cycle++;
  endtask

  // Each chain's output must repeat its input exactly `length` shifts later.
  task automatic check_shift(input logic [CHAINS-1:0] bits, input string pattern);
    logic [CHAINS-1:0] seen;
    logic              expected;
    shift(bits, seen);
    for (int k = 0; k < CHAINS; k++) begin
      expected = shifted[shifted.size() - length[k]][k];
      if (seen[k] !== expected) begin
        fail($sformatf("chain %0d, %s pattern: scan_out is %b where %b was shifted in %0d cycles before",
                       k, pattern, seen[k], expected, length[k]));
      end
    end
  endtask

  initial begin : run
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    int                marker;
    int                pending;
    int                pattern_cycles;

    failed = 1'b0;
    cycle = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      random_state[k] = 32'h2545_F491 ^ (32'(k) * 32'h9E37_79B9);
    end

    // Shift mode from time zero, with both resets high, so no flop is ever reset.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_in = '0;
    in_data = '0;
    in_level = '0;
    in_row_start = 1'b0;
    in_field_start = 1'b0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    fld_start = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;

    // FLUSH
    for (int i = 0; i < LONGEST; i++) shift('0, seen);
    if (seen !== '0) fail($sformatf("scan_out is %b after %0d shifts of zeros", seen, LONGEST));

    // LENGTH
    // A single one enters every chain at once, and the shift on which it
    // comes out gives each chain's length.
    marker = cycle;
    pending = CHAINS;
    shift('1, seen);
    while (pending != 0) begin
      if (cycle - marker > LONGEST) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (length[k] == 0) fail($sformatf("chain %0d: the marker never came out", k));
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && seen[k] !== 1'b0) begin
          if (seen[k] !== 1'b1) fail($sformatf("chain %0d: scan_out is %b", k, seen[k]));
          length[k] = cycle - marker;
          pending--;
        end
      end
      if (pending != 0) shift('0, seen);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d", k, length[k]);
    end

    // ALTERNATING
    // Neighboring chains start in opposite phase, so two chains swapped at the pins are seen.
    pattern_cycles = 0;
    for (int k = 0; k < CHAINS; k++) pattern_cycles = length[k] > pattern_cycles ? length[k] : pattern_cycles;
    pattern_cycles += CHAINS;
    for (int i = 0; i < pattern_cycles; i++) begin
      for (int k = 0; k < CHAINS; k++) bits[k] = 1'((i + k) % 2);
      check_shift(bits, "alternating");
    end

    // WALKING ONE
    // A single one enters each chain on a different shift, which tells crossed or joined chains apart.
    for (int i = 0; i < pattern_cycles; i++) begin
      for (int k = 0; k < CHAINS; k++) bits[k] = (i == k);
      check_shift(bits, "walking one");
    end

    // RANDOM
    for (int i = 0; i < pattern_cycles; i++) begin
      for (int k = 0; k < CHAINS; k++) bits[k] = next_bit(k);
      check_shift(bits, "random");
    end

    if (!failed) $display("SCAN PASS %0d shifts", cycle);
    $finish;
  end

endmodule
