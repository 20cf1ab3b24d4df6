// ============================================================================
// host_regs.sv
// Host registers, status counters and projector RAM port
// ============================================================================

module host_regs #(
  parameter int RANK = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Host handshake, fabric domain
  input  logic        host_req,
  input  logic [11:2] host_addr,
  input  logic        host_write,
  input  logic [23:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // Ingest
  output logic [15:0] enable,
  input  logic        busy_inc,
  input  logic [3:0]  busy_inc_channel,
  input  logic        busy_dec_drop,
  input  logic [3:0]  busy_dec_channel,
  input  logic        drop_pulse,

  // Tracker
  input  logic        proj_req,
  input  logic        proj_en,
  input  logic        proj_we,
  input  logic [7:0]  proj_addr,
  input  logic [63:0] proj_wdata,
  output logic [63:0] proj_rdata,
  output logic        proj_ready,
  input  logic        step_active,
  input  logic [3:0]  step_channel,
  input  logic        step_done,
  input  logic        step_floor,
  output logic        step_cancel,

  // Projector RAM
  output logic        proj_ram_enable,
  output logic        proj_ram_write,
  output logic [7:0]  proj_ram_addr,
  output logic [63:0] proj_ram_write_data,
  output logic [63:0] proj_ram_write_mask,
  input  logic [63:0] proj_ram_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h52464E00 | 32'(RANK);

  localparam logic [8:0] ADDR_ID     = 9'h000;
  localparam logic [8:0] ADDR_ENABLE = 9'h001;
  localparam logic [8:0] ADDR_BUSY   = 9'h002;
  localparam logic [8:0] ADDR_FLOOR  = 9'h003;
  localparam logic [8:0] ADDR_CANCEL = 9'h004;
  localparam logic [8:0] ADDR_DROPS  = 9'h005;
  localparam logic [8:0] ADDR_STATUS = 9'h006;

  localparam logic [23:0] UNIT_ENTRY = 24'h0007FF;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WINDOW,
    READ_WAIT,
    READ_DATA,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request;
  logic [11:2] access_addr;
  logic        access_write;
  logic [23:0] access_wdata;

  logic        filling;
  logic [7:0]  fill_addr;
  logic [63:0] fill_data;

  logic        host_go;
  logic        column_exists;
  logic        cancel_set;

  logic [15:0] floor_status;
  logic [15:0] cancel_status;
  logic [15:0] drops;
  logic [15:0] busy;
  logic [2:0]  busy_count [16];
  logic [3:0]  busy_sum [16];
  logic [31:0] register_data;

  logic        register_write;
  logic [8:0]  register_index;

  // ==========================================================================
  // Request synchronizer and access state
  // ==========================================================================

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_req),
    .q     (request)
  );

  // Every state but IDLE returns to IDLE when the request falls before the
  // acknowledge, which only a fabric reset causes. The access is then either
  // complete or not started, and no late acknowledge can follow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      host_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!request) begin
            state <= IDLE;
          end else if (access_addr[11]) begin
            state <= WINDOW;
          end else begin
            state    <= ACKNOWLEDGE;
            host_ack <= 1'b1;
          end
        end

        WINDOW: begin
          if (!request) begin
            state <= IDLE;
          end else if (host_go && access_write) begin
            state    <= ACKNOWLEDGE;
            host_ack <= 1'b1;
          end else if (host_go) begin
            state <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (request) begin
            state <= READ_DATA;
          end else begin
            state <= IDLE;
          end
        end

        READ_DATA: begin
          if (request) begin
            state    <= ACKNOWLEDGE;
            host_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state    <= IDLE;
            host_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Captured on the edge that sees the synchronized request, while the
  // fabric holds them stable.
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_addr  <= host_addr;
      access_write <= host_write;
      access_wdata <= host_wdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // No reset, so a core reset after the acknowledge cannot change the data
  // that the fabric is about to take.
  always_ff @(posedge clk) begin
    if (state == DECODE && !access_addr[11]) begin
      host_rdata <= register_data;
    end else if (state == READ_DATA && access_addr[2]) begin
      host_rdata <= column_exists ? {8'd0, proj_ram_read_data[47:24]} : 32'd0;
    end else if (state == READ_DATA) begin
      host_rdata <= {8'd0, proj_ram_read_data[23:0]};
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  assign register_index = access_addr[10:2];
  assign register_write = (state == DECODE) && !access_addr[11] && access_write;

  always_comb begin
    case (register_index)
      ADDR_ID:     register_data = ID_VALUE;
      ADDR_ENABLE: register_data = {16'd0, enable};
      ADDR_BUSY:   register_data = {16'd0, busy};
      ADDR_FLOOR:  register_data = {16'd0, floor_status};
      ADDR_CANCEL: register_data = {16'd0, cancel_status};
      ADDR_DROPS:  register_data = {16'd0, drops};
      ADDR_STATUS: register_data = {31'd0, filling};
      default:     register_data = 32'd0;
    endcase
  end

  // Enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 16'hFFFF;
    end else if (register_write && register_index == ADDR_ENABLE) begin
      enable <= access_wdata[15:0];
    end
  end

  // Status bits, a set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_status  <= 16'd0;
      cancel_status <= 16'd0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (step_done && step_floor && step_channel == 4'(c)) begin
          floor_status[c] <= 1'b1;
        end else if (register_write && register_index == ADDR_FLOOR && access_wdata[c]) begin
          floor_status[c] <= 1'b0;
        end

        if (cancel_set && access_addr[10:7] == 4'(c)) begin
          cancel_status[c] <= 1'b1;
        end else if (register_write && register_index == ADDR_CANCEL && access_wdata[c]) begin
          cancel_status[c] <= 1'b0;
        end
      end
    end
  end

  // Drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= 16'd0;
    end else if (register_write && register_index == ADDR_DROPS) begin
      drops <= {15'd0, drop_pulse};
    end else if (drop_pulse && drops != 16'hFFFF) begin
      drops <= drops + 16'd1;
    end
  end

  // ==========================================================================
  // Bursts in flight
  // ==========================================================================

  // One count per channel, since up to four bursts of a channel can be in
  // flight. A step end and a drop can both decrement in one cycle.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      busy_sum[c] = {1'b0, busy_count[c]}
                  + 4'(busy_inc && busy_inc_channel == 4'(c))
                  - 4'(step_done && step_channel == 4'(c))
                  - 4'(busy_dec_drop && busy_dec_channel == 4'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        busy_count[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        busy_count[c] <= busy_sum[c][2:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      busy[c] = (busy_count[c] != 3'd0);
    end
  end

  // ==========================================================================
  // Projector RAM fill
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling   <= 1'b1;
      fill_addr <= 8'd0;
    end else if (filling) begin
      filling   <= (fill_addr != 8'hFF);
      fill_addr <= fill_addr + 8'd1;
    end
  end

  // Row 0 holds e0 in column 1 and row 1 holds e1 in column 2.
  always_comb begin
    fill_data = 64'd0;
    if (fill_addr[3:0] == 4'd0) begin
      fill_data[23:0] = UNIT_ENTRY;
    end
    if (fill_addr[3:0] == 4'd1 && RANK == 2) begin
      fill_data[47:24] = UNIT_ENTRY;
    end
  end

  assign proj_ready = !filling;

  // ==========================================================================
  // Projector RAM port
  // ==========================================================================

  // The host takes the RAM only in a cycle where the tracker does not hold
  // it and the fill has ended.
  assign column_exists = (RANK == 2) || !access_addr[2];
  assign host_go       = (state == WINDOW) && request && !filling && !proj_req;

  always_comb begin
    if (filling) begin
      proj_ram_enable     = 1'b1;
      proj_ram_write      = 1'b1;
      proj_ram_addr       = fill_addr;
      proj_ram_write_data = fill_data;
      proj_ram_write_mask = {64{1'b1}};
    end else if (proj_req) begin
      proj_ram_enable     = proj_en;
      proj_ram_write      = proj_we;
      proj_ram_addr       = proj_addr;
      proj_ram_write_data = proj_wdata;
      proj_ram_write_mask = {64{1'b1}};
    end else begin
      proj_ram_enable     = host_go && (column_exists || !access_write);
      proj_ram_write      = access_write;
      proj_ram_addr       = access_addr[10:3];
      proj_ram_write_data = {16'd0, access_wdata, access_wdata};
      proj_ram_write_mask = access_addr[2] ? {16'd0, {24{1'b1}}, 24'd0} : {40'd0, {24{1'b1}}};
    end
  end

  assign proj_rdata = proj_ram_read_data;

  // ==========================================================================
  // Store cancel
  // ==========================================================================

  // Registered, so it is valid in every cycle that proj_req is high, because
  // a host write is only made in a cycle where proj_req is low.
  assign cancel_set = host_go && access_write && column_exists
                    && step_active && !step_done
                    && access_addr[10:7] == step_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cancel <= 1'b0;
    end else if (step_done) begin
      step_cancel <= 1'b0;
    end else if (cancel_set) begin
      step_cancel <= 1'b1;
    end
  end

endmodule
