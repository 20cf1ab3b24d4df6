// ============================================================================
// cov_lane.sv
// One complex multiply-accumulate covariance lane
// ============================================================================

module cov_lane #(
  parameter logic [3:0] LANE = 4'd0
) (
  input  logic         clk,

  input  logic [127:0] snapshot,
  input  logic         pair_preset,
  input  logic         pair_advance,
  input  logic         pair_load,
  input  logic         group_first,

  output logic [31:0]  sum
);

  logic [3:0]         row;
  logic [3:0]         column;
  logic [3:0]         next_row;
  logic [3:0]         next_column;

  logic [7:0]         sample_row;
  logic [7:0]         sample_column;
  logic signed [3:0]  row_real;
  logic signed [3:0]  row_imag;
  logic signed [3:0]  column_real;
  logic signed [3:0]  column_imag;

  logic signed [8:0]  product_real;
  logic signed [8:0]  product_imag;
  logic signed [15:0] addend_real;
  logic signed [15:0] addend_imag;
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;

  // ==========================================================================
  // Entry pair
  // ==========================================================================

  // The pending pair is stepped one entry at a time, four times per group,
  // while the active pair serves the group's 64 reads.
  always_ff @(posedge clk) begin
    if (pair_preset) begin
      next_row    <= 4'd0;
      next_column <= LANE;
    end else if (pair_advance) begin
      if (next_column == 4'd15) begin
        next_row    <= next_row + 4'd1;
        next_column <= next_row + 4'd1;
      end else begin
        next_column <= next_column + 4'd1;
      end
    end

    if (pair_load) begin
      row    <= next_row;
      column <= next_column;
    end
  end

  // ==========================================================================
  // Element select
  // ==========================================================================

  always_ff @(posedge clk) begin
    sample_row    <= snapshot[8*row +: 8];
    sample_column <= snapshot[8*column +: 8];
  end

  assign row_real    = sample_row[3:0];
  assign row_imag    = sample_row[7:4];
  assign column_real = sample_column[3:0];
  assign column_imag = sample_column[7:4];

  // ==========================================================================
  // Product x_i conj(x_j)
  // ==========================================================================

  always_ff @(posedge clk) begin
    product_real <= row_real * column_real + row_imag * column_imag;
    product_imag <= row_imag * column_real - row_real * column_imag;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  assign addend_real = 16'(product_real);
  assign addend_imag = 16'(product_imag);

  always_ff @(posedge clk) begin
    if (group_first) begin
      sum_real <= addend_real;
      sum_imag <= addend_imag;
    end else begin
      sum_real <= sum_real + addend_real;
      sum_imag <= sum_imag + addend_imag;
    end
  end

  assign sum = {sum_imag, sum_real};

endmodule
