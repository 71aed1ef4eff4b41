// Kit clock gate, LVT name

// The kit has Verilog models for its RVT cells only, so this wrapper maps the
// LVT gate onto the RVT one, which has the same function. Read it together with
// the kit's asap7sc7p5t_SEQ_RVT_TT_220101.v as a library (-v). The sign-off
// bench makes its own cell models and must not be given this file.

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
