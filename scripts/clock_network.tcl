# ============================================================================
# clock_network.tcl
# Clock network pins with arrival, slew and wire
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views_design.tcl

set table $::env(CLOCK_TABLE)

# ============================================================================
# Parasitics and constraints
# ============================================================================

set spef $::env(CLOCK_SPEF)
if {![file isfile $spef]} {
  utl::error FLW 955 "No parasitics at $spef"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

# ============================================================================
# Walk from the sources
# ============================================================================

# Each pin keeps the pin that it was reached from: a load its net's driver,
# an output the clock input of its own cell. A register's clock pin ends
# the walk because its outputs carry data.
set parent [dict create]
set order {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list $source ""]
  }
}
while {[llength $queue]} {
  lassign [lindex $queue 0] pin from
  set queue [lrange $queue 1 end]
  set name [get_full_name $pin]
  if {[dict exists $parent $name]} continue
  dict set parent $name $from
  lappend order $pin

  if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {[$load is_load] && [$load is_leaf] && [sta::is_clock $load]} {
        lappend queue [list $load $name]
      }
    }
    $connected finish
  } else {
    foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[sta::is_clock $out]} {
        lappend queue [list $out $name]
      }
    }
  }
}

# ============================================================================
# Register latency
# ============================================================================

# Midway between early and late at the active edge, as the clock tree
# report reads it
set latency [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set latency [get_full_name $pin] [sta::time_sta_ui $seconds]
    }
  }
}

# ============================================================================
# Table
# ============================================================================

# Routed length of a net, vias left out
proc wire_length {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  set total 0
  while {[$itr getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      if {![[$shape cget -shape] isVia]} {
        set total [expr {$total + abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $total
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $table w]
puts $channel [join {pin parent cell master direction x y early late slew latency wire} \t]
foreach pin $order {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value]} {
      utl::error FLW 956 "No rising arrival or slew at clock pin $name"
    }
  }

  if {[get_property $pin is_port]} {
    set cell ""
    set master port
    set direction output
    set term [$block findBTerm $name]
    set object [lindex [$term getBPins] 0]
  } else {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set term [sta::sta_to_db_pin $pin]
    set object $term
    set master [[[$object getInst] getMaster] getName]
    set direction [get_property $pin direction]
  }
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set wire ""
  if {$direction eq "output"} {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set wire [format %.1f [expr {[wire_length [$net getWire]] / double($dbu)}]]
    }
  }

  set register ""
  if {[dict exists $latency $name]} {
    set register [format %.4f [dict get $latency $name]]
  }
  puts $channel [join [list $name [dict get $parent $name] $cell $master $direction \
    [format %.2f $x] [format %.2f $y] [format %.4f $early] [format %.4f $late] \
    [format %.4f $slew] $register $wire] \t]
}
close $channel

if {![dict size $latency]} {
  utl::error FLW 957 "No register latency found"
}
utl::info FLW 958 "[llength $order] clock pins and [dict size $latency] registers in $table"
