# ============================================================================
# views_design.tcl
# Final database with one corner's Liberty
# ============================================================================

# Each corner is read in a session of its own. With both loaded, the fast
# model would take the slow corner's clock latency.
set corner $::env(VIEWS_CORNER)

# Liberty by corner: standard cells, SRAM suffix
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
lassign [dict get $libraries $corner] cell_library sram_suffix

define_corners $corner
read_liberty $::env(PLATFORM_DIR)/lib/$cell_library
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $::env(SRAM_LIB_DIR)/$macro$sram_suffix
}

set spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
