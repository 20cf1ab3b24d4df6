# ============================================================================
# goshenite_s150.mk
# OpenROAD-flow-scripts settings for goshenite_s150
# ============================================================================

# The speed grade takes the settings of goshenite, its outline and its pin
# edges, and changes its name, its own modules, its constraints and its
# clock tree.
S150_REPLACED = goshenite.sv goshenite_r2.sv tracker.sv tracker_seq.sv regfile.sv cmac.sv
S150_ROOT     = $(abspath $(dir $(DESIGN_CONFIG))..)

export VERILOG_FILES   = $(filter-out $(addprefix %/,$(S150_REPLACED)),$(sort $(wildcard $(S150_ROOT)/rtl/*.sv))) \
                         $(sort $(wildcard $(S150_ROOT)/rtl/s150/*.sv))
export CONSTRAINTS_DIR = $(S150_ROOT)/constraints/s150

include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

export DESIGN_NAME     = goshenite_s150
export DESIGN_NICKNAME = goshenite_s150

# ============================================================================
# Synthesis
# ============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 6666

# ============================================================================
# Floorplan
# ============================================================================

# goshenite's frozen outline, inherited from config.mk, with the same pin
# queries, macro positions and straps, so that the abstract differs from
# goshenite's only in the cell name. Signal layers keep 1.5 um clear along
# the pin edges, but for a window round each pin, as in goshenite_r2.
export PIN_EDGE_KEEPOUT = 1.5

# ============================================================================
# Clock tree
# ============================================================================

# The tree of goshenite_r2's release 1.3, sized to its loads, in place of
# goshenite's sg13g2_buf_16 throughout (plan, section Clock tree at RANK 2).
export CLOCK_GATE_DRIVER      = sg13g2_buf_4
export CLOCK_TREE_BUFFERS     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_BRANCH_BUFFER    = sg13g2_buf_8
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_buffer sg13g2_buf_4 \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                                -distance_between_buffers 100
export CLOCK_MACRO_CLUSTERING = 8 100
export CLOCK_GATE_REGIONS     = 1
export CLOCK_ROW_LEAF         = sg13g2_buf_16
export CLOCK_ROW_SPINES       = 2
export CLOCK_ROW_ROOTS        = 2
export REBUFFER_CHAIN_LIMIT   = 4

# ============================================================================
# Parasitics and repair after routing
# ============================================================================

# Wire estimates from placement on, fitted to sign-off's extraction of a
# routed run. r2-route-5's values read route-14's worst setup paths within
# 0.10 ns of sign-off, and route-14's own values 0.30 ns early (run record
# s150-rcfit-1), so the speed grade starts from r2-route-5's and is fitted
# again on its own first routed run.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc_s150.tcl
export LAYER_RC_FIT          = r2-route-5

export ECO_LOAD_BUFFER  = sg13g2_buf_4
export ECO_ESTIMATE     = placement

# ============================================================================
# Scan
# ============================================================================

# Core chains are evened out after their ends are traded, because the
# trades left 613 to 616 flops in run s150-place-3, over the floorplan
# check's spread of two (flow/scan.tcl).
export SCAN_BALANCE = 1

# ============================================================================
# Clock buffer fanout
# ============================================================================

# A tree buffer over the Liberty fanout limit of 8 is cloned after the tree
# (flow/cts_repair.tcl), because the lane gate's arm column buffer drove 16
# leaf buffers in run s150-trial-1 and sign-off's electrical check failed.
export CLOCK_FANOUT_LIMIT = 8

# ============================================================================
# Port cells
# ============================================================================

# The repair stage can give each port goshenite's cells from a table
# (ECO_PORT_CELLS, flow/eco.tcl, flow/goshenite_ports.tsv), so that the
# abstract's antenna figures equal goshenite's. It is not set, because in
# runs s150-trial-3 to s150-trial-7 it did not converge: each round's
# reroute put diodes or cells on a few more port nets (5 of 261 in the
# third round of s150-trial-7), and the third round read -0.534 ns.
