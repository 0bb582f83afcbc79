// UHD derivative of Edelweiss-MVP for 2160p fields on row stores of twice the depth.
module edelweiss_uhd #(
  parameter int CANDIDATES = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic [1:0]  in_level,
  input  logic        in_row_start,
  input  logic        in_field_start,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_row_start,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        fld_start,
  output logic        fld_done,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,            // stitched by the flow
  output logic [7:0]  scan_out
);

  edelweiss #(
    .CANDIDATES  (CANDIDATES),
    .MAX_BLOCKS  (1024),
    .RESET_WIDTH (960),
    .RESET_HEIGHT(540)
  ) u_edelweiss (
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

endmodule
