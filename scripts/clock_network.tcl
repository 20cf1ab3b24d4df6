# ============================================================================
# clock_network.tcl
# Clock network pins with arrival, slew and wire
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views_design.tcl

set table $::env(CLOCK_TABLE)

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Extracted parasitics (CLOCK_SPEF), or the placement estimate of a
# database that is not routed yet (CLOCK_ESTIMATE=placement). The estimate
# is made once the constraints are read, so that clock nets take the clock
# wire values.
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : ""}]
if {$spef ne "" && $estimate ne ""} {
  utl::error FLW 933 "CLOCK_SPEF and CLOCK_ESTIMATE are both set, give one"
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    utl::error FLW 955 "No parasitics at $spef"
  }
  read_spef $spef
} elseif {$estimate ne "placement"} {
  utl::error FLW 934 "No parasitics: CLOCK_SPEF is not set and CLOCK_ESTIMATE is '$estimate', not placement"
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

# The layer values are the platform's, or those of CLOCK_RC_TCL in their
# place.
if {$estimate eq "placement"} {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_RC_TCL)] && $::env(CLOCK_RC_TCL) ne ""} {
    set rc_file $::env(CLOCK_RC_TCL)
  }
  if {![file isfile $rc_file]} {
    utl::error FLW 935 "No layer values at $rc_file"
  }
  set ::layer_rc_database [file tail $::env(VIEWS_DB)]
  source $rc_file
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
  utl::info FLW 936 [format "Placement estimate from %s: clock wire %.4f ohm/um %.4f fF/um, signal wire %.4f ohm/um %.4f fF/um" \
    $rc_file [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}] \
    [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
}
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

  # Under the placement estimate the wire column holds the net's
  # half-perimeter, even where the database has routing.
  set wire ""
  if {$direction eq "output"} {
    set net [$term getNet]
    if {$net ne "NULL" && $estimate eq "placement"} {
      set box [$net getTermBBox]
      set wire [format %.1f [expr {([$box dx] + [$box dy]) / double($dbu)}]]
    } elseif {$net ne "NULL" && [$net getWire] ne "NULL"} {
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
set wire_kind [expr {$estimate eq "placement" ? "half-perimeter of each net" : "routed length"}]
utl::info FLW 958 "[llength $order] clock pins and [dict size $latency] registers in $table, wire as $wire_kind"
