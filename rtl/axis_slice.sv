// ============================================================================
// axis_slice.sv
// Two-entry AXI4-Stream register slice
// ============================================================================

module axis_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             main_free;
  logic             skid_valid_next;

  assign in_accept = in_valid & in_ready;
  assign main_free = out_ready | ~out_valid;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | in_accept);

  // Control
  // in_ready is a flop, so a hold requested in one cycle closes the input
  // from the next cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next & ~hold;
    end
  end

  // Output data
  // Reset so that tuser and tlast are never unknown while valid is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (main_free && (skid_valid || in_accept)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid data
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
