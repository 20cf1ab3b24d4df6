// ============================================================================
// preload_planted_s150.sv
// Planted failing case of the speed grade's preload proof
// ============================================================================

// The address compare is left out, so the property only says that no
// register-file result is pending while a W preload is a candidate. That is
// false, because the last G term is still pending when the first Y term
// becomes a candidate, and the proof must report a counterexample.
module preload_property_s150 (
  input  logic [4:0] pending_file,
  input  logic [6:0] pending_dst [5],
  input  logic       cand_preload,
  input  logic       cand_preload_cov,
  input  logic [6:0] cand_ra2
);

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage
    logic preload_match;

    assign preload_match = pending_file[stage]
                         & cand_preload
                         & ~cand_preload_cov;

    always_comb begin
      preload_never : assert (!preload_match);
    end
  end

endmodule
