// ============================================================================
// clock_mux.sv : test clock multiplexer for the audio domain
// ============================================================================
module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 mux (
    .A0 (functional_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
