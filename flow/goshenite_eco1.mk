# ============================================================================
# goshenite_eco1.mk
# OpenROAD-flow-scripts settings for goshenite_eco1
# ============================================================================

# The ECO level synthesizes the patched copy of goshenite's RTL with
# goshenite's own settings. Its layout is goshenite's routed database with
# the changed cones carried in (flow/functional_eco.tcl), so no other stage
# of the flow runs for it.
export VERILOG_FILES = $(filter-out %/goshenite_r2.sv,$(sort $(wildcard $(abspath $(dir $(DESIGN_CONFIG))..)/build/eco1/src/rtl/*.sv)))

include $(abspath $(dir $(DESIGN_CONFIG)))/config.mk

export DESIGN_NICKNAME = goshenite_eco1

# The sign-off limit on fanout, which the patched cone is held to
export ECO_MAX_FANOUT    = 8
export ECO_FANOUT_BUFFER = sg13g2_buf_2
