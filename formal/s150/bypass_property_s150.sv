// ============================================================================
// bypass_property_s150.sv
// Speed grade port 2 bypass of write port 2 never taken
// ============================================================================

module bypass_property_s150 (
  input  logic [2:0] forward,
  input  logic       preload_read,
  input  logic       store_read
);

  always_comb begin
    bypass_never : assert (!(forward[2] & (preload_read | store_read)));
  end

endmodule
