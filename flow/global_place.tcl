# ============================================================================
# global_place.tcl
# Scan stitching and supply connection after global placement
# ============================================================================

source $::env(FLOW_DIR)/scan.tcl

# Buffers from timing-driven placement join the supply nets.
global_connect
