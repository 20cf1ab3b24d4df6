// ============================================================================
// enable_sample_tb.sv
// ENABLE write swept across the acceptance of beat 0
// ============================================================================

`timescale 1ns / 1ps

module enable_sample_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_BUSY   = 12'h008;
  localparam logic [11:0] ADDR_DROPS  = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;

  localparam logic [3:0] CHANNEL_FIRST     = 4'd1;
  localparam logic [3:0] CHANNEL_SECOND    = 4'd2;
  localparam logic [3:0] CHANNEL_MALFORMED = 4'd3;
  localparam logic [3:0] CHANNEL_SWEPT     = 4'd5;

  localparam int BURST_BEATS   = 128;
  localparam int OUTPUT_BEATS  = 68;
  localparam int LATENCY_LIMIT = 4400;
  localparam int LATE_MARGIN   = 1500;
  localparam int QUIET_CYCLES  = 300;
  localparam int SLICE_WAIT    = 64;

  // Beat 0 of the swept burst is accepted at core edge OFFSET after the
  // ENABLE write's address phase, where edge 1 is the first after it.
  localparam int FIRST_OFFSET = -6;
  localparam int LAST_OFFSET  = 14;
  localparam int TRIALS       = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int PLAN_LEAD    = 12;

  localparam real RESET_NS = 100.0;
  localparam real DRIVE_NS = 1.0;

  localparam int ACCESS_LIMIT = 400;
  localparam int POLL_LIMIT   = 2000;
  localparam int STALL_LIMIT  = 20000;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string case_name     = "both";
  string bit_name      = "both";
  real   core_period   = 7.5;
  real   fabric_period = 15.0;
  int    max_cycles    = 1000000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic clocks_on    = 1'b0;

  longint  core_cycle       = 0;
  realtime core_edge_time   = 0.0;
  realtime fabric_edge_time = 0.0;

  // The edge count and time are set before any process that waits on the
  // edge resumes, so every monitor sees the count of its own edge.
  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        core_cycle     = core_cycle + 1;
        core_edge_time = $realtime;
      end
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
      if (fabric_clk)
        fabric_edge_time = $realtime;
    end
  end

  // Never drive on a rising edge, because Verilator runs a resumed task and
  // the clocked blocks in different regions of one step
  task automatic align_core();
    if ($realtime == core_edge_time)
      #(DRIVE_NS);
  endtask

  task automatic align_fabric();
    if ($realtime == fabric_edge_time)
      #(DRIVE_NS);
  endtask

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
  logic [31:0] hwdata        = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic [7:0]  scan_out;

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
  longint last_progress = 0;
  string  trial_name    = "start-up";

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 30)
      $display("BENCH FAIL %0.1f ns (core cycle %0d), %s: %s", $realtime, core_cycle, trial_name, message);
  endfunction

  function automatic void progress();
    last_progress = core_cycle;
  endfunction

  task automatic finish_run();
    int total;
    total = failures + snap_rule_failures + proj_rule_failures + ahb_rule_failures;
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
  // Snapshot stream
  // ==========================================================================

  logic [31:0] data_random = 32'h2545F491;

  function automatic logic [31:0] next_random();
    data_random = data_random ^ (data_random << 13);
    data_random = data_random ^ (data_random >> 17);
    data_random = data_random ^ (data_random << 5);
    return data_random;
  endfunction

  longint accepted_cycle = 0;

  task automatic present_beat(input logic last, input logic [3:0] user);
    align_core();
    s_snap_tvalid = 1'b1;
    s_snap_tdata  = {next_random(), next_random()};
    s_snap_tuser  = user;
    s_snap_tlast  = last;
  endtask

  task automatic take_beat();
    forever begin
      @(posedge core_clk);
      if (s_snap_tready)
        break;
    end
    accepted_cycle = core_cycle;
    progress();
    align_core();
    s_snap_tvalid = 1'b0;
  endtask

  task automatic drive_beat(input logic last, input logic [3:0] user);
    present_beat(last, user);
    take_beat();
  endtask

  task automatic drive_burst(input logic [3:0] user);
    for (int beat = 0; beat < BURST_BEATS; beat++)
      drive_beat(beat == BURST_BEATS - 1, user);
  endtask

  // ==========================================================================
  // Projected stream
  // ==========================================================================

  int         output_beat = 0;
  logic [7:0] output_user = '0;
  int         output_channels [$];
  longint     output_cycles   [$];

  always @(posedge core_clk) begin
    if (core_rst_n && m_proj_tvalid && m_proj_tready) begin
      progress();
      if (output_beat == 0)
        output_user = m_proj_tuser;
      else if (m_proj_tuser != output_user)
        fail($sformatf("m_proj_tuser %h within a burst of %h", m_proj_tuser, output_user));
      output_beat = output_beat + 1;
      if (m_proj_tlast) begin
        if (output_beat != OUTPUT_BEATS)
          fail($sformatf("output burst of %0d beats (tuser %h)", output_beat, output_user));
        output_channels.push_back(int'(output_user[7:4]));
        output_cycles.push_back(core_cycle);
        output_beat = 0;
      end else if (output_beat == OUTPUT_BEATS) begin
        fail($sformatf("beat 67 without m_proj_tlast (tuser %h)", output_user));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  realtime access_end_time = 0.0;

  task automatic ahb_data_phase(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
    int cycles;
    align_fabric();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    cycles = 0;
    forever begin
      @(posedge fabric_clk);
      cycles = cycles + 1;
      if (hreadyout)
        break;
      if (cycles > ACCESS_LIMIT) begin
        fail($sformatf("AHB access to %h did not end in %0d fabric cycles", address, ACCESS_LIMIT));
        finish_run();
      end
    end
    if (hresp)
      fail($sformatf("AHB access to %h (hwrite %b) ended with ERROR", address, write));
    read_data       = hrdata;
    access_end_time = $realtime;
    progress();
    align_fabric();
  endtask

  task automatic ahb_address_phase(input logic write, input logic [11:0] address);
    align_fabric();
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
  endtask

  task automatic host_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    ahb_address_phase(write, address);
    forever begin
      @(posedge fabric_clk);
      if (hready)
        break;
    end
    ahb_data_phase(write, address, data, read_data);
  endtask

  task automatic host_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, address, data, unused);
  endtask

  task automatic host_read(input logic [11:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'h0, data);
  endtask

  task automatic host_poll(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int reads = 0; reads < POLL_LIMIT; reads++) begin
      host_read(address, data);
      if (((data ^ value) & mask) == 0)
        return;
    end
    fail($sformatf("%s: %h did not reach %h under mask %h (last %h)", what, address, value, mask, data));
  endtask

  // ==========================================================================
  // Timing plan
  // ==========================================================================

  // The write's address phase is taken at a fabric edge chosen so that the
  // core edges fall at the same phase to it in every trial. Where the
  // periods are not in an integer ratio the phase otherwise moves the
  // request synchronizer's first sample by one core cycle between trials,
  // and the sweep would no longer be monotone in the offset.
  realtime write_edge = 0.0;
  realtime write_end  = 0.0;
  realtime core_phase = 0.0;

  function automatic realtime core_edge_after(input realtime moment);
    real count;
    count = $floor((moment - core_edge_time) / core_period) + 1.0;
    return core_edge_time + count * core_period;
  endfunction

  function automatic realtime wrap(input realtime value, input realtime period);
    return value - period * $floor(value / period);
  endfunction

  function automatic logic plan_write(input realtime earliest);
    realtime candidate;
    realtime centre;
    realtime distance;
    centre = wrap(fabric_period + core_period / 2.0, core_period);
    for (int edge_count = 1; edge_count < 4000; edge_count++) begin
      candidate = fabric_edge_time + edge_count * fabric_period;
      if (candidate < earliest)
        continue;
      core_phase = core_edge_after(candidate) - candidate;
      distance   = core_phase > centre ? core_phase - centre : centre - core_phase;
      if (distance > core_period / 2.0)
        distance = core_period - distance;
      if (distance < 0.2 * core_period) begin
        write_edge = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic delay_until(input realtime moment);
    if (moment < $realtime) begin
      fail($sformatf("planned time %0.3f ns already passed", moment));
      finish_run();
    end
    #(moment - $realtime);
  endtask

  function automatic realtime offset_edge(input int offset);
    return write_edge + core_phase + (offset - 1) * core_period;
  endfunction

  // ==========================================================================
  // One trial
  // ==========================================================================

  logic        plan_ready   = 1'b0;
  logic        first_taken  = 1'b0;
  longint      first_cycle  = 0;
  realtime     first_time   = 0.0;
  longint      second_cycle = 0;
  longint      last_cycle   = 0;
  logic [31:0] busy_read    = '0;

  // Results, one entry per offset
  logic   projected [TRIALS];
  logic   busy_bit  [TRIALS];
  logic   ahead     [TRIALS];
  logic   behind    [TRIALS];
  int     latency   [TRIALS];
  longint slice_wait[TRIALS];

  // Totals of one case
  int     trials_run      = 0;
  int     projected_total = 0;
  int     busy_agreed     = 0;
  int     latency_max     = 0;
  longint wait_min        = 0;

  task automatic send_swept_burst(input int offset);
    realtime target;
    target = offset_edge(offset);
    delay_until(target - core_period + DRIVE_NS);
    present_beat(1'b0, CHANNEL_SWEPT);
    take_beat();
    first_cycle = accepted_cycle;
    first_time  = core_edge_time;
    first_taken = 1'b1;
    if (first_time < target - 0.01 || first_time > target + 0.01)
      fail($sformatf("beat 0 taken at %0.3f ns, planned for %0.3f ns", first_time, target));

    drive_beat(1'b0, CHANNEL_SWEPT);
    second_cycle = accepted_cycle;
    for (int beat = 2; beat < BURST_BEATS; beat++)
      drive_beat(beat == BURST_BEATS - 1, CHANNEL_SWEPT);
    last_cycle = accepted_cycle;
  endtask

  task automatic send_trial_stream(input logic queued, input int offset);
    drive_burst(CHANNEL_FIRST);
    drive_burst(CHANNEL_SECOND);

    // Two beats with tlast on beat 1: beat 1 waits for a bank, dropped
    if (queued) begin
      drive_beat(1'b0, CHANNEL_MALFORMED);
      drive_beat(1'b1, CHANNEL_MALFORMED);
    end

    if (!plan_write(core_edge_time + PLAN_LEAD * core_period)) begin
      fail("no fabric edge at the planned phase to the core clock");
      finish_run();
    end
    plan_ready = 1'b1;
    send_swept_burst(offset);
  endtask

  task automatic timed_enable_write(input logic [15:0] value);
    logic [31:0] unused;
    wait (plan_ready);
    delay_until(write_edge - fabric_period + DRIVE_NS);
    ahb_address_phase(1'b1, ADDR_ENABLE);
    @(posedge fabric_clk);
    if (!hready || $realtime < write_edge - 0.01 || $realtime > write_edge + 0.01)
      fail($sformatf("ENABLE write not taken at %0.3f ns (hready %b)", write_edge, hready));
    ahb_data_phase(1'b1, ADDR_ENABLE, {16'h0, value}, unused);
    write_end = access_end_time;

    // BUSY as soon as the port is free after beat 0
    wait (first_taken);
    host_read(ADDR_BUSY, busy_read);
  endtask

  task automatic run_trial(input logic queued, input logic setting, input int offset, input int index);
    logic [15:0] start_value;
    logic [15:0] written;
    logic [31:0] data;
    logic [31:0] drops_before;
    int          swept;
    int          expected;

    start_value = setting ? ~(16'h1 << CHANNEL_SWEPT) : 16'hFFFF;
    written     = setting ? 16'hFFFF : ~(16'h1 << CHANNEL_SWEPT);
    trial_name  = $sformatf("%s, bit %0d %s, offset %0d", case_label(queued), CHANNEL_SWEPT,
                            direction_label(setting), offset);

    // Start state
    host_write(ADDR_ENABLE, {16'h0, start_value});
    host_read(ADDR_ENABLE, data);
    if (data != {16'h0, start_value})
      fail($sformatf("ENABLE reads %h after a write of %h", data, start_value));
    host_read(ADDR_DROPS, drops_before);
    output_channels.delete();
    output_cycles.delete();
    plan_ready  = 1'b0;
    first_taken = 1'b0;

    fork
      send_trial_stream(queued, offset);
      timed_enable_write(written);
    join

    // Outcome, waiting past the latency bound for a late burst
    while (core_cycle < last_cycle + LATENCY_LIMIT + LATE_MARGIN) begin
      @(posedge core_clk);
      progress();
      if (output_channels.size() >= 3)
        break;
    end
    host_poll(ADDR_BUSY, 32'hFFFF, 32'h0, "BUSY after the trial");
    repeat (QUIET_CYCLES) begin
      @(posedge core_clk);
      progress();
    end

    // Bursts out
    swept    = -1;
    expected = 0;
    foreach (output_channels[i]) begin
      if (expected == 0 && output_channels[i] == int'(CHANNEL_FIRST))
        expected = 1;
      else if (expected == 1 && output_channels[i] == int'(CHANNEL_SECOND))
        expected = 2;
      else if (expected == 2 && output_channels[i] == int'(CHANNEL_SWEPT) && swept < 0)
        swept = i;
      else
        fail($sformatf("output burst %0d of channel %0d out of order", i, output_channels[i]));
    end
    if (expected != 2)
      fail($sformatf("%0d of the two enabled bursts came out", expected));

    projected[index]  = swept >= 0;
    busy_bit[index]   = busy_read[CHANNEL_SWEPT];
    latency[index]    = swept >= 0 ? int'(output_cycles[swept] - last_cycle) : 0;
    ahead[index]      = first_time < write_edge;
    behind[index]     = first_time > write_end;
    slice_wait[index] = second_cycle - first_cycle;

    if (projected[index] && latency[index] > LATENCY_LIMIT)
      fail($sformatf("last beat out %0d core cycles after the last snapshot, over %0d", latency[index], LATENCY_LIMIT));
    if (busy_bit[index] != projected[index])
      fail($sformatf("BUSY read %h after beat 0, but the burst was %s", busy_read,
                     outcome_label(projected[index])));
    if (ahead[index] && projected[index] == setting)
      fail($sformatf("beat 0 taken before the ENABLE write's address phase, but the burst was %s",
                     outcome_label(projected[index])));
    if (behind[index] && projected[index] != setting)
      fail($sformatf("beat 0 taken after the ENABLE write ended, but the burst was %s",
                     outcome_label(projected[index])));

    // The beat must wait behind the malformed one, or the case is not made
    if (queued && slice_wait[index] < SLICE_WAIT)
      fail($sformatf("beat 1 taken %0d core cycles after beat 0, so beat 0 did not wait in the slice",
                     slice_wait[index]));

    host_read(ADDR_DROPS, data);
    if (data != drops_before + (queued ? 1 : 0))
      fail($sformatf("DROPS reads %0d, was %0d before the trial", data, drops_before));
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  task automatic sweep(input logic queued, input logic setting, output string line);
    string old_outcome;
    string new_outcome;
    int    changes;
    int    change_offset;
    int    old_count;

    for (int index = 0; index < TRIALS; index++)
      run_trial(queued, setting, FIRST_OFFSET + index, index);
    trial_name = $sformatf("%s, bit %0d %s", case_label(queued), CHANNEL_SWEPT, direction_label(setting));

    changes       = 0;
    change_offset = 0;
    trials_run    = trials_run + TRIALS;
    for (int index = 0; index < TRIALS; index++) begin
      projected_total = projected_total + (projected[index] ? 1 : 0);
      busy_agreed     = busy_agreed + (busy_bit[index] == projected[index] ? 1 : 0);
      latency_max     = latency[index] > latency_max ? latency[index] : latency_max;
      wait_min        = slice_wait[index] < wait_min ? slice_wait[index] : wait_min;
      if (index > 0 && projected[index] != projected[index - 1]) begin
        changes       = changes + 1;
        change_offset = FIRST_OFFSET + index;
      end
    end
    if (changes != 1)
      fail($sformatf("the outcome changed %0d times over the sweep", changes));

    old_outcome = outcome_label(!setting);
    new_outcome = outcome_label(setting);
    old_count   = change_offset - FIRST_OFFSET;
    if (changes == 1)
      line = $sformatf("bit %0d %s, %0d %s then %0d %s from offset %0d", CHANNEL_SWEPT,
                       direction_label(setting), old_count, old_outcome,
                       TRIALS - old_count, new_outcome, change_offset);
    else
      line = $sformatf("bit %0d %s, outcome changed %0d times", CHANNEL_SWEPT,
                       direction_label(setting), changes);
  endtask

  // String literals of unequal length in a ?: are padded, so labels are
  // chosen by if
  function automatic string case_label(input logic queued);
    if (queued)
      return "queued";
    return "direct";
  endfunction

  function automatic string outcome_label(input logic projected);
    if (projected)
      return "projected";
    return "discarded";
  endfunction

  function automatic string direction_label(input logic setting);
    if (setting)
      return "set";
    return "cleared";
  endfunction

  task automatic run_case(input logic queued);
    string setting_line;
    string clearing_line;
    string slice_line;

    trials_run      = 0;
    projected_total = 0;
    busy_agreed     = 0;
    latency_max     = 0;
    wait_min        = STALL_LIMIT;
    setting_line    = "bit set not swept";
    clearing_line   = "bit cleared not swept";
    slice_line      = "";
    if (bit_name != "cleared")
      sweep(queued, 1'b1, setting_line);
    if (bit_name != "set")
      sweep(queued, 1'b0, clearing_line);
    if (queued)
      slice_line = $sformatf(", beat 1 at least %0d core cycles after beat 0", wait_min);
    $display("case %s, offsets %0d to %0d: %s; %s; BUSY agreed in %0d of %0d; latency max %0d of %0d over %0d projected%s",
             case_label(queued), FIRST_OFFSET, LAST_OFFSET, setting_line, clearing_line,
             busy_agreed, trials_run, latency_max, LATENCY_LIMIT, projected_total, slice_line);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real value;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("bit=%s", bit_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("fabric_ns=%f", value))
      fabric_period = value;
    if (case_name != "direct" && case_name != "queued" && case_name != "both") begin
      fail($sformatf("unknown +case=%s", case_name));
      finish_run();
    end
    if (bit_name != "set" && bit_name != "cleared" && bit_name != "both") begin
      fail($sformatf("unknown +bit=%s", bit_name));
      finish_run();
    end

    // Both resets, then the projector RAM fill
    clocks_on = 1'b1;
    #1.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge fabric_clk);
    host_poll(ADDR_STATUS, 32'h1, 32'h0, "fill end");

    if (case_name != "queued")
      run_case(1'b0);
    if (case_name != "direct")
      run_case(1'b1);
    finish_run();
  end

endmodule
