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
