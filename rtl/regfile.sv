// ============================================================================
// regfile.sv
// Tracker operand register file
// ============================================================================

module regfile #(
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

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    if (BUILT_ROWS[row]) begin : g_built
      logic        hit0;
      logic        hit1;
      logic        hit2;
      logic        row_clk;
      logic [23:0] row_data;
      logic [23:0] row_value;

      assign hit0 = WRITE0_ROWS[row] & write0_en & (write0_addr == 7'(row));
      assign hit1 = WRITE1_ROWS[row] & write1_en & (write1_addr == 7'(row));
      assign hit2 = WRITE2_ROWS[row] & write2_en & (write2_addr == 7'(row));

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

  assign read0_data = read_data[0];
  assign read1_data = read_data[1];
  assign read2_data = read_data[2];
  assign read3_data = read_data[3];

endmodule
