# ============================================================================
# clock_report.tcl
# Clock tree latency, skew and slack
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The stage is 4_cts unless CLOCK_STAGE names another. A routed stage is
# timed in function mode with the parasitics that sign-off extracted for
# each corner (CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST).
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF_SLOW)]} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
  foreach corner {slow fast} {
    set spef $::env(CLOCK_SPEF_[string toupper $corner])
    if {![file isfile $spef]} {
      utl::error FLW 961 "No parasitics for corner $corner at $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "extracted at sign-off, function mode"
} else {
  load_design $stage.odb $stage.sdc
  source /opt/signoff/sdc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/${stage}_clock_tree.rpt
set report [open $report_file w]
puts $report "Clock tree of $stage.odb, parasitics $parasitics, in ns"
puts $report ""

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Latency of each register's and SRAM's active edge, midway between early
# and late, split into flops and macros by the master's class.
set arrivals {}
set latency {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set kind [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "sram" : "flop"}]
    dict for {corner seconds} $corners {
      dict lappend arrivals "$clock $kind $corner" [sta::time_sta_ui $seconds]
      dict set latency [get_full_name $pin] $corner [sta::time_sta_ui $seconds]
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts $report "Insertion delay at the clock pins"
puts $report ""
puts $report [format "%-11s %-5s %-6s %6s %8s %8s %8s %8s" \
  Clock Sinks Corner Count Minimum Mean Maximum Skew]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock kind corner
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-11s %-5s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $corner \
    [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}
puts $report ""

# ============================================================================
# SRAM clocks against their read flops
# ============================================================================

# A read starts at the SRAM's clock and ends at the flops behind its data
# outputs, so the lead of the SRAM's clock over theirs is read margin.
puts $report "SRAM clock lead over the mean of its read flops"
puts $report ""
puts $report [format "%-18s %-6s %8s %10s %8s" SRAM Corner "SRAM" "Read flops" Lead]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin [get_full_name [get_pins $name/A_CLK]]
  set flops {}
  foreach path [find_timing_paths -from [get_pins $name/A_DOUT*] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_full_name [[$path pin] instance]]
    if {[dict exists $latency $cell/CLK]} {
      lappend flops $cell/CLK
    }
  }
  foreach corner {slow fast} {
    set flop_times {}
    foreach flop [lsort -unique $flops] {
      lappend flop_times [dict get $latency $flop $corner]
    }
    set sram_time [dict get $latency $clock_pin $corner]
    set flop_mean [mean $flop_times]
    puts $report [format "%-18s %-6s %8.3f %10.3f %8.3f" $name $corner $sram_time $flop_mean \
      [expr {$flop_mean - $sram_time}]]
  }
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
  } elseif {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]] ||
            [string match eco_clock* [$inst getName]]} {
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
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -scenes fast -path_delay min -group_path_count 20 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

utl::info FLW 960 "Clock tree reported in $report_file"
