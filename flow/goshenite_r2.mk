# ============================================================================
# goshenite_r2.mk
# OpenROAD-flow-scripts settings for goshenite_r2
# ============================================================================

# The derivative takes the settings of goshenite and changes only its name,
# its top level and its outline.
export VERILOG_FILES = $(filter-out %/goshenite.sv,$(sort $(wildcard $(abspath $(dir $(DESIGN_CONFIG))..)/rtl/*.sv)))

include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

export DESIGN_NAME     = goshenite_r2
export DESIGN_NICKNAME = goshenite_r2

# The outline was frozen with the derivative's RTL, at 45.96% of the cells
# at the floorplan over the core L. flow/outline.tcl still reports the
# outline that the synthesized area gives beside it.
export FLOORPLAN_DIE = 2177.28 1451.52

# Every signal layer is kept 1.5 um clear along the pin edges, but for a
# window round each pin (flow/pins.tcl), because an inner net ran along the
# notch edge in run r2-route-2. goshenite keeps release 1.0.1's layout.
export PIN_EDGE_KEEPOUT = 1.5

# The step and lane clock gates drive a sg13g2_buf_4, which drives the
# tree's sg13g2_buf_16. Straight into the sg13g2_buf_16, the step gate's
# output reached 159 ps in run r2-route-2 (flow/cts.tcl).
export CLOCK_GATE_DRIVER = sg13g2_buf_4

# A load pin over its slew limit after routing gets a sg13g2_buf_4 beside
# it in the repair stage, because snap_ram0's A_ADDR[3] stayed at 0.66 ns
# of 0.595 ns over three rounds of buffering its driver (run r2-route-3).
export ECO_LOAD_BUFFER = sg13g2_buf_4

# Nets that a repair round changes are timed with a placement estimate of
# their wire. Without one they were timed as wire-load nets with no wire,
# and in run r2-route-4 the last round read +0.203 ns of setup where
# sign-off then found -0.283 ns (flow/eco.tcl).
export ECO_ESTIMATE = placement

# The repair rounds continue until sign-off's extraction reads the level's
# setup goal, not merely a non-negative slack.
export ECO_SETUP_TARGET = 0.10

# ============================================================================
# Clock tree
# ============================================================================

# Buffers sized to their load in place of sg13g2_buf_16 throughout, which
# gave 19.3 of the 22.4 mW of clock power in run r2-route-5. A leaf of eight
# clock pins within 50 um loads a sg13g2_buf_4 with about 35 fF, and a
# branch drives up to eight leaf inputs over 100 um segments. The root,
# trunks, chains, gate and SRAM drivers stay sg13g2_buf_16.
export CLOCK_TREE_BUFFERS  = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_BRANCH_BUFFER = sg13g2_buf_8
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -sink_clustering_buffer sg13g2_buf_4 \
                             -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
                             -distance_between_buffers 100

# Row gates and SRAM drivers in clusters of up to eight within 100 um, so
# that a sg13g2_buf_8 branch can drive them
export CLOCK_MACRO_CLUSTERING = 8 100

# The lane gate's sinks in the arm's east column and channel get buffers of
# their own, so that no gated leaf net crosses an SRAM strip.
export CLOCK_GATE_REGIONS = 1

# Each register-file row gets a subtree by script, two cells deep.
export CLOCK_ROW_LEAF = sg13g2_buf_16

# Each half of a row gets a spine of its own at its centroid, driving two
# leaves of six flops. One spine for the whole row drove its three leaves
# over up to 977 um of routed wire at up to 0.25 ns in trial r2-trial-6,
# and the repair stage's 113 clock buffers on those spines spread the
# block's flops over 0.605 ns. At the clock tree stage (trial r2-cts-4)
# the split left no row pin over 150 ps, against seven, for the same clock
# power estimate.
export CLOCK_ROW_SPINES = 2

# The gate's buffer drives a root for each half beside it, and each root
# drives its half's spine alone. A row spine of 408 um routed in r2-trial-6
# carried 480 ohm, 300 of it in 15 vias that the placement estimate does
# not count, so a net that carries both halves' wire is left to none.
export CLOCK_ROW_ROOTS = 2

# Rebuffer chains of more than four cells are removed after the repair at
# the clock tree and the repair run again (flow/cts_repair.tcl).
export REBUFFER_CHAIN_LIMIT = 4

# Wire estimates from the clock tree on, fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
