// ============================================================================
// ctu_icg_cell.v  Behavioural model of the kit's clock-gate cells
// ============================================================================

// The enable latch is open while CLK is low, and GCLK is CLK gated by the
// latched ENA or SE. The kit's Liberty gives these cells no output
// function, so Liberty import leaves them out.
module ctu_icg_cell (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
