// ============================================================================
// preload_property_s150.sv
// Preload hazard term of the speed grade never true
// ============================================================================

module preload_property_s150 (
  input  logic [4:0] pending_file,
  input  logic [6:0] pending_dst [5],
  input  logic       cand_preload,
  input  logic       cand_preload_cov,
  input  logic [6:0] cand_ra2
);

  // Third term of the sequencer's hazard, for each pending stage
  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    logic preload_match;

    assign preload_match = pending_file[stage]
                         & cand_preload
                         & ~cand_preload_cov
                         & (cand_ra2 == pending_dst[stage]);

    always_comb begin
      preload_never : assert (!preload_match);
    end
  end

endmodule
