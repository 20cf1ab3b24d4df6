// ============================================================================
// proj_ram_probe.sv
// Read counter bound to the projector RAM macro
// ============================================================================

`timescale 1ns / 1ps

module proj_ram_probe (
  input wire clk,
  input wire enable,
  input wire write,
  input wire read
);

  initial proj_ram_count::bound = 1'b1;

  always @(posedge clk) begin
    if (enable && read && !write)
      proj_ram_count::reads = proj_ram_count::reads + 1;
  end

endmodule

// The design's own bench may not reach inside the design, so only the
// builds that list this file count the reads.
bind RM_IHPSG13_1P_256x64_c2_bm_bist proj_ram_probe read_probe (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
