// ============================================================================
// host_ahb.sv
// AHB-Lite slave and fabric side of host handshake
// ============================================================================

module host_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n_raw,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        host_req,
  output logic [11:2] host_addr,
  output logic        host_write,
  output logic [23:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  typedef enum logic [1:0] {
    READY,
    PENDING,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   core_ready_sync_q;
  logic   core_ready;
  logic   transfer;
  logic   word_size;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  // The acknowledge synchronizer resets to 1, so that after a fabric reset
  // no request is raised until the core's acknowledge is seen low.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (host_ack),
    .q     (ack_seen)
  );

  // Cleared at once by the core reset pin and set two fabric cycles after
  // its release, so accesses end with ERROR while the core is in reset.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) core_ready_sync (
    .clk   (fabric_clk),
    .rst_n (core_rst_n_raw),
    .d     (1'b1),
    .q     (core_ready_sync_q)
  );

  // The synchronizer output falls asynchronously with the core reset pin,
  // so it passes one more flop before the state machine samples it. A
  // request raised in that cycle meets a core request synchronizer that is
  // already held in reset, and is dropped at the next edge.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      core_ready <= 1'b1;
    end else begin
      core_ready <= core_ready_sync_q;
    end
  end

  // ==========================================================================
  // Transfer decode
  // ==========================================================================

  assign transfer  = hsel & hready & htrans[1];
  assign word_size = (hsize == 3'd2);

  // ==========================================================================
  // Slave state
  // ==========================================================================

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      host_req  <= 1'b0;
    end else begin
      case (state)
        READY: begin
          hresp <= 1'b0;
          if (transfer && (!word_size || !core_ready)) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            state     <= PENDING;
            hreadyout <= 1'b0;
          end
        end

        PENDING: begin
          if (!core_ready) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!ack_seen) begin
            state    <= REQUEST;
            host_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            state     <= READY;
            host_req  <= 1'b0;
            hreadyout <= 1'b1;
          end else if (!core_ready) begin
            state    <= ERROR;
            host_req <= 1'b0;
            hresp    <= 1'b1;
          end
        end

        ERROR: begin
          state     <= READY;
          hreadyout <= 1'b1;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // ==========================================================================
  // Crossing and read data
  // ==========================================================================

  // The payload has no reset, and is not loaded while the slave is in reset,
  // so that a fabric reset during a request leaves what the core captures
  // unchanged. The bus still completes its next transfer in reset, with
  // hreadyout high, and that transfer is ignored.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n && state == READY && transfer && word_size && core_ready) begin
      host_addr  <= haddr[11:2];
      host_write <= hwrite;
    end

    if (state == PENDING && core_ready && !ack_seen) begin
      host_wdata <= hwdata[23:0];
    end

    if (state == REQUEST && ack_seen && !host_write) begin
      hrdata <= host_rdata;
    end
  end

endmodule
