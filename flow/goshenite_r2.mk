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

# Not frozen yet, so flow/outline.tcl sizes the L from the synthesized area.
export FLOORPLAN_DIE =
