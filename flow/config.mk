# ============================================================================
# config.mk
# OpenROAD-flow-scripts settings for goshenite
# ============================================================================

export FLOW_DIR       := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT   := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = goshenite
export DESIGN_NICKNAME = goshenite

# ============================================================================
# Design
# ============================================================================

export VERILOG_FILES ?= $(filter-out %/goshenite_r2.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
# Each level reads the constraints of its own clock. The project's Makefile
# sets the folder by level, and the flow scripts read it from here.
export CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints
export SDC_FILE         = $(CONSTRAINTS_DIR)/flow.sdc

# SRAM views are taken from the PDK, because the platform folder carries
# only some of the kinds.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Timing is closed at the slow corner and hold is checked at the fast one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# No state encoding is changed, so that every register of the netlist keeps
# its RTL name and width. Recoded registers (the normalization unit's
# exponent became 12 one-hot flops) leave the netlist-to-RTL proof without
# partners for them.
export SYNTH_ARGS             = -nofsm

# ============================================================================
# Floorplan
# ============================================================================

# The outline follows from the synthesized cell area in PRE_FLOORPLAN_TCL.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl

export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT      = 1.5

# The outline was frozen with the RTL. flow/outline.tcl still derives the
# outline from the synthesized area and reports it beside this one, so a
# later RTL change shows its effect on the utilization without moving the
# pins, straps or macros.
export FLOORPLAN_DIE         = 2045.76 1368.36

export REMOVE_ABC_BUFFERS = 1

# Pin edges by interface, read by pins.tcl and checked by check_floorplan.py
export PINS_NOTCH = s_snap_tvalid s_snap_tready s_snap_tdata s_snap_tuser s_snap_tlast
export PINS_SOUTH = m_proj_tvalid m_proj_tready m_proj_tdata m_proj_tuser m_proj_tlast
export PINS_WEST  = hrdata hresp hreadyout \
                    hwdata haddr htrans hwrite hsize hburst hprot hsel hready \
                    fabric_clk fabric_rst_n core_rst_n core_clk \
                    scan_mode scan_en scan_in scan_out

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.60

# Sign-off extracts 12% more capacitance at the slow corner than the flow's
# estimates, and detailed routing lengthens the nets to the SRAM strips, so
# repair_design keeps a fifth of each limit in hand.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# Chains are stitched by location once global placement has placed the
# flops. New buffers are connected to the supplies after each step.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The arm's trunks and the tree's clustering and buffers are set before
# the tree is built. Port budgets follow the built tree, so the constraints
# are read again after it and timing is repaired there.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# Detailed routing and sign-off extraction took up to 0.08 ns of hold and
# 0.4 ns of setup from the slack at global route, so hold is repaired with
# 0.1 ns in hand. Setup is repaired with 0.2 ns, the core clock's setup
# uncertainty, because at 0.1 ns the register-file group's worst read path
# was left at +0.147 ns behind a fan-out of sg13g2_buf_1 cells.
export HOLD_SLACK_MARGIN      = 0.10
export SETUP_SLACK_MARGIN     = 0.20

# The repair stage gives a clock net a buffer where any clock pin, a tree
# buffer's input among them, is over the sign-off slew limit of 150 ps at
# the slow corner, and a repeater where the wire is long enough to split
# (flow/eco.tcl). Every repeater on the way to a port register adds to its
# clock arrival, which must stay within 0.5 ns of the mean. An SRAM output
# within 8% of its capacitance limit with sign-off's parasitics is buffered.
export ECO_CLOCK_BUFFER     = sg13g2_buf_16
export ECO_CLOCK_SLEW       = 0.15
export ECO_CLOCK_WIRE       = 400
export ECO_MACRO_CAP_MARGIN = 8

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Diodes are inserted after the global route and again after the detailed
# route, where the long nets over the SRAM strips are known.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ============================================================================
# Finishing
# ============================================================================

# Plain filler only, because the decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
