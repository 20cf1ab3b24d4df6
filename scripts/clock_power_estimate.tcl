# ============================================================================
# clock_power_estimate.tcl
# Clock network power of a trial tree
# ============================================================================

set cells_file $::env(CLOCK_POWER_CELLS)
set activity_file [expr {[info exists ::env(CLOCK_ACTIVITY)] ? $::env(CLOCK_ACTIVITY) : ""}]
if {$activity_file eq "" || ![file isfile $activity_file]} {
  utl::error FLW 912 "No reference activity file at '$activity_file' (CLOCK_ACTIVITY)"
}

# ============================================================================
# Libraries and database
# ============================================================================

# Typical corner, as sign-off reads power
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $::env(SRAM_LIB_DIR)/${macro}_typ_1p20V_25C.lib
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Extracted parasitics of the typical corner (CLOCK_SPEF), or the placement
# estimate (CLOCK_ESTIMATE=placement), made once the clocks are known so
# that clock nets take the clock wire values
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : ""}]
if {$spef ne "" && $estimate ne ""} {
  utl::error FLW 913 "CLOCK_SPEF and CLOCK_ESTIMATE are both set, give one"
}
if {$spef ne ""} {
  if {![file isfile $spef]} {
    utl::error FLW 914 "No parasitics at $spef"
  }
  read_spef $spef
} elseif {$estimate ne "placement"} {
  utl::error FLW 915 "No parasitics: CLOCK_SPEF is not set and CLOCK_ESTIMATE is '$estimate', not placement"
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]

if {$estimate eq "placement"} {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(CLOCK_RC_TCL)] && $::env(CLOCK_RC_TCL) ne ""} {
    set rc_file $::env(CLOCK_RC_TCL)
  }
  if {![file isfile $rc_file]} {
    utl::error FLW 916 "No layer values at $rc_file"
  }
  set ::layer_rc_database [file tail $::env(VIEWS_DB)]
  source $rc_file
  estimate_parasitics -placement
  set scene [sta::cmd_scene]
  utl::info FLW 917 [format "Placement estimate from %s: clock wire %.4f ohm/um %.4f fF/um" $rc_file \
    [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}

# ============================================================================
# Reference activity
# ============================================================================

# Sign-off's activity file sets one element of ::so::activity a line, in
# toggles per second and duty, and then applies them all. Only the elements
# are read, because the buffers of a new tree have other names.
set reference [dict create]
set channel [open $activity_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {[string match "foreach *" $line]} break
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    close $channel
    utl::error FLW 918 "Unparsed line $number of $activity_file"
  }
  dict set reference [subst -nocommands -novariables $name] [list $density $duty]
}
close $channel
if {![dict size $reference]} {
  utl::error FLW 919 "No activity in $activity_file"
}

proc reference_activity {object} {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![dict exists $::reference $name]} {
    utl::error FLW 925 "No activity for $name in $::activity_file"
  }
  return [dict get $::reference $name]
}

# ============================================================================
# Walk from the sources
# ============================================================================

# Every pin of the network takes the activity of the nearest clock gate
# above it, or of the port. An inverter's output takes the inverse duty.
# The gates keep their names from one tree to the next, so their enable
# and test pins are taken from the reference too.
set activity [dict create]
set gate_pins {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list $source [reference_activity $source]]
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] pin value
  set name [get_full_name $pin]
  if {[dict exists $activity $name]} continue

  if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
    if {![get_property $pin is_port]} {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match sg13g2_*gcp* $master]} {
        set value [reference_activity $pin]
        foreach input [get_pins -of_objects $inst -filter "direction==input"] {
          if {![sta::is_clock $input]} {
            lappend gate_pins [list $input [reference_activity $input]]
          }
        }
      } elseif {[get_property [get_lib_cells -of_objects $inst] is_inverter]} {
        lassign $value density duty
        set value [list $density [expr {1.0 - $duty}]]
      }
    }
    dict set activity $name [list $pin {*}$value]

    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {[$load is_load] && [$load is_leaf] && [sta::is_clock $load]} {
        lappend queue [list $load $value]
      }
    }
    $connected finish
  } else {
    dict set activity $name [list $pin {*}$value]
    foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[sta::is_clock $out]} {
        lappend queue [list $out $value]
      }
    }
  }
}

# ============================================================================
# Activity
# ============================================================================

# The file's rates are per second and -density takes them per time unit.
set time_unit [sta::time_ui_sta 1.0]
set groups [dict create]
dict for {name entry} $activity {
  lassign $entry pin density duty
  if {[get_property $pin is_port]} {
    # set_power_activity refuses a clock port, so its rate is set per second here
    sta::set_power_input_port_activity [get_ports $name] $density $duty
  } else {
    dict lappend groups [list $density $duty] $pin
  }
}
foreach entry $gate_pins {
  lassign $entry pin value
  dict lappend groups $value $pin
}
dict for {value pins} $groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * $time_unit}] -duty $duty
}

# The timer keeps its own clock rate on a pin that no gate is above, which
# is the port's rate of the reference when the workload ran at the
# constraint's period. So the rate in use is held to the one set, whatever
# its origin.
set missing {}
dict for {name entry} $activity {
  lassign $entry pin density duty
  lassign [get_property $pin activity] used used_duty origin
  if {$origin eq "unknown" || abs($used - $density) > 1e-3 * $density + 1.0 || abs($used_duty - $duty) > 0.01} {
    lappend missing "$name ($origin $used $used_duty, set $density $duty)"
  }
}
if {[llength $missing]} {
  utl::error FLW 926 "[llength $missing] clock network pins without the activity set, first [lindex $missing 0]"
}

# ============================================================================
# Power of the network's cells
# ============================================================================

# Cells with a clock output, and cells whose clock input is no register's
# (dummy loads). Registers and SRAMs count as sequential and macro power.
set registers [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set registers [get_full_name $pin] 1
  }
}
set cells [dict create]
dict for {name entry} $activity {
  set pin [lindex $entry 0]
  if {[get_property $pin is_port]} continue
  if {[get_property $pin direction] eq "output" || ![dict exists $registers $name]} {
    set inst [get_cells -of_objects $pin]
    dict set cells [get_full_name $inst] $inst
  }
}

set channel [open $cells_file w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
set sums {0.0 0.0 0.0 0.0}
dict for {name inst} $cells {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $power] != 4} {
    utl::error FLW 927 "No power for clock cell $name"
  }
  puts $channel [join [list [string map {\\ {}} $name] [get_property $inst ref_name] {*}$power] \t]
  set sums [lmap sum $sums part $power {expr {$sum + $part}}]
}
close $channel

lassign [lmap sum $sums {expr {$sum * 1e3}}] internal switching leakage total
utl::info FLW 928 [format "%d clock cells, %.3f mW: internal %.3f, switching %.3f, leakage %.4f, in %s" \
  [dict size $cells] $total $internal $switching $leakage $cells_file]
