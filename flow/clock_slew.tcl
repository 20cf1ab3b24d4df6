# ============================================================================
# clock_slew.tcl
# Slew at every clock tree pin, one mode and corner
# ============================================================================

source [file dirname [info script]]/views_design.tcl

set mode   $::env(CLOCK_MODE)
set report $::env(CLOCK_SLEW_REPORT)

# ============================================================================
# Parasitics and constraints
# ============================================================================

set spef $::env(CLOCK_SPEF)
if {![file isfile $spef]} {
  utl::error FLW 970 "No parasitics for corner $corner at $spef"
}
read_spef $spef

set limit ""
foreach sdc $::env(CLOCK_SDC) {
  if {![file isfile $sdc]} {
    utl::error FLW 971 "No constraints for mode $mode at $sdc"
  }
  read_sdc $sdc
  set text [read [set channel [open $sdc]]]
  close $channel
  foreach {line value} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text] {
    set limit $value
  }
}
if {$limit eq ""} {
  utl::error FLW 972 "Mode $mode sets no clock-path transition limit"
}

# A lower limit is taken only to show that the check fails.
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set limit $::env(CLOCK_SLEW_LIMIT)
}

set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ============================================================================
# Clock network from the sources
# ============================================================================

# The walk follows each net from its driver to every load that STA sees
# carrying a clock, and through each such cell to the outputs that carry it
# on. A register's clock pin ends the walk because its outputs carry data.
proc pin_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set direction [get_property $pin direction]
  if {[$master isBlock]} {
    return sram
  }
  set cell [get_lib_cells -of_objects $inst]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return "tree $direction"
  }
  set carries 0
  foreach out [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[sta::is_clock $out]} {
      set carries 1
    }
  }
  if {[$master isSequential]} {
    return [expr {$carries ? "gate $direction" : "flop"}]
  }
  return [expr {$carries ? "logic $direction" : "sink"}]
}

set visited [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
}
while {[llength $queue] > 0} {
  set pin [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [get_full_name $pin]
  if {[dict exists $visited $name]} continue
  dict set visited $name $pin

  if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {[$load is_load] && [$load is_leaf] && [sta::is_clock $load]} {
        lappend queue $load
      }
    }
    $connected finish
  } else {
    foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[sta::is_clock $out]} {
        lappend queue $out
      }
    }
  }
}

# Every pin that STA counts in a clock network must have been reached, so
# that no branch is left out of the table.
set missed {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $visited [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  utl::error FLW 973 "[llength $missed] clock pins not reached from the sources, first [lindex $missed 0]"
}

# ============================================================================
# Slew by pin class
# ============================================================================

set slews [dict create]
dict for {name pin} $visited {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    utl::error FLW 974 "No slew at clock pin $name"
  }
  dict lappend slews [pin_class $pin] [list [expr {max($rise, $fall)}] $name]
}

set classes {port {tree input} {tree output} {gate input} {gate output} {logic input} {logic output} sram flop sink}
set total 0
set over_total 0
set channel [open $report w]
puts $channel "Clock pin slew, mode $mode, corner $corner, worse of rise and fall, limit [format %.3f $limit] ns"
puts $channel ""
puts $channel [format "%-13s %6s %8s %6s  %s" Class Pins Worst Over "Worst pin"]
foreach class $classes {
  if {![dict exists $slews $class]} {
    puts $channel [format "%-13s %6d %8s %6d" $class 0 - 0]
    continue
  }
  set entries [lsort -real -index 0 -decreasing [dict get $slews $class]]
  set over 0
  foreach entry $entries {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  lassign [lindex $entries 0] worst worst_pin
  puts $channel [format "%-13s %6d %8.3f %6d  %s" $class [llength $entries] $worst $over $worst_pin]
  incr total [llength $entries]
  incr over_total $over
}
puts $channel ""
puts $channel "Pins: $total"
puts $channel "Over the limit: $over_total"
puts $channel ""

if {$over_total > 0} {
  puts $channel "Pins over the limit"
  puts $channel ""
  dict for {class entries} $slews {
    foreach entry [lsort -real -index 0 -decreasing $entries] {
      if {[lindex $entry 0] > $limit} {
        puts $channel [format "%-13s %8.3f  %s" $class {*}$entry]
      }
    }
  }
  puts $channel ""
}
close $channel

if {$over_total > 0} {
  utl::error FLW 975 "$over_total clock pins over [format %.3f $limit] ns in mode $mode at corner $corner"
}
utl::info FLW 976 "$total clock pins within [format %.3f $limit] ns in mode $mode at corner $corner"
