// ============================================================================
// host_cut_tb.sv
// Fabric reset across a host access and held transfer
// ============================================================================

`timescale 1ns / 1ps

module host_cut_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_BUSY   = 12'h008;
  localparam logic [11:0] ADDR_FLOOR  = 12'h00C;
  localparam logic [11:0] ADDR_CANCEL = 12'h010;
  localparam logic [11:0] ADDR_DROPS  = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_ENTRY  = 12'hB48;
  localparam logic [11:0] ADDR_UNIT   = 12'hB00;

  localparam logic [31:0] ID_VALUE     = 32'h52464E01;
  localparam logic [31:0] UNIT_ENTRY   = 32'h000007FF;
  localparam logic [31:0] ENABLE_VALUE = 32'h00006B2D;
  localparam logic [31:0] HELD_VALUE   = 32'h000094D2;
  localparam logic [31:0] DROPS_VALUE  = 32'h0000C3A5;
  localparam logic [31:0] READ_NOISE   = 32'h00001E87;
  localparam logic [31:0] ENTRY_OLD    = 32'h002468AC;
  localparam logic [31:0] ENTRY_NEW    = 32'h007D5A3C;
  localparam int          DROP_COUNT   = 3;

  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ  = 1;
  localparam int KIND_WINDOW_READ    = 2;
  localparam int KIND_WINDOW_WRITE   = 3;

  localparam real RESET_NS    = 30.0;
  localparam real DRIVE_NS    = 1.0;
  localparam real SKEW_NS     = 0.7;
  localparam int  FIRST_STEP  = 2;
  localparam int  LAST_STEP   = 28;
  localparam int  STEPS       = 8;
  localparam int  IDLE_CYCLES = 4;

  localparam int ACCESS_LIMIT = 400;
  localparam int BEAT_LIMIT   = 2000;
  localparam int RUN_LIMIT    = 100000;

  // ==========================================================================
  // Run options
  // ==========================================================================

  real core_period   = 7.5;
  real fabric_period = 15.0;
  real fabric_phase  = 3.3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic clocks_on    = 1'b0;
  int   fabric_cycle = 0;
  int   fabric_quiet = 2;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // The slave ignores the bus until two fabric cycles after release
  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (!fabric_rst_n)
      fabric_quiet = 2;
    else if (fabric_quiet > 0)
      fabric_quiet = fabric_quiet - 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        s_snap_tvalid = 1'b0;
  logic        s_snap_tready;
  logic [63:0] s_snap_tdata  = 64'h5A5AA5A55A5AA5A5;
  logic [3:0]  s_snap_tuser  = 4'd2;
  logic        s_snap_tlast  = 1'b0;
  logic        m_proj_tvalid;
  logic [63:0] m_proj_tdata;
  logic [7:0]  m_proj_tuser;
  logic        m_proj_tlast;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [31:0] hwdata        = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  goshenite dut (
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
    .m_proj_tready (1'b1),
    .m_proj_tdata  (m_proj_tdata),
    .m_proj_tuser  (m_proj_tuser),
    .m_proj_tlast  (m_proj_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (3'd2),
    .hburst        (3'd0),
    .hprot         (4'b0011),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  int ahb_rule_failures;

  ahb_checker host_rules (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .hsel      (hsel),
    .hready    (hready),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .failures  (ahb_rule_failures)
  );

  // ==========================================================================
  // Failures and the verdict
  // ==========================================================================

  int    failures = 0;
  string summary  = "no trial finished";

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 30)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = failures + ahb_rule_failures;
    $display("%s", summary);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clocks_on);
    wait (fabric_cycle > RUN_LIMIT);
    fail($sformatf("watchdog, run exceeded %0d fabric cycles", RUN_LIMIT));
    finish_run();
  end

  // No projected beat, because every burst of the bench is malformed
  always @(posedge core_clk) begin
    if (core_rst_n && m_proj_tvalid)
      fail($sformatf("projected beat with tuser %h", m_proj_tuser));
  end

  // ==========================================================================
  // Snapshot stream
  // ==========================================================================

  task automatic send_beat(input logic last);
    int cycles;
    @(posedge core_clk);
    #(DRIVE_NS);
    s_snap_tvalid = 1'b1;
    s_snap_tlast  = last;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end while (!s_snap_tready && cycles < BEAT_LIMIT);
    if (!s_snap_tready)
      fail($sformatf("snapshot beat not taken in %0d core cycles", BEAT_LIMIT));
    #(DRIVE_NS);
    s_snap_tvalid = 1'b0;
  endtask

  // Two beats with tlast on beat 1, so every burst is dropped and counted
  task automatic send_drops(input int count);
    repeat (count) begin
      send_beat(1'b0);
      send_beat(1'b1);
    end
    repeat (8) @(posedge core_clk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic present(input logic write, input logic [11:0] address);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
  endtask

  // Waits for the end of a data phase, returns the response
  task automatic data_phase(input string what, output logic error);
    int cycles;
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      cycles = cycles + 1;
    end while (!hready && cycles < ACCESS_LIMIT);
    if (!hready) begin
      fail($sformatf("%s did not end in %0d fabric cycles", what, ACCESS_LIMIT));
      finish_run();
    end
    error = hresp;
  endtask

  // Starts a drive time after a fabric edge, and ends at the same offset
  task automatic host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    while (!fabric_rst_n || fabric_quiet > 0)
      @(posedge fabric_clk);
    #(DRIVE_NS);
    present(write, address);
    @(posedge fabric_clk);
    #(DRIVE_NS);
    bus_idle();
    hwdata = write ? data : READ_NOISE;
    data_phase($sformatf("access to %h", address), error);
    read_data = hrdata;
    #(DRIVE_NS);
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    host_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h ended with ERROR", address));
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    host_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic host_check(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    host_read(address, data);
    if (data !== value)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, value));
  endtask

  // ==========================================================================
  // One cut access
  // ==========================================================================

  // The cut access is taken at edge 0, and the ENABLE write behind it waits
  // in its address phase until hready rises. Fabric reset starts at step
  // eighths of a fabric cycle after edge 0, and both transfers end in it.
  // The start is moved 0.7 ns later, so that no reset edge meets a clock
  // edge in one time step.
  task automatic cut_access(input int kind, input int step, input logic with_reset,
                            output logic [31:0] entry, output logic [31:0] drops,
                            output logic [31:0] enable);
    logic [11:0] address;
    logic [31:0] data;
    logic        write;
    logic        error;
    logic        cut_ended_in_reset;
    logic        held_ended_in_reset;
    string       what;

    write   = kind == KIND_REGISTER_WRITE || kind == KIND_WINDOW_WRITE;
    address = kind == KIND_REGISTER_WRITE ? ADDR_DROPS : (kind == KIND_REGISTER_READ ? ADDR_ID : ADDR_ENTRY);
    data    = kind == KIND_REGISTER_WRITE ? DROPS_VALUE : (kind == KIND_WINDOW_WRITE ? ENTRY_NEW : READ_NOISE);
    what    = $sformatf("%s of %h, reset at %0d/%0d", write ? "write" : "read", address, step, STEPS);

    // Idle bus, so that the acknowledge of the last access is seen low and
    // the request rises at edge 1
    while (fabric_quiet > 0)
      @(posedge fabric_clk);
    repeat (IDLE_CYCLES) @(posedge fabric_clk);
    #(DRIVE_NS);
    present(write, address);
    @(posedge fabric_clk);
    if (!hready)
      fail({what, ": bus not ready at edge 0"});

    fork
      begin
        if (with_reset) begin
          #(real'(step) * fabric_period / real'(STEPS) + SKEW_NS);
          fabric_rst_n = 1'b0;
          #(RESET_NS);
          fabric_rst_n = 1'b1;
        end
      end
      begin
        #(DRIVE_NS);
        present(1'b1, ADDR_ENABLE);
        hwdata = data;
        data_phase({what, ", cut access"}, error);
        cut_ended_in_reset = !fabric_rst_n;
        if (error)
          fail({what, ": cut access ended with ERROR"});
        #(DRIVE_NS);
        bus_idle();
        hwdata = HELD_VALUE;
        data_phase({what, ", held write"}, error);
        held_ended_in_reset = !fabric_rst_n;
        if (error)
          fail({what, ": held write ended with ERROR"});
        #(DRIVE_NS);
        hwdata = 32'h0;
      end
    join

    if (with_reset && !(cut_ended_in_reset && held_ended_in_reset))
      fail($sformatf("%s: cut access ended %s reset, held write %s", what,
                     cut_ended_in_reset ? "in" : "out of", held_ended_in_reset ? "in" : "out of"));

    // The first read is taken in the first cycle that the slave listens again
    host_read(ADDR_ENABLE, enable);
    host_read(ADDR_DROPS, drops);
    host_read(ADDR_ENTRY, entry);
  endtask

  // ==========================================================================
  // Checks and restore
  // ==========================================================================

  task automatic check_others(input string what);
    host_check(ADDR_ID,     ID_VALUE,   what);
    host_check(ADDR_BUSY,   32'h0,      what);
    host_check(ADDR_FLOOR,  32'h0,      what);
    host_check(ADDR_CANCEL, 32'h0,      what);
    host_check(ADDR_STATUS, 32'h0,      what);
    host_check(ADDR_UNIT,   UNIT_ENTRY, what);
  endtask

  task automatic restore(input logic [31:0] entry, input logic [31:0] drops, input logic [31:0] enable);
    if (enable !== ENABLE_VALUE)
      host_write(ADDR_ENABLE, ENABLE_VALUE);
    if (entry !== ENTRY_OLD)
      host_write(ADDR_ENTRY, ENTRY_OLD);
    if (drops !== 32'(DROP_COUNT)) begin
      host_write(ADDR_DROPS, 32'h0);
      send_drops(DROP_COUNT);
      host_check(ADDR_DROPS, 32'(DROP_COUNT), "drop count after restore");
    end
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int trials        [4];
  int performed     [4];
  int not_performed [4];

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_REGISTER_WRITE: return "DROPS write";
      KIND_REGISTER_READ:  return "ID read";
      KIND_WINDOW_READ:    return "window read";
      default:             return "window write";
    endcase
  endfunction

  task automatic sweep(input int kind);
    logic [31:0] entry;
    logic [31:0] drops;
    logic [31:0] enable;
    logic        done;
    string       what;

    // Without reset both transfers are served
    cut_access(kind, 0, 1'b0, entry, drops, enable);
    if (enable !== HELD_VALUE)
      fail($sformatf("held write without reset: ENABLE %h, expected %h", enable, HELD_VALUE));
    if (drops !== (kind == KIND_REGISTER_WRITE ? 32'h0 : 32'(DROP_COUNT)))
      fail($sformatf("%s without reset: DROPS %h", kind_name(kind), drops));
    if (entry !== (kind == KIND_WINDOW_WRITE ? ENTRY_NEW : ENTRY_OLD))
      fail($sformatf("%s without reset: entry %h", kind_name(kind), entry));
    restore(entry, drops, enable);

    for (int step = FIRST_STEP; step <= LAST_STEP; step++) begin
      cut_access(kind, step, 1'b1, entry, drops, enable);
      what = $sformatf("%s, reset at %0d/%0d", kind_name(kind), step, STEPS);

      if (enable !== ENABLE_VALUE)
        fail($sformatf("%s: ENABLE %h, expected %h", what, enable, ENABLE_VALUE));

      done = 1'b0;
      case (kind)
        KIND_REGISTER_WRITE: begin
          if (entry !== ENTRY_OLD)
            fail($sformatf("%s: entry %h, expected %h", what, entry, ENTRY_OLD));
          if (drops === 32'h0)
            done = 1'b1;
          else if (drops !== 32'(DROP_COUNT))
            fail($sformatf("%s: DROPS %h, expected 0 or %0d", what, drops, DROP_COUNT));
        end
        KIND_WINDOW_WRITE: begin
          if (drops !== 32'(DROP_COUNT))
            fail($sformatf("%s: DROPS %h, expected %0d", what, drops, DROP_COUNT));
          if (entry === ENTRY_NEW)
            done = 1'b1;
          else if (entry !== ENTRY_OLD)
            fail($sformatf("%s: entry %h, expected %h or %h", what, entry, ENTRY_OLD, ENTRY_NEW));
        end
        default: begin
          if (drops !== 32'(DROP_COUNT))
            fail($sformatf("%s: DROPS %h, expected %0d", what, drops, DROP_COUNT));
          if (entry !== ENTRY_OLD)
            fail($sformatf("%s: entry %h, expected %h", what, entry, ENTRY_OLD));
        end
      endcase
      check_others(what);

      trials[kind] = trials[kind] + 1;
      if (done)
        performed[kind] = performed[kind] + 1;
      else
        not_performed[kind] = not_performed[kind] + 1;
      restore(entry, drops, enable);
    end

    // The sweep must cross the request's capture to test anything. Whether
    // a read was performed cannot be seen at the ports.
    if ((kind == KIND_REGISTER_WRITE || kind == KIND_WINDOW_WRITE)
        && (performed[kind] == 0 || not_performed[kind] == 0))
      fail($sformatf("%s: %0d performed and %0d not performed, so the sweep missed the crossing",
                     kind_name(kind), performed[kind], not_performed[kind]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real         value;
    logic [31:0] data;
    logic        error;

    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("fabric_ns=%f", value))
      fabric_period = value;
    if ($value$plusargs("fabric_phase_ns=%f", value))
      fabric_phase = value;

    clocks_on = 1'b1;
    #(100.3);
    fabric_rst_n = 1'b1;
    #(7.6);
    core_rst_n = 1'b1;

    // Fill end, then the state that every trial starts from. Accesses end
    // with ERROR until the fabric side has seen the core leave reset.
    error = 1'b1;
    for (int reads = 0; (error || data[0] !== 1'b0) && reads < 100; reads++)
      host_access(1'b0, ADDR_STATUS, 32'h0, data, error);
    if (error || data[0] !== 1'b0)
      fail("fill not ended after 100 reads of STATUS");
    host_write(ADDR_ENABLE, ENABLE_VALUE);
    host_write(ADDR_ENTRY, ENTRY_OLD);
    send_drops(DROP_COUNT);
    host_check(ADDR_DROPS, 32'(DROP_COUNT), "drop count at start");
    host_check(ADDR_ENTRY, ENTRY_OLD, "entry at start");

    for (int kind = KIND_REGISTER_WRITE; kind <= KIND_WINDOW_WRITE; kind++)
      sweep(kind);

    summary = $sformatf("fabric resets of %0.0f ns from %0d/%0d to %0d/%0d fabric cycles after the cut access, core %0.3f ns, fabric %0.3f ns: DROPS write %0d performed, %0d not; ID read %0d and window read %0d trials; window write %0d performed, %0d not",
                        RESET_NS, FIRST_STEP, STEPS, LAST_STEP, STEPS, core_period, fabric_period,
                        performed[KIND_REGISTER_WRITE], not_performed[KIND_REGISTER_WRITE],
                        trials[KIND_REGISTER_READ], trials[KIND_WINDOW_READ],
                        performed[KIND_WINDOW_WRITE], not_performed[KIND_WINDOW_WRITE]);
    finish_run();
  end

endmodule
