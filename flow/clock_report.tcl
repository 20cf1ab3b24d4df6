# ============================================================================
# clock_report.tcl
# Clock tree latency, skew and slack after the tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# ============================================================================
# Arrival at every clock pin
# ============================================================================

# Latency of each register's and SRAM's active edge, midway between early
# and late, split into flops and macros by the master's class.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "sram" : "flop"}]
    dict for {corner seconds} $corners {
      dict lappend arrivals "$clock $kind $corner" [sta::time_sta_ui $seconds]
    }
  }
}

set report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
set report [open $report_file w]
puts $report "Clock arrival at the clock pins of 4_cts.odb, parasitics from placement, in ns"
puts $report ""
puts $report [format "%-11s %-5s %-6s %6s %8s %8s %8s %8s" \
  Clock Sinks Corner Count Minimum Mean Maximum Spread]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind corner
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-11s %-5s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $corner \
    [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
    [expr {$high - $low}]]
}
puts $report ""

# ============================================================================
# Tree size
# ============================================================================

set buffers 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*gcp* $master]} {
    incr gates
  } elseif {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  }
}
puts $report "Clock gates: $gates"
puts $report "Tree buffers and dummy loads: $buffers"
puts $report ""

# ============================================================================
# Slack by corner
# ============================================================================

puts $report [format "%-8s %10s %10s %10s %10s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {slow fast} {
  puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::worst_slack -max -corner $corner] \
    [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
puts $report ""
close $report

report_clock_skew -setup >> $report_file
report_clock_skew -hold >> $report_file
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

utl::info FLW 960 "Clock tree reported in $report_file"
