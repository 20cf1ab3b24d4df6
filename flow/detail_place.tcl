# ============================================================================
# detail_place.tcl
# Supply connection after legalization
# ============================================================================

# Buffers from repair_design join the supply nets.
global_connect
