# ============================================================================
# clocks.tcl
# Insertion delay with and without the port driver
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views_design.tcl
read_spef $::env(INTEGRATION_SPEF)

# The driving cells of the sign-off constraints are kept aside while they
# are read, so that the tree is first timed from an ideal edge at each
# clock port, and applied afterwards.
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {![llength $driving_cells]} {
  utl::error FLW 946 "The function constraints set no driving cell"
}

# Latency of each register's and SRAM's active edge, midway between early
# and late, as the final clock tree report reads it
proc arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set kind [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "sram" : "flop"}]
      dict for {corner seconds} $corners {
        dict lappend found "$clock $kind" [sta::time_sta_ui $seconds]
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ideal [arrivals]
foreach command $driving_cells {
  set_driving_cell {*}$command
}
set driven [arrivals]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(INTEGRATION_REPORT) w]
puts $report "Insertion delay at the $corner corner, in ns, with sign-off's parasitics"
puts $report ""
puts $report [format "%-11s %-5s %6s %8s %8s %8s %14s %8s" \
  Clock Sinks Count Minimum Mean Maximum "Ideal edge" Driver]
set rows 0
foreach key {{core_clk flop} {core_clk sram} {fabric_clk flop}} {
  if {![dict exists $driven $key] || ![dict exists $ideal $key]} {
    puts $report "FAIL no [lindex $key 1] clock pin of [lindex $key 0]"
    continue
  }
  set times [dict get $driven $key]
  set with [mean $times]
  set without [mean [dict get $ideal $key]]
  puts $report [format "%-11s %-5s %6d %8.3f %8.3f %8.3f %14.3f %8.3f" {*}$key [llength $times] \
    [tcl::mathfunc::min {*}$times] $with [tcl::mathfunc::max {*}$times] $without [expr {$with - $without}]]
  incr rows
}
puts $report ""
puts $report "The ideal edge column is the mean with no driving cell on the clock port,"
puts $report "and the driver column the difference."
puts $report ""
puts $report [expr {$rows == 3 ? "clocks PASS" : "clocks FAIL"}]
close $report
exit [expr {$rows == 3 ? 0 : 1}]
