# ============================================================================
# pins.tcl
# Signal pins placed by interface edge
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
lassign [::geometry::die] die_w die_h
set my $::geometry::margin_y

# Horizontal pins on vertical edges use Metal3, vertical pins Metal2.
set pin_length 1.0
set pin_width  0.2
set track_y    0.42
set track_x    0.48

# Bits of each listed port in order, least significant first
proc ::geometry::edge_pins {names} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list 0 $bterm_name]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
        lappend bits [list $index $bterm_name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 920 "Port $name has no pins in the netlist"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

# Evenly spread positions from low to high, on the track grid
proc ::geometry::spread {count low high pitch} {
  set step [expr {($high - $low) / double(max($count - 1, 1))}]
  if {$step < $pitch} {
    utl::error FLW 921 "$count pins do not fit between $low and $high um"
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [::geometry::snap_down [expr {$low + $i * $step}] 0.0 $pitch]
  }
  return $positions
}

# ============================================================================
# West edge: AHB-Lite, clocks, resets and scan, south to north
# ============================================================================

# The strips of the north-west arm block Metal2 to Metal4 at the west edge,
# so the west pins stay on the corner's edge.
set west [::geometry::edge_pins $::env(PINS_WEST)]
set west_y [::geometry::spread [llength $west] [expr {$my + 20.0}] [expr {$die_h / 2.0 - $my - 20.0}] $track_y]
foreach name $west y $west_y {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$pin_length / 2.0}] $y] \
    -pin_size [list $pin_length $pin_width]
}

# ============================================================================
# South edge: projected stream, west to east
# ============================================================================

set south [::geometry::edge_pins $::env(PINS_SOUTH)]
set south_x [::geometry::spread [llength $south] [expr {$die_w / 4.0 - 200.0}] [expr {$die_w / 4.0 + 200.0}] $track_x]
foreach name $south x $south_x {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr {$pin_length / 2.0}]] \
    -pin_size [list $pin_width $pin_length]
}

# ============================================================================
# Notch edge: channelizer stream, south to north
# ============================================================================

# These pins face east on the notch's west side, inside the die's bounding
# box, so they are placed at explicit locations and not on the die boundary.
lassign [::geometry::notch] notch_x0 notch_y0
set notch [::geometry::edge_pins $::env(PINS_NOTCH)]
set notch_y [::geometry::spread [llength $notch] [expr {$notch_y0 + $my + 20.0}] [expr {$die_h - $my - 20.0}] $track_y]
foreach name $notch y $notch_y {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$notch_x0 - $pin_length / 2.0}] $y] \
    -pin_size [list $pin_length $pin_width]
}

# ============================================================================
# Every signal port placed
# ============================================================================

set placed [concat $west $south $notch]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 922 "Port [$bterm getName] is on no edge list"
  }
}
utl::info FLW 923 "Pins: [llength $west] west, [llength $south] south, [llength $notch] on the notch"
