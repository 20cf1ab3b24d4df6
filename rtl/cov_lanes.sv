// ============================================================================
// cov_lanes.sv
// Covariance lanes, group schedule and cov RAM ping-pong
// ============================================================================

module cov_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         snap_next_full,
  input  logic [3:0]   snap_next_channel,
  input  logic [127:0] snap_read_data,
  output logic         snap_read,
  output logic [5:0]   snap_read_addr,
  output logic         snap_read_start,
  output logic         snap_read_release,
  output logic         last_beat_admit,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [3:0]   desc_channel,
  output logic [13:0]  desc_max_diag,
  output logic         desc_ram,

  input  logic         cov_rd_en,
  input  logic         cov_rd_ram,
  input  logic [7:0]   cov_rd_addr,
  output logic [31:0]  cov_rd_data,
  input  logic         cov_release,

  output logic         cov_ram0_enable,
  output logic         cov_ram0_write,
  output logic [7:0]   cov_ram0_addr,
  output logic [31:0]  cov_ram0_write_data,
  input  logic [31:0]  cov_ram0_read_data,

  output logic         cov_ram1_enable,
  output logic         cov_ram1_write,
  output logic [7:0]   cov_ram1_addr,
  output logic [31:0]  cov_ram1_write_data,
  input  logic [31:0]  cov_ram1_read_data
);

  localparam logic [5:0] LAST_GROUP  = 6'd33;
  localparam logic [5:0] ADMIT_GROUP = 6'd24;

  logic        running;
  logic [5:0]  group;
  logic [5:0]  snapshot;
  logic        next_ram;
  logic        last_read;
  logic        start;

  logic [5:1]  group_first_delay;
  logic [5:1]  group_last_delay;

  logic        lane_clock_enable;
  logic        lane_clk;
  logic        pair_preset;
  logic        pair_advance;
  logic [31:0] lane_sum [4];
  logic [31:0] hold [4];

  logic        draining;
  logic [1:0]  drain_slot;
  logic [5:0]  drain_group;
  logic        drain_ram;
  logic        burst_written;
  logic [31:0] drain_entry;
  logic        drain_larger;
  logic [13:0] diag_max;
  logic [13:0] diag_max_next;

  logic [1:0]  cov_busy;
  logic [1:0]  cov_written;
  logic [3:0]  cov_channel [2];
  logic [13:0] cov_max_diag [2];

  logic        lane_write0;
  logic        lane_write1;
  logic        tracker_read0;
  logic        tracker_read1;
  logic        read_ram_issued;
  logic        read_ram_returned;

  // ==========================================================================
  // Group schedule
  // ==========================================================================

  // A burst reads its bank for 34 groups of 64 snapshots. The next burst
  // starts in the cycle after the last read when its bank and cov RAM are
  // ready, so back-to-back bursts have no gap.
  assign last_read = running & (group == LAST_GROUP) & (&snapshot);
  assign start     = (~running | last_read) & snap_next_full & ~cov_busy[next_ram];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      group    <= 6'd0;
      snapshot <= 6'd0;
      next_ram <= 1'b0;
    end else begin
      if (start) begin
        running  <= 1'b1;
        next_ram <= ~next_ram;
      end else if (last_read) begin
        running  <= 1'b0;
      end

      if (start || last_read) begin
        group <= 6'd0;
      end else if (running && (&snapshot)) begin
        group <= group + 6'd1;
      end

      if (running) begin
        snapshot <= snapshot + 6'd1;
      end
    end
  end

  assign snap_read         = running;
  assign snap_read_addr    = snapshot;
  assign snap_read_start   = start;
  assign snap_read_release = last_read;

  // Beat 127 of the next burst is admitted once the lanes are idle or have at
  // most ten groups left, about 650 cycles to the written burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_beat_admit <= 1'b0;
    end else begin
      last_beat_admit <= running ? (group >= ADMIT_GROUP) : ~snap_next_full;
    end
  end

  // Read markers, aligned with the pipeline stages behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_first_delay <= '0;
      group_last_delay  <= '0;
    end else begin
      group_first_delay <= {group_first_delay[4:1], running & (snapshot == 6'd0)};
      group_last_delay  <= {group_last_delay[4:1], running & (&snapshot)};
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The gate stays open from the first read to the last drain write, which
  // also covers the largest-diagonal update.
  assign lane_clock_enable = running | (|group_last_delay) | draining;

  clock_gate lane_clock_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  assign pair_preset  = running & (group == 6'd0) & (snapshot == 6'd0);
  assign pair_advance = |group_first_delay[5:2];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    cov_lane #(
      .LANE (4'(lane))
    ) mac (
      .clk          (lane_clk),
      .snapshot     (snap_read_data),
      .pair_preset  (pair_preset),
      .pair_advance (pair_advance),
      .pair_load    (group_first_delay[1]),
      .group_first  (group_first_delay[4]),
      .sum          (lane_sum[lane])
    );
  end

  // ==========================================================================
  // Holding registers and drain
  // ==========================================================================

  always_ff @(posedge lane_clk) begin
    if (group_last_delay[5]) begin
      for (int lane = 0; lane < 4; lane++) begin
        hold[lane] <= lane_sum[lane];
      end
    end
  end

  // Every group drains in the four cycles after its last sum, whether or not
  // another group follows. Bursts drain in start order, so the drain keeps its
  // own group count and cov RAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_slot  <= 2'd0;
      drain_group <= 6'd0;
      drain_ram   <= 1'b0;
    end else begin
      if (group_last_delay[5]) begin
        draining <= 1'b1;
      end else if (&drain_slot) begin
        draining <= 1'b0;
      end

      if (draining) begin
        drain_slot <= drain_slot + 2'd1;
      end

      if (draining && (&drain_slot)) begin
        if (drain_group == LAST_GROUP) begin
          drain_group <= 6'd0;
          drain_ram   <= ~drain_ram;
        end else begin
          drain_group <= drain_group + 6'd1;
        end
      end
    end
  end

  assign drain_entry   = hold[drain_slot];
  assign burst_written = draining & (&drain_slot) & (drain_group == LAST_GROUP);

  // ==========================================================================
  // Largest diagonal
  // ==========================================================================

  // No real part exceeds the largest diagonal entry (Cauchy-Schwarz), so the
  // maximum is taken over every entry and needs no diagonal flag. Entry 0 is
  // a diagonal, so it seeds the maximum. Real parts lie within +-8,192.
  assign drain_larger  = ~drain_entry[15] & (drain_entry[13:0] > diag_max);
  assign diag_max_next = (((drain_group == 6'd0) && (drain_slot == 2'd0)) || drain_larger) ?
                         drain_entry[13:0] : diag_max;

  always_ff @(posedge lane_clk) begin
    if (draining) begin
      diag_max <= diag_max_next;
    end
  end

  // ==========================================================================
  // cov RAM ping-pong and descriptor
  // ==========================================================================

  // A cov RAM is busy from the start of its burst on the lanes until the
  // tracker releases it, and is marked written from its last drain write until
  // the tracker takes the descriptor. Bursts alternate between the two RAMs, so
  // the descriptor pointer simply follows them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_busy    <= 2'b00;
      cov_written <= 2'b00;
      desc_ram    <= 1'b0;
    end else begin
      if (start) begin
        cov_busy[next_ram] <= 1'b1;
      end
      if (cov_release) begin
        cov_busy[cov_rd_ram] <= 1'b0;
      end

      if (burst_written) begin
        cov_written[drain_ram] <= 1'b1;
      end
      if (desc_valid && desc_ready) begin
        cov_written[desc_ram] <= 1'b0;
        desc_ram              <= ~desc_ram;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cov_channel[next_ram] <= snap_next_channel;
    end
    if (burst_written) begin
      cov_max_diag[drain_ram] <= diag_max_next;
    end
  end

  assign desc_valid    = cov_written[desc_ram];
  assign desc_channel  = cov_channel[desc_ram];
  assign desc_max_diag = cov_max_diag[desc_ram];

  // ==========================================================================
  // cov RAM port multiplexers
  // ==========================================================================

  assign lane_write0   = draining & ~drain_ram;
  assign lane_write1   = draining & drain_ram;
  assign tracker_read0 = cov_rd_en & ~cov_rd_ram;
  assign tracker_read1 = cov_rd_en & cov_rd_ram;

  assign cov_ram0_enable     = lane_write0 | tracker_read0;
  assign cov_ram0_write      = lane_write0;
  assign cov_ram0_addr       = lane_write0 ? {drain_group, drain_slot} : cov_rd_addr;
  assign cov_ram0_write_data = drain_entry;

  assign cov_ram1_enable     = lane_write1 | tracker_read1;
  assign cov_ram1_write      = lane_write1;
  assign cov_ram1_addr       = lane_write1 ? {drain_group, drain_slot} : cov_rd_addr;
  assign cov_ram1_write_data = drain_entry;

  always_ff @(posedge clk) begin
    read_ram_issued   <= cov_rd_ram;
    read_ram_returned <= read_ram_issued;
  end

  assign cov_rd_data = read_ram_returned ? cov_ram1_read_data : cov_ram0_read_data;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  cov_ram0_one_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(lane_write0 && tracker_read0)
  );

  cov_ram1_one_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(lane_write1 && tracker_read1)
  );

endmodule
