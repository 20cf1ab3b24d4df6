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
