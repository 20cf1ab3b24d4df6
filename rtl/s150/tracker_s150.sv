// ============================================================================
// tracker_s150.sv
// Subspace tracker of the 150 MHz speed grade
// ============================================================================

module tracker_s150 #(
  parameter int RANK = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Burst descriptor
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [3:0]  desc_channel,
  input  logic [13:0] desc_max_diag,
  input  logic        desc_ram,

  // Covariance RAM
  output logic        cov_rd_en,
  output logic        cov_rd_ram,
  output logic [7:0]  cov_rd_addr,
  input  logic [31:0] cov_rd_data,
  output logic        cov_release,

  // Projected entries
  output logic        ent_valid,
  output logic [31:0] ent_data,
  output logic [7:0]  ent_user,
  output logic        ent_last,
  input  logic        ent_room,

  // Projector RAM
  output logic        proj_req,
  output logic        proj_en,
  output logic        proj_we,
  output logic [7:0]  proj_addr,
  output logic [63:0] proj_wdata,
  input  logic [63:0] proj_rdata,
  input  logic        proj_ready,

  // Step status
  output logic        step_active,
  output logic [3:0]  step_channel,
  input  logic        step_cancel,
  output logic        step_done,
  output logic        step_floor
);

  localparam int ENTRIES = 32 * RANK + 16;

  // ==========================================================================
  // Register-file rows reached by each port
  // ==========================================================================

  localparam int W_BASE  = 16 * RANK;
  localparam int G_BASE  = 32 * RANK;
  localparam int Y_BASE  = G_BASE + RANK * RANK;
  localparam int N_BASE  = Y_BASE + 2 * RANK;
  localparam int P_ADDR  = N_BASE + RANK;
  localparam int NV_ADDR = P_ADDR + 1;
  localparam int YM_BASE = NV_ADDR + 1;

  function automatic logic [ENTRIES-1:0] span(input int first, input int count);
    logic [ENTRIES-1:0] mask;
    mask = '0;
    for (int row = first; row < first + count; row++) begin
      mask[row] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [ENTRIES-1:0] U1_ROWS = span(0, 16);
  localparam logic [ENTRIES-1:0] U2_ROWS = span(16, 16 * (RANK - 1));
  localparam logic [ENTRIES-1:0] W_ROWS  = span(W_BASE, 16 * RANK);
  localparam logic [ENTRIES-1:0] G_ROWS  = span(G_BASE, RANK * RANK);
  localparam logic [ENTRIES-1:0] Y_ROWS  = span(Y_BASE, 2 * RANK);
  localparam logic [ENTRIES-1:0] N_ROWS  = span(N_BASE, RANK);
  localparam logic [ENTRIES-1:0] P_ROWS  = span(P_ADDR, 1);
  localparam logic [ENTRIES-1:0] NV_ROWS = span(NV_ADDR, 1);
  localparam logic [ENTRIES-1:0] YM_ROWS = span(YM_BASE, 2);

  localparam logic [ENTRIES-1:0] READ0_ROWS  = U1_ROWS | U2_ROWS | W_ROWS | G_ROWS | Y_ROWS;
  localparam logic [ENTRIES-1:0] READ1_ROWS  = U1_ROWS | U2_ROWS | W_ROWS | P_ROWS | YM_ROWS;
  localparam logic [ENTRIES-1:0] READ2_ROWS  = U1_ROWS | W_ROWS;
  localparam logic [ENTRIES-1:0] READ3_ROWS  = U2_ROWS | N_ROWS | NV_ROWS;
  localparam logic [ENTRIES-1:0] WRITE0_ROWS = U1_ROWS | U2_ROWS | W_ROWS | G_ROWS | Y_ROWS | N_ROWS | P_ROWS | NV_ROWS;
  localparam logic [ENTRIES-1:0] WRITE1_ROWS = U2_ROWS | YM_ROWS;
  localparam logic [ENTRIES-1:0] WRITE2_ROWS = U1_ROWS | W_ROWS;

  // ==========================================================================
  // Wake-up, on the free clock
  // ==========================================================================

  logic take_q;
  logic busy_q;
  logic done_q;
  logic floor_q;
  logic finish;
  logic floored;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q  <= 1'b0;
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      floor_q <= 1'b0;
    end else begin
      take_q  <= desc_valid & proj_ready & ~busy_q & ~take_q;
      busy_q  <= (busy_q & ~finish) | take_q;
      done_q  <= finish;
      floor_q <= finish & floored;
    end
  end

  assign desc_ready = take_q;
  assign step_done  = done_q;
  assign step_floor = floor_q;

  // The step clock opens in the cycle that the descriptor is taken and
  // closes after the finishing cycle.
  clock_gate step_gate (
    .clk         (clk),
    .enable      (take_q | busy_q),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [3:0]  cov_shift;
  logic        cov_preload_load;
  logic [31:0] cov_scaled;
  logic [23:0] cov_rounded;

  logic [6:0]  read0_addr;
  logic [6:0]  read1_addr;
  logic [6:0]  read2_addr;
  logic [6:0]  read3_addr;
  logic [23:0] read0_data;
  logic [23:0] read1_data;
  logic [23:0] read2_data;
  logic [23:0] read3_data;
  logic        write0_en;
  logic [6:0]  write0_addr;
  logic        write1_en;
  logic [6:0]  write1_addr;
  logic [23:0] write1_data;
  logic        write2_en;
  logic [6:0]  write2_addr;
  logic [23:0] write2_data;

  logic        issue_valid;
  logic        issue_first;
  logic        issue_cov;
  logic        issue_conj_a;
  logic        issue_conj_b;
  logic        issue_negate;
  logic        issue_preload;
  logic        issue_preload_cov;
  logic [1:0]  issue_preload_shift;
  logic [3:0]  issue_round_shift;
  logic [1:0]  issue_saturate;
  logic [31:0] mac_result;

  logic        root_start;
  logic        root_done;
  logic [11:0] root_mantissa;
  logic [3:0]  root_exponent;

  tracker_seq_s150 #(
    .RANK (RANK)
  ) sequencer (
    .clk                 (step_clk),
    .rst_n               (rst_n),
    .start               (take_q),
    .start_channel       (desc_channel),
    .start_ram           (desc_ram),
    .start_max_diag      (desc_max_diag),
    .finish              (finish),
    .floored             (floored),
    .step_active         (step_active),
    .step_channel        (step_channel),
    .step_cancel         (step_cancel),
    .cov_rd_en           (cov_rd_en),
    .cov_rd_ram          (cov_rd_ram),
    .cov_rd_addr         (cov_rd_addr),
    .cov_release         (cov_release),
    .cov_shift           (cov_shift),
    .cov_preload_load    (cov_preload_load),
    .read0_addr          (read0_addr),
    .read1_addr          (read1_addr),
    .read2_addr          (read2_addr),
    .read3_addr          (read3_addr),
    .read2_data          (read2_data),
    .read3_data          (read3_data),
    .write0_en           (write0_en),
    .write0_addr         (write0_addr),
    .write1_en           (write1_en),
    .write1_addr         (write1_addr),
    .write1_data         (write1_data),
    .write2_en           (write2_en),
    .write2_addr         (write2_addr),
    .write2_data         (write2_data),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_cov           (issue_cov),
    .issue_conj_a        (issue_conj_a),
    .issue_conj_b        (issue_conj_b),
    .issue_negate        (issue_negate),
    .issue_preload       (issue_preload),
    .issue_preload_cov   (issue_preload_cov),
    .issue_preload_shift (issue_preload_shift),
    .issue_round_shift   (issue_round_shift),
    .issue_saturate      (issue_saturate),
    .mac_result          (mac_result[23:0]),
    .root_start          (root_start),
    .root_done           (root_done),
    .root_mantissa       (root_mantissa),
    .root_exponent       (root_exponent),
    .ent_valid           (ent_valid),
    .ent_last            (ent_last),
    .ent_room            (ent_room),
    .proj_req            (proj_req),
    .proj_en             (proj_en),
    .proj_we             (proj_we),
    .proj_addr           (proj_addr),
    .proj_wdata          (proj_wdata),
    .proj_rdata          (proj_rdata[47:0])
  );

  cov_round rounding (
    .shift   (cov_shift),
    .entry   (cov_rd_data),
    .scaled  (cov_scaled),
    .rounded (cov_rounded)
  );

  regfile_s150 #(
    .ENTRIES     (ENTRIES),
    .READ0_ROWS  (READ0_ROWS),
    .READ1_ROWS  (READ1_ROWS),
    .READ2_ROWS  (READ2_ROWS),
    .READ3_ROWS  (READ3_ROWS),
    .WRITE0_ROWS (WRITE0_ROWS),
    .WRITE1_ROWS (WRITE1_ROWS),
    .WRITE2_ROWS (WRITE2_ROWS)
  ) operands (
    .clk         (step_clk),
    .scan_en     (scan_en),
    .read0_addr  (read0_addr),
    .read1_addr  (read1_addr),
    .read2_addr  (read2_addr),
    .read3_addr  (read3_addr),
    .read0_data  (read0_data),
    .read1_data  (read1_data),
    .read2_data  (read2_data),
    .read3_data  (read3_data),
    .write0_en   (write0_en),
    .write0_addr (write0_addr),
    .write0_data (mac_result[23:0]),
    .write1_en   (write1_en),
    .write1_addr (write1_addr),
    .write1_data (write1_data),
    .write2_en   (write2_en),
    .write2_addr (write2_addr),
    .write2_data (write2_data)
  );

  cmac_s150 mac (
    .clk                 (step_clk),
    .rst_n               (rst_n),
    .issue_valid         (issue_valid),
    .issue_first         (issue_first),
    .issue_cov           (issue_cov),
    .issue_conj_a        (issue_conj_a),
    .issue_conj_b        (issue_conj_b),
    .issue_negate        (issue_negate),
    .issue_preload       (issue_preload),
    .issue_preload_cov   (issue_preload_cov),
    .issue_preload_shift (issue_preload_shift),
    .issue_round_shift   (issue_round_shift),
    .issue_saturate      (issue_saturate),
    .read_a              (read0_data),
    .read_b              (read1_data),
    .cov_rounded         (cov_rounded),
    .read_preload        (read2_data),
    .cov_preload_load    (cov_preload_load),
    .cov_scaled          (cov_scaled),
    .result              (mac_result)
  );

  rsqrt root (
    .clk      (step_clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .norm     (read3_data),
    .done     (root_done),
    .mantissa (root_mantissa),
    .exponent (root_exponent)
  );

  assign ent_data = mac_result;
  assign ent_user = {step_channel, cov_shift};

  // ==========================================================================
  // Register-file read checks
  // ==========================================================================

  // Every read must equal the indexed read, bypass included, of the file's
  // registered address, which must equal the sequencer's address register.
  // The file's selects and address registers have no reset and agree from
  // their first load, the edge on which a descriptor is taken, so that edge
  // is not checked.
  for (genvar port = 0; port < 4; port++) begin : g_port
    read_equals_indexed : assert property (
      @(posedge step_clk) disable iff (!rst_n)
      take_q || operands.read_data[port] == operands.g_read[port].indexed
    );
  end

  addresses_agree : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    take_q || (operands.read_addr_q[0] == sequencer.s0_ra0
               && operands.read_addr_q[1] == sequencer.s0_ra1
               && operands.read_addr_q[2] == sequencer.ra2_q
               && operands.read_addr_q[3] == sequencer.ra3_q
               && operands.write_addr_q[0] == sequencer.track_dst[6]
               && operands.write_addr_q[1] == sequencer.write1_addr_q
               && operands.write_addr_q[2] == sequencer.write2_addr_q)
  );

  // A read is in the MAC's input registers in the cycle after its address
  // is presented.
  operand_a_in_one_cycle : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    take_q || !$past(issue_valid && !issue_cov)
    || mac.operand_a == $past(operands.g_read[0].indexed)
  );

  operand_b_in_one_cycle : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    take_q || !$past(issue_valid)
    || mac.operand_b == $past(operands.g_read[1].indexed)
  );

  preload_in_one_cycle : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    take_q || !$past(mac.mul_valid && mac.mul_preload && !mac.mul_preload_cov)
    || {mac.preload_q[27:16], mac.preload_q[11:0]} == $past(operands.g_read[2].indexed)
  );

  // ==========================================================================
  // MAC pipeline checks
  // ==========================================================================

  // A shadow of the register file, written from the write ports alone, and
  // a copy of each issued term three stages deep give the preload that each
  // term must meet in its accumulate cycle (plan, section Read-path and
  // pipeline checks). Nothing here drives the design, so synthesis removes
  // it, and the MAC's own registers are named only inside assertions.
  typedef struct packed {
    logic        valid;
    logic        preload;
    logic        from_cov;
    logic [1:0]  shift;
    logic [6:0]  address;
    logic [31:0] value;
  } check_term_t;

  logic [23:0]            shadow [ENTRIES];
  logic [ENTRIES-1:0]     shadow_written;
  logic [2:0][6:0]        shadow_address;
  check_term_t [3:1]      check_stage;
  check_term_t            check_issued;
  check_term_t            check_multiplied;
  logic                   scaled_pending;
  logic                   scaled_next;
  logic [31:0]            scaled_word;
  logic [23:0]            check_read;
  logic                   check_read_known;

  function automatic logic signed [31:0] check_shift(input logic [15:0] half, input logic [1:0] shift);
    case (shift)
      2'd0:    return 32'(signed'(half)) <<< 5;
      2'd1:    return 32'(signed'(half)) <<< 8;
      default: return 32'(signed'(half)) <<< 9;
    endcase
  endfunction

  // The write ports carry the next cycle's address, as the file sees them.
  always_ff @(posedge step_clk) begin
    shadow_address[0] <= write0_addr;
    shadow_address[1] <= write1_addr;
    shadow_address[2] <= write2_addr;
    if (write2_en && shadow_address[2] < 7'(ENTRIES)) begin
      shadow[shadow_address[2]]         <= write2_data;
      shadow_written[shadow_address[2]] <= 1'b1;
    end
    if (write1_en && shadow_address[1] < 7'(ENTRIES)) begin
      shadow[shadow_address[1]]         <= write1_data;
      shadow_written[shadow_address[1]] <= 1'b1;
    end
    if (write0_en && shadow_address[0] < 7'(ENTRIES)) begin
      shadow[shadow_address[0]]         <= mac_result[23:0];
      shadow_written[shadow_address[0]] <= 1'b1;
    end
  end

  // Term in its issue cycle, and in its multiply cycle with its preload:
  // the file's value at the preload address, bypass included, or the
  // scaled covariance word, which is used once
  always_comb begin
    check_issued          = '0;
    check_issued.valid    = issue_valid;
    check_issued.preload  = issue_preload;
    check_issued.from_cov = issue_preload_cov;
    check_issued.shift    = issue_preload_shift;
    check_issued.address  = read2_addr;

    check_multiplied = check_stage[1];
    check_read_known = 1'b1;
    if (write0_en && shadow_address[0] == check_multiplied.address) begin
      check_read = mac_result[23:0];
    end else if (write1_en && shadow_address[1] == check_multiplied.address) begin
      check_read = write1_data;
    end else if (write2_en && shadow_address[2] == check_multiplied.address) begin
      check_read = write2_data;
    end else begin
      check_read       = shadow[check_multiplied.address[5:0]];
      check_read_known = check_multiplied.address < 7'(ENTRIES) && shadow_written[check_multiplied.address[5:0]];
    end

    scaled_next = scaled_pending | cov_preload_load;
    if (check_multiplied.valid && check_multiplied.preload) begin
      if (check_multiplied.from_cov) begin
        check_multiplied.value = cov_preload_load ? cov_scaled : scaled_word;
        scaled_next            = 1'b0;
      end else begin
        check_multiplied.value = {{4{check_read[23]}}, check_read[23:12], {4{check_read[11]}}, check_read[11:0]};
      end
    end
  end

  always_ff @(posedge step_clk) begin
    if (cov_preload_load) begin
      scaled_word <= cov_scaled;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage    <= '0;
      scaled_pending <= 1'b0;
    end else begin
      check_stage[1] <= check_issued;
      check_stage[2] <= check_multiplied;
      check_stage[3] <= check_stage[2];
      scaled_pending <= scaled_next;
    end
  end

  // A file preload term presents its own preload address on port 2.
  preload_address_of_term : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !(issue_valid && issue_preload && !issue_preload_cov) || read2_addr == sequencer.s0_ra2
  );

  // A scaled word is used before the next arrives, and a covariance
  // preload term finds one.
  scaled_word_used : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !(cov_preload_load && scaled_pending)
  );

  scaled_word_loaded : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !(check_multiplied.valid && check_multiplied.preload && check_multiplied.from_cov)
    || scaled_pending || cov_preload_load
  );

  preload_entry_written : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !(check_multiplied.valid && check_multiplied.preload && !check_multiplied.from_cov) || check_read_known
  );

  // In the accumulate cycle of the term issued three cycles before, the
  // preload stage holds that term's preload, or zero.
  accumulate_in_step : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    check_stage[3].valid == mac.part_valid
  );

  preload_with_its_term : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !check_stage[3].valid
    || (mac.staged_real == (check_stage[3].preload ? check_shift(check_stage[3].value[15:0], check_stage[3].shift) : 32'sd0)
        && mac.staged_imag == (check_stage[3].preload ? check_shift(check_stage[3].value[31:16], check_stage[3].shift) : 32'sd0))
  );

  // The accumulator closes on itself in one cycle.
  accumulate_in_one_cycle : assert property (
    @(posedge step_clk) disable iff (!rst_n)
    !$past(mac.part_valid)
    || (mac.acc_real == ($past(mac.part_first) ? 32'sd0 : $past(mac.acc_real))
                        + $past(mac.staged_real) + 32'($past(mac.partial_real))
        && mac.acc_imag == ($past(mac.part_first) ? 32'sd0 : $past(mac.acc_imag))
                           + $past(mac.staged_imag) + 32'($past(mac.partial_imag)))
  );

endmodule
