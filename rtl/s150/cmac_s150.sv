// ============================================================================
// cmac_s150.sv
// Complex multiply-accumulate with a partial-sum stage
// ============================================================================

module cmac_s150 (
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
  logic [3:0]         sub_next;

  // Product stage
  logic               prod_valid;
  logic               prod_first;
  logic               prod_preload;
  logic [1:0]         prod_preload_shift;
  logic [3:0]         prod_round_shift;
  logic [1:0]         prod_saturate;
  logic               prod_preload_cov;
  logic signed [17:0] low_rr;
  logic signed [17:0] low_ii;
  logic signed [17:0] low_ri;
  logic signed [17:0] low_ir;
  logic signed [17:0] high_rr;
  logic signed [17:0] high_ii;
  logic signed [17:0] high_ri;
  logic signed [17:0] high_ir;
  logic [3:0]         product_sub;
  logic [31:0]        preload_q;

  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;
  logic [23:0]        cov_rounded_q;
  logic [31:0]        cov_scaled_q;
  logic               cov_load_q;
  logic [31:0]        cov_held;
  logic [31:0]        cov_word;
  logic [31:0]        preload_word;

  logic signed [31:0] preload_real;
  logic signed [31:0] preload_imag;

  // Partial-sum stage
  logic               part_valid;
  logic               part_first;
  logic               part_preload;
  logic [3:0]         part_round_shift;
  logic [1:0]         part_saturate;
  logic signed [25:0] partial_real;
  logic signed [25:0] partial_imag;
  logic signed [31:0] staged_real;
  logic signed [31:0] staged_imag;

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

  logic signed [31:0] limited_real;
  logic signed [31:0] limited_imag;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid  <= 1'b0;
      prod_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      mul_valid  <= issue_valid;
      prod_valid <= mul_valid;
      part_valid <= prod_valid;
    end
  end

  // Operand and product registers load every cycle, so the read and the
  // multiply reach their flops without an enable mux. The valid bits keep
  // an idle cycle out of the accumulator.
  // The covariance words are registered on arrival, because at 6.666 ns the
  // cov RAM's read data did not reach operand_a and the preload through the
  // rounding unit in one cycle (run record s150-measure-1). A W term issues
  // one cycle later for it, and a scaled word enters the preload stage
  // directly (plan, section MAC pipeline).
  always_ff @(posedge clk) begin
    cov_rounded_q <= cov_rounded;
    cov_scaled_q  <= cov_scaled;
    cov_load_q    <= cov_preload_load;
    if (cov_load_q) begin
      cov_held <= cov_scaled_q;
    end
  end

  assign cov_word = cov_load_q ? cov_scaled_q : cov_held;

  always_ff @(posedge clk) begin
    operand_a         <= issue_cov ? cov_rounded_q : read_a;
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

  // Each 12 x 12 product is formed as two 12 x 6 halves here and added in
  // the partial-sum stage, because the full multiply into its register
  // failed at 6.666 ns (run record s150-measure-1). The low half of b is
  // unsigned and the high half signed.
  assign a_real = operand_a[11:0];
  assign a_imag = operand_a[23:12];
  assign b_real = operand_b[11:0];
  assign b_imag = operand_b[23:12];

  // A conjugate flips the sign of a product instead of negating an operand,
  // so a host value of -2048 cannot overflow. Order: rr, ii, ri, ir.
  assign sub_next[0] = mul_negate;
  assign sub_next[1] = mul_negate ^ (mul_conj_a == mul_conj_b);
  assign sub_next[2] = mul_negate ^ mul_conj_b;
  assign sub_next[3] = mul_negate ^ mul_conj_a;

  always_ff @(posedge clk) begin
    low_rr             <= 18'(a_real * signed'({1'b0, b_real[5:0]}));
    low_ii             <= 18'(a_imag * signed'({1'b0, b_imag[5:0]}));
    low_ri             <= 18'(a_real * signed'({1'b0, b_imag[5:0]}));
    low_ir             <= 18'(a_imag * signed'({1'b0, b_real[5:0]}));
    high_rr            <= 18'(a_real * signed'(b_real[11:6]));
    high_ii            <= 18'(a_imag * signed'(b_imag[11:6]));
    high_ri            <= 18'(a_real * signed'(b_imag[11:6]));
    high_ir            <= 18'(a_imag * signed'(b_real[11:6]));
    product_sub        <= sub_next;
    prod_first         <= mul_first;
    prod_preload       <= mul_preload;
    prod_preload_cov   <= mul_preload_cov;
    prod_preload_shift <= mul_preload_shift;
    prod_round_shift   <= mul_round_shift;
    prod_saturate      <= mul_saturate;
  end

  // A register-file preload is read one cycle after its term issues.
  always_ff @(posedge clk) begin
    if (mul_valid && mul_preload && !mul_preload_cov) begin
      preload_q <= {{4{read_preload[23]}}, read_preload[23:12], {4{read_preload[11]}}, read_preload[11:0]};
    end
  end

  // ==========================================================================
  // Partial sums and preload stage
  // ==========================================================================

  // The products' sums and the shifted preload are registered here, so the
  // accumulate loop holds only the first-term select and a three-input sum.
  // A preload reaches the stage register in the same cycle as the partial
  // sums of the term that carries it.
  assign preload_word = prod_preload_cov ? cov_word : preload_q;

  always_comb begin
    case (prod_preload_shift)
      SHIFT5: begin
        preload_real = 32'(signed'(preload_word[15:0])) <<< 5;
        preload_imag = 32'(signed'(preload_word[31:16])) <<< 5;
      end
      SHIFT8: begin
        preload_real = 32'(signed'(preload_word[15:0])) <<< 8;
        preload_imag = 32'(signed'(preload_word[31:16])) <<< 8;
      end
      default: begin
        preload_real = 32'(signed'(preload_word[15:0])) <<< 9;
        preload_imag = 32'(signed'(preload_word[31:16])) <<< 9;
      end
    endcase
    if (!prod_preload) begin
      preload_real = '0;
      preload_imag = '0;
    end
  end

  // Subtracted products are inverted, and the missing ones enter as
  // carries.
  assign product_rr = (24'(low_rr) + (24'(high_rr) <<< 6)) ^ {24{product_sub[0]}};
  assign product_ii = (24'(low_ii) + (24'(high_ii) <<< 6)) ^ {24{product_sub[1]}};
  assign product_ri = (24'(low_ri) + (24'(high_ri) <<< 6)) ^ {24{product_sub[2]}};
  assign product_ir = (24'(low_ir) + (24'(high_ir) <<< 6)) ^ {24{product_sub[3]}};

  always_ff @(posedge clk) begin
    partial_real     <= 26'(product_rr) + 26'(product_ii)
                      + 26'(product_sub[0]) + 26'(product_sub[1]);
    partial_imag     <= 26'(product_ri) + 26'(product_ir)
                      + 26'(product_sub[2]) + 26'(product_sub[3]);
    staged_real      <= preload_real;
    staged_imag      <= preload_imag;
    part_first       <= prod_first;
    part_preload     <= prod_preload;
    part_round_shift <= prod_round_shift;
    part_saturate    <= prod_saturate;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  assign base_real = part_first ? 32'sd0 : acc_real;
  assign base_imag = part_first ? 32'sd0 : acc_imag;

  always_ff @(posedge clk) begin
    if (part_valid) begin
      acc_real <= base_real + staged_real + 32'(partial_real);
      acc_imag <= base_imag + staged_imag + 32'(partial_imag);
    end
  end

  // The guard bit and sticky mask are decoded a stage early to keep the
  // rounding decision off the shift decoder.
  always_ff @(posedge clk) begin
    round_shift    <= part_round_shift;
    round_guard    <= (part_round_shift == 4'd0) ? 16'd0 : 16'd1 << (part_round_shift - 4'd1);
    round_sticky   <= (part_round_shift == 4'd0) ? 16'd0 : (16'd1 << (part_round_shift - 4'd1)) - 16'd1;
    round_saturate <= part_saturate;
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

  // Saturation is decided on the quotient, beside the rounding increment,
  // because the increment followed by the compare failed at placement (run
  // s150-place-1). The increment can only raise the quotient by one, so the
  // bounds are compared against the quotient and its neighbours.
  function automatic logic signed [31:0] saturate(
    input logic signed [31:0] quotient,
    input logic               up,
    input logic [1:0]         mode
  );
    logic signed [31:0] high;
    logic signed [31:0] low;
    logic               over;
    logic               under;
    case (mode)
      SAT12:   high = 32'sd2047;
      SAT16:   high = 32'sd32767;
      default: high = 32'sd16777215;
    endcase
    low   = (mode == UNS24) ? 32'sd0 : -high;
    over  = (quotient > high) || (up && quotient == high);
    under = (quotient < low) && !(up && quotient == low - 32'sd1);
    if (over) begin
      return high;
    end else if (under) begin
      return low;
    end
    return quotient + 32'(up);
  endfunction

  always_ff @(posedge clk) begin
    quotient_real  <= acc_real >>> round_shift;
    quotient_imag  <= acc_imag >>> round_shift;
    up_real        <= round_bit(acc_real[15:0], round_guard, round_sticky);
    up_imag        <= round_bit(acc_imag[15:0], round_guard, round_sticky);
    final_saturate <= round_saturate;
  end

  assign limited_real = saturate(quotient_real, up_real, final_saturate);
  assign limited_imag = saturate(quotient_imag, up_imag, final_saturate);

  always_ff @(posedge clk) begin
    case (final_saturate)
      SAT16:   result <= {limited_imag[15:0], limited_real[15:0]};
      UNS24:   result <= {8'd0, limited_real[23:0]};
      default: result <= {8'd0, limited_imag[11:0], limited_real[11:0]};
    endcase
  end

endmodule
