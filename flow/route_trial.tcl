# ============================================================================
# route_trial.tcl
# Trial global route of the placed design
# ============================================================================

# Placement parasitics assume Steiner wires over the SRAM strips, but only
# Metal5 crosses them and it runs east-west, so nets that cross a strip
# detour around its end. A trial global route shows those detours before
# the tree is built. Nothing is written back to the placed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion $::env(REPORTS_DIR)/3_route_trial_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion

set markers 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
  close $channel
}

estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/3_route_trial.rpt w]
puts $report "Trial global route of 3_place.odb, parasitics from the global route, in ns"
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {slow fast} {
  puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
puts $report ""
puts $report "Congested gcells (overflow markers): $markers"
puts $report ""
close $report

report_checks -scenes slow -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 >> $::env(REPORTS_DIR)/3_route_trial.rpt
report_checks -scenes slow -path_delay max -group_path_count 30 -format end \
  >> $::env(REPORTS_DIR)/3_route_trial.rpt

utl::info FLW 970 "Trial global route: $markers congested gcells"
