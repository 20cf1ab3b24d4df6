// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS      = 8;
  parameter int CORE_CHAINS = 7;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              core_clk   = 1'b0;
  logic              fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets stay released. In scan mode the reset pins reach the flops
  // without the synchronizers, so a low pin would clear every chain.
  `DESIGN_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .s_snap_tvalid (1'b0),
    .s_snap_tready (),
    .s_snap_tdata  (64'h0),
    .s_snap_tuser  (4'h0),
    .s_snap_tlast  (1'b0),
    .m_proj_tvalid (),
    .m_proj_tready (1'b0),
    .m_proj_tdata  (),
    .m_proj_tuser  (),
    .m_proj_tlast  (),
    .hsel          (1'b0),
    .haddr         (12'h0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (),
    .hrdata        (),
    .hresp         (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift cycle
  // ==========================================================================

  int cycles = 0;

  // One 40 ns cycle: inputs change at the falling edge, outputs are sampled
  // 1 ns before the rising edge. Sample n then holds input n - length.
  task automatic shift_cycle(input bit core_on, input bit fabric_on,
                             input logic [CHAINS-1:0] data,
                             output logic [CHAINS-1:0] sampled);
    cycles++;
    #20;
    core_clk   = 1'b0;
    fabric_clk = 1'b0;
    scan_in    = data;
    #19;
    sampled = scan_out;
    #1;
    core_clk   = core_on;
    fabric_clk = fabric_on;
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      bits[chain] = random_state[0];
    end
    return bits;
  endfunction

  logic [CHAINS-1:0] driven [];
  logic [CHAINS-1:0] seen   [];

  task automatic shift_random(input bit core_on, input bit fabric_on, input int bits);
    driven = new[bits];
    seen   = new[bits];
    for (int n = 0; n < bits; n++) begin
      driven[n] = random_bits();
      shift_cycle(core_on, fabric_on, driven[n], seen[n]);
    end
  endtask

  // ==========================================================================
  // Judgement
  // ==========================================================================

  int length [CHAINS];
  int failures = 0;

  function automatic int first_mismatch(int chain);
    for (int n = length[chain]; n < seen.size(); n++)
      if (seen[n][chain] !== driven[n - length[chain]][chain])
        return n;
    return -1;
  endfunction

  function automatic bit stands_still(int chain);
    for (int n = 1; n < seen.size(); n++)
      if (seen[n][chain] !== seen[0][chain])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string behaviour(bit shifts, bit still);
    if (shifts)
      return "shifts";
    if (still)
      return "stands still";
    return "neither shifts nor stands still";
  endfunction

  task automatic report_mismatch(int chain, string clocks);
    int n;
    n = first_mismatch(chain);
    $display("SCAN FAIL chain %0d, %0d flops, %s: first mismatch at bit %0d (cycle %0d), expected %b, got %b",
             chain, length[chain], clocks, n - length[chain], n,
             driven[n - length[chain]][chain], seen[n][chain]);
    failures++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int                flops;
  int                longest;
  int                total;
  int                bits;
  logic [CHAINS-1:0] sampled;
  logic [CHAINS-1:0] flushed;
  int                ones         [CHAINS];
  bit                both_shift   [CHAINS];
  bit                core_shift   [CHAINS];
  bit                core_still   [CHAINS];
  bit                fabric_shift [CHAINS];
  bit                fabric_still [CHAINS];
  string             clock        [CHAINS];

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < 1) begin
      $display("SCAN FAIL no scan flop count given (+flops=N)");
      $finish;
    end

    // Latches of the clock gates open while the clocks are low
    #100;

    // Flush with zeros, then a walking one through both clocks
    for (int n = 0; n <= flops; n++)
      shift_cycle(1'b1, 1'b1, '0, sampled);
    flushed = ~sampled;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      ones[chain]   = 0;
    end
    for (int n = 0; n <= flops + 1; n++) begin
      shift_cycle(1'b1, 1'b1, n == 0 ? '1 : '0, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (sampled[chain] === 1'b1) begin
          ones[chain]++;
          if (length[chain] < 0)
            length[chain] = n;
        end
      end
    end

    longest = 0;
    total   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!flushed[chain]) begin
        $display("SCAN FAIL chain %0d: scan_out[%0d] is not low after %0d zeros", chain, chain, flops + 1);
        length[chain] = -1;
      end else if (length[chain] < 0) begin
        $display("SCAN FAIL chain %0d: the walking one did not reach scan_out[%0d] within %0d cycles",
                 chain, chain, flops + 2);
      end else if (ones[chain] != 1) begin
        $display("SCAN FAIL chain %0d: the walking one came out %0d times", chain, ones[chain]);
        length[chain] = -1;
      end else if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d holds no flop", chain);
        length[chain] = -1;
      end
      if (length[chain] < 0)
        failures++;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] > 0)
        total += length[chain];
    end
    if (total != flops && failures == 0) begin
      $display("SCAN FAIL the chains hold %0d of the netlist's %0d scan flops", total, flops);
      failures++;
    end
    bits = 3 * longest + 64;

    // Random pattern through both clocks
    shift_random(1'b1, 1'b1, bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      both_shift[chain] = length[chain] > 0 && first_mismatch(chain) < 0;
      if (length[chain] > 0 && !both_shift[chain])
        report_mismatch(chain, "both clocks");
    end

    // One clock at a time
    shift_random(1'b1, 1'b0, bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      core_shift[chain] = length[chain] > 0 && first_mismatch(chain) < 0;
      core_still[chain] = stands_still(chain);
    end

    shift_random(1'b0, 1'b1, bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fabric_shift[chain] = length[chain] > 0 && first_mismatch(chain) < 0;
      fabric_still[chain] = stands_still(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (both_shift[chain]) begin
        if (core_shift[chain] && fabric_still[chain])
          clock[chain] = "core_clk";
        else if (fabric_shift[chain] && core_still[chain])
          clock[chain] = "fabric_clk";
        else begin
          clock[chain] = "mixed";
          $display("SCAN FAIL chain %0d, %0d flops, mixes clocks: on core_clk alone it %s, on fabric_clk alone it %s",
                   chain, length[chain], behaviour(core_shift[chain], core_still[chain]),
                   behaviour(fabric_shift[chain], fabric_still[chain]));
          failures++;
          continue;
        end
        if (clock[chain] != (chain < CORE_CHAINS ? "core_clk" : "fabric_clk")) begin
          $display("SCAN FAIL chain %0d shifts on %s, planned on %s", chain, clock[chain],
                   chain < CORE_CHAINS ? "core_clk" : "fabric_clk");
          failures++;
        end
      end
    end

    // Summary
    $display("");
    $display("Chain  Length  Clock       Both clocks  Bits compared");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%-6d %-7s %-11s %-12s %0d", chain,
               length[chain] > 0 ? $sformatf("%0d", length[chain]) : string'("--"),
               clock[chain] == "" ? string'("--") : clock[chain],
               length[chain] <= 0 ? string'("--") : both_shift[chain] ? string'("pass") : string'("fail"),
               length[chain] > 0 ? bits - length[chain] : 0);
    $display("");
    $display("scan flops %0d, longest chain %0d, %0d shift cycles", flops, longest, cycles);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d", failures);
    $finish;
  end

endmodule
