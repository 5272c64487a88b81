// ============================================================================
// scan_shift_cells.v : clock gate model for gate-level shift simulation
// ============================================================================
// Yosys leaves the integrated clock gate out of the models that it builds
// from the Liberty file, because the cell is described by a state table.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
