// ============================================================================
// egress.sv
// Projected entry packing, output FIFO and stream slice
// ============================================================================

module egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ent_valid,
  input  logic [31:0] ent_data,
  input  logic [7:0]  ent_user,
  input  logic        ent_last,
  output logic        ent_room,

  output logic        m_proj_tvalid,
  input  logic        m_proj_tready,
  output logic [63:0] m_proj_tdata,
  output logic [7:0]  m_proj_tuser,
  output logic        m_proj_tlast
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 73;

  logic             pair_half;
  logic [31:0]      pair_low;
  logic             push;
  logic             pop;

  logic [WIDTH-1:0] fifo [DEPTH];
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic             half_next;
  logic [4:0]       fill_next;

  logic             slice_ready;

  // ==========================================================================
  // Packing
  // ==========================================================================

  // Even entries wait in the low half. An odd entry completes the beat and
  // supplies its user and last bits.
  assign push = ent_valid & pair_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_half <= 1'b0;
    end else if (ent_valid) begin
      pair_half <= ~pair_half;
    end
  end

  always_ff @(posedge clk) begin
    if (ent_valid && !pair_half) begin
      pair_low <= ent_data;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  assign pop        = (count != 4'd0) & slice_ready;
  assign count_next = count + {3'd0, push} - {3'd0, pop};
  assign half_next  = ent_valid ^ pair_half;
  assign fill_next  = {count_next, 1'b0} + {4'd0, half_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= {ent_last, ent_user, ent_data, pair_low};
    end
  end

  // Fill counts entries, two per stored beat plus a waiting low half. Room for
  // four covers the two entries that the tracker can have in flight and the
  // cycle that this flop adds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_room <= 1'b0;
    end else begin
      ent_room <= fill_next < 5'd13;
    end
  end

  // ==========================================================================
  // Output slice
  // ==========================================================================

  axis_slice #(
    .WIDTH (WIDTH)
  ) output_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .in_valid  (count != 4'd0),
    .in_ready  (slice_ready),
    .in_data   (fifo[read_pointer]),
    .out_valid (m_proj_tvalid),
    .out_ready (m_proj_tready),
    .out_data  ({m_proj_tlast, m_proj_tuser, m_proj_tdata})
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fifo_no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) !(push && !pop && (count == 4'(DEPTH)))
  );

endmodule
