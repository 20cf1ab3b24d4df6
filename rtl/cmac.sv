// ============================================================================
// cmac.sv
// 12-bit complex multiply-accumulate with rounding
// ============================================================================

module cmac (
  input  logic        clk,
  input  logic        rst_n,

  // Issue stage, register-file read cycle
  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic        issue_cov,
  input  logic        issue_conj_a,
  input  logic        issue_conj_b,
  input  logic        issue_negate,
  input  logic        issue_preload,
  input  logic        issue_preload_cov,
  input  logic [1:0]  issue_preload_shift,
  input  logic [3:0]  issue_round_shift,
  input  logic [1:0]  issue_saturate,
  input  logic [23:0] read_a,
  input  logic [23:0] read_b,
  input  logic [23:0] cov_rounded,

  // Preload sources
  input  logic [23:0] read_preload,
  input  logic        cov_preload_load,
  input  logic [31:0] cov_scaled,

  output logic [31:0] result
);

  localparam logic [1:0] SAT12  = 2'd0;
  localparam logic [1:0] SAT16  = 2'd1;
  localparam logic [1:0] UNS24  = 2'd2;

  localparam logic [1:0] SHIFT5 = 2'd0;
  localparam logic [1:0] SHIFT8 = 2'd1;

  // Operand stage
  logic               mul_valid;
  logic               mul_first;
  logic               mul_conj_a;
  logic               mul_conj_b;
  logic               mul_negate;
  logic               mul_preload;
  logic               mul_preload_cov;
  logic [1:0]         mul_preload_shift;
  logic [3:0]         mul_round_shift;
  logic [1:0]         mul_saturate;
  logic [23:0]        operand_a;
  logic [23:0]        operand_b;

  logic signed [11:0] a_real;
  logic signed [11:0] a_imag;
  logic signed [11:0] b_real;
  logic signed [11:0] b_imag;
  logic signed [23:0] full_rr;
  logic signed [23:0] full_ii;
  logic signed [23:0] full_ri;
  logic signed [23:0] full_ir;
  logic [3:0]         sub_next;

  // Product stage
  logic               acc_valid;
  logic               acc_first;
  logic               acc_preload;
  logic [1:0]         acc_preload_shift;
  logic [3:0]         acc_round_shift;
  logic [1:0]         acc_saturate;
  logic [23:0]        product_rr;
  logic [23:0]        product_ii;
  logic [23:0]        product_ri;
  logic [23:0]        product_ir;
  logic [3:0]         product_sub;
  logic [31:0]        preload_q;

  logic signed [31:0] preload_real;
  logic signed [31:0] preload_imag;
  logic signed [31:0] base_real;
  logic signed [31:0] base_imag;

  // Accumulator stage
  logic signed [31:0] acc_real;
  logic signed [31:0] acc_imag;
  logic [3:0]         round_shift;
  logic [15:0]        round_guard;
  logic [15:0]        round_sticky;
  logic [1:0]         round_saturate;

  // Rounding stage
  logic signed [31:0] quotient_real;
  logic signed [31:0] quotient_imag;
  logic               up_real;
  logic               up_imag;
  logic [1:0]         final_saturate;

  logic signed [31:0] sum_real;
  logic signed [31:0] sum_imag;
  logic signed [31:0] limited_real;
  logic signed [31:0] limited_imag;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      mul_valid <= issue_valid;
      acc_valid <= mul_valid;
    end
  end

  // Operand and product registers load every cycle, so the read and the
  // multiply reach their flops without an enable mux. The valid bits keep
  // an idle cycle out of the accumulator.
  always_ff @(posedge clk) begin
    operand_a         <= issue_cov ? cov_rounded : read_a;
    operand_b         <= read_b;
    mul_first         <= issue_first;
    mul_conj_a        <= issue_conj_a;
    mul_conj_b        <= issue_conj_b;
    mul_negate        <= issue_negate;
    mul_preload       <= issue_preload;
    mul_preload_cov   <= issue_preload_cov;
    mul_preload_shift <= issue_preload_shift;
    mul_round_shift   <= issue_round_shift;
    mul_saturate      <= issue_saturate;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  assign a_real = operand_a[11:0];
  assign a_imag = operand_a[23:12];
  assign b_real = operand_b[11:0];
  assign b_imag = operand_b[23:12];

  assign full_rr = a_real * b_real;
  assign full_ii = a_imag * b_imag;
  assign full_ri = a_real * b_imag;
  assign full_ir = a_imag * b_real;

  // A conjugate flips the sign of a product instead of negating an operand,
  // so a host value of -2048 cannot overflow. Order: rr, ii, ri, ir.
  assign sub_next[0] = mul_negate;
  assign sub_next[1] = mul_negate ^ (mul_conj_a == mul_conj_b);
  assign sub_next[2] = mul_negate ^ mul_conj_b;
  assign sub_next[3] = mul_negate ^ mul_conj_a;

  // Subtracted products are stored inverted, and the missing ones enter as
  // carries in the accumulator.
  always_ff @(posedge clk) begin
    product_rr        <= full_rr ^ {24{sub_next[0]}};
    product_ii        <= full_ii ^ {24{sub_next[1]}};
    product_ri        <= full_ri ^ {24{sub_next[2]}};
    product_ir        <= full_ir ^ {24{sub_next[3]}};
    product_sub       <= sub_next;
    acc_first         <= mul_first;
    acc_preload       <= mul_preload;
    acc_preload_shift <= mul_preload_shift;
    acc_round_shift   <= mul_round_shift;
    acc_saturate      <= mul_saturate;
  end

  // A register-file preload is read one cycle after its term issues. A
  // scaled covariance preload is loaded when its cov read data arrives.
  always_ff @(posedge clk) begin
    if (mul_valid && mul_preload && !mul_preload_cov) begin
      preload_q <= {{4{read_preload[23]}}, read_preload[23:12], {4{read_preload[11]}}, read_preload[11:0]};
    end else if (cov_preload_load) begin
      preload_q <= cov_scaled;
    end
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  always_comb begin
    case (acc_preload_shift)
      SHIFT5: begin
        preload_real = 32'(signed'(preload_q[15:0])) <<< 5;
        preload_imag = 32'(signed'(preload_q[31:16])) <<< 5;
      end
      SHIFT8: begin
        preload_real = 32'(signed'(preload_q[15:0])) <<< 8;
        preload_imag = 32'(signed'(preload_q[31:16])) <<< 8;
      end
      default: begin
        preload_real = 32'(signed'(preload_q[15:0])) <<< 9;
        preload_imag = 32'(signed'(preload_q[31:16])) <<< 9;
      end
    endcase
    if (!acc_preload) begin
      preload_real = '0;
      preload_imag = '0;
    end
  end

  assign base_real = acc_first ? 32'sd0 : acc_real;
  assign base_imag = acc_first ? 32'sd0 : acc_imag;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_real <= base_real + preload_real
                + 32'(signed'(product_rr)) + 32'(signed'(product_ii))
                + 32'(product_sub[0]) + 32'(product_sub[1]);
      acc_imag <= base_imag + preload_imag
                + 32'(signed'(product_ri)) + 32'(signed'(product_ir))
                + 32'(product_sub[2]) + 32'(product_sub[3]);
    end
  end

  // The guard bit and sticky mask are decoded a stage early to keep the
  // rounding decision off the shift decoder.
  always_ff @(posedge clk) begin
    round_shift    <= acc_round_shift;
    round_guard    <= (acc_round_shift == 4'd0) ? 16'd0 : 16'd1 << (acc_round_shift - 4'd1);
    round_sticky   <= (acc_round_shift == 4'd0) ? 16'd0 : (16'd1 << (acc_round_shift - 4'd1)) - 16'd1;
    round_saturate <= acc_saturate;
  end

  // ==========================================================================
  // Rounding, half to even, and saturation
  // ==========================================================================

  function automatic logic round_bit(
    input logic [15:0] value,
    input logic [15:0] guard,
    input logic [15:0] sticky
  );
    logic odd;
    odd = |(value & {guard[14:0], 1'b0});
    return |(value & guard) & (|(value & sticky) | odd);
  endfunction

  function automatic logic signed [31:0] saturate(
    input logic signed [31:0] value,
    input logic [1:0]         mode
  );
    logic signed [31:0] high;
    logic signed [31:0] low;
    case (mode)
      SAT12:   high = 32'sd2047;
      SAT16:   high = 32'sd32767;
      default: high = 32'sd16777215;
    endcase
    low = (mode == UNS24) ? 32'sd0 : -high;
    if (value > high) begin
      return high;
    end else if (value < low) begin
      return low;
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    quotient_real  <= acc_real >>> round_shift;
    quotient_imag  <= acc_imag >>> round_shift;
    up_real        <= round_bit(acc_real[15:0], round_guard, round_sticky);
    up_imag        <= round_bit(acc_imag[15:0], round_guard, round_sticky);
    final_saturate <= round_saturate;
  end

  assign sum_real     = quotient_real + 32'(up_real);
  assign sum_imag     = quotient_imag + 32'(up_imag);
  assign limited_real = saturate(sum_real, final_saturate);
  assign limited_imag = saturate(sum_imag, final_saturate);

  always_ff @(posedge clk) begin
    case (final_saturate)
      SAT16:   result <= {limited_imag[15:0], limited_real[15:0]};
      UNS24:   result <= {8'd0, limited_real[23:0]};
      default: result <= {8'd0, limited_imag[11:0], limited_real[11:0]};
    endcase
  end

endmodule
