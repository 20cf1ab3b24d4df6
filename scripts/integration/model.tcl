# ============================================================================
# model.tcl
# Timing model without the on-chip variation correction
# ============================================================================

# The session of flow/views_timing.tcl up to write_timing_model, so that
# the check arcs come out as the tool gives them, before they are measured
# again on the derated block.
source $::env(PROJECT_ROOT)/flow/views_design.tcl
read_spef $spef

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $::env(VIEWS_DIR)/func_$corner.sdc

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(INTEGRATION_LIB)
