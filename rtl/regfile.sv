// ============================================================================
// regfile.sv
// Tracker operand register file
// ============================================================================

module regfile #(
  parameter int                 RANK        = 2,
  parameter int                 ENTRIES     = 80,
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

  logic [23:0] rows [ENTRIES];

  // ==========================================================================
  // Rows
  // ==========================================================================

  // A port reaches only the rows that its users address, so each write mux
  // and each read mux has no more inputs than it needs, and a row that no
  // port writes is not built. Port 0 wins when two ports write one row in a
  // cycle.
  localparam logic [ENTRIES-1:0] BUILT_ROWS = WRITE0_ROWS | WRITE1_ROWS | WRITE2_ROWS;

  // At RANK 2 the address inputs carry the address of the next cycle, and
  // the file registers it here. The enables and data are those of the
  // present cycle.
  if (RANK == 2) begin : g_address
    logic [6:0] read0_addr_q;
    logic [6:0] read1_addr_q;
    logic [6:0] read2_addr_q;
    logic [6:0] read3_addr_q;
    logic [6:0] write0_addr_q;
    logic [6:0] write1_addr_q;
    logic [6:0] write2_addr_q;

    always_ff @(posedge clk) begin
      read0_addr_q  <= read0_addr;
      read1_addr_q  <= read1_addr;
      read2_addr_q  <= read2_addr;
      read3_addr_q  <= read3_addr;
      write0_addr_q <= write0_addr;
      write1_addr_q <= write1_addr;
      write2_addr_q <= write2_addr;
    end
  end

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    if (BUILT_ROWS[row]) begin : g_built
      logic        hit0;
      logic        hit1;
      logic        hit2;
      logic        row_clk;
      logic [23:0] row_data;
      logic [23:0] row_value;

      if (RANK == 2) begin : g_registered
        assign hit0 = WRITE0_ROWS[row] & write0_en & (g_address.write0_addr_q == 7'(row));
        assign hit1 = WRITE1_ROWS[row] & write1_en & (g_address.write1_addr_q == 7'(row));
        assign hit2 = WRITE2_ROWS[row] & write2_en & (g_address.write2_addr_q == 7'(row));
      end else begin : g_ported
        assign hit0 = WRITE0_ROWS[row] & write0_en & (write0_addr == 7'(row));
        assign hit1 = WRITE1_ROWS[row] & write1_en & (write1_addr == 7'(row));
        assign hit2 = WRITE2_ROWS[row] & write2_en & (write2_addr == 7'(row));
      end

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

  logic [6:0]  read_addr [4];
  logic [23:0] read_data [4];

  assign read_addr[0] = read0_addr;
  assign read_addr[1] = read1_addr;
  assign read_addr[2] = read2_addr;
  assign read_addr[3] = read3_addr;

  // At 80 entries the address decode, the wider multiplexer and the bypass
  // compare do not fit in the read cycle. Each port registers a one-hot
  // select of its reachable rows and the compare of its address with each
  // write address, both from the addresses of the next cycle, so the read
  // is an AND-OR. The write enables are applied in the read cycle, because
  // reset clears them and the file has no reset.
  if (RANK == 2) begin : g_one_hot
    logic [6:0] read_addr_next  [4];
    logic [6:0] write_addr_next [3];
    logic [6:0] read_addr_q     [4];

    assign read_addr_next[0]  = read0_addr;
    assign read_addr_next[1]  = read1_addr;
    assign read_addr_next[2]  = read2_addr;
    assign read_addr_next[3]  = read3_addr;
    assign write_addr_next[0] = write0_addr;
    assign write_addr_next[1] = write1_addr;
    assign write_addr_next[2] = write2_addr;
    assign read_addr_q[0]     = g_address.read0_addr_q;
    assign read_addr_q[1]     = g_address.read1_addr_q;
    assign read_addr_q[2]     = g_address.read2_addr_q;
    assign read_addr_q[3]     = g_address.read3_addr_q;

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
        if (write0_en && g_address.write0_addr_q == read_addr_q[port]) begin
          indexed = write0_data;
        end else if (write1_en && g_address.write1_addr_q == read_addr_q[port]) begin
          indexed = write1_data;
        end else if (write2_en && g_address.write2_addr_q == read_addr_q[port]) begin
          indexed = write2_data;
        end else if (read_addr_q[port] < 7'(ENTRIES)) begin
          indexed = reachable[read_addr_q[port]];
        end else begin
          indexed = 24'd0;
        end
      end
    end
  end else begin : g_indexed
    for (genvar port = 0; port < 4; port++) begin : g_read
      localparam logic [ENTRIES-1:0] REACH = (port == 0) ? READ0_ROWS
                                           : (port == 1) ? READ1_ROWS
                                           : (port == 2) ? READ2_ROWS
                                           : READ3_ROWS;

      logic [23:0] reachable [ENTRIES];

      for (genvar row = 0; row < ENTRIES; row++) begin : g_reach
        assign reachable[row] = REACH[row] ? rows[row] : 24'd0;
      end

      always_comb begin
        if (write0_en && write0_addr == read_addr[port]) begin
          read_data[port] = write0_data;
        end else if (write1_en && write1_addr == read_addr[port]) begin
          read_data[port] = write1_data;
        end else if (write2_en && write2_addr == read_addr[port]) begin
          read_data[port] = write2_data;
        end else begin
          read_data[port] = reachable[read_addr[port]];
        end
      end
    end
  end

  assign read0_data = read_data[0];
  assign read1_data = read_data[1];
  assign read2_data = read_data[2];
  assign read3_data = read_data[3];

endmodule
