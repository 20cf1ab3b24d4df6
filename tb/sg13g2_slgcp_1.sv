// ============================================================================
// sg13g2_slgcp_1.sv
// Scan clock gate cell model for netlist simulation
// ============================================================================

// The kit's Liberty describes this cell by a state table, which Yosys does
// not turn into a model.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
