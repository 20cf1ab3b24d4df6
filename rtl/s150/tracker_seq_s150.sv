// ============================================================================
// tracker_seq_s150.sv
// Tracker step sequencer, addresses one cycle ahead
// ============================================================================

module tracker_seq_s150 #(
  parameter int RANK = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  // Step control
  input  logic        start,
  input  logic [3:0]  start_channel,
  input  logic        start_ram,
  input  logic [13:0] start_max_diag,
  output logic        finish,
  output logic        floored,
  output logic        step_active,
  output logic [3:0]  step_channel,
  input  logic        step_cancel,

  // Covariance RAM and rounding
  output logic        cov_rd_en,
  output logic        cov_rd_ram,
  output logic [7:0]  cov_rd_addr,
  output logic        cov_release,
  output logic [3:0]  cov_shift,
  output logic        cov_preload_load,

  // Register file
  output logic [6:0]  read0_addr,
  output logic [6:0]  read1_addr,
  output logic [6:0]  read2_addr,
  output logic [6:0]  read3_addr,
  input  logic [23:0] read2_data,
  input  logic [23:0] read3_data,
  output logic        write0_en,
  output logic [6:0]  write0_addr,
  output logic        write1_en,
  output logic [6:0]  write1_addr,
  output logic [23:0] write1_data,
  output logic        write2_en,
  output logic [6:0]  write2_addr,
  output logic [23:0] write2_data,

  // Complex MAC
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_cov,
  output logic        issue_conj_a,
  output logic        issue_conj_b,
  output logic        issue_negate,
  output logic        issue_preload,
  output logic        issue_preload_cov,
  output logic [1:0]  issue_preload_shift,
  output logic [3:0]  issue_round_shift,
  output logic [1:0]  issue_saturate,
  input  logic [23:0] mac_result,

  // Normalization unit
  output logic        root_start,
  input  logic        root_done,
  input  logic [11:0] root_mantissa,
  input  logic [3:0]  root_exponent,

  // Egress
  output logic        ent_valid,
  output logic        ent_last,
  input  logic        ent_room,

  // Projector RAM
  output logic        proj_req,
  output logic        proj_en,
  output logic        proj_we,
  output logic [7:0]  proj_addr,
  output logic [63:0] proj_wdata,
  input  logic [47:0] proj_rdata
);

  // ==========================================================================
  // Register-file map
  // ==========================================================================

  localparam int W_BASE  = 16 * RANK;
  localparam int S_BASE  = 32 * RANK;
  localparam int G_BASE  = S_BASE;
  localparam int Y_BASE  = G_BASE + RANK * RANK;
  localparam int N_BASE  = Y_BASE + 2 * RANK;
  localparam int P_ADDR  = N_BASE + RANK;
  localparam int NV_ADDR = P_ADDR + 1;
  localparam int YM_BASE = NV_ADDR + 1;

  localparam logic [1:0] SAT12 = 2'd0;
  localparam logic [1:0] SAT16 = 2'd1;
  localparam logic [1:0] UNS24 = 2'd2;

  localparam logic [1:0] SHIFT5 = 2'd0;
  localparam logic [1:0] SHIFT8 = 2'd1;
  localparam logic [1:0] SHIFT9 = 2'd2;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_NORM = 2'd1;
  localparam logic [1:0] TAG_NV   = 2'd2;
  localparam logic [1:0] TAG_QF   = 2'd3;

  localparam logic [23:0] FLOOR_LEVEL = 24'd16;
  localparam logic [23:0] UNIT        = 24'd2047;

  function automatic logic [6:0] addr_u(input logic [3:0] row, input logic column);
    return 7'(row) + (column ? 7'd16 : 7'd0);
  endfunction

  function automatic logic [6:0] addr_w(input logic [3:0] row, input logic column);
    return 7'(W_BASE) + 7'(row) + (column ? 7'd16 : 7'd0);
  endfunction

  function automatic logic [6:0] addr_g(input logic a, input logic b);
    return 7'(G_BASE) + (b ? 7'(RANK) : 7'd0) + 7'(a);
  endfunction

  function automatic logic [6:0] addr_y(input logic set, input logic a);
    return 7'(Y_BASE) + (set ? 7'(RANK) : 7'd0) + 7'(a);
  endfunction

  // Entry (i, j), i <= j, sits at row_start(i) + j.
  function automatic logic [7:0] cov_addr(input logic [3:0] i, input logic [3:0] j);
    logic [3:0] low;
    logic [3:0] high;
    logic [7:0] row_start;
    low  = (i < j) ? i : j;
    high = (i < j) ? j : i;
    case (low)
      4'd0:    row_start = 8'd0;
      4'd1:    row_start = 8'd15;
      4'd2:    row_start = 8'd29;
      4'd3:    row_start = 8'd42;
      4'd4:    row_start = 8'd54;
      4'd5:    row_start = 8'd65;
      4'd6:    row_start = 8'd75;
      4'd7:    row_start = 8'd84;
      4'd8:    row_start = 8'd92;
      4'd9:    row_start = 8'd99;
      4'd10:   row_start = 8'd105;
      4'd11:   row_start = 8'd110;
      4'd12:   row_start = 8'd114;
      4'd13:   row_start = 8'd117;
      4'd14:   row_start = 8'd119;
      default: row_start = 8'd120;
    endcase
    return row_start + 8'(high);
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LOAD,
    ST_W,
    ST_G,
    ST_PROJ,
    ST_NORM,
    ST_NORM_END,
    ST_QF,
    ST_P,
    ST_V,
    ST_NV,
    ST_NV_END,
    ST_QS,
    ST_STORE,
    ST_FINISH
  } state_t;

  state_t      state;

  logic [3:0]  row_q;
  logic [3:0]  col_q;
  logic        part_q;
  logic [1:0]  term_q;
  logic        y_mode_q;
  logic [3:0]  y_row_q;
  logic        y_col_q;

  logic [3:0]  channel_q;
  logic [3:0]  shift_q;
  logic        ram_q;
  logic        active_q;
  logic        floored_q;

  // Gram-Schmidt flags
  logic [1:0]  below_q;
  logic [15:0] limit_q;
  logic        usable_q;
  logic [12:0] weight_q;
  logic [3:0]  weak_row_q;
  logic        first_col_q;
  logic        retry_q;
  logic        root_seen_q;

  // Register-file side ports
  logic [6:0]  ra2_q;
  logic [6:0]  ra3_q;
  logic        root_start_q;
  logic [2:1]  load_return;
  logic [3:0]  load_row [1:2];
  logic        write1_en_q;
  logic [6:0]  write1_addr_q;
  logic [23:0] write1_data_q;
  logic        write2_en_q;
  logic [6:0]  write2_addr_q;
  logic [23:0] write2_data_q;
  logic        substitute;

  // Projector RAM windows
  logic        proj_req_q;
  logic        proj_en_q;
  logic        proj_we_q;
  logic [7:0]  proj_addr_q;
  logic [63:0] proj_wdata_q;
  logic        store_q;
  logic [3:0]  store_row_q;

  // ==========================================================================
  // Issue stage and result tracking
  // ==========================================================================

  logic        s0_valid;
  logic        s0_first;
  logic        s0_last;
  logic        s0_cov;
  logic        s0_conj_a;
  logic        s0_conj_b;
  logic        s0_negate;
  logic        s0_preload;
  logic        s0_preload_cov;
  logic [1:0]  s0_preload_shift;
  logic [3:0]  s0_round_shift;
  logic [1:0]  s0_saturate;
  logic        s0_file;
  logic        s0_entry;
  logic [6:0]  s0_dst;
  logic [1:0]  s0_tag;
  logic        s0_ent_last;
  logic [6:0]  s0_ra0;
  logic [6:0]  s0_ra1;
  logic [6:0]  s0_ra2;

  // Stages 1 to 6 carry the destination of each reduction's last term.
  // The MAC's partial-sum stage adds the sixth (run record s150-measure-1).
  logic [6:1]  track_file;
  logic [6:1]  track_entry;
  logic [6:1]  track_ent_last;
  logic [6:1][6:0] track_dst;
  logic [6:1][1:0] track_tag;

  // W terms wait three cycles for their cov read, one more than at 7.5 ns
  // for the MAC's register on the rounded covariance word.
  logic [3:1]  w_line_valid;
  logic [3:0]  w_line_row [1:3];
  logic [3:0]  w_line_col [1:3];
  logic        w_line_part [1:3];

  // ==========================================================================
  // Candidate term
  // ==========================================================================

  logic        cand_valid;
  logic        cand_first;
  logic        cand_last;
  logic        cand_conj_a;
  logic        cand_conj_b;
  logic        cand_negate;
  logic        cand_preload;
  logic        cand_preload_cov;
  logic [1:0]  cand_preload_shift;
  logic [3:0]  cand_round_shift;
  logic [1:0]  cand_saturate;
  logic        cand_file;
  logic        cand_entry;
  logic [6:0]  cand_dst;
  logic [1:0]  cand_tag;
  logic        cand_ent_last;
  logic [6:0]  cand_ra0;
  logic [6:0]  cand_ra1;
  logic [6:0]  cand_ra2;
  logic        cand_entry_start;

  logic        floor_now;
  logic        hazard;
  logic        entry_ok;
  logic        issue;
  logic        store_go;

  logic        second_col;
  logic [3:0]  root_shift;

  assign second_col = ~first_col_q;
  assign root_shift = 4'd13 - root_exponent;

  always_comb begin
    cand_valid         = 1'b0;
    cand_first         = 1'b1;
    cand_last          = 1'b1;
    cand_conj_a        = 1'b0;
    cand_conj_b        = 1'b0;
    cand_negate        = 1'b0;
    cand_preload       = 1'b0;
    cand_preload_cov   = 1'b0;
    cand_preload_shift = SHIFT5;
    cand_round_shift   = 4'd13;
    cand_saturate      = SAT12;
    cand_file          = 1'b1;
    cand_entry         = 1'b0;
    cand_dst           = '0;
    cand_tag           = TAG_NONE;
    cand_ent_last      = 1'b0;
    cand_ra0           = '0;
    cand_ra1           = '0;
    cand_ra2           = '0;
    cand_entry_start   = 1'b0;

    case (state)

      // G = U^H W
      ST_G: begin
        cand_valid  = 1'b1;
        cand_first  = (row_q == 4'd0);
        cand_last   = (row_q == 4'd15);
        cand_ra0    = addr_u(row_q, term_q[0]);
        cand_ra1    = addr_w(row_q, part_q);
        cand_conj_a = 1'b1;
        cand_dst    = addr_g(term_q[0], part_q);
      end

      // Y rows and projected entries
      ST_PROJ: begin
        cand_valid  = 1'b1;
        cand_negate = 1'b1;
        if (y_mode_q) begin
          cand_first         = (term_q == 2'd0);
          cand_last          = (term_q == 2'(RANK - 1));
          cand_ra0           = addr_g(term_q[0], y_col_q);
          cand_ra1           = addr_u(y_row_q, term_q[0]);
          cand_preload       = (term_q == 2'd0);
          cand_ra2           = addr_w(y_row_q, y_col_q);
          cand_preload_shift = SHIFT9;
          cand_round_shift   = 4'd9;
          cand_dst           = addr_y(y_row_q[0], y_col_q);
        end else begin
          cand_first         = (term_q == 2'd0);
          cand_last          = (term_q == 2'(2 * RANK - 1));
          cand_conj_b        = 1'b1;
          if (term_q < 2'(RANK)) begin
            cand_ra0 = addr_u(row_q, term_q[0]);
            cand_ra1 = addr_w(col_q, term_q[0]);
          end else begin
            cand_ra0 = addr_y(row_q[0], term_q[0] ^ (RANK == 1));
            cand_ra1 = addr_u(col_q, term_q[0] ^ (RANK == 1));
          end
          cand_preload       = (term_q == 2'd1);
          cand_preload_cov   = 1'b1;
          cand_preload_shift = SHIFT5;
          cand_round_shift   = 4'd5;
          cand_saturate      = SAT16;
          cand_file          = 1'b0;
          cand_entry         = 1'b1;
          cand_ent_last      = (row_q == 4'd15);
          cand_entry_start   = (term_q == 2'd0);
        end
      end

      // Squared column norms
      ST_NORM: begin
        cand_valid       = 1'b1;
        cand_first       = (row_q == 4'd0);
        cand_last        = (row_q == 4'd15);
        cand_ra0         = addr_w(row_q, part_q);
        cand_ra1         = addr_w(row_q, part_q);
        cand_conj_b      = 1'b1;
        cand_round_shift = 4'd4;
        cand_saturate    = UNS24;
        cand_dst         = 7'(N_BASE) + 7'(part_q);
        cand_tag         = TAG_NORM;
      end

      // Q_f = W_f y_f
      ST_QF: begin
        cand_valid       = root_seen_q | (root_done & ~floor_now);
        cand_ra0         = addr_w(row_q, first_col_q);
        cand_ra1         = 7'(YM_BASE);
        cand_round_shift = root_shift;
        cand_dst         = addr_u(row_q, 1'b0);
        cand_tag         = TAG_QF;
      end

      // p = Q_f^H W_s
      ST_P: begin
        cand_valid       = 1'b1;
        cand_first       = (row_q == 4'd0);
        cand_last        = (row_q == 4'd15);
        cand_ra0         = addr_u(row_q, 1'b0);
        cand_ra1         = addr_w(row_q, second_col);
        cand_conj_a      = 1'b1;
        cand_round_shift = 4'd14;
        cand_dst         = 7'(P_ADDR);
      end

      // V = W_s 2^8 - Q_f p, kept in the second U column
      ST_V: begin
        cand_valid         = 1'b1;
        cand_ra0           = addr_u(row_q, 1'b0);
        cand_ra1           = 7'(P_ADDR);
        cand_negate        = 1'b1;
        cand_preload       = 1'b1;
        cand_ra2           = addr_w(row_q, second_col);
        cand_preload_shift = (RANK == 2) ? SHIFT8 : SHIFT5;
        cand_round_shift   = 4'd8;
        cand_dst           = addr_u(row_q, 1'b1);
      end

      // Squared norm of V
      ST_NV: begin
        cand_valid       = 1'b1;
        cand_first       = (row_q == 4'd0);
        cand_last        = (row_q == 4'd15);
        cand_ra0         = addr_u(row_q, 1'b1);
        cand_ra1         = addr_u(row_q, 1'b1);
        cand_conj_b      = 1'b1;
        cand_round_shift = 4'd4;
        cand_saturate    = UNS24;
        cand_dst         = 7'(NV_ADDR);
        cand_tag         = TAG_NV;
      end

      // Q_s = V y_s, in place
      ST_QS: begin
        cand_valid       = root_seen_q | (root_done & usable_q);
        cand_ra0         = addr_u(row_q, 1'b1);
        cand_ra1         = 7'(YM_BASE + 1);
        cand_round_shift = root_shift;
        cand_dst         = addr_u(row_q, 1'b1);
      end

      default: begin
      end

    endcase
  end

  // ==========================================================================
  // Issue decision
  // ==========================================================================

  // A candidate reads in the next cycle, when a reduction now in stage 5 is
  // written and reaches it through the bypass. Destinations in stages 0 to 4
  // are not yet written, so a candidate that reads one waits.
  logic [6:0] pending_dst  [5];
  logic [4:0] pending_file;

  assign pending_dst[0]  = s0_dst;
  assign pending_file[0] = s0_valid & s0_last & s0_file;

  for (genvar stage = 1; stage < 5; stage++) begin : g_pending
    assign pending_dst[stage]  = track_dst[stage];
    assign pending_file[stage] = track_file[stage];
  end

  always_comb begin
    hazard = 1'b0;
    for (int stage = 0; stage < 5; stage++) begin
      if (pending_file[stage]) begin
        if (cand_ra0 == pending_dst[stage]) begin
          hazard = 1'b1;
        end
        if (cand_ra1 == pending_dst[stage]) begin
          hazard = 1'b1;
        end
        if (cand_preload && !cand_preload_cov && cand_ra2 == pending_dst[stage]) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // At most two entries are between their first read and their presentation
  // on ent_valid.
  logic [1:0] entries_q;
  logic       entry_leaves;

  assign entry_leaves = track_entry[5];
  assign entry_ok     = ent_room & ((entries_q - 2'(entry_leaves)) < 2'd2);
  assign issue        = cand_valid & ~hazard & (~cand_entry_start | entry_ok) & ~w_line_valid[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_q <= '0;
    end else begin
      entries_q <= entries_q + 2'(issue & cand_entry_start) - 2'(entry_leaves);
    end
  end

  // ==========================================================================
  // Issue stage registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= w_line_valid[3] | issue;
    end
  end

  // The term's fields load whenever a candidate is offered, issued or not,
  // because the issue decision left no time for their enables at 6.666 ns
  // (run record s150-measure-1). Only s0_valid follows the decision, and
  // every user of a field is qualified by it.
  always_ff @(posedge clk) begin
    if (w_line_valid[3]) begin
      s0_first         <= (w_line_col[3] == 4'd0);
      s0_last          <= (w_line_col[3] == 4'd15);
      s0_cov           <= 1'b1;
      s0_conj_a        <= (w_line_col[3] < w_line_row[3]);
      s0_conj_b        <= 1'b0;
      s0_negate        <= 1'b0;
      s0_preload       <= 1'b0;
      s0_preload_cov   <= 1'b0;
      s0_preload_shift <= SHIFT5;
      s0_round_shift   <= 4'd13;
      s0_saturate      <= SAT12;
      s0_file          <= 1'b1;
      s0_entry         <= 1'b0;
      s0_dst           <= addr_w(w_line_row[3], w_line_part[3]);
      s0_tag           <= TAG_NONE;
      s0_ent_last      <= 1'b0;
      s0_ra0           <= '0;
      s0_ra1           <= addr_u(w_line_col[3], w_line_part[3]);
      s0_ra2           <= '0;
    end else if (cand_valid) begin
      s0_first         <= cand_first;
      s0_last          <= cand_last;
      s0_cov           <= 1'b0;
      s0_conj_a        <= cand_conj_a;
      s0_conj_b        <= cand_conj_b;
      s0_negate        <= cand_negate;
      s0_preload       <= cand_preload;
      s0_preload_cov   <= cand_preload_cov;
      s0_preload_shift <= cand_preload_shift;
      s0_round_shift   <= cand_round_shift;
      s0_saturate      <= cand_saturate;
      s0_file          <= cand_file;
      s0_entry         <= cand_entry;
      s0_dst           <= cand_dst;
      s0_tag           <= cand_tag;
      s0_ent_last      <= cand_ent_last;
      s0_ra0           <= cand_ra0;
      s0_ra1           <= cand_ra1;
      s0_ra2           <= cand_ra2;
    end
  end

  // The register file registers its addresses itself, as one-hot row
  // selects, so each address output carries the value that its address
  // register loads at the next edge. At 7.5 ns the decode was in the read
  // cycle (run route-8), and at 6.666 ns it fails (run record
  // s150-measure-1). The registers stay, as the value held when nothing
  // loads, and the tracker's checks compare them with the file's copies.
  always_comb begin
    read0_addr = s0_ra0;
    read1_addr = s0_ra1;
    if (w_line_valid[3]) begin
      read0_addr = '0;
      read1_addr = addr_u(w_line_col[3], w_line_part[3]);
    end else if (cand_valid) begin
      read0_addr = cand_ra0;
      read1_addr = cand_ra1;
    end
  end

  assign issue_valid         = s0_valid;
  assign issue_first         = s0_first;
  assign issue_cov           = s0_cov;
  assign issue_conj_a        = s0_conj_a;
  assign issue_conj_b        = s0_conj_b;
  assign issue_negate        = s0_negate;
  assign issue_preload       = s0_preload;
  assign issue_preload_cov   = s0_preload_cov;
  assign issue_preload_shift = s0_preload_shift;
  assign issue_round_shift   = s0_round_shift;
  assign issue_saturate      = s0_saturate;

  // Result tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_file     <= '0;
      track_entry    <= '0;
      track_ent_last <= '0;
    end else begin
      track_file     <= {track_file[5:1], s0_valid & s0_last & s0_file};
      track_entry    <= {track_entry[5:1], s0_valid & s0_last & s0_entry};
      track_ent_last <= {track_ent_last[5:1], s0_valid & s0_last & s0_entry & s0_ent_last};
    end
  end

  always_ff @(posedge clk) begin
    track_dst[1] <= s0_dst;
    track_tag[1] <= s0_tag;
    for (int stage = 2; stage <= 6; stage++) begin
      track_dst[stage] <= track_dst[stage - 1];
      track_tag[stage] <= track_tag[stage - 1];
    end
  end

  assign write0_en   = track_file[6];

  // The file registers its write addresses, so write port 0 is given the
  // address of the next cycle.
  assign write0_addr = track_dst[5];

  assign ent_valid   = track_entry[6];
  assign ent_last    = track_ent_last[6];

  // ==========================================================================
  // Step program
  // ==========================================================================

  logic norm_ending;
  logic nv_ending;

  assign norm_ending = track_file[5] & (track_tag[5] == TAG_NORM) & (track_dst[5] == 7'(N_BASE + RANK - 1));
  assign nv_ending   = track_file[5] & (track_tag[5] == TAG_NV);
  assign floor_now   = below_q[0] & ((RANK == 1) | below_q[1]);
  assign store_go    = root_seen_q & (row_q == 4'd6) & (((state == ST_QF) & (RANK == 1)) | (state == ST_QS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      row_q       <= '0;
      col_q       <= '0;
      part_q      <= 1'b0;
      term_q      <= '0;
      y_mode_q    <= 1'b0;
      y_row_q     <= '0;
      y_col_q     <= 1'b0;
      floored_q   <= 1'b0;
      retry_q     <= 1'b0;
      root_seen_q <= 1'b0;
      first_col_q <= 1'b0;
    end else begin
      case (state)

        ST_IDLE: begin
          if (start) begin
            state     <= ST_LOAD;
            floored_q <= 1'b0;
            retry_q   <= 1'b0;
          end
        end

        ST_LOAD: begin
          state  <= ST_W;
          row_q  <= '0;
          col_q  <= '0;
          part_q <= 1'b0;
        end

        // One W term a cycle, column by column
        ST_W: begin
          col_q <= col_q + 4'd1;
          if (col_q == 4'd15) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              part_q <= ~part_q;
              if (part_q == 1'(RANK - 1)) begin
                state  <= ST_G;
                part_q <= 1'b0;
                term_q <= '0;
              end
            end
          end
        end

        ST_G: begin
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              term_q[0] <= ~term_q[0];
              if (term_q[0] == 1'(RANK - 1)) begin
                term_q[0] <= 1'b0;
                part_q    <= ~part_q;
                if (part_q == 1'(RANK - 1)) begin
                  state    <= ST_PROJ;
                  term_q   <= '0;
                  y_mode_q <= 1'b1;
                  y_row_q  <= '0;
                  y_col_q  <= 1'b0;
                  row_q    <= '0;
                  col_q    <= '0;
                end
              end
            end
          end
        end

        // Y of row i + 1 is formed before the last entry of row i, so that
        // its write is done before row i + 1 reads it.
        ST_PROJ: begin
          if (issue) begin
            term_q <= term_q + 2'd1;
            if (y_mode_q) begin
              if (term_q == 2'(RANK - 1)) begin
                term_q  <= '0;
                y_col_q <= ~y_col_q;
                if (y_col_q == 1'(RANK - 1)) begin
                  y_col_q  <= 1'b0;
                  y_mode_q <= 1'b0;
                end
              end
            end else if (term_q == 2'(2 * RANK - 1)) begin
              term_q <= '0;
              if (col_q == 4'd15) begin
                row_q <= row_q + 4'd1;
                col_q <= row_q + 4'd1;
                if (row_q == 4'd15) begin
                  state  <= ST_NORM;
                  row_q  <= '0;
                  part_q <= 1'b0;
                end
              end else begin
                col_q <= col_q + 4'd1;
                if (col_q == 4'd14) begin
                  y_mode_q <= 1'b1;
                  y_row_q  <= row_q + 4'd1;
                end
              end
            end
          end
        end

        ST_NORM: begin
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              part_q <= ~part_q;
              if (part_q == 1'(RANK - 1)) begin
                state <= ST_NORM_END;
              end
            end
          end
        end

        // The norm of the first usable column goes to the normalization unit
        // in the cycle that the last norm is written.
        ST_NORM_END: begin
          if (norm_ending) begin
            state       <= ST_QF;
            first_col_q <= (RANK == 2) & below_q[0];
            root_seen_q <= 1'b0;
            row_q       <= '0;
          end
        end

        ST_QF: begin
          if (root_done) begin
            root_seen_q <= 1'b1;
            if (floor_now) begin
              state     <= ST_FINISH;
              floored_q <= 1'b1;
            end
          end
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              state <= (RANK == 1) ? ST_STORE : ST_P;
            end
          end
        end

        ST_P: begin
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              state <= ST_V;
            end
          end
        end

        ST_V: begin
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              state <= ST_NV;
            end
          end
        end

        ST_NV: begin
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              state <= ST_NV_END;
            end
          end
        end

        ST_NV_END: begin
          if (nv_ending) begin
            state       <= ST_QS;
            root_seen_q <= 1'b0;
          end
        end

        // An unusable residual is retried once with a unit vector in place
        // of W_s. A second failure ends the step like an all-floor step.
        ST_QS: begin
          if (root_done) begin
            root_seen_q <= 1'b1;
            if (!usable_q) begin
              if (retry_q) begin
                state     <= ST_FINISH;
                floored_q <= 1'b1;
              end else begin
                state   <= ST_P;
                retry_q <= (RANK == 2);
              end
            end
          end
          if (issue) begin
            row_q <= row_q + 4'd1;
            if (row_q == 4'd15) begin
              state <= ST_STORE;
            end
          end
        end

        ST_STORE: begin
          if (proj_we_q && !store_q) begin
            state <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end

      endcase
    end
  end

  assign finish  = (state == ST_FINISH);
  assign floored = floored_q;

  // ==========================================================================
  // Step attributes
  // ==========================================================================

  logic [3:0] shift_next;

  // k = 15 - bit length of the largest diagonal entry
  always_comb begin
    shift_next = 4'd15;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (start_max_diag[bit_index]) begin
        shift_next = 4'(14 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_q <= '0;
      shift_q   <= '0;
      ram_q     <= 1'b0;
    end else if (start && state == ST_IDLE) begin
      channel_q <= start_channel;
      shift_q   <= shift_next;
      ram_q     <= start_ram;
    end
  end

  assign step_channel = channel_q;
  assign cov_shift    = shift_q;
  assign cov_rd_ram   = ram_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (state == ST_LOAD) begin
      active_q <= 1'b1;
    end else if (state == ST_FINISH) begin
      active_q <= 1'b0;
    end
  end

  assign step_active = active_q;

  // ==========================================================================
  // Gram-Schmidt flags
  // ==========================================================================

  logic [23:0] norm_result;
  logic [11:0] abs_real;
  logic [11:0] abs_imag;
  logic [12:0] weight;
  logic        norm_index;
  logic        norm_below;

  assign norm_result = mac_result[23:0];
  assign abs_real    = mac_result[11] ? 12'(-mac_result[11:0]) : mac_result[11:0];
  assign abs_imag    = mac_result[23] ? 12'(-mac_result[23:12]) : mac_result[23:12];
  assign weight      = {1'b0, abs_real} + {1'b0, abs_imag};
  assign norm_index  = (RANK == 2) & (track_dst[6] == 7'(N_BASE + 1));
  assign norm_below  = norm_result < FLOOR_LEVEL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_q    <= '0;
      limit_q    <= '0;
      usable_q   <= 1'b0;
      weight_q   <= '0;
      weak_row_q <= '0;
    end else if (track_file[6]) begin
      case (track_tag[6])
        TAG_NORM: begin
          below_q[norm_index] <= norm_below;
          if ((RANK == 2) && (norm_index ? below_q[0] : !norm_below)) begin
            limit_q <= norm_result[23:8];
          end
        end
        TAG_NV: begin
          usable_q <= (RANK == 2) && !norm_below && norm_result >= {8'd0, limit_q};
        end
        TAG_QF: begin
          if ((RANK == 2) && (track_dst[6][3:0] == 4'd0 || weight < weight_q)) begin
            weight_q   <= weight;
            weak_row_q <= track_dst[6][3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Covariance reads
  // ==========================================================================

  logic       cov_en_q;
  logic [7:0] cov_addr_q;
  logic       cov_scaled_q;
  logic       cov_final_q;
  logic [2:1] scaled_return;
  logic       release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_en_q      <= 1'b0;
      cov_scaled_q  <= 1'b0;
      cov_final_q   <= 1'b0;
      scaled_return <= '0;
      release_q     <= 1'b0;
    end else begin
      cov_en_q      <= (state == ST_W) | (issue & cand_entry_start);
      cov_scaled_q  <= (state != ST_W);
      cov_final_q   <= (state != ST_W) & (row_q == 4'd15);
      scaled_return <= {scaled_return[1], cov_en_q & cov_scaled_q};
      release_q     <= cov_en_q & cov_final_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ST_W) || (cand_valid && cand_entry_start)) begin
      cov_addr_q <= cov_addr(row_q, col_q);
    end
  end

  assign cov_rd_en        = cov_en_q;
  assign cov_rd_addr      = cov_addr_q;
  assign cov_release      = release_q;
  assign cov_preload_load = scaled_return[2];

  // W term line, aligned with the cov read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_line_valid <= '0;
    end else begin
      w_line_valid <= {w_line_valid[2:1], state == ST_W};
    end
  end

  always_ff @(posedge clk) begin
    w_line_row[1]  <= row_q;
    w_line_col[1]  <= col_q;
    w_line_part[1] <= part_q;
    w_line_row[2]  <= w_line_row[1];
    w_line_col[2]  <= w_line_col[1];
    w_line_part[2] <= w_line_part[1];
    w_line_row[3]  <= w_line_row[2];
    w_line_col[3]  <= w_line_col[2];
    w_line_part[3] <= w_line_part[2];
  end

  // ==========================================================================
  // Preload and normalization reads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_start_q <= 1'b0;
    end else begin
      root_start_q <= ((state == ST_NORM_END) & norm_ending) | ((state == ST_NV_END) & nv_ending);
    end
  end

  always_ff @(posedge clk) begin
    if (store_go) begin
      ra2_q <= addr_u(4'd0, 1'b0);
      ra3_q <= addr_u(4'd0, 1'b1);
    end else if (store_q) begin
      ra2_q <= addr_u(store_row_q + 4'd1, 1'b0);
      ra3_q <= addr_u(store_row_q + 4'd1, 1'b1);
    end else begin
      if (s0_valid && s0_preload && !s0_preload_cov) begin
        ra2_q <= s0_ra2;
      end
      if (state == ST_NORM_END) begin
        ra3_q <= 7'(N_BASE) + 7'((RANK == 2) & below_q[0]);
      end else if (state == ST_NV_END) begin
        ra3_q <= 7'(NV_ADDR);
      end
    end
  end

  // Ports 2 and 3 are given their next address in the same way.
  always_comb begin
    read2_addr = ra2_q;
    read3_addr = ra3_q;
    if (store_go) begin
      read2_addr = addr_u(4'd0, 1'b0);
      read3_addr = addr_u(4'd0, 1'b1);
    end else if (store_q) begin
      read2_addr = addr_u(store_row_q + 4'd1, 1'b0);
      read3_addr = addr_u(store_row_q + 4'd1, 1'b1);
    end else begin
      if (s0_valid && s0_preload && !s0_preload_cov) begin
        read2_addr = s0_ra2;
      end
      if (state == ST_NORM_END) begin
        read3_addr = 7'(N_BASE) + 7'((RANK == 2) & below_q[0]);
      end else if (state == ST_NV_END) begin
        read3_addr = 7'(NV_ADDR);
      end
    end
  end

  assign root_start = root_start_q;

  // ==========================================================================
  // Write ports 1 and 2
  // ==========================================================================

  assign substitute = (state == ST_P) & retry_q & issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_return <= '0;
      write1_en_q <= 1'b0;
      write2_en_q <= 1'b0;
    end else begin
      load_return <= {load_return[1], proj_en_q & ~proj_we_q};
      write1_en_q <= (load_return[2] & (RANK == 2)) | (root_done & ((state == ST_QF) | (state == ST_QS)));
      write2_en_q <= load_return[2] | substitute;
    end
  end

  // At RANK 1 the weakest row is never tracked, so row 0, the register's
  // reset value, is used as a constant. Synthesis removes the register, and
  // the netlist-to-RTL proof then finds the same constant in the RTL.
  logic [3:0] weak_row;

  assign weak_row = (RANK == 2) ? weak_row_q : 4'd0;

  // The unit vector for rule 7 is written through the load port, one row
  // per p term, in the cycle that the term reads it.
  always_ff @(posedge clk) begin
    load_row[1] <= proj_addr_q[3:0];
    load_row[2] <= load_row[1];
    if (load_return[2]) begin
      write1_addr_q <= addr_u(load_row[2], 1'b1);
      write1_data_q <= {(RANK == 2) ? proj_rdata[47:36] : 12'd0, proj_rdata[35:24]};
      write2_addr_q <= addr_u(load_row[2], 1'b0);
      write2_data_q <= proj_rdata[23:0];
    end else begin
      write1_addr_q <= 7'(YM_BASE) + 7'(state == ST_QS);
      write1_data_q <= {12'd0, root_mantissa};
      write2_addr_q <= addr_w(row_q, second_col);
      write2_data_q <= (row_q == weak_row) ? UNIT : 24'd0;
    end
  end

  // Write ports 1 and 2 carry the address of the next cycle, and their
  // enables and data those of the present cycle.
  assign write1_en   = write1_en_q;
  assign write1_addr = load_return[2] ? addr_u(load_row[2], 1'b1) : 7'(YM_BASE) + 7'(state == ST_QS);
  assign write1_data = write1_data_q;
  assign write2_en   = write2_en_q;
  assign write2_addr = load_return[2] ? addr_u(load_row[2], 1'b0) : addr_w(row_q, second_col);
  assign write2_data = write2_data_q;

  // ==========================================================================
  // Projector RAM windows
  // ==========================================================================

  // The load reads one row a cycle from the cycle after the request rises.
  // The store starts as the seventh Q term issues, so that each row is read
  // in the cycle that its last column is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_req_q  <= 1'b0;
      proj_en_q   <= 1'b0;
      proj_we_q   <= 1'b0;
      proj_addr_q <= '0;
      store_q     <= 1'b0;
      store_row_q <= '0;
    end else begin
      if (state == ST_IDLE && start) begin
        proj_req_q <= 1'b1;
      end else if (state == ST_LOAD) begin
        proj_en_q   <= 1'b1;
        proj_we_q   <= 1'b0;
        proj_addr_q <= {channel_q, 4'd0};
      end else if (proj_en_q && !proj_we_q) begin
        proj_addr_q <= proj_addr_q + 8'd1;
        if (proj_addr_q[3:0] == 4'd15) begin
          proj_en_q  <= 1'b0;
          proj_req_q <= 1'b0;
        end
      end else if (store_go) begin
        proj_req_q  <= 1'b1;
        store_q     <= 1'b1;
        store_row_q <= '0;
      end else if (store_q) begin
        proj_en_q   <= 1'b1;
        proj_we_q   <= 1'b1;
        proj_addr_q <= {channel_q, store_row_q};
        store_row_q <= store_row_q + 4'd1;
        if (store_row_q == 4'd15) begin
          store_q <= 1'b0;
        end
      end else if (proj_we_q) begin
        proj_en_q  <= 1'b0;
        proj_we_q  <= 1'b0;
        proj_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_q) begin
      proj_wdata_q <= {16'd0, (RANK == 2) ? read3_data : 24'd0, read2_data};
    end
  end

  // A host write to this channel up to the cycle before the store window
  // raises step_cancel, which holds to the end of the step, so every write
  // of the window is dropped.
  logic store_blocked;

  assign store_blocked = proj_we_q & step_cancel;
  assign proj_req      = proj_req_q;
  assign proj_en       = proj_en_q & ~store_blocked;
  assign proj_we       = proj_we_q & ~store_blocked;
  assign proj_addr     = proj_addr_q;
  assign proj_wdata    = proj_wdata_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The store reads row r in the cycle that Q term r is written, so the last
  // Q phase must issue a term in every cycle once it has begun.
  q_terms_unbroken : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(((state == ST_QS) || ((state == ST_QF) && (RANK == 1))) && root_seen_q && !issue)
  );

  // The store starts from the sequencer's state alone, because the issue
  // decision into port 2's selects failed at placement (run s150-place-1).
  // Once the root is seen, a Q term issues in every cycle, so the seventh
  // term issues with it.
  store_starts_on_issue : assert property (
    @(posedge clk) disable iff (!rst_n)
    !store_go || issue
  );

  at_most_two_entries : assert property (
    @(posedge clk) disable iff (!rst_n) entries_q <= 2'd2
  );

endmodule
