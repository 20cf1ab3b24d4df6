// ============================================================================
// preload_hazard_s150.sv
// Speed grade preload hazard proof harness
// ============================================================================

module preload_hazard_s150 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  start_channel,
  input  logic        start_ram,
  input  logic [13:0] start_max_diag,
  input  logic        step_cancel,
  input  logic [23:0] read2_data,
  input  logic [23:0] read3_data,
  input  logic [23:0] mac_result,
  input  logic        root_done,
  input  logic [11:0] root_mantissa,
  input  logic [3:0]  root_exponent,
  input  logic        ent_room,
  input  logic [47:0] proj_rdata
);

  // ==========================================================================
  // Sequencer at RANK 1
  // ==========================================================================

  // Every input but the reset is free, which covers the wake-up logic, the
  // normalization unit's latency, egress backpressure, host cancels and a
  // start outside idle. One ungated clock also covers the step clock, since
  // a cycle without an edge only holds the state.
  tracker_seq_s150 #(
    .RANK (1)
  ) sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (start),
    .start_channel       (start_channel),
    .start_ram           (start_ram),
    .start_max_diag      (start_max_diag),
    .finish              (),
    .floored             (),
    .step_active         (),
    .step_channel        (),
    .step_cancel         (step_cancel),
    .cov_rd_en           (),
    .cov_rd_ram          (),
    .cov_rd_addr         (),
    .cov_release         (),
    .cov_shift           (),
    .cov_preload_load    (),
    .read0_addr          (),
    .read1_addr          (),
    .read2_addr          (),
    .read3_addr          (),
    .read2_data          (read2_data),
    .read3_data          (read3_data),
    .write0_en           (),
    .write0_addr         (),
    .write1_en           (),
    .write1_addr         (),
    .write1_data         (),
    .write2_en           (),
    .write2_addr         (),
    .write2_data         (),
    .issue_valid         (),
    .issue_first         (),
    .issue_cov           (),
    .issue_conj_a        (),
    .issue_conj_b        (),
    .issue_negate        (),
    .issue_preload       (),
    .issue_preload_cov   (),
    .issue_preload_shift (),
    .issue_round_shift   (),
    .issue_saturate      (),
    .mac_result          (mac_result),
    .root_start          (),
    .root_done           (root_done),
    .root_mantissa       (root_mantissa),
    .root_exponent       (root_exponent),
    .ent_valid           (),
    .ent_last            (),
    .ent_room            (ent_room),
    .proj_req            (),
    .proj_en             (),
    .proj_we             (),
    .proj_addr           (),
    .proj_wdata          (),
    .proj_rdata          (proj_rdata)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Core reset can be asserted at any time, so rst_n is free after the first
  // cycle. That cycle is in reset because registers without reset start at
  // any value.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

// The property module reaches the sequencer's own hazard signals by name.
bind tracker_seq_s150 preload_property_s150 check (.*);
