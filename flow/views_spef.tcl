# ============================================================================
# views_spef.tcl
# Extracted parasitics of the block at one corner
# ============================================================================

source [file dirname [info script]]/views_design.tcl

# A trial on a database that is not routed yet estimates the parasitics
# from placement (VIEWS_PARASITICS=placement).
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $spef.new
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {!$routed} {
    utl::error FLW 993 "No routed net in $::env(VIEWS_DB), so there is nothing to extract"
  }

  # The platform's rules hold one nominal model, index 0. Sign-off takes its
  # slow and fast parasitics from the same extraction with every capacitance
  # scaled by 1.12 and 0.88 (the C_UNIT of its SPEF). The views are scaled
  # alike, so that they match the signed-off timing.
  set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES) -corner 0
  adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  write_spef $spef.new

  read_spef $spef.new
  report_parasitic_annotation
}

file rename -force $spef.new $spef
utl::info FLW 976 "Parasitics of corner $corner written to $spef"
