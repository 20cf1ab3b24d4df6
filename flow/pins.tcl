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

# ============================================================================
# Pin edge keep-out
# ============================================================================

# The rows stop 10 um short of each pin edge, so the router found a free
# track along the notch's west edge and ran an inner net there in run
# r2-route-2. Where PIN_EDGE_KEEPOUT is set, every signal routing layer is
# obstructed in a band of that width along the three pin edges, but for a
# window around each pin that its own wire leaves by.
if {[info exists ::env(PIN_EDGE_KEEPOUT)] && $::env(PIN_EDGE_KEEPOUT) ne ""} {
  set band   [::geometry::to_dbu $::env(PIN_EDGE_KEEPOUT)]
  set window [::geometry::to_dbu 0.6]
  set tech   [[ord::get_db] getTech]
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend layers $layer }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} { set inside 0 }
  }

  # Spans of the pins of one edge along it, each widened by the window
  proc ::geometry::pin_spans {names axis} {
    set block [ord::get_db_block]
    set spans {}
    foreach name $names {
      foreach bpin [[$block findBTerm $name] getBPins] {
        set box [$bpin getBBox]
        if {$axis eq "y"} {
          lappend spans [list [$box yMin] [$box yMax]]
        } else {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
    return [lsort -integer -index 0 $spans]
  }

  lassign [::geometry::notch] notch_x notch_y
  set die_w_dbu   [::geometry::to_dbu $die_w]
  set die_h_dbu   [::geometry::to_dbu $die_h]
  set notch_x_dbu [::geometry::to_dbu $notch_x]
  set notch_y_dbu [::geometry::to_dbu $notch_y]

  # name, pins, axis along the edge, band across it, span along it
  set edges [list \
    [list west  $west  y [list 0 $band] [list 0 $die_h_dbu]] \
    [list south $south x [list 0 $band] [list 0 $die_w_dbu]] \
    [list notch $notch y [list [expr {$notch_x_dbu - $band}] $notch_x_dbu] \
       [list [expr {$notch_y_dbu - $band}] $die_h_dbu]]]

  set count 0
  foreach edge $edges {
    lassign $edge name pins axis across along
    lassign $across c0 c1
    set start [lindex $along 0]
    set pieces {}
    foreach span [::geometry::pin_spans $pins $axis] {
      lassign $span low high
      set low [expr {$low - $window}]
      if {$low > $start} { lappend pieces [list $start $low] }
      set start [expr {max($start, $high + $window)}]
    }
    if {$start < [lindex $along 1]} { lappend pieces [list $start [lindex $along 1]] }
    foreach piece $pieces {
      lassign $piece a0 a1
      foreach layer $layers {
        if {$axis eq "y"} {
          odb::dbObstruction_create $block $layer $c0 $a0 $c1 $a1
        } else {
          odb::dbObstruction_create $block $layer $a0 $c0 $a1 $c1
        }
        incr count
      }
    }
  }
  utl::info FLW 924 "Pin edges kept free of other wires within $::env(PIN_EDGE_KEEPOUT) um: $count obstructions"
}
