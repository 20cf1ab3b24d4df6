// ============================================================================
// bypass_planted_s150.sv
// Planted failing case of the speed grade's bypass proof
// ============================================================================

// The readers of port 2 are left out, so the property says that the bypass
// select is never true at all. That is false, because the port 2 address
// register has no reset and a subspace load can write the row that it
// holds, and the proof must report a counterexample.
module bypass_property_s150 (
  input  logic [2:0] forward,
  input  logic       preload_read,
  input  logic       store_read
);

  always_comb begin
    bypass_never : assert (!forward[2]);
  end

endmodule
