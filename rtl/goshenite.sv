// ============================================================================
// goshenite.sv
// Interference spatial nuller, block top level
// ============================================================================

module goshenite (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        s_snap_tvalid,
  output logic        s_snap_tready,
  input  logic [63:0] s_snap_tdata,
  input  logic [3:0]  s_snap_tuser,
  input  logic        s_snap_tlast,

  output logic        m_proj_tvalid,
  input  logic        m_proj_tready,
  output logic [63:0] m_proj_tdata,
  output logic [7:0]  m_proj_tuser,
  output logic        m_proj_tlast,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int RANK = 1;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // Chains are stitched in the layout, so the RTL ties the outputs low.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------

  logic [15:0]  enable;
  logic         busy_inc;
  logic [3:0]   busy_inc_channel;
  logic         busy_dec_drop;
  logic [3:0]   busy_dec_channel;
  logic         drop_pulse;

  logic         snap_write_free;
  logic         last_beat_admit;
  logic         snap_write;
  logic [5:0]   snap_write_addr;
  logic [63:0]  snap_write_low;
  logic [63:0]  snap_write_high;
  logic         snap_write_done;
  logic [3:0]   snap_write_channel;

  logic         snap_read;
  logic [5:0]   snap_read_addr;
  logic         snap_read_start;
  logic         snap_read_release;
  logic         snap_next_full;
  logic [3:0]   snap_next_channel;
  logic [127:0] snap_read_data;

  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_channel;
  logic [13:0]  desc_max_diag;
  logic         desc_ram;
  logic         cov_rd_en;
  logic         cov_rd_ram;
  logic [7:0]   cov_rd_addr;
  logic [31:0]  cov_rd_data;
  logic         cov_release;

  logic         ent_valid;
  logic [31:0]  ent_data;
  logic [7:0]   ent_user;
  logic         ent_last;
  logic         ent_room;

  logic         proj_req;
  logic         proj_en;
  logic         proj_we;
  logic [7:0]   proj_addr;
  logic [63:0]  proj_wdata;
  logic [63:0]  proj_rdata;
  logic         proj_ready;
  logic         step_active;
  logic [3:0]   step_channel;
  logic         step_cancel;
  logic         step_done;
  logic         step_floor;

  logic         host_req;
  logic [11:2]  host_addr;
  logic         host_write;
  logic [23:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  logic         snap_ram0_enable;
  logic         snap_ram0_write;
  logic [5:0]   snap_ram0_addr;
  logic [63:0]  snap_ram0_write_data;
  logic [63:0]  snap_ram0_read_data;
  logic         snap_ram1_enable;
  logic         snap_ram1_write;
  logic [5:0]   snap_ram1_addr;
  logic [63:0]  snap_ram1_write_data;
  logic [63:0]  snap_ram1_read_data;
  logic         snap_ram2_enable;
  logic         snap_ram2_write;
  logic [5:0]   snap_ram2_addr;
  logic [63:0]  snap_ram2_write_data;
  logic [63:0]  snap_ram2_read_data;
  logic         snap_ram3_enable;
  logic         snap_ram3_write;
  logic [5:0]   snap_ram3_addr;
  logic [63:0]  snap_ram3_write_data;
  logic [63:0]  snap_ram3_read_data;

  logic         cov_ram0_enable;
  logic         cov_ram0_write;
  logic [7:0]   cov_ram0_addr;
  logic [31:0]  cov_ram0_write_data;
  logic [31:0]  cov_ram0_read_data;
  logic         cov_ram1_enable;
  logic         cov_ram1_write;
  logic [7:0]   cov_ram1_addr;
  logic [31:0]  cov_ram1_write_data;
  logic [31:0]  cov_ram1_read_data;

  logic         proj_ram_enable;
  logic         proj_ram_write;
  logic [7:0]   proj_ram_addr;
  logic [63:0]  proj_ram_write_data;
  logic [63:0]  proj_ram_write_mask;
  logic [63:0]  proj_ram_read_data;

  // --------------------------------------------------------------------------
  // Ingest and snapshot banks
  // --------------------------------------------------------------------------

  ingest ingest (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .s_snap_tvalid      (s_snap_tvalid),
    .s_snap_tready      (s_snap_tready),
    .s_snap_tdata       (s_snap_tdata),
    .s_snap_tuser       (s_snap_tuser),
    .s_snap_tlast       (s_snap_tlast),
    .enable             (enable),
    .snap_write_free    (snap_write_free),
    .last_beat_admit    (last_beat_admit),
    .snap_write         (snap_write),
    .snap_write_addr    (snap_write_addr),
    .snap_write_low     (snap_write_low),
    .snap_write_high    (snap_write_high),
    .snap_write_done    (snap_write_done),
    .snap_write_channel (snap_write_channel),
    .busy_inc           (busy_inc),
    .busy_inc_channel   (busy_inc_channel),
    .busy_dec_drop      (busy_dec_drop),
    .busy_dec_channel   (busy_dec_channel),
    .drop_pulse         (drop_pulse)
  );

  snap_banks snap_banks (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .snap_write           (snap_write),
    .snap_write_addr      (snap_write_addr),
    .snap_write_low       (snap_write_low),
    .snap_write_high      (snap_write_high),
    .snap_write_done      (snap_write_done),
    .snap_write_channel   (snap_write_channel),
    .snap_write_free      (snap_write_free),
    .snap_read            (snap_read),
    .snap_read_addr       (snap_read_addr),
    .snap_read_start      (snap_read_start),
    .snap_read_release    (snap_read_release),
    .snap_next_full       (snap_next_full),
    .snap_next_channel    (snap_next_channel),
    .snap_read_data       (snap_read_data),
    .snap_ram0_enable     (snap_ram0_enable),
    .snap_ram0_write      (snap_ram0_write),
    .snap_ram0_addr       (snap_ram0_addr),
    .snap_ram0_write_data (snap_ram0_write_data),
    .snap_ram0_read_data  (snap_ram0_read_data),
    .snap_ram1_enable     (snap_ram1_enable),
    .snap_ram1_write      (snap_ram1_write),
    .snap_ram1_addr       (snap_ram1_addr),
    .snap_ram1_write_data (snap_ram1_write_data),
    .snap_ram1_read_data  (snap_ram1_read_data),
    .snap_ram2_enable     (snap_ram2_enable),
    .snap_ram2_write      (snap_ram2_write),
    .snap_ram2_addr       (snap_ram2_addr),
    .snap_ram2_write_data (snap_ram2_write_data),
    .snap_ram2_read_data  (snap_ram2_read_data),
    .snap_ram3_enable     (snap_ram3_enable),
    .snap_ram3_write      (snap_ram3_write),
    .snap_ram3_addr       (snap_ram3_addr),
    .snap_ram3_write_data (snap_ram3_write_data),
    .snap_ram3_read_data  (snap_ram3_read_data)
  );

  sram_64x64 snap_ram0 (
    .clk        (core_clk),
    .enable     (snap_ram0_enable),
    .write      (snap_ram0_write),
    .addr       (snap_ram0_addr),
    .write_data (snap_ram0_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (snap_ram0_read_data)
  );

  sram_64x64 snap_ram1 (
    .clk        (core_clk),
    .enable     (snap_ram1_enable),
    .write      (snap_ram1_write),
    .addr       (snap_ram1_addr),
    .write_data (snap_ram1_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (snap_ram1_read_data)
  );

  sram_64x64 snap_ram2 (
    .clk        (core_clk),
    .enable     (snap_ram2_enable),
    .write      (snap_ram2_write),
    .addr       (snap_ram2_addr),
    .write_data (snap_ram2_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (snap_ram2_read_data)
  );

  sram_64x64 snap_ram3 (
    .clk        (core_clk),
    .enable     (snap_ram3_enable),
    .write      (snap_ram3_write),
    .addr       (snap_ram3_addr),
    .write_data (snap_ram3_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (snap_ram3_read_data)
  );

  // --------------------------------------------------------------------------
  // Covariance lanes
  // --------------------------------------------------------------------------

  cov_lanes cov_lanes (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .snap_next_full      (snap_next_full),
    .snap_next_channel   (snap_next_channel),
    .snap_read_data      (snap_read_data),
    .snap_read           (snap_read),
    .snap_read_addr      (snap_read_addr),
    .snap_read_start     (snap_read_start),
    .snap_read_release   (snap_read_release),
    .last_beat_admit     (last_beat_admit),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_channel        (desc_channel),
    .desc_max_diag       (desc_max_diag),
    .desc_ram            (desc_ram),
    .cov_rd_en           (cov_rd_en),
    .cov_rd_ram          (cov_rd_ram),
    .cov_rd_addr         (cov_rd_addr),
    .cov_rd_data         (cov_rd_data),
    .cov_release         (cov_release),
    .cov_ram0_enable     (cov_ram0_enable),
    .cov_ram0_write      (cov_ram0_write),
    .cov_ram0_addr       (cov_ram0_addr),
    .cov_ram0_write_data (cov_ram0_write_data),
    .cov_ram0_read_data  (cov_ram0_read_data),
    .cov_ram1_enable     (cov_ram1_enable),
    .cov_ram1_write      (cov_ram1_write),
    .cov_ram1_addr       (cov_ram1_addr),
    .cov_ram1_write_data (cov_ram1_write_data),
    .cov_ram1_read_data  (cov_ram1_read_data)
  );

  sram_256x32 cov_ram0 (
    .clk        (core_clk),
    .enable     (cov_ram0_enable),
    .write      (cov_ram0_write),
    .addr       (cov_ram0_addr),
    .write_data (cov_ram0_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (cov_ram0_read_data)
  );

  sram_256x32 cov_ram1 (
    .clk        (core_clk),
    .enable     (cov_ram1_enable),
    .write      (cov_ram1_write),
    .addr       (cov_ram1_addr),
    .write_data (cov_ram1_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (cov_ram1_read_data)
  );

  // --------------------------------------------------------------------------
  // Tracker and egress
  // --------------------------------------------------------------------------

  tracker #(
    .RANK (RANK)
  ) tracker (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_channel  (desc_channel),
    .desc_max_diag (desc_max_diag),
    .desc_ram      (desc_ram),
    .cov_rd_en     (cov_rd_en),
    .cov_rd_ram    (cov_rd_ram),
    .cov_rd_addr   (cov_rd_addr),
    .cov_rd_data   (cov_rd_data),
    .cov_release   (cov_release),
    .ent_valid     (ent_valid),
    .ent_data      (ent_data),
    .ent_user      (ent_user),
    .ent_last      (ent_last),
    .ent_room      (ent_room),
    .proj_req      (proj_req),
    .proj_en       (proj_en),
    .proj_we       (proj_we),
    .proj_addr     (proj_addr),
    .proj_wdata    (proj_wdata),
    .proj_rdata    (proj_rdata),
    .proj_ready    (proj_ready),
    .step_active   (step_active),
    .step_channel  (step_channel),
    .step_cancel   (step_cancel),
    .step_done     (step_done),
    .step_floor    (step_floor)
  );

  egress egress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .ent_valid     (ent_valid),
    .ent_data      (ent_data),
    .ent_user      (ent_user),
    .ent_last      (ent_last),
    .ent_room      (ent_room),
    .m_proj_tvalid (m_proj_tvalid),
    .m_proj_tready (m_proj_tready),
    .m_proj_tdata  (m_proj_tdata),
    .m_proj_tuser  (m_proj_tuser),
    .m_proj_tlast  (m_proj_tlast)
  );

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------

  host_ahb host_ahb (
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_sync_n),
    .core_rst_n_raw (core_rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .host_req       (host_req),
    .host_addr      (host_addr),
    .host_write     (host_write),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata)
  );

  host_regs #(
    .RANK (RANK)
  ) host_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .host_req            (host_req),
    .host_addr           (host_addr),
    .host_write          (host_write),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_rdata          (host_rdata),
    .enable              (enable),
    .busy_inc            (busy_inc),
    .busy_inc_channel    (busy_inc_channel),
    .busy_dec_drop       (busy_dec_drop),
    .busy_dec_channel    (busy_dec_channel),
    .drop_pulse          (drop_pulse),
    .proj_req            (proj_req),
    .proj_en             (proj_en),
    .proj_we             (proj_we),
    .proj_addr           (proj_addr),
    .proj_wdata          (proj_wdata),
    .proj_rdata          (proj_rdata),
    .proj_ready          (proj_ready),
    .step_active         (step_active),
    .step_channel        (step_channel),
    .step_done           (step_done),
    .step_floor          (step_floor),
    .step_cancel         (step_cancel),
    .proj_ram_enable     (proj_ram_enable),
    .proj_ram_write      (proj_ram_write),
    .proj_ram_addr       (proj_ram_addr),
    .proj_ram_write_data (proj_ram_write_data),
    .proj_ram_write_mask (proj_ram_write_mask),
    .proj_ram_read_data  (proj_ram_read_data)
  );

  sram_256x64 proj_ram (
    .clk        (core_clk),
    .enable     (proj_ram_enable),
    .write      (proj_ram_write),
    .addr       (proj_ram_addr),
    .write_data (proj_ram_write_data),
    .write_mask (proj_ram_write_mask),
    .read_data  (proj_ram_read_data)
  );

endmodule
