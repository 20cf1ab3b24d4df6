# ============================================================================
# regfile_paths.tcl
# Register-file path group slack at both corners
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The stage is 3_place unless PATHS_STAGE names another, such as 4_cts.
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "3_place"}]

# A routed stage is timed in function mode against the built tree, with the
# parasitics that sign-off extracted for each corner (PATHS_SPEF_SLOW and
# PATHS_SPEF_FAST). Earlier stages are timed with the flow's constraints and
# parasitics estimated from placement. Either way the constraints are read
# from the project, because they form the register-file group.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
if {[info exists ::env(PATHS_SPEF_SLOW)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
  read_sdc $::env(PROJECT_ROOT)/constraints/regfile.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    set spef $::env(PATHS_SPEF_[string toupper $corner])
    if {![file isfile $spef]} {
      utl::error FLW 954 "No parasitics for corner $corner at $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted at sign-off, function mode"
} else {
  set ::clock_tree_built [expr {![string match 3_* $stage]}]
  read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
  read_sdc $::env(PROJECT_ROOT)/constraints/regfile.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set ::layer_rc_database $stage.odb
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The group is formed in the constraints, from these registers and nets.
set rows    $::regfile_rows
set inputs  $::regfile_inputs
set regfile tracker.operands

# ============================================================================
# Slack by corner
# ============================================================================

proc group_slack {group corner delay} {
  set ends [find_timing_paths -path_group $group -scenes $corner -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return "none"
  }
  return [format "%.3f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

set report_file $::env(REPORTS_DIR)/${stage}_regfile_paths.rpt
set report [open $report_file w]
puts $report "Timing of $stage.odb with parasitics $parasitics, in ns"
puts $report "Register file $regfile: [llength $rows] registers, [llength $inputs] input nets"
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s %14s %14s" \
  Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Regfile setup" "Regfile hold"]
foreach corner {slow fast} {
  puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f %14s %14s" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner] \
    [group_slack regfile $corner max] \
    [group_slack regfile $corner min]]
}
puts $report ""
close $report

report_checks -path_group regfile -scenes slow -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report_file
report_checks -path_group regfile -scenes fast -path_delay min -format full_clock_expanded \
  -digits 3 >> $report_file
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $report_file

utl::info FLW 951 "Register-file paths reported in $report_file"
