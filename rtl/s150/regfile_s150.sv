// ============================================================================
// regfile_s150.sv
// Operand register file with registered read selects
// ============================================================================

module regfile_s150 #(
  parameter int                 ENTRIES     = 48,
  parameter logic [ENTRIES-1:0] READ0_ROWS  = '1,
  parameter logic [ENTRIES-1:0] READ1_ROWS  = '1,
  parameter logic [ENTRIES-1:0] READ2_ROWS  = '1,
  parameter logic [ENTRIES-1:0] READ3_ROWS  = '1,
  parameter logic [ENTRIES-1:0] WRITE0_ROWS = '1,
  parameter logic [ENTRIES-1:0] WRITE1_ROWS = '1,
  parameter logic [ENTRIES-1:0] WRITE2_ROWS = '1
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [6:0]  read0_addr,
  input  logic [6:0]  read1_addr,
  input  logic [6:0]  read2_addr,
  input  logic [6:0]  read3_addr,
  output logic [23:0] read0_data,
  output logic [23:0] read1_data,
  output logic [23:0] read2_data,
  output logic [23:0] read3_data,

  input  logic        write0_en,
  input  logic [6:0]  write0_addr,
  input  logic [23:0] write0_data,
  input  logic        write1_en,
  input  logic [6:0]  write1_addr,
  input  logic [23:0] write1_data,
  input  logic        write2_en,
  input  logic [6:0]  write2_addr,
  input  logic [23:0] write2_data
);

  // Every address input carries the address of the next cycle, which the
  // file registers. The enables and write data are those of the present
  // cycle. At 7.5 ns the decode, read multiplexer and bypass of read port 2
  // were the worst setup path of goshenite (run route-8), and at 6.666 ns
  // they fail (run record s150-measure-1).
  localparam logic [ENTRIES-1:0] BUILT_ROWS = WRITE0_ROWS | WRITE1_ROWS | WRITE2_ROWS;

  logic [23:0]     rows [ENTRIES];
  logic [3:0][6:0] read_addr_next;
  logic [2:0][6:0] write_addr_next;
  logic [3:0][6:0] read_addr_q;
  logic [2:0][6:0] write_addr_q;
  logic [23:0]     read_data [4];

  assign read_addr_next[0]  = read0_addr;
  assign read_addr_next[1]  = read1_addr;
  assign read_addr_next[2]  = read2_addr;
  assign read_addr_next[3]  = read3_addr;
  assign write_addr_next[0] = write0_addr;
  assign write_addr_next[1] = write1_addr;
  assign write_addr_next[2] = write2_addr;

  always_ff @(posedge clk) begin
    read_addr_q  <= read_addr_next;
    write_addr_q <= write_addr_next;
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  // Port 0 wins when two ports write one row in a cycle.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    if (BUILT_ROWS[row]) begin : g_built
      logic        hit0;
      logic        hit1;
      logic        hit2;
      logic        row_clk;
      logic [23:0] row_data;
      logic [23:0] row_value;

      assign hit0 = WRITE0_ROWS[row] & write0_en & (write_addr_q[0] == 7'(row));
      assign hit1 = WRITE1_ROWS[row] & write1_en & (write_addr_q[1] == 7'(row));
      assign hit2 = WRITE2_ROWS[row] & write2_en & (write_addr_q[2] == 7'(row));

      always_comb begin
        if (hit0) begin
          row_data = write0_data;
        end else if (hit1) begin
          row_data = write1_data;
        end else begin
          row_data = write2_data;
        end
      end

      clock_gate row_gate (
        .clk         (clk),
        .enable      (hit0 | hit1 | hit2),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_value <= row_data;
      end

      assign rows[row] = row_value;
    end else begin : g_unused
      assign rows[row] = 24'd0;
    end
  end

  // ==========================================================================
  // Read ports with write bypass
  // ==========================================================================

  // Each port registers a one-hot select of its reachable rows and the
  // compare of its next address with each next write address, so the read
  // is an AND-OR. The write enables are applied in the read cycle, because
  // reset clears them and the file has no reset.
  for (genvar port = 0; port < 4; port++) begin : g_read
    localparam logic [ENTRIES-1:0] REACH = (port == 0) ? READ0_ROWS
                                         : (port == 1) ? READ1_ROWS
                                         : (port == 2) ? READ2_ROWS
                                         : READ3_ROWS;

    logic [ENTRIES-1:0] select;
    logic [2:0]         match;
    logic [2:0]         forward;
    logic [23:0]        gathered;
    logic [23:0]        reachable [ENTRIES];
    logic [23:0]        indexed;

    // Row selects and address compares
    always_ff @(posedge clk) begin
      for (int row = 0; row < ENTRIES; row++) begin
        select[row] <= REACH[row] && read_addr_next[port] == 7'(row);
      end
      for (int source = 0; source < 3; source++) begin
        match[source] <= write_addr_next[source] == read_addr_next[port];
      end
    end

    // Bypass, port 0 first
    assign forward[0] = match[0] & write0_en;
    assign forward[1] = match[1] & write1_en & ~forward[0];
    assign forward[2] = match[2] & write2_en & ~forward[0] & ~forward[1];

    // AND-OR read
    always_comb begin
      gathered = '0;
      for (int row = 0; row < ENTRIES; row++) begin
        gathered = gathered | ({24{select[row]}} & rows[row]);
      end
    end

    assign read_data[port] = ({24{~|forward}}  & gathered)
                           | ({24{forward[0]}} & write0_data)
                           | ({24{forward[1]}} & write1_data)
                           | ({24{forward[2]}} & write2_data);

    // Indexed read of the registered address, for the tracker's checks
    for (genvar row = 0; row < ENTRIES; row++) begin : g_reach
      assign reachable[row] = REACH[row] ? rows[row] : 24'd0;
    end

    always_comb begin
      if (write0_en && write_addr_q[0] == read_addr_q[port]) begin
        indexed = write0_data;
      end else if (write1_en && write_addr_q[1] == read_addr_q[port]) begin
        indexed = write1_data;
      end else if (write2_en && write_addr_q[2] == read_addr_q[port]) begin
        indexed = write2_data;
      end else if (read_addr_q[port] < 7'(ENTRIES)) begin
        indexed = reachable[read_addr_q[port]];
      end else begin
        indexed = 24'd0;
      end
    end
  end

  assign read0_data = read_data[0];
  assign read1_data = read_data[1];
  assign read2_data = read_data[2];
  assign read3_data = read_data[3];

endmodule
