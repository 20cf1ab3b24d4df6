# ============================================================================
# layer_rc_compare.tcl
# Wire capacitance and setup slack under one parasitics source
# ============================================================================

set database   $::env(COMPARE_DB)
set parasitics $::env(COMPARE_PARASITICS)
set output     $::env(COMPARE_TABLE)
if {![file isfile $database]} {
  utl::error FLW 905 "No database at $database"
}
if {$parasitics ni {platform fitted extracted}} {
  utl::error FLW 906 "COMPARE_PARASITICS is '$parasitics', not platform, fitted or extracted"
}

# ============================================================================
# Design at the slow corner
# ============================================================================

# One named corner, so that a fitted file takes its slow values
define_corners slow
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $database

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $::env(SRAM_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
read_sdc $::env(CONSTRAINTS_DIR)/regfile.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ============================================================================
# Parasitics
# ============================================================================

# The estimates are made once the clocks exist, so that clock nets take
# the clock wire values.
switch $parasitics {
  platform {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  fitted {
    set rc_file $::env(COMPARE_RC_TCL)
    if {![file isfile $rc_file]} {
      utl::error FLW 905 "No fitted wire values at $rc_file"
    }
    set ::layer_rc_database [file tail $database]
    source $rc_file
    estimate_parasitics -placement
  }
  extracted {
    set spef $::env(COMPARE_SPEF)
    if {![file isfile $spef]} {
      utl::error FLW 905 "No parasitics at $spef"
    }
    read_spef $spef
  }
}
set scene [sta::cmd_scene]
sta::find_timing_cmd 1

# ============================================================================
# Wire capacitance
# ============================================================================

set channel [open $output w]
puts $channel [join [list kind name value wire launch data capture] \t]

set nets 0
set total 0.0
set clock_total 0.0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} continue
  set capacitance [$net wire_capacitance $scene max]
  if {$capacitance <= 0} continue
  incr nets
  set total [expr {$total + $capacitance}]
  if {[$db_net getSigType] eq "CLOCK"} {
    set clock_total [expr {$clock_total + $capacitance}]
  }
}
if {$nets == 0} {
  utl::error FLW 907 "No net carries wire capacitance under $parasitics parasitics"
}
puts $channel [join [list total nets $nets "" "" "" ""] \t]
puts $channel [join [list total wire_pf [format %.3f [expr {$total * 1e12}]] "" "" "" ""] \t]
puts $channel [join [list total clock_wire_pf [format %.3f [expr {$clock_total * 1e12}]] "" "" "" ""] \t]

# ============================================================================
# Setup slack
# ============================================================================

set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
  utl::error FLW 907 "No constrained setup path"
}
puts $channel [join [list worst [get_full_name [$worst pin]] \
  [format %.4f [sta::time_sta_ui [$worst slack]]] "" "" "" ""] \t]

# The worst endpoints are found under extraction, and each estimate reads
# the same endpoints from the list that extraction wrote.
set ends {}
if {$parasitics eq "extracted"} {
  set count [expr {[info exists ::env(COMPARE_COUNT)] ? $::env(COMPARE_COUNT) : 20}]
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    if {$pin ni $ends} {
      lappend ends $pin
    }
    if {[llength $ends] == $count} break
  }
  if {[llength $ends] < $count} {
    utl::error FLW 907 "Only [llength $ends] setup endpoints, $count asked for"
  }
} else {
  set list_file $::env(COMPARE_ENDPOINTS)
  if {![file isfile $list_file]} {
    utl::error FLW 905 "No endpoint list at $list_file"
  }
  set list_channel [open $list_file]
  foreach line [lrange [split [string trim [read $list_channel]] \n] 1 end] {
    lassign [split $line \t] kind pin
    if {$kind eq "endpoint"} {
      lappend ends $pin
    }
  }
  close $list_channel
  if {![llength $ends]} {
    utl::error FLW 905 "No endpoint in $list_file"
  }
}

# Each endpoint's worst path gives its slack, the wire capacitance of the
# data nets along it in fF, the launching clock's arrival, the data path's
# delay and the capturing clock's delay. The path's pins run back from the
# endpoint, through the launching register into its clock tree, where the
# sum stops. The launching clock's arrival is read last, because reading a
# pin's arrival ahead of a path end's own figures crashed the timer
# (segmentation fault in PathEnd::dataArrivalTimeOffset).
foreach pin $ends {
  set found [get_pins -quiet $pin]
  if {![llength $found]} {
    utl::error FLW 908 "Endpoint $pin is not in $database"
  }
  set path_end [lindex [find_timing_paths -to $found -path_delay max -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    utl::error FLW 908 "No setup path to $pin under $parasitics parasitics"
  }
  set slack   [sta::time_sta_ui [$path_end slack]]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]

  set seen {}
  set wire 0.0
  set clock_pin ""
  foreach path_pin [[$path_end path] pins] {
    set net [$path_pin net]
    if {$net eq "NULL" || $net eq ""} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      set clock_pin $path_pin
      break
    }
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
  }
  set launch [expr {$clock_pin eq "" ? 0.0 : [get_property $clock_pin arrival_max_rise]}]

  puts $channel [join [list endpoint $pin [format %.4f $slack] [format %.2f [expr {$wire * 1e15}]] \
    [format %.4f $launch] [format %.4f [expr {$arrival - $launch}]] [format %.4f $capture]] \t]
}
close $channel
utl::info FLW 909 "Wire capacitance and setup slack under $parasitics parasitics in $output"
