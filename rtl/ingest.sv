// ============================================================================
// ingest.sv
// Snapshot stream framing and bank writes
// ============================================================================

module ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_snap_tvalid,
  output logic        s_snap_tready,
  input  logic [63:0] s_snap_tdata,
  input  logic [3:0]  s_snap_tuser,
  input  logic        s_snap_tlast,

  input  logic [15:0] enable,

  input  logic        snap_write_free,
  input  logic        last_beat_admit,
  output logic        snap_write,
  output logic [5:0]  snap_write_addr,
  output logic [63:0] snap_write_low,
  output logic [63:0] snap_write_high,
  output logic        snap_write_done,
  output logic [3:0]  snap_write_channel,

  output logic        busy_inc,
  output logic [3:0]  busy_inc_channel,
  output logic        busy_dec_drop,
  output logic [3:0]  busy_dec_channel,
  output logic        drop_pulse
);

  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  beat_user;
  logic        beat_last;
  logic        beat_enabled;

  logic [6:0]  beat_index;
  logic        discarding;
  logic [3:0]  burst_channel;
  logic        burst_enabled;

  logic        odd_beat;
  logic        final_beat;
  logic        first_beat;
  logic        wait_bank;
  logic        wait_lanes;
  logic        accept;
  logic        framed;
  logic        enabled;
  logic [3:0]  channel;
  logic        early_last;
  logic        missing_last;
  logic        channel_changed;
  logic        malformed;
  logic        drop;

  logic        port_accept;
  logic        port_first;
  logic        port_channel_enabled;
  logic [7:0]  port_index;
  logic [7:0]  port_index_next;
  logic        port_enabled;
  logic        port_enabled_next;
  logic        port_hold;

  // ==========================================================================
  // Input slice
  // ==========================================================================

  // The channel's enable is sampled once, as each beat is accepted at the
  // port, and travels with the beat. At beat 0 that sample decides the whole
  // burst, because the ingest may take the beat from the slice much later.
  assign port_channel_enabled = enable[s_snap_tuser];

  axis_slice #(
    .WIDTH (70)
  ) input_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (port_hold),
    .in_valid  (s_snap_tvalid),
    .in_ready  (s_snap_tready),
    .in_data   ({s_snap_tlast, port_channel_enabled, s_snap_tuser, s_snap_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_enabled, beat_user, beat_data})
  );

  // ==========================================================================
  // Port-side hold of beat 127
  // ==========================================================================

  // The slice would otherwise take beat 127 at the port while the ingest
  // still holds it inside, and the latency is counted from the port. The
  // port index counts beats since the last tlast and stops at 128, so a
  // missing tlast is never held.
  assign port_accept = s_snap_tvalid & s_snap_tready;
  assign port_first  = port_accept & (port_index == 8'd0);

  always_comb begin
    port_index_next   = port_index;
    port_enabled_next = port_enabled;
    if (port_accept) begin
      if (port_first) begin
        port_enabled_next = port_channel_enabled;
      end
      if (s_snap_tlast) begin
        port_index_next = 8'd0;
      end else if (!port_index[7]) begin
        port_index_next = port_index + 8'd1;
      end
    end
  end

  assign port_hold = (port_index_next == 8'd127) & port_enabled_next & ~last_beat_admit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_index   <= 8'd0;
      port_enabled <= 1'b0;
    end else begin
      port_index   <= port_index_next;
      port_enabled <= port_enabled_next;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  assign odd_beat   = beat_index[0];
  assign final_beat = &beat_index;
  assign first_beat = beat_index == 7'd0;

  // Only beats that lead to a bank write wait for a free bank. Beat 127 of an
  // enabled burst also waits for the lanes, which bounds the latency when the
  // source runs ahead. A discard holds the beat index at 0, so discarded beats
  // never wait.
  assign wait_bank  = burst_enabled & odd_beat & ~snap_write_free;
  assign wait_lanes = burst_enabled & final_beat & ~last_beat_admit;
  assign beat_ready = ~(wait_bank | wait_lanes);

  assign accept = beat_valid & beat_ready;
  assign framed = accept & ~discarding;

  // ==========================================================================
  // Framing checks
  // ==========================================================================

  assign enabled         = first_beat ? beat_enabled : burst_enabled;
  assign channel         = first_beat ? beat_user : burst_channel;

  assign early_last      = beat_last & ~final_beat;
  assign missing_last    = ~beat_last & final_beat;
  assign channel_changed = ~first_beat & (beat_user != burst_channel);
  assign malformed       = early_last | missing_last | channel_changed;
  assign drop            = framed & malformed;

  // A malformed beat that carries tlast ends its burst, so no discard follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index    <= 7'd0;
      discarding    <= 1'b0;
      burst_channel <= 4'd0;
      burst_enabled <= 1'b0;
    end else if (accept) begin
      if (discarding) begin
        discarding <= ~beat_last;
      end else if (malformed) begin
        beat_index <= 7'd0;
        discarding <= ~beat_last;
      end else begin
        beat_index <= beat_index + 7'd1;
      end

      if (framed && first_beat) begin
        burst_channel <= beat_user;
        burst_enabled <= beat_enabled;
      end
    end
  end

  // ==========================================================================
  // Host counters
  // ==========================================================================

  // BUSY counts a burst from the port's acceptance of its beat 0, and a drop
  // ends the count when the ingest takes the malformed beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_inc      <= 1'b0;
      busy_dec_drop <= 1'b0;
      drop_pulse    <= 1'b0;
    end else begin
      busy_inc      <= port_first & port_channel_enabled;
      busy_dec_drop <= drop & enabled;
      drop_pulse    <= drop;
    end
  end

  always_ff @(posedge clk) begin
    busy_inc_channel <= s_snap_tuser;
    busy_dec_channel <= channel;
  end

  // ==========================================================================
  // Bank writes
  // ==========================================================================

  // Both halves of a snapshot go to one bank address in the cycle after its
  // second beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_write      <= 1'b0;
      snap_write_done <= 1'b0;
    end else begin
      snap_write      <= framed & odd_beat & burst_enabled & ~malformed;
      snap_write_done <= framed & final_beat & burst_enabled & ~malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (framed && !odd_beat) begin
      snap_write_low <= beat_data;
    end
    if (framed && odd_beat) begin
      snap_write_high <= beat_data;
      snap_write_addr <= beat_index[6:1];
    end
  end

  assign snap_write_channel = burst_channel;

endmodule
