// ============================================================================
// ahb_checker.sv
// AHB-Lite slave response rules checker
// ============================================================================

`timescale 1ns / 1ps

module ahb_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic        hready,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          failures
);

  logic        data_phase  = 1'b0;
  logic        write_phase = 1'b0;
  logic        error_first = 1'b0;
  logic        read_seen   = 1'b0;
  logic [31:0] read_data   = '0;
  string       phase;

  initial failures = 0;

  task automatic report(input string message);
    failures = failures + 1;
    $display("BENCH FAIL %0.1f ns: AHB %s", $realtime, message);
  endtask

  // Response rules
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_phase  = 1'b0;
      error_first = 1'b0;
    end else begin
      if (!data_phase && (!hreadyout || hresp))
        report($sformatf("wait state or ERROR without a served transfer (hreadyout %b, hresp %b)",
                         hreadyout, hresp));
      if (error_first && !(hresp && hreadyout))
        report("ERROR response not completed in its second cycle");
      if (data_phase && hresp && hreadyout && !error_first)
        report("ERROR response without its first cycle");

      error_first = hresp && !hreadyout;

      // Read data changes only as an OKAY read ends, and is undefined
      // before the first one
      if (data_phase && hreadyout && !hresp && !write_phase) begin
        read_data = hrdata;
        read_seen = 1'b1;
      end else if (read_seen && hrdata !== read_data) begin
        phase = !data_phase ? "no transfer" : (write_phase ? "write" : "read");
        report($sformatf("hrdata changed to %h outside the end of a read (in a cycle of %s), last read %h",
                         hrdata, phase, read_data));
        read_data = hrdata;
      end

      // Next data phase
      if (hreadyout) begin
        data_phase  = hsel && hready && htrans[1];
        write_phase = hwrite;
      end
    end
  end

endmodule
