# ============================================================================
# clock_paths.tcl
# Worst setup paths with their clocks, as JSON
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views_design.tcl

set output $::env(CLOCK_PATHS)
set count [expr {[info exists ::env(CLOCK_PATH_COUNT)] ? $::env(CLOCK_PATH_COUNT) : 20}]

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The repair stage times the block with the flow's constraints, so these
# paths are read the same way. CLOCK_SPEF names extracted parasitics. A
# database with its global routing and no CLOCK_SPEF is estimated from the
# routing guides, as the global route stage reports it, with the wire
# values of CLOCK_RC_TCL where that names a file.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_SPEF)]} {
    utl::error FLW 955 "No parasitics at $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    utl::error FLW 955 "No parasitics given and no global routing in $::env(VIEWS_DB)"
  }
  if {[info exists ::env(CLOCK_RC_TCL)] && $::env(CLOCK_RC_TCL) ne ""} {
    set ::layer_rc_database [file tail $::env(VIEWS_DB)]
    source $::env(CLOCK_RC_TCL)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
read_sdc $::env(PROJECT_ROOT)/constraints/regfile.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Endpoints
# ============================================================================

# The worst endpoints of this database, and those that another stage found
# worst (CLOCK_ENDPOINTS, one pin a line), so that both are read at each.
set endpoints {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
                -endpoint_path_count 1] {
  set name [get_full_name [$path pin]]
  if {$name ni $endpoints} {
    lappend endpoints $name
  }
}
set endpoints [lrange $endpoints 0 [expr {$count - 1}]]
if {[info exists ::env(CLOCK_ENDPOINTS)] && $::env(CLOCK_ENDPOINTS) ne ""} {
  set channel [open $::env(CLOCK_ENDPOINTS)]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && $line ni $endpoints} {
      lappend endpoints $line
    }
  }
  close $channel
}

# ============================================================================
# Paths
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Length of a net on each layer: its routed wire, vias left out, or else
# the length of its global routing guides, one grid cell less per guide
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$itr getNextShape $shape]} {
        set point [$shape cget -point]
        if {![[$shape cget -shape] isVia]} {
          dict incr lengths [[$shape cget -layer] getName] \
            [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        }
        set x [$point getX]
        set y [$point getY]
      }
    }
    return [list routed $lengths]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    dict incr lengths [[$guide getLayer] getName] [expr {max($width, $height) - min($width, $height)}]
  }
  return [list guides $lengths]
}

set channel [open $output w]
puts $channel "{\"parasitics\": \"$parasitics\", \"database\": \"$::env(VIEWS_DB)\", \"paths\": \["
set first 1
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    utl::error FLW 959 "Endpoint $endpoint is not in $::env(VIEWS_DB)"
  }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format json
  set text [sta::redirect_string_end]

  # Length of each net on the data path by layer
  set pairs {}
  set seen {}
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  foreach step [[$path path] pins] {
    if {[get_property $step is_port]} continue
    set net [[sta::sta_to_db_pin $step] getNet]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    lassign [layer_lengths $net] source lengths
    set layers {}
    dict for {layer length} $lengths {
      lappend layers "\"$layer\": [format %.1f [expr {$length / double($dbu)}]]"
    }
    lappend pairs "\"[string map {\\ {}} [$net getName]]\": {\"source\": \"$source\", \"layers\": {[join $layers {, }]}}"
  }

  if {!$first} {
    puts $channel ","
  }
  set first 0
  puts $channel "{\"endpoint\": \"[string map {\\ \\\\} $endpoint]\", \"wire\": {[join $pairs {, }]}, \"report\": $text}"
}
puts $channel "\]}"
close $channel
utl::info FLW 958 "[llength $endpoints] paths in $output, parasitics $parasitics"
