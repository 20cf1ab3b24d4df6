// ============================================================================
// xprop_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  // ==========================================================================
  // Clocks, resets and inputs
  // ==========================================================================

  reg core_clk     = 1'b0;
  reg fabric_clk   = 1'b0;
  reg core_rst_n   = 1'b1;
  reg fabric_rst_n = 1'b1;

  always #3.75 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #7.5 fabric_clk = ~fabric_clk;
  end

  reg         s_snap_tvalid = 1'b0;
  reg  [63:0] s_snap_tdata  = 64'h0;
  reg  [3:0]  s_snap_tuser  = 4'h0;
  reg         s_snap_tlast  = 1'b0;
  reg         m_proj_tready = 1'b1;
  reg         hsel          = 1'b0;
  reg  [11:0] haddr         = 12'h0;
  reg  [1:0]  htrans        = 2'b00;
  reg         hwrite        = 1'b0;
  reg  [2:0]  hsize         = 3'd2;
  reg  [2:0]  hburst        = 3'd0;
  reg  [3:0]  hprot         = 4'b0011;
  reg  [31:0] hwdata        = 32'h0;
  wire        s_snap_tready;
  wire        m_proj_tvalid;
  wire [63:0] m_proj_tdata;
  wire [7:0]  m_proj_tuser;
  wire        m_proj_tlast;
  wire        hreadyout;
  wire [31:0] hrdata;
  wire        hresp;
  wire [7:0]  scan_out;

  `DESIGN_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_snap_tvalid (s_snap_tvalid),
    .s_snap_tready (s_snap_tready),
    .s_snap_tdata  (s_snap_tdata),
    .s_snap_tuser  (s_snap_tuser),
    .s_snap_tlast  (s_snap_tlast),
    .m_proj_tvalid (m_proj_tvalid),
    .m_proj_tready (m_proj_tready),
    .m_proj_tdata  (m_proj_tdata),
    .m_proj_tuser  (m_proj_tuser),
    .m_proj_tlast  (m_proj_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer failures     = 0;
  integer core_edges   = 0;
  integer fabric_edges = 0;
  integer core_checks  = 0;
  integer beats_out    = 0;
  reg     core_armed   = 1'b0;
  reg     fabric_armed = 1'b0;

  // Edges are judged from the second one after reset asserts. A reduction
  // XOR is used in place of $isunknown, which Icarus misreads on a
  // concatenation of nets.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges = core_edges + 1;
    if (core_edges >= 2)
      core_armed = 1'b1;
    if (core_armed) begin
      core_checks = core_checks + 1;
      if ((^{s_snap_tready, m_proj_tvalid, m_proj_tlast, m_proj_tuser}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("XPROP FAIL %0.1f ns: s_snap_tready %b m_proj_tvalid %b m_proj_tlast %b m_proj_tuser %b",
                   $realtime, s_snap_tready, m_proj_tvalid, m_proj_tlast, m_proj_tuser);
      end
      if (m_proj_tvalid === 1'b1 && m_proj_tready)
        beats_out = beats_out + 1;
    end
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      fabric_edges = fabric_edges + 1;
    if (fabric_edges >= 2)
      fabric_armed = 1'b1;
    if (fabric_armed && (^{hreadyout, hresp}) === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XPROP FAIL %0.1f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  integer beat;
  integer waited;

  initial begin
    #1.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #100.3;
    core_rst_n = 1'b1;
    #7.6;
    fabric_rst_n = 1'b1;

    // Idle
    repeat (300) @(posedge core_clk);

    // One register read
    @(posedge fabric_clk);
    #1.0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h000;
    @(posedge fabric_clk);
    #1.0;
    hsel   = 1'b0;
    htrans = 2'b00;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < 100) begin
      @(posedge fabric_clk);
      waited = waited + 1;
    end

    // One burst back to back
    @(posedge core_clk);
    #1.0;
    for (beat = 0; beat < 128; beat = beat + 1) begin
      s_snap_tvalid = 1'b1;
      s_snap_tdata  = {16{beat[3:0] ^ 4'h5}};
      s_snap_tuser  = 4'd3;
      s_snap_tlast  = beat == 127;
      @(posedge core_clk);
      while (s_snap_tready !== 1'b1)
        @(posedge core_clk);
      #1.0;
    end
    s_snap_tvalid = 1'b0;

    // Until the projected burst has left
    waited = 0;
    while (beats_out < 68 && waited < 6000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    repeat (50) @(posedge core_clk);

    $display("xprop: %0d core edges checked, %0d projected beats", core_checks, beats_out);
    if (beats_out != 68) begin
      failures = failures + 1;
      $display("XPROP FAIL the burst gave %0d projected beats, expected 68", beats_out);
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d", failures);
    $finish;
  end

endmodule
