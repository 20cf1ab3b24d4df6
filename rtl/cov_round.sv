// ============================================================================
// cov_round.sv
// Covariance shift and 12-bit rounding
// ============================================================================

module cov_round (
  input  logic [3:0]  shift,
  input  logic [31:0] entry,
  output logic [31:0] scaled,
  output logic [23:0] rounded
);

  logic signed [15:0] scaled_real;
  logic signed [15:0] scaled_imag;

  // Block exponent
  assign scaled_real = entry[15:0] << shift;
  assign scaled_imag = entry[31:16] << shift;
  assign scaled      = {scaled_imag, scaled_real};

  // Round to 12 bits
  assign rounded[11:0]  = round_part(scaled_real);
  assign rounded[23:12] = round_part(scaled_imag);

  function automatic logic [11:0] round_part(input logic signed [15:0] value);
    logic signed [12:0] quotient;
    logic               round_up;
    logic signed [12:0] sum;
    quotient = 13'(value >>> 4);
    round_up = value[3] & ((value[2:0] != 3'd0) | value[4]);
    sum      = quotient + 13'(round_up);
    if (sum > 13'sd2047) begin
      return 12'd2047;
    end else if (sum < -13'sd2047) begin
      return 12'(-2047);
    end
    return sum[11:0];
  endfunction

endmodule
