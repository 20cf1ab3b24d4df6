// ============================================================================
// goshenite_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module goshenite_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int STIM_DEPTH   = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BURST_BEATS  = 68;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_BUSY   = 12'h008;
  localparam logic [11:0] ADDR_FLOOR  = 12'h00C;
  localparam logic [11:0] ADDR_CANCEL = 12'h010;
  localparam logic [11:0] ADDR_DROPS  = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;

  localparam logic [31:0] ID_BASE        = 32'h52464E00;
  localparam logic [31:0] ENABLE_RESET   = 32'h0000FFFF;
  localparam logic [23:0] UNIT_ENTRY     = 24'h0007FF;

  localparam real CORE_RESET_NS   = 60.0;
  localparam real FABRIC_RESET_NS = 30.0;
  localparam real DRIVE_NS        = 1.0;

  localparam int LATENCY_LIMIT     = 4400;
  localparam int BURST_LIMIT       = 2176;
  localparam int HOLD_CYCLES       = 2500;
  localparam int STALL_LIMIT       = 40000;
  localparam int ACCESS_LIMIT      = 400;
  localparam int POLL_LIMIT        = 4000;
  localparam int LOAD_READS        = 16;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD   = 2;
  localparam int READY_MANUAL = 3;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string case_name     = "workload";
  string test_name     = "replay";
  string ready_name    = "high";
  string access_name   = "write";
  real   core_period   = 7.5;
  real   fabric_period = 15.0;
  real   fabric_phase  = 3.3;
  int    seed          = 1;
  int    rank          = 1;
  int    max_cycles    = 400000;
  int    ready_mode    = READY_HIGH;

  logic [31:0] id_value = ID_BASE | 32'd1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic clocks_on    = 1'b0;

  longint  core_cycle       = 0;
  longint  fabric_cycle     = 0;
  realtime core_edge_time   = -1.0;
  realtime fabric_edge_time = -1.0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_edge_time = $realtime;
    end
  end

  initial begin
    wait (clocks_on);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
      if (fabric_clk)
        fabric_edge_time = $realtime;
    end
  end

  // The bench never drives on a rising edge, because Verilator runs a
  // resumed task and the clocked blocks in different regions of one step.
  task automatic align_core();
    if ($realtime == core_edge_time)
      #(DRIVE_NS);
  endtask

  task automatic align_fabric();
    if ($realtime == fabric_edge_time)
      #(DRIVE_NS);
  endtask

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        s_snap_tvalid = 1'b0;
  logic        s_snap_tready;
  logic [63:0] s_snap_tdata  = '0;
  logic [3:0]  s_snap_tuser  = '0;
  logic        s_snap_tlast  = 1'b0;
  logic        m_proj_tvalid;
  logic        m_proj_tready = 1'b1;
  logic [63:0] m_proj_tdata;
  logic [7:0]  m_proj_tuser;
  logic        m_proj_tlast;
  logic        hsel          = 1'b0;
  logic [11:0] haddr         = '0;
  logic [1:0]  htrans        = 2'b00;
  logic        hwrite        = 1'b0;
  logic [2:0]  hsize         = 3'd2;
  logic [2:0]  hburst        = 3'd0;
  logic [3:0]  hprot         = 4'b0011;
  logic [31:0] hwdata        = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;
  logic        scan_mode     = 1'b0;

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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .scan_mode     (scan_mode),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Protocol checkers
  // ==========================================================================

  int snap_rule_failures;
  int proj_rule_failures;
  int ahb_rule_failures;

  axis_checker #(.NAME("s_snap"), .WIDTH(69)) snap_rules (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .valid    (s_snap_tvalid),
    .ready    (s_snap_tready),
    .payload  ({s_snap_tlast, s_snap_tuser, s_snap_tdata}),
    .failures (snap_rule_failures)
  );

  axis_checker #(.NAME("m_proj"), .WIDTH(73)) proj_rules (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .valid    (m_proj_tvalid),
    .ready    (m_proj_tready),
    .payload  ({m_proj_tlast, m_proj_tuser, m_proj_tdata}),
    .failures (proj_rule_failures)
  );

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

  int     failures      = 0;
  string  checked       = "";
  longint last_progress = 0;

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 30)
      $display("BENCH FAIL %0.1f ns (core cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  task automatic finish_run();
    int total;
    total = failures + snap_rule_failures + proj_rule_failures + ahb_rule_failures;
    $display("checked: %s", checked);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", total);
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge core_clk);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog, no progress for %0d core cycles", STALL_LIMIT));
        finish_run();
      end
      if (core_cycle > max_cycles) begin
        fail($sformatf("watchdog, run exceeded %0d core cycles", max_cycles));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generators keep every run repeatable whatever the simulator seeds
  logic [31:0] test_random  = 32'h1;
  logic [31:0] ready_random = 32'h2;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] next_random();
    test_random = xorshift(test_random);
    return test_random;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [95:0] stim_mem   [STIM_DEPTH];
  logic [79:0] expect_mem [EXPECT_DEPTH];
  int          stim_count   = 0;
  int          expect_count = 0;
  logic [15:0] case_channels = '0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    stim_path   = {"tests/cases/", name, "/stim.hex"};
    expect_path = {"tests/cases/", name, "/expect.hex"};
    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
      fail($sformatf("case %s has no stim.hex or expect.hex", name));
      finish_run();
    end

    // Fill with a marker that no generated line carries
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '1;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);

    // Commands up to the end
    stim_count    = -1;
    case_channels = '0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (stim_mem[i][95:92] == 4'd0) begin
        stim_count = i + 1;
        break;
      end
      if (stim_mem[i][95:92] > 4'd7) begin
        fail($sformatf("case %s stim line %0d has no command (%h)", name, i + 1, stim_mem[i]));
        finish_run();
      end
      if (stim_mem[i][95:92] == 4'd1)
        case_channels[stim_mem[i][67:64]] = 1'b1;
    end
    if (stim_count < 0) begin
      fail($sformatf("case %s stim has no end command", name));
      finish_run();
    end

    // Expected beats, whole bursts with tlast on beat 67 only
    expect_count = EXPECT_DEPTH;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if (expect_mem[i][79:73] != 7'd0) begin
        expect_count = i;
        break;
      end
      if (expect_mem[i][72] != (i % BURST_BEATS == BURST_BEATS - 1)) begin
        fail($sformatf("case %s expect line %0d has tlast %b", name, i + 1, expect_mem[i][72]));
        finish_run();
      end
    end
    if (expect_count % BURST_BEATS != 0) begin
      fail($sformatf("case %s expects %0d beats, not whole bursts", name, expect_count));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Snapshot stream
  // ==========================================================================

  // Model of the ingest, used to pair input and output bursts
  logic [15:0] enable_model    = 16'hFFFF;
  int          ingest_beat     = 0;
  logic        ingest_discard  = 1'b0;
  logic [3:0]  ingest_channel  = '0;
  logic        ingest_enabled  = 1'b0;
  longint      burst_in_time    [$];
  int          burst_in_channel [$];
  longint      input_beats      = 0;
  longint      last_input_cycle = 0;
  int          drops_seen       = 0;

  function automatic void ingest_reset();
    ingest_beat    = 0;
    ingest_discard = 1'b0;
    burst_in_time.delete();
    burst_in_channel.delete();
  endfunction

  function automatic void ingest_drop(input logic discard);
    drops_seen     = drops_seen + 1;
    ingest_beat    = 0;
    ingest_discard = discard;
  endfunction

  function automatic void ingest_accept(input logic last, input logic [3:0] user);
    input_beats      = input_beats + 1;
    last_input_cycle = core_cycle;
    progress();

    if (ingest_discard) begin
      if (last)
        ingest_discard = 1'b0;
      return;
    end

    if (ingest_beat == 0) begin
      ingest_channel = user;
      ingest_enabled = enable_model[user];
    end else if (user != ingest_channel) begin
      ingest_drop(!last);
      return;
    end

    if (last && ingest_beat != 127) begin
      ingest_drop(1'b0);
    end else if (ingest_beat == 127 && !last) begin
      ingest_drop(1'b1);
    end else if (ingest_beat == 127) begin
      if (ingest_enabled) begin
        burst_in_time.push_back(core_cycle);
        burst_in_channel.push_back(int'(ingest_channel));
      end
      ingest_beat = 0;
    end else begin
      ingest_beat = ingest_beat + 1;
    end
  endfunction

  int input_stall_cycles = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && s_snap_tvalid && s_snap_tready)
      ingest_accept(s_snap_tlast, s_snap_tuser);
    if (core_rst_n && s_snap_tvalid && !s_snap_tready)
      input_stall_cycles = input_stall_cycles + 1;
  end

  logic stream_abort = 1'b0;

  // Offers one beat after idle cycles and waits for it to be taken
  task automatic drive_beat(input int idle, input logic last, input logic [3:0] user,
                            input logic [63:0] data, output logic aborted);
    aborted = 1'b0;
    repeat (idle) begin
      @(posedge core_clk);
      if (stream_abort || !core_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end

    align_core();
    s_snap_tvalid = 1'b1;
    s_snap_tdata  = data;
    s_snap_tuser  = user;
    s_snap_tlast  = last;
    forever begin
      @(posedge core_clk or negedge core_rst_n);
      if (!core_rst_n || stream_abort) begin
        align_core();
        s_snap_tvalid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (s_snap_tready)
        break;
    end
    align_core();
    s_snap_tvalid = 1'b0;
  endtask

  // ==========================================================================
  // Projected stream
  // ==========================================================================

  logic   output_open      = 1'b1;
  logic   latency_check    = 1'b0;
  int     expect_index     = 0;
  int     output_bursts    = 0;
  int     output_beat      = 0;
  int     mismatches       = 0;
  longint last_output_cycle = 0;
  longint burst_out_time   [$];
  int     latency_max      = 0;
  int     latency_count    = 0;
  int     hold_left        = 0;
  int     hold_count       = 0;
  int     stall_cycles     = 0;

  function automatic void output_reset();
    expect_index  = 0;
    output_bursts = 0;
    output_beat   = 0;
    mismatches    = 0;
    input_beats   = 0;
    input_stall_cycles = 0;
    latency_max   = 0;
    latency_count = 0;
    burst_out_time.delete();
  endfunction

  function automatic string entry_text(input logic [31:0] entry);
    return $sformatf("(%0d, %0d)", $signed(entry[15:0]), $signed(entry[31:16]));
  endfunction

  function automatic void output_accept(input logic last, input logic [7:0] user,
                                        input logic [63:0] data);
    logic [72:0] got;
    logic [72:0] want;
    int          entry;
    got = {last, user, data};
    last_output_cycle = core_cycle;
    progress();

    if (!output_open) begin
      fail($sformatf("beat after core reset discarded every burst (tuser %h)", user));
    end else if (expect_index >= expect_count) begin
      fail($sformatf("extra beat %0d beyond the %0d expected (tuser %h, tlast %b)",
                     expect_index, expect_count, user, last));
    end else begin
      want = expect_mem[expect_index][72:0];
      if (got !== want) begin
        mismatches = mismatches + 1;
        entry = 2 * (expect_index % BURST_BEATS);
        if (mismatches <= 8)
          fail($sformatf("burst %0d beat %0d: tlast %b tuser %h entries %0d %s %0d %s, expected tlast %b tuser %h %s %s",
                         expect_index / BURST_BEATS, expect_index % BURST_BEATS, last, user,
                         entry, entry_text(data[31:0]), entry + 1, entry_text(data[63:32]),
                         want[72], want[71:64], entry_text(want[31:0]), entry_text(want[63:32])));
        else
          failures = failures + 1;
      end
    end
    expect_index = expect_index + 1;
    output_beat  = output_beat + 1;

    // Held backpressure in mid-burst
    if (ready_mode == READY_HELD && output_beat == 20) begin
      hold_left  = HOLD_CYCLES;
      hold_count = hold_count + 1;
    end

    if (last) begin
      if (output_beat != BURST_BEATS && output_open)
        fail($sformatf("output burst of %0d beats", output_beat));
      output_beat   = 0;
      output_bursts = output_bursts + 1;
      burst_out_time.push_back(core_cycle);

      // Pair with the input burst
      if (latency_check) begin
        if (burst_in_time.size() == 0) begin
          fail("output burst with no enabled input burst before it");
        end else begin
          longint started;
          int     channel;
          int     latency;
          started = burst_in_time.pop_front();
          channel = burst_in_channel.pop_front();
          latency = int'(core_cycle - started);
          latency_count = latency_count + 1;
          if (latency > latency_max)
            latency_max = latency;
          if (channel != int'(user[7:4]))
            fail($sformatf("output burst of channel %0d where channel %0d was next", user[7:4], channel));
          if (ready_mode == READY_HIGH && latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d core cycles over %0d", latency, LATENCY_LIMIT));
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && m_proj_tvalid && m_proj_tready)
      output_accept(m_proj_tlast, m_proj_tuser, m_proj_tdata);
    if (core_rst_n && m_proj_tvalid && !m_proj_tready)
      stall_cycles = stall_cycles + 1;
  end

  // Output backpressure
  int   ready_phase_left = 0;
  int   ready_bias       = 0;
  logic ready_manual     = 1'b1;

  initial begin
    forever begin
      @(posedge core_clk);
      #(DRIVE_NS);
      case (ready_mode)
        READY_RANDOM: begin
          ready_random = xorshift(ready_random);
          if (ready_phase_left == 0) begin
            ready_phase_left = 32 + int'(ready_random[10:3]);
            ready_bias       = int'(ready_random[13:12]);
          end else begin
            ready_phase_left = ready_phase_left - 1;
          end
          m_proj_tready = (ready_random[31:30] <= 2'(ready_bias));
        end
        READY_HELD: begin
          if (hold_left > 0) begin
            hold_left = hold_left - 1;
            m_proj_tready = 1'b0;
          end else begin
            m_proj_tready = 1'b1;
          end
        end
        READY_MANUAL: m_proj_tready = ready_manual;
        default:      m_proj_tready = 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Reset rules at the ports
  // ==========================================================================

  // Accesses may end with ERROR after core reset until one ends with OKAY
  logic core_recovering = 1'b0;

  always @(posedge core_rst_n) core_recovering = 1'b1;

  int core_quiet   = 0;
  int fabric_quiet = 0;

  // The first edge in the opening reset is where a synchronized reset acts.
  // In scan mode the reset pin reaches the flops directly, so only the edge
  // after release is still quiet.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_quiet = scan_mode ? 1 : 2;
    if (core_cycle > 0 && core_quiet > 0) begin
      if (s_snap_tready)
        fail("s_snap_tready high within core reset or two cycles after it");
      if (m_proj_tvalid)
        fail("m_proj_tvalid high within core reset or two cycles after it");
    end
    if (core_rst_n && core_quiet > 0)
      core_quiet = core_quiet - 1;
  end

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      fabric_quiet = scan_mode ? 1 : 2;
    if (fabric_cycle > 0 && fabric_quiet > 0) begin
      if (!hreadyout || hresp)
        fail($sformatf("AHB slave not idle within fabric reset or two cycles after it (hreadyout %b, hresp %b)",
                       hreadyout, hresp));
    end
    if (fabric_rst_n && fabric_quiet > 0)
      fabric_quiet = fabric_quiet - 1;
  end

  task automatic assert_core_reset();
    stream_abort = 1'b1;
    core_rst_n   = 1'b0;
    #0.5;
    if (s_snap_tready || m_proj_tvalid)
      fail($sformatf("core reset asserted but s_snap_tready %b, m_proj_tvalid %b", s_snap_tready, m_proj_tvalid));
    enable_model = ENABLE_RESET[15:0];
    ingest_reset();
  endtask

  task automatic assert_fabric_reset();
    fabric_rst_n = 1'b0;
    #0.5;
    if (!hreadyout || hresp)
      fail($sformatf("fabric reset asserted but hreadyout %b, hresp %b", hreadyout, hresp));
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic   bus_owned          = 1'b0;
  longint address_phases     = 0;
  int     host_accesses      = 0;
  int     host_errors        = 0;
  int     window_reads       = 0;
  int     register_wait_max  = 0;
  int     window_wait_max    = 0;
  logic   bus_noise          = 1'b1;

  task automatic bus_acquire();
    while (bus_owned)
      @(posedge fabric_clk);
    bus_owned = 1'b1;
  endtask

  task automatic bus_release();
    bus_owned = 1'b0;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  // One transfer, presented now and taken at the next edge with hready high.
  // status is OKAY, ERROR or ABORTED (fabric reset).
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output int status, output int wait_cycles);
    int cycles;
    read_data   = '0;
    wait_cycles = 0;
    status      = ABORTED;
    if (!fabric_rst_n)
      return;

    // The slave ignores the bus for two cycles after fabric reset
    while (fabric_quiet > 0) begin
      @(posedge fabric_clk);
      if (!fabric_rst_n)
        return;
    end

    align_fabric();
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    hburst = next_random() % 3 == 0 ? 3'd1 : 3'd0;
    hprot  = 4'(next_random() % 16);

    // Address phase
    forever begin
      @(posedge fabric_clk or negedge fabric_rst_n);
      if (!fabric_rst_n) begin
        bus_idle();
        return;
      end
      if (hready)
        break;
    end
    address_phases = address_phases + 1;
    align_fabric();
    bus_idle();
    hwdata = write ? data : next_random();

    // Data phase
    cycles = 0;
    forever begin
      @(posedge fabric_clk or negedge fabric_rst_n);
      if (!fabric_rst_n)
        return;
      cycles = cycles + 1;
      if (hreadyout)
        break;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("AHB access to %h did not end in %0d fabric cycles", address, ACCESS_LIMIT));
        finish_run();
      end
    end
    read_data   = hrdata;
    status      = hresp ? ERROR : OKAY;
    wait_cycles = cycles - 1;
    if (status == OKAY)
      core_recovering = 1'b0;
    align_fabric();
    host_accesses = host_accesses + 1;
    if (status == OKAY && !write && address[11])
      window_reads = window_reads + 1;
    if (status == ERROR)
      host_errors = host_errors + 1;
    else if (address[11])
      window_wait_max = wait_cycles > window_wait_max ? wait_cycles : window_wait_max;
    else
      register_wait_max = wait_cycles > register_wait_max ? wait_cycles : register_wait_max;
    progress();
  endtask

  // Idle and busy transfers that the slave must ignore
  task automatic bus_noise_cycle();
    logic [31:0] choice;
    choice = next_random();
    if (!bus_noise || choice[2:0] != 3'd0 || !fabric_rst_n)
      return;
    align_fabric();
    hsel   = 1'b1;
    htrans = choice[3] ? 2'b01 : 2'b00;
    haddr  = ADDR_ENABLE;
    hwrite = 1'b1;
    hburst = 3'd1;
    @(posedge fabric_clk);
    align_fabric();
    hwdata = 32'h0;
    bus_idle();
  endtask

  task automatic host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int status, output int wait_cycles);
    bus_acquire();
    bus_noise_cycle();
    ahb_transfer(write, address, data, 3'd2, read_data, status, wait_cycles);
    if (write && status == OKAY && address == ADDR_ENABLE)
      enable_model = data[15:0];
    bus_release();
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    int          wait_cycles;
    host_access(1'b1, address, data, unused, status, wait_cycles);
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data, output int status);
    int wait_cycles;
    host_access(1'b0, address, 32'h0, data, status, wait_cycles);
  endtask

  // Read that must succeed with a value under a mask
  task automatic host_check(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    int          status;
    host_read(address, data, status);
    if (status != OKAY)
      fail($sformatf("%s: read of %h gave ERROR", what, address));
    else if (((data ^ value) & mask) != 0)
      fail($sformatf("%s: read of %h gave %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic host_poll(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] value, input string what);
    logic [31:0] data;
    int          status;
    int          reads;
    reads = 0;
    forever begin
      host_read(address, data, status);
      reads = reads + 1;
      if (status == OKAY && ((data ^ value) & mask) == 0)
        break;
      if (status != OKAY && !stream_abort && !core_recovering)
        fail($sformatf("%s: poll of %h gave ERROR", what, address));
      if (reads > POLL_LIMIT) begin
        fail($sformatf("%s: %h did not reach %h under mask %h in %0d reads (last %h)",
                       what, address, value, mask, POLL_LIMIT, data));
        break;
      end
    end
  endtask

  function automatic logic [11:0] window_address(input int channel, input int row, input int column);
    return 12'h800 | 12'(channel << 7) | 12'(row << 3) | 12'(column << 2);
  endfunction

  // ==========================================================================
  // Case player
  // ==========================================================================

  logic case_done         = 1'b0;
  logic first_beat_now    = 1'b0;
  int   skip_channel      = -1;
  int   skipped_reads     = 0;
  int   host_case_errors  = 0;

  function automatic logic skipped(input logic [11:0] address);
    if (skip_channel < 0)
      return 1'b0;
    if (address == ADDR_CANCEL)
      return 1'b1;
    return address[11] && int'(address[10:7]) == skip_channel;
  endfunction

  task automatic play_case();
    logic [95:0] command;
    logic [31:0] data;
    logic        aborted;
    int          status;
    int          wait_cycles;
    int          count;
    case_done = 1'b0;

    for (int line = 0; line < stim_count; line++) begin
      if (stream_abort)
        break;
      command = stim_mem[line];
      case (command[95:92])
        4'd0: break;

        4'd1: begin
          // After a reset the first beat is offered in the first cycle
          count = line == 0 && first_beat_now ? 0 : int'(command[91:76]);
          drive_beat(count, command[68], command[67:64], command[63:0], aborted);
          if (aborted)
            break;
        end

        4'd2: begin
          host_write(command[75:64], command[31:0], status);
          if (status != OKAY && !stream_abort)
            fail($sformatf("stim line %0d: write of %h to %h gave ERROR", line + 2, command[31:0], command[75:64]));
        end

        4'd3: begin
          if (skipped(command[75:64])) begin
            skipped_reads = skipped_reads + 1;
          end else begin
            host_read(command[75:64], data, status);
            if (stream_abort)
              break;
            if (status != OKAY)
              fail($sformatf("stim line %0d: read of %h gave ERROR", line + 2, command[75:64]));
            else if (((data ^ command[31:0]) & command[63:32]) != 0)
              fail($sformatf("stim line %0d: read of %h gave %h, expected %h under mask %h",
                             line + 2, command[75:64], data, command[31:0], command[63:32]));
          end
        end

        4'd4: begin
          count = int'(command[31:0]);
          while (output_bursts < count && !stream_abort)
            @(posedge core_clk);
        end

        4'd5: begin
          count = int'(command[31:0]);
          repeat (count) begin
            @(posedge core_clk);
            progress();
          end
        end

        4'd6: begin
          if (skipped(command[75:64]))
            skipped_reads = skipped_reads + 1;
          else
            host_poll(command[75:64], command[63:32], command[31:0], $sformatf("stim line %0d", line + 2));
        end

        4'd7: begin
          bus_acquire();
          ahb_transfer(command[68], command[75:64], 32'hA5A55A5A, command[71:69], data, status, wait_cycles);
          bus_release();
          if (status != ERROR && !stream_abort)
            fail($sformatf("stim line %0d: size %0d %s of %h was not refused with ERROR",
                           line + 2, command[71:69], command[68] ? "write" : "read", command[75:64]));
          else
            host_case_errors = host_case_errors + 1;
        end

        default: begin
          fail($sformatf("stim line %0d has op %0d", line + 2, command[95:92]));
          break;
        end
      endcase
    end
    case_done = 1'b1;
  endtask

  // Waits for every expected beat, then for the time in which an extra
  // burst could still appear.
  task automatic finish_case();
    while (expect_index < expect_count)
      @(posedge core_clk);
    while (core_cycle < last_input_cycle + LATENCY_LIMIT + 100 || core_cycle < last_output_cycle + 300) begin
      @(posedge core_clk);
      progress();
    end
    if (expect_index != expect_count)
      fail($sformatf("%0d beats out, %0d expected", expect_index, expect_count));
    if (latency_check && burst_in_time.size() != 0)
      fail($sformatf("%0d enabled input bursts gave no output", burst_in_time.size()));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures(input logic limit_burst);
    longint span;
    real    mean;
    int     count;
    count = burst_out_time.size();
    if (count < 4) begin
      fail($sformatf("%0d output bursts, too few for burst_cycles", count));
      return;
    end
    span = burst_out_time[count - 1] - burst_out_time[2];
    mean = real'(span) / real'(count - 3);
    if (span % (count - 3) == 0)
      $display("FIGURE burst_cycles %0d", span / (count - 3));
    else
      $display("FIGURE burst_cycles %0.2f", mean);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (limit_burst && mean > real'(BURST_LIMIT))
      fail($sformatf("burst_cycles %0.2f over %0d", mean, BURST_LIMIT));
    checked = {checked, $sformatf(", burst_cycles %0.2f over %0d bursts", mean, count - 3)};
  endtask

  // ==========================================================================
  // Projector RAM reads
  // ==========================================================================

  // Reads that no output uses are seen only at the macro pins, which a
  // build counts by binding proj_ram_probe there. Each step loads its
  // channel once, and each window read reads one word. A run that asks for
  // the count with +proj_reads fails where no probe is bound.
  function automatic void check_proj_reads();
    longint expected;
    if (!proj_ram_count::bound) begin
      if ($test$plusargs("proj_reads"))
        fail("+proj_reads given, but no proj_ram_probe is bound to the projector RAM");
      else
        checked = {checked, ", projector RAM reads not counted in this build"};
      return;
    end
    expected = longint'(LOAD_READS) * longint'(output_bursts) + longint'(window_reads);
    if (proj_ram_count::reads != expected)
      fail($sformatf("%0d projector RAM reads, expected %0d for %0d steps and %0d window reads",
                     proj_ram_count::reads, expected, output_bursts, window_reads));
    checked = {checked, $sformatf(", %0d projector RAM reads for %0d steps and %0d window reads",
                                  proj_ram_count::reads, output_bursts, window_reads)};
  endfunction

  function automatic string stream_summary();
    return $sformatf("%0d of %0d beats in %0d bursts bit-exact, %0d input beats with %0d stalled cycles, latency max %0d over %0d bursts, %0d host accesses (%0d ERROR), longest wait %0d register and %0d window fabric cycles",
                     expect_index - mismatches, expect_count, output_bursts, input_beats, input_stall_cycles,
                     latency_max, latency_count, host_accesses, host_errors,
                     register_wait_max, window_wait_max);
  endfunction

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_clocks_and_reset(input real core_length, input real fabric_length);
    clocks_on = 1'b1;
    #1.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    if (fabric_length < core_length) begin
      #(fabric_length);
      fabric_rst_n = 1'b1;
      #(core_length - fabric_length);
      core_rst_n = 1'b1;
    end else begin
      #(core_length);
      core_rst_n = 1'b1;
      #(fabric_length - core_length);
      fabric_rst_n = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Test: replay one case
  // ==========================================================================

  task automatic test_replay();
    load_case(case_name);
    latency_check = 1'b1;
    start_clocks_and_reset(100.3, 107.9);
    play_case();
    finish_case();
    checked = $sformatf("replay of %s, ready %s: %s", case_name, ready_name, stream_summary());
    if (ready_mode == READY_HELD)
      checked = {checked, $sformatf(", %0d held stretches", hold_count)};
    if (ready_mode != READY_HIGH)
      checked = {checked, $sformatf(", %0d stalled cycles", stall_cycles)};
    if (ready_mode == READY_HIGH && (case_name == "workload" || case_name == "backtoback"))
      report_figures(case_name == "workload");

    // The nominal rate never holds a beat back
    if (ready_mode == READY_HIGH && case_name == "workload" && input_stall_cycles != 0)
      fail($sformatf("s_snap_tready held beats back for %0d cycles at the nominal rate", input_stall_cycles));
    check_proj_reads();
  endtask

  // ==========================================================================
  // Test: host write racing the tracker
  // ==========================================================================

  task automatic timed_window_write(input int channel, input int row, input int column,
                                    input logic [23:0] value, output int wait_cycles);
    logic [31:0] data;
    int          status;
    host_check(ADDR_ID, 32'hFFFFFFFF, id_value, "race set-up");
    bus_acquire();
    ahb_transfer(1'b1, window_address(channel, row, column), {8'h00, value}, 3'd2, data, status, wait_cycles);
    bus_release();
    if (status != OKAY)
      fail($sformatf("window write to channel %0d gave ERROR", channel));
  endtask

  task automatic test_host_race();
    int          channel;
    int          spare;
    int          idle_wait;
    int          race_wait;
    int          bound;
    logic [31:0] previous_entry;
    logic [31:0] data;
    int          status;
    logic [23:0] value;

    load_case(case_name);
    latency_check = 1'b1;
    ready_mode    = READY_MANUAL;
    start_clocks_and_reset(100.3, 107.9);

    // Channel of the case's first burst, and one it never uses
    channel = int'(stim_mem[0][67:64]);
    spare   = 15;
    while (spare > 0 && case_channels[spare])
      spare = spare - 1;
    skip_channel = channel;
    value        = 24'h5A3C96;

    fork
      play_case();
      begin
        host_poll(ADDR_STATUS, 32'h1, 32'h0, "fill end");

        // Window write with the tracker idle
        timed_window_write(spare, 5, 0, 24'h123456, idle_wait);
        host_read(window_address(channel, 0, 0), previous_entry, status);

        // Stall the step in its projection and write its subspace
        wait (output_bursts == 0 && output_beat >= 10);
        ready_manual = 1'b0;
        repeat (300) @(posedge core_clk);
        timed_window_write(channel, 5, 0, value, race_wait);
        bound = idle_wait + int'($ceil(16.0 * core_period / fabric_period)) + 1;
        if (race_wait > bound)
          fail($sformatf("window write during the step waited %0d fabric cycles, bound %0d", race_wait, bound));
        host_check(window_address(channel, 5, 0), 32'h00FFFFFF, {8'h00, value}, "write during the step");
        if (output_bursts != 0 || !m_proj_tvalid)
          fail("output stall ended before the write during the step");
        repeat (200) @(posedge core_clk);
        ready_manual = 1'b1;

        // The store is cancelled and the previous subspace stands
        wait (output_bursts >= 1);
        host_poll(ADDR_BUSY, 32'h1 << channel, 32'h0, "step end");
        host_check(ADDR_CANCEL, 32'h1 << channel, 32'h1 << channel, "CANCEL after the write during the step");
        host_check(window_address(channel, 5, 0), 32'h00FFFFFF, {8'h00, value}, "entry written during the step");
        host_check(window_address(channel, 0, 0), 32'h00FFFFFF, previous_entry, "entry that the cancelled store kept");
        host_write(ADDR_CANCEL, 32'h1 << channel, status);
        host_check(ADDR_CANCEL, 32'hFFFFFFFF, 32'h0, "CANCEL after its clear");
        checked = $sformatf("window write during the step on channel %0d waited %0d fabric cycles (idle %0d, bound %0d), CANCEL set and cleared, entry kept",
                            channel, race_wait, idle_wait, bound);
      end
    join

    finish_case();
    checked = $sformatf("%s; replay of %s with %0d stalled cycles: %s, %0d case reads skipped",
                        checked, case_name, stall_cycles, stream_summary(), skipped_reads);
    check_proj_reads();
  endtask

  // ==========================================================================
  // Test: fabric reset in each core cycle of an access
  // ==========================================================================

  task automatic fabric_reset_after(input int delay, input real offset, input longint phases,
                                    input logic [11:0] stray_address);
    wait (address_phases != phases);
    repeat (delay + 1) @(posedge core_clk);
    #(offset);
    assert_fabric_reset();

    // A transfer presented in reset and in the two cycles after release must be ignored
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = stray_address;
    hwrite = 1'b1;
    hsize  = 3'd2;
    hwdata = 32'h00C3C3C3;
    #(FABRIC_RESET_NS - 0.5);
    fabric_rst_n = 1'b1;
    @(posedge fabric_clk);
    @(posedge fabric_clk);
    align_fabric();
  endtask

  task automatic test_fabric_reset();
    int          spare;
    logic [15:0] unused;
    logic [11:0] target;
    logic [11:0] stray;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          status;
    int          wait_cycles;
    int          delay;
    int          done_early;
    int          iterations;
    int          mixes;
    int          old_count;
    int          new_count;
    int          read_iterations;
    int          unchanged_count;
    int          changed_count;
    longint      phases;
    real         offset;
    logic        completed;
    logic        reads;
    string       access;
    int          first_kind;
    int          last_kind;

    load_case(case_name);
    latency_check = 1'b1;
    start_clocks_and_reset(100.3, 107.9);

    // Writes to ENABLE and to the window, then reads of the window
    first_kind = access_name == "read" ? 2 : 0;
    last_kind  = access_name == "write" ? 1 : 2;

    unused = ~case_channels;
    spare  = 15;
    while (spare > 0 && case_channels[spare])
      spare = spare - 1;
    if (unused == 0 || case_channels[spare]) begin
      fail($sformatf("case %s uses every channel, so no register can be written beside it", case_name));
      finish_run();
    end
    stray = window_address(spare, 3, 0);

    iterations      = 0;
    mixes           = 0;
    old_count       = 0;
    new_count       = 0;
    read_iterations = 0;
    unchanged_count = 0;
    changed_count   = 0;
    fork
      play_case();
      begin
        wait (input_beats >= 200);
        for (int kind = first_kind; kind <= last_kind; kind++) begin
          reads  = kind == 2;
          access = reads ? "read" : "write";
          if (reads) begin
            host_write(window_address(spare, 9, 0), 32'h005A3C96, status);
            if (status != OKAY)
              fail("window write before the read sweep gave ERROR");
          end
          target    = kind == 0 ? ADDR_ENABLE : window_address(spare, 9, 0);
          old_value = kind == 0 ? ENABLE_RESET : (kind == 1 ? 32'h0 : 32'h005A3C96);
          delay      = 0;
          done_early = 0;
          while (done_early < 2 && delay < 64) begin
            new_value = kind == 0 ? (old_value ^ 32'(unused)) : (kind == 1 ? (~old_value & 32'h00FFFFFF) : old_value);
            offset    = 0.9 + 1.3 * ((iterations + read_iterations) % 5);
            bus_acquire();
            bus_noise = 1'b0;
            phases    = address_phases;
            fork
              ahb_transfer(!reads, target, new_value, 3'd2, data, status, wait_cycles);
              fabric_reset_after(delay, offset, phases, stray);
            join
            completed = status == OKAY;
            if (completed)
              done_early = done_early + 1;
            else if (status == ERROR)
              fail($sformatf("%s of %h before fabric reset gave ERROR", access, target));
            if (reads && completed && data != old_value)
              fail($sformatf("read of %h ended before fabric reset with %h, expected %h", target, data, old_value));

            // Access in the first cycle the slave listens again
            ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'd2, data, status, wait_cycles);
            if (status != OKAY || data != id_value)
              fail($sformatf("first access after fabric reset: status %0d, ID %h", status, data));
            ahb_transfer(1'b0, target, 32'h0, 3'd2, data, status, wait_cycles);
            if (status != OKAY) begin
              fail($sformatf("read of %h after fabric reset gave ERROR", target));
            end else if (data == new_value) begin
              if (reads)
                unchanged_count = unchanged_count + 1;
              else
                new_count = new_count + 1;
              old_value = data;
            end else if (data == old_value && !completed) begin
              old_count = old_count + 1;
            end else begin
              if (reads)
                changed_count = changed_count + 1;
              else
                mixes = mixes + 1;
              fail($sformatf("fabric reset %0d core cycles into a %s of %h to %h left %h, old value %h",
                             delay, access, new_value, target, data, old_value));
              old_value = data;
            end
            if (kind == 0)
              enable_model = old_value[15:0];
            bus_noise = 1'b1;
            bus_release();
            if (reads)
              read_iterations = read_iterations + 1;
            else
              iterations = iterations + 1;
            delay = delay + 1;
          end
        end

        // Nothing strayed into the window
        host_check(stray, 32'h00FFFFFF, 32'h0, "entry written only in fabric reset");
        host_check(window_address(spare, 0, 0), 32'h00FFFFFF, {8'h0, UNIT_ENTRY}, "neighbour entry");
        if (first_kind == 0)
          checked = $sformatf("%0d fabric resets of %0.0f ns, one in each core cycle of writes to ENABLE and channel %0d: %0d old, %0d new, %0d mixed",
                              iterations, FABRIC_RESET_NS, spare, old_count, new_count, mixes);
        if (last_kind == 2)
          checked = $sformatf("%s%s%0d fabric resets of %0.0f ns, one in each core cycle of reads of channel %0d: %0d reads back unchanged, %0d changed",
                              checked, first_kind == 0 ? "; " : "", read_iterations, FABRIC_RESET_NS, spare,
                              unchanged_count, changed_count);
      end
    join

    finish_case();
    checked = $sformatf("%s; replay of %s alongside: %s", checked, case_name, stream_summary());
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic and mid-access
  // ==========================================================================

  logic source_stop   = 1'b0;
  logic transfer_done = 1'b0;

  // Well-formed bursts of random data while resets come and go
  task automatic random_source(input logic [3:0] channel);
    logic aborted;
    int   beat;
    beat = 0;
    while (!source_stop) begin
      if (!core_rst_n || stream_abort) begin
        beat = 0;
        @(posedge core_clk);
        continue;
      end
      drive_beat(0, beat == 127, channel, {next_random(), next_random()}, aborted);
      beat = aborted ? 0 : (beat + 1) % 128;
    end
  endtask

  // Registers back at their reset values once the fill has ended
  task automatic check_after_core_reset(input string what, input int spare);
    host_poll(ADDR_STATUS, 32'h1, 32'h0, {what, ", fill end"});
    host_check(ADDR_ID,     32'hFFFFFFFF, id_value,     what);
    host_check(ADDR_ENABLE, 32'hFFFFFFFF, ENABLE_RESET, what);
    host_check(ADDR_BUSY,   32'hFFFFFFFF, 32'h0,        what);
    host_check(ADDR_DROPS,  32'hFFFFFFFF, 32'h0,        what);
    host_check(window_address(spare, 15, 0), 32'h00FFFFFF, 32'h0, what);
    host_check(window_address(spare, 0, 0),  32'h00FFFFFF, {8'h0, UNIT_ENTRY}, what);
    host_check(window_address(spare, 1, 1),  32'h00FFFFFF, rank == 2 ? {8'h0, UNIT_ENTRY} : 32'h0, what);
  endtask

  // Accesses that may meet the core in reset end with OKAY or ERROR
  task automatic settle_after_core_reset(input string what, input int spare);
    logic [31:0] data;
    int          status;
    int          errors;
    errors = 0;
    forever begin
      host_read(ADDR_ID, data, status);
      if (status == OKAY) begin
        if (data != id_value)
          fail($sformatf("%s: ID read %h", what, data));
        break;
      end
      errors = errors + 1;
      if (!core_recovering) begin
        fail($sformatf("%s: ERROR with the core out of reset", what));
        break;
      end
      if (errors > 16) begin
        fail($sformatf("%s: accesses still end with ERROR long after core reset", what));
        break;
      end
    end
    check_after_core_reset(what, spare);
  endtask

  task automatic core_reset_pulse(input real length);
    assert_core_reset();
    #(length - 0.5);
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int          spare;
    int          delay;
    int          kind;
    int          late;
    int          iterations;
    int          okay_count;
    int          error_count;
    int          retries;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int          status;
    int          wait_cycles;
    longint      phases;
    logic [3:0]  source_channel;
    logic [23:0] early_value;

    load_case(case_name);
    latency_check = 1'b0;
    start_clocks_and_reset(100.3, 107.9);

    // Channels that neither the first case nor the replayed one uses
    spare = 15;
    while (spare > 0 && case_channels[spare])
      spare = spare - 1;
    source_channel = 4'(spare - 1);

    // First reset in mid-traffic: input and output bursts both in flight
    fork
      play_case();
      begin
        wait (output_bursts >= 1 && output_beat >= 30);
        iterations  = 0;
        okay_count  = 0;
        error_count = 0;
        late        = 0;
        for (delay = 0; late < 2 && delay < 48; delay++) begin
          kind = delay % 4;
          case (kind)
            0:       begin address = ADDR_ID;                      value = 32'h0;        end
            1:       begin address = ADDR_ENABLE;                  value = 32'h00000F0F; end
            2:       begin address = window_address(spare, 15, 0); value = 32'h00654321; end
            default: begin address = window_address(spare, 0, 0);  value = 32'h0;        end
          endcase

          bus_acquire();
          bus_noise     = 1'b0;
          phases        = address_phases;
          transfer_done = 1'b0;
          fork
            begin
              ahb_transfer(kind == 1 || kind == 2, address, value, 3'd2, data, status, wait_cycles);
              transfer_done = 1'b1;
            end
            begin
              wait (address_phases != phases);
              repeat (delay + 1) @(posedge core_clk);
              #(1.1 + 1.7 * (delay % 4));
              late = transfer_done ? late + 1 : 0;
              core_reset_pulse(CORE_RESET_NS);
              output_open = 1'b0;
            end
          join
          bus_noise = 1'b1;
          bus_release();
          iterations = iterations + 1;

          if (status == OKAY) begin
            okay_count = okay_count + 1;
            if (kind == 0 && data != id_value)
              fail($sformatf("ID read across core reset gave %h", data));
            if (kind == 3 && data[23:0] != UNIT_ENTRY)
              fail($sformatf("window read across core reset gave %h", data));
          end else begin
            error_count = error_count + 1;
          end

          // Traffic again before the next reset
          settle_after_core_reset($sformatf("core reset %0d core cycles into an access", delay), spare);
          if (iterations == 1) begin
            wait (case_done);
            fork
              random_source(source_channel);
            join_none
          end
          stream_abort = 1'b0;
        end

        // Long reset: every access ends with ERROR and does nothing
        @(posedge core_clk);
        #(2.9);
        assert_core_reset();
        #200.0;
        for (int access = 0; access < 4; access++) begin
          address = access == 1 ? ADDR_ENABLE : (access == 2 ? window_address(spare, 15, 0) : ADDR_ID);
          host_access(access == 1 || access == 2, address, 32'h00000033, data, status, wait_cycles);
          if (status != ERROR)
            fail($sformatf("access to %h in core reset gave OKAY", address));
        end
        core_rst_n = 1'b1;
        settle_after_core_reset("long core reset", spare);
        stream_abort = 1'b0;

        checked = $sformatf("%0d core resets of %0.0f ns, one in each core cycle of an access, in traffic (%0d OKAY, %0d ERROR), one long reset with ERROR accesses",
                            iterations, CORE_RESET_NS, okay_count, error_count);
      end
    join

    // Replay of single straight after a minimum-length reset
    source_stop = 1'b1;
    repeat (4) @(posedge core_clk);
    load_case("single");
    spare = 15;
    while (spare > 0 && case_channels[spare])
      spare = spare - 1;
    early_value = 24'hA5C33C;
    @(posedge core_clk);
    #(2.3);
    assert_core_reset();
    #(CORE_RESET_NS - 0.5);
    output_reset();
    ingest_reset();
    output_open    = 1'b1;
    latency_check  = 1'b1;
    stream_abort   = 1'b0;
    first_beat_now = 1'b1;
    core_rst_n     = 1'b1;

    fork
      play_case();
      begin
        // As early as the host can: retried until the core takes it
        bus_acquire();
        bus_noise = 1'b0;
        retries   = 0;
        forever begin
          ahb_transfer(1'b1, window_address(spare, 15, 0), {8'h0, early_value}, 3'd2, data, status, wait_cycles);
          if (status == OKAY)
            break;
          retries = retries + 1;
          if (retries > 16) begin
            fail("window write after core reset never taken");
            break;
          end
        end
        bus_noise = 1'b1;
        bus_release();
        host_poll(ADDR_STATUS, 32'h1, 32'h0, "fill end after the last core reset");
        host_check(window_address(spare, 15, 0), 32'h00FFFFFF, {8'h0, early_value},
                   "window write taken during the fill");
      end
    join
    finish_case();
    checked = $sformatf("%s; early write to channel %0d row 15 after %0d ERROR kept through the fill; replay of single: %s",
                        checked, spare, retries, stream_summary());
  endtask

  // ==========================================================================
  // Test: reset release in scan mode
  // ==========================================================================

  // With scan_mode high the reset pins bypass the synchronizers, so each
  // domain leaves reset at its first edge after release. In function mode
  // the same checks fail, because the synchronizers add two edges.
  task automatic test_scan_reset();
    int wait_cycles;

    load_case(case_name);
    latency_check = 1'b1;
    scan_mode     = 1'b1;
    clocks_on     = 1'b1;
    #1.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(CORE_RESET_NS);

    // Core domain
    @(posedge core_clk);
    #(2.1);
    core_rst_n = 1'b1;
    #0.5;
    if (s_snap_tready)
      fail("s_snap_tready high before the first core edge after release in scan mode");
    @(posedge core_clk);
    #(DRIVE_NS);
    if (!s_snap_tready)
      fail("s_snap_tready low after the first core edge after release in scan mode");

    // Fabric domain, with an ID read in the address phase at the first edge
    repeat (8) @(posedge fabric_clk);
    #(3.1);
    fabric_rst_n = 1'b1;
    bus_acquire();
    bus_noise = 1'b0;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = ADDR_ID;
    hwrite = 1'b0;
    hsize  = 3'd2;
    @(posedge fabric_clk);
    #(DRIVE_NS);
    bus_idle();
    if (hreadyout)
      fail("ID read at the first fabric edge after release in scan mode was not taken");
    wait_cycles = 0;
    while (!hreadyout && wait_cycles < ACCESS_LIMIT) begin
      @(posedge fabric_clk);
      wait_cycles = wait_cycles + 1;
    end
    if (!hreadyout)
      fail($sformatf("ID read in scan mode did not end in %0d fabric cycles", ACCESS_LIMIT));
    else if (hresp || hrdata != id_value)
      fail($sformatf("ID read at the first fabric edge after release in scan mode gave hresp %b, %h",
                     hresp, hrdata));
    #(DRIVE_NS);
    bus_noise = 1'b1;
    bus_release();

    // The case in scan mode, shift disabled
    host_poll(ADDR_STATUS, 32'h1, 32'h0, "fill end in scan mode");
    play_case();
    finish_case();
    checked = $sformatf("scan mode: s_snap_tready at the first core edge and an ID read at the first fabric edge after release, %0d wait cycles; replay of %s: %s",
                        wait_cycles, case_name, stream_summary());
    check_proj_reads();
  endtask

  // ==========================================================================
  // Test: both resets together from a random start
  // ==========================================================================

  task automatic test_both_resets();
    int          spare;
    int          delay;
    longint      phases;
    logic [31:0] data;
    int          status;
    int          wait_cycles;
    int          iterations;
    real         fabric_length;
    real         core_length;

    load_case(case_name);
    latency_check = 1'b0;
    start_clocks_and_reset(CORE_RESET_NS, FABRIC_RESET_NS);

    spare = 15;
    while (spare > 0 && case_channels[spare])
      spare = spare - 1;

    iterations = 0;
    fork
      play_case();
      begin
        host_poll(ADDR_STATUS, 32'h1, 32'h0, "fill end after the first reset");
        wait (input_beats >= 64);
        for (delay = 0; delay < 18; delay += 3) begin
          fabric_length = iterations % 3 == 2 ? CORE_RESET_NS : FABRIC_RESET_NS;
          core_length   = CORE_RESET_NS;
          bus_acquire();
          bus_noise = 1'b0;
          phases    = address_phases;
          fork
            ahb_transfer(1'b1, ADDR_ENABLE, 32'h00003C3C, 3'd2, data, status, wait_cycles);
            begin
              wait (address_phases != phases);
              repeat (delay + 1) @(posedge core_clk);
              #(0.7 + 1.9 * (iterations % 3));
              fabric_rst_n = 1'b0;
              assert_core_reset();
              #(fabric_length - 0.5);
              fabric_rst_n = 1'b1;
              #(core_length - fabric_length);
              core_rst_n = 1'b1;
            end
          join
          bus_noise = 1'b1;
          bus_release();
          output_open = 1'b0;
          settle_after_core_reset($sformatf("both resets %0d core cycles into an access", delay), spare);
          iterations = iterations + 1;
          if (iterations == 1) begin
            wait (case_done);
            fork
              random_source(4'(spare));
            join_none
          end
          stream_abort = 1'b0;
        end
        checked = $sformatf("random start; %0d resets of both domains together in traffic and in an access",
                            iterations);
      end
    join

    // Replay from the start
    source_stop = 1'b1;
    repeat (4) @(posedge core_clk);
    #(1.7);
    fabric_rst_n = 1'b0;
    assert_core_reset();
    #(FABRIC_RESET_NS - 0.5);
    fabric_rst_n = 1'b1;
    #(CORE_RESET_NS - FABRIC_RESET_NS);
    output_reset();
    output_open   = 1'b1;
    latency_check = 1'b1;
    stream_abort  = 1'b0;
    core_rst_n    = 1'b1;
    play_case();
    finish_case();
    checked = $sformatf("%s; replay of %s after both resets: %s", checked, case_name, stream_summary());
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real value;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("ready=%s", ready_name));
    void'($value$plusargs("access=%s", access_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rank=%d", rank));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("fabric_ns=%f", value))
      fabric_period = value;
    if ($value$plusargs("fabric_phase_ns=%f", value))
      fabric_phase = value;

    if (rank != 1 && rank != 2) begin
      fail($sformatf("unknown +rank=%0d", rank));
      finish_run();
    end
    id_value = ID_BASE | 32'(rank);

    test_random  = 32'h9E3779B9 ^ 32'(seed);
    ready_random = 32'h7F4A7C15 ^ (32'(seed) << 8);
    void'(next_random());

    case (ready_name)
      "high":   ready_mode = READY_HIGH;
      "random": ready_mode = READY_RANDOM;
      "held":   ready_mode = READY_HELD;
      default: begin
        fail($sformatf("unknown +ready=%s", ready_name));
        finish_run();
      end
    endcase

    if (access_name != "write" && access_name != "read" && access_name != "both") begin
      fail($sformatf("unknown +access=%s", access_name));
      finish_run();
    end

    case (test_name)
      "replay":       test_replay();
      "host_race":    test_host_race();
      "fabric_reset": test_fabric_reset();
      "core_reset":   test_core_reset();
      "both_resets":  test_both_resets();
      "scan_reset":   test_scan_reset();
      default:        fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
