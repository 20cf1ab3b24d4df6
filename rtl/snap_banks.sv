// ============================================================================
// snap_banks.sv
// Snapshot bank state and RAM port multiplexers
// ============================================================================

module snap_banks (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         snap_write,
  input  logic [5:0]   snap_write_addr,
  input  logic [63:0]  snap_write_low,
  input  logic [63:0]  snap_write_high,
  input  logic         snap_write_done,
  input  logic [3:0]   snap_write_channel,
  output logic         snap_write_free,

  input  logic         snap_read,
  input  logic [5:0]   snap_read_addr,
  input  logic         snap_read_start,
  input  logic         snap_read_release,
  output logic         snap_next_full,
  output logic [3:0]   snap_next_channel,
  output logic [127:0] snap_read_data,

  output logic         snap_ram0_enable,
  output logic         snap_ram0_write,
  output logic [5:0]   snap_ram0_addr,
  output logic [63:0]  snap_ram0_write_data,
  input  logic [63:0]  snap_ram0_read_data,

  output logic         snap_ram1_enable,
  output logic         snap_ram1_write,
  output logic [5:0]   snap_ram1_addr,
  output logic [63:0]  snap_ram1_write_data,
  input  logic [63:0]  snap_ram1_read_data,

  output logic         snap_ram2_enable,
  output logic         snap_ram2_write,
  output logic [5:0]   snap_ram2_addr,
  output logic [63:0]  snap_ram2_write_data,
  input  logic [63:0]  snap_ram2_read_data,

  output logic         snap_ram3_enable,
  output logic         snap_ram3_write,
  output logic [5:0]   snap_ram3_addr,
  output logic [63:0]  snap_ram3_write_data,
  input  logic [63:0]  snap_ram3_read_data
);

  logic       write_bank;
  logic       next_bank;
  logic       read_bank;
  logic [1:0] bank_full;
  logic [3:0] bank_channel [2];
  logic       read_bank_issued;
  logic       read_bank_returned;

  logic       write_a;
  logic       write_b;
  logic       read_a;
  logic       read_b;

  // ==========================================================================
  // Bank state
  // ==========================================================================

  // The ingest fills banks in turn and the lanes take them in the same order.
  // A bank stays full from its last write until the lanes' last read of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      next_bank  <= 1'b0;
      read_bank  <= 1'b0;
      bank_full  <= 2'b00;
    end else begin
      if (snap_write_done) begin
        write_bank            <= ~write_bank;
        bank_full[write_bank] <= 1'b1;
      end

      if (snap_read_start) begin
        next_bank <= ~next_bank;
        read_bank <= next_bank;
      end

      if (snap_read_release) begin
        bank_full[read_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_write_done) begin
      bank_channel[write_bank] <= snap_write_channel;
    end
  end

  assign snap_write_free   = ~bank_full[write_bank];
  assign snap_next_full    = bank_full[next_bank];
  assign snap_next_channel = bank_channel[next_bank];

  // ==========================================================================
  // Port multiplexers
  // ==========================================================================

  assign write_a = snap_write & ~write_bank;
  assign write_b = snap_write & write_bank;
  assign read_a  = snap_read & ~read_bank;
  assign read_b  = snap_read & read_bank;

  // Bank A
  assign snap_ram0_enable     = write_a | read_a;
  assign snap_ram0_write      = write_a;
  assign snap_ram0_addr       = write_a ? snap_write_addr : snap_read_addr;
  assign snap_ram0_write_data = snap_write_low;

  assign snap_ram2_enable     = write_a | read_a;
  assign snap_ram2_write      = write_a;
  assign snap_ram2_addr       = write_a ? snap_write_addr : snap_read_addr;
  assign snap_ram2_write_data = snap_write_high;

  // Bank B
  assign snap_ram1_enable     = write_b | read_b;
  assign snap_ram1_write      = write_b;
  assign snap_ram1_addr       = write_b ? snap_write_addr : snap_read_addr;
  assign snap_ram1_write_data = snap_write_low;

  assign snap_ram3_enable     = write_b | read_b;
  assign snap_ram3_write      = write_b;
  assign snap_ram3_addr       = write_b ? snap_write_addr : snap_read_addr;
  assign snap_ram3_write_data = snap_write_high;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The bank select follows the read through the macro and its output flop.
  always_ff @(posedge clk) begin
    read_bank_issued   <= read_bank;
    read_bank_returned <= read_bank_issued;
  end

  assign snap_read_data = read_bank_returned ?
                          {snap_ram3_read_data, snap_ram1_read_data} :
                          {snap_ram2_read_data, snap_ram0_read_data};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  bank_a_one_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(write_a && read_a)
  );

  bank_b_one_access : assert property (
    @(posedge clk) disable iff (!rst_n) !(write_b && read_b)
  );

  write_into_free_bank : assert property (
    @(posedge clk) disable iff (!rst_n) !(snap_write && bank_full[write_bank])
  );

endmodule
