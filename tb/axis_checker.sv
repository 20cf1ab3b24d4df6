// ============================================================================
// axis_checker.sv
// AXI4-Stream valid and payload stability checker
// ============================================================================

`timescale 1ns / 1ps

module axis_checker #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               failures
);

  logic             waiting     = 1'b0;
  logic [WIDTH-1:0] held        = '0;
  logic             reset_since = 1'b0;

  initial failures = 0;

  // A reset between two edges excuses the source
  always @(negedge rst_n) reset_since = 1'b1;

  always @(posedge clk) begin
    if (waiting && rst_n && !reset_since) begin
      if (!valid) begin
        failures = failures + 1;
        $display("BENCH FAIL %0.1f ns: %s valid fell while a beat waited", $realtime, NAME);
      end else if (payload !== held) begin
        failures = failures + 1;
        $display("BENCH FAIL %0.1f ns: %s payload changed while a beat waited (%h, was %h)",
                 $realtime, NAME, payload, held);
      end
    end

    waiting     = rst_n && valid && !ready;
    held        = payload;
    reset_since = !rst_n;
  end

endmodule
