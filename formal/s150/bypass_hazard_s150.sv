// ============================================================================
// bypass_hazard_s150.sv
// Speed grade port 2 bypass proof harness
// ============================================================================

module bypass_hazard_s150 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  start_channel,
  input  logic        start_ram,
  input  logic [13:0] start_max_diag,
  input  logic        step_cancel,
  input  logic [23:0] mac_result,
  input  logic [23:0] cov_rounded,
  input  logic [31:0] cov_scaled,
  input  logic        ent_room,
  input  logic [47:0] proj_rdata
);

  // ==========================================================================
  // Sequencer, register file and MAC at RANK 1
  // ==========================================================================

  logic [6:0]  read0_addr;
  logic [6:0]  read1_addr;
  logic [6:0]  read2_addr;
  logic [6:0]  read3_addr;
  logic [23:0] read0_data;
  logic [23:0] read1_data;
  logic [23:0] read2_data;
  logic [23:0] read3_data;
  logic        write0_en;
  logic [6:0]  write0_addr;
  logic        write1_en;
  logic [6:0]  write1_addr;
  logic [23:0] write1_data;
  logic        write2_en;
  logic [6:0]  write2_addr;
  logic [23:0] write2_data;

  logic        issue_valid;
  logic        issue_first;
  logic        issue_cov;
  logic        issue_conj_a;
  logic        issue_conj_b;
  logic        issue_negate;
  logic        issue_preload;
  logic        issue_preload_cov;
  logic [1:0]  issue_preload_shift;
  logic [3:0]  issue_round_shift;
  logic [1:0]  issue_saturate;
  logic        cov_preload_load;

  logic        root_start;
  logic        root_done;
  logic [11:0] root_mantissa;
  logic [3:0]  root_exponent;

  // Every input but the reset is free, the MAC result included, so the norm
  // flags take any value. A start outside idle is ignored by the sequencer.
  // One ungated clock drives all units, which also covers the step clock,
  // since a cycle without an edge only holds the state.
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
    .cov_preload_load    (cov_preload_load),
    .read0_addr          (read0_addr),
    .read1_addr          (read1_addr),
    .read2_addr          (read2_addr),
    .read3_addr          (read3_addr),
    .read2_data          (read2_data),
    .read3_data          (read3_data),
    .write0_en           (write0_en),
    .write0_addr         (write0_addr),
    .write1_en           (write1_en),
    .write1_addr         (write1_addr),
    .write1_data         (write1_data),
    .write2_en           (write2_en),
    .write2_addr         (write2_addr),
    .write2_data         (write2_data),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_cov           (issue_cov),
    .issue_conj_a        (issue_conj_a),
    .issue_conj_b        (issue_conj_b),
    .issue_negate        (issue_negate),
    .issue_preload       (issue_preload),
    .issue_preload_cov   (issue_preload_cov),
    .issue_preload_shift (issue_preload_shift),
    .issue_round_shift   (issue_round_shift),
    .issue_saturate      (issue_saturate),
    .mac_result          (mac_result),
    .root_start          (root_start),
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

  // The row masks prune only rows and read multiplexers, and the bypass
  // selects do not depend on them, so every port reaches every row. No
  // signal of the properties depends on the rows' contents, so the rows
  // and their clock gates drop out of the model.
  regfile_s150 #(
    .ENTRIES (48)
  ) operands (
    .clk         (clk),
    .scan_en     (1'b0),
    .read0_addr  (read0_addr),
    .read1_addr  (read1_addr),
    .read2_addr  (read2_addr),
    .read3_addr  (read3_addr),
    .read0_data  (read0_data),
    .read1_data  (read1_data),
    .read2_data  (read2_data),
    .read3_data  (read3_data),
    .write0_en   (write0_en),
    .write0_addr (write0_addr),
    .write0_data (mac_result),
    .write1_en   (write1_en),
    .write1_addr (write1_addr),
    .write1_data (write1_data),
    .write2_en   (write2_en),
    .write2_addr (write2_addr),
    .write2_data (write2_data)
  );

  cmac_s150 mac (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_cov           (issue_cov),
    .issue_conj_a        (issue_conj_a),
    .issue_conj_b        (issue_conj_b),
    .issue_negate        (issue_negate),
    .issue_preload       (issue_preload),
    .issue_preload_cov   (issue_preload_cov),
    .issue_preload_shift (issue_preload_shift),
    .issue_round_shift   (issue_round_shift),
    .issue_saturate      (issue_saturate),
    .read_a              (read0_data),
    .read_b              (read1_data),
    .cov_rounded         (cov_rounded),
    .read_preload        (read2_data),
    .cov_preload_load    (cov_preload_load),
    .cov_scaled          (cov_scaled),
    .result              ()
  );

  // The unit is kept for its fixed latency. A free root_done can come in the
  // first cycle of ST_QF, before the norm's floor flag is written, and a
  // second one then ends the step while the store runs, so the next step's
  // load writes port 2 during the store.
  rsqrt root (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .norm     (read3_data),
    .done     (root_done),
    .mantissa (root_mantissa),
    .exponent (root_exponent)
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

  // ==========================================================================
  // Readers and writers of port 2
  // ==========================================================================

  // Port 2 is read by a W preload into the MAC's preload register, one
  // cycle after its term issues, and by the store while store_q is high.
  // Write port 2 is driven by the subspace load and by the rule 7
  // substitution, each one cycle after its own request.
  logic preload_read;
  logic store_read;
  logic load_write_q;
  logic substitute_write_q;

  assign preload_read = mac.mul_valid & mac.mul_preload & ~mac.mul_preload_cov;
  assign store_read   = sequencer.store_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write_q       <= 1'b0;
      substitute_write_q <= 1'b0;
    end else begin
      load_write_q       <= sequencer.load_return[2];
      substitute_write_q <= sequencer.substitute;
    end
  end

  // ==========================================================================
  // Schedule invariants
  // ==========================================================================

  always_comb begin
    write_sources         : assert (write2_en == (load_write_q | substitute_write_q));
    substitute_never      : assert (!substitute_write_q);
    load_clear_of_preload : assert (!(load_write_q & preload_read));
    load_clear_of_store   : assert (!(load_write_q & store_read));
  end

  // ==========================================================================
  // Bypass property
  // ==========================================================================

  bypass_property_s150 check (
    .forward      (operands.g_read[2].forward),
    .preload_read (preload_read),
    .store_read   (store_read)
  );

endmodule
