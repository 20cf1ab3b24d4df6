# ============================================================================
# layout.tcl
# Cell outlines, notch, pin edges and port cells of the block
# ============================================================================

# The final database by default. With INTEGRATION_NETLIST set, the hand-off
# netlist is linked against the kit's LEFs instead, and only the cells
# behind the ports are reported.
set report [open $::env(INTEGRATION_REPORT) w]

if {[info exists ::env(INTEGRATION_NETLIST)]} {
  set netlist $::env(INTEGRATION_NETLIST)
  foreach lef $::env(INTEGRATION_LEFS) {
    read_lef $lef
  }
  set source [open $netlist]
  set text [read $source]
  close $source
  foreach macro [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]] {
    read_lef $::env(INTEGRATION_SRAM_LEFS)/$macro.lef
  }
  read_verilog $netlist
  suppress_message ORD 2011
  link_design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "goshenite"}]
  puts $report "Netlist $netlist"
} else {
  read_db $::env(INTEGRATION_DB)
  puts $report "Database $::env(INTEGRATION_DB)"
}
puts $report ""

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [expr {$value / $::dbu}]
}

# ============================================================================
# Cells behind the ports
# ============================================================================

# The first cell on each signal port's net, seen from the port. A hold
# delay cell is followed to the cell behind it, and an antenna diode on the
# net is noted beside the cell.
proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc port_class {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return "no net"
  }
  set drivers {}
  set loads {}
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [master_of $iterm]]} {
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set suffix [expr {$diodes ? ", diode" : ""}]

  if {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers$suffix"
    }
    set cell [master_of [lindex $drivers 0]]
    if {[string match sg13g2_tie* $cell]} {
      return "tie $cell$suffix"
    }
    return "$cell$suffix"
  }

  if {[llength $loads] == 0} {
    return "unread$suffix"
  }
  if {[llength $loads] > 1} {
    return "[llength $loads] loads$suffix"
  }
  set load [lindex $loads 0]
  set cell [master_of $load]
  if {![string match sg13g2_dlygate* $cell]} {
    return "$cell$suffix"
  }
  set next {}
  foreach iterm [[$load getInst] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach far [[$iterm getNet] getITerms] {
      if {![$far isOutputSignal]} {
        lappend next [master_of $far]
      }
    }
  }
  return "$cell then [join [lsort -unique $next] {, }]$suffix"
}

set classes {}
set ports [open $::env(INTEGRATION_PORTS) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$bterm getIoType]]
  set class [port_class $bterm]
  puts $ports [format "%-24s %-6s %s" [$bterm getName] $direction $class]
  dict lappend classes "$direction $class" [$bterm getName]
}
close $ports

if {![dict size $classes]} {
  utl::error FLW 945 "No signal port in the block"
}
puts $report "Cells behind the signal ports"
puts $report ""
puts $report [format "%-6s %-58s %5s" Dir "First cell" Ports]
foreach key [lsort [dict keys $classes]] {
  set names [lsort -dictionary [dict get $classes $key]]
  set direction [lindex $key 0]
  puts $report [format "%-6s %-58s %5d" $direction [lrange $key 1 end] [llength $names]]
  if {[llength $names] <= 20} {
    puts $report "       [join $names { }]"
  }
}
puts $report ""

if {[info exists ::env(INTEGRATION_NETLIST)]} {
  puts $report "netlist PASS"
  close $report
  exit 0
}

# ============================================================================
# Shapes of the block
# ============================================================================

# Every cell outline, special wire, routed wire and the metal of every via.
# The signal pins themselves are not visited, because they reach their
# edges. The shapes inside the cells are measured on the GDS.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set reach [expr {int($dbu)}]

set in_notch {}
set near_edge {}

proc visit {layer x0 y0 x1 y1 net} {
  global in_notch near_edge notch_x notch_y reach
  if {$x1 > $notch_x && $y1 > $notch_y} {
    dict incr in_notch $layer
  }
  foreach {edge close} [list west [expr {$x0 < $reach}] south [expr {$y0 < $reach}] \
                          notch_west [expr {$y1 > $notch_y && $x1 > $notch_x - $reach}]] {
    if {$close} {
      dict lappend near_edge $edge [list $layer $net $x0 $y0 $x1 $y1]
    }
  }
}

# Cell outlines against every edge. The distance to the notch is taken in
# the larger of x and y, and given to the notch's west edge where the x part
# is the larger one and to its floor otherwise, as on the GDS.
set nearest {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  visit cells $x0 $y0 $x1 $y1 ""
  set to_west [expr {$notch_x - $x1}]
  set to_floor [expr {$notch_y - $y1}]
  set notch_side [expr {$to_west >= $to_floor ? "notch_west" : "notch_floor"}]
  foreach {side distance} [list west $x0 south $y0 east [expr {$width - $x1}] north [expr {$height - $y1}] \
                             $notch_side [expr {max($to_west, $to_floor)}]] {
    if {![dict exists $nearest $side] || $distance < [dict get $nearest $side]} {
      dict set nearest $side $distance
    }
  }
}

# The metal boxes of a via whose bounding box starts at x0 y0
proc visit_via {via x0 y0 net} {
  set outline [$via getBBox]
  set dx [expr {$x0 - [$outline xMin]}]
  set dy [expr {$y0 - [$outline yMin]}]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    visit [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $net
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        visit_via $via [$box xMin] [$box yMin] $name
      } else {
        visit [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        visit_via $via [$shape xMin] [$shape yMin] $name
      } else {
        visit [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
      }
    }
  }
}

# ============================================================================
# Cell outlines
# ============================================================================

set sides {west south east north notch_west notch_floor}
puts $report [format "Die %.2f x %.2f um, notch from (%.2f, %.2f)" \
  [um $width] [um $height] [um $notch_x] [um $notch_y]]
puts $report ""
puts $report "Nearest cell outline to each edge, in um"
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %11s %11s" "" West South East North "Notch west" "Notch floor"]
set row [list cells]
foreach side $sides {
  lappend row [expr {[dict exists $nearest $side] ? [format %.2f [um [dict get $nearest $side]]] : "-"}]
}
puts $report [format "%-10s %8s %8s %8s %8s %11s %11s" {*}$row]
puts $report ""

# ============================================================================
# Notch
# ============================================================================

set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    incr rows
  }
}
set notch_shapes [expr {$rows + [tcl::mathop::+ 0 {*}[dict values $in_notch]]}]
puts $report "Notch contents: $rows rows, [dict size $in_notch] layers with shapes"
dict for {layer count} $in_notch {
  puts $report "FAIL $count shapes on $layer lie in the notch"
}
if {$rows} {
  puts $report "FAIL $rows rows reach into the notch"
}
puts $report ""

# ============================================================================
# Shapes along the pin edges
# ============================================================================

# Shapes within 1 um of the west, south and notch west edges, where the
# chip's own wires meet the pins. Each should belong to a port's net, and
# its distance from that port's pin shows how far it runs along the edge.
proc pin_distance {bterm x0 y0 x1 y1} {
  set gap 1e12
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dx [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y1, $y0 - [$box yMax])}]
      set gap [expr {min($gap, hypot($dx, $dy))}]
    }
  }
  return $gap
}

puts $report "Shapes within 1 um of the pin edges"
puts $report ""
puts $report [format "%-11s %-10s %6s %5s %10s  %s" Edge Layer Shapes Nets "Other nets" "Farthest from its own pin"]
set others 0
set bare_edges 0
foreach edge {west south notch_west} {
  if {![dict exists $near_edge $edge]} {
    puts $report "FAIL no shape within 1 um of the $edge edge"
    incr bare_edges
    continue
  }
  set by_layer {}
  foreach item [dict get $near_edge $edge] {
    dict lappend by_layer [lindex $item 0] $item
  }
  foreach layer [lsort [dict keys $by_layer]] {
    set nets {}
    set foreign {}
    set farthest {0 -}
    foreach item [dict get $by_layer $layer] {
      lassign $item layer net x0 y0 x1 y1
      set bterm [expr {$net eq "" ? "NULL" : [$block findBTerm $net]}]
      if {$bterm eq "NULL"} {
        lappend foreign [expr {$net eq "" ? "cell" : $net}]
        continue
      }
      lappend nets $net
      set gap [pin_distance $bterm $x0 $y0 $x1 $y1]
      if {$gap > [lindex $farthest 0]} {
        set farthest [list $gap $net]
      }
    }
    set nets [lsort -unique $nets]
    set foreign [lsort -unique $foreign]
    incr others [llength $foreign]
    puts $report [format "%-11s %-10s %6d %5d %10d  %.2f um %s" [string map {_ " "} $edge] $layer [llength [dict get $by_layer $layer]] \
      [llength $nets] [llength $foreign] [um [lindex $farthest 0]] [lindex $farthest 1]]
    if {[llength $nets] <= 4} {
      puts $report "            [join $nets { }]"
    }
    foreach name [lrange $foreign 0 9] {
      puts $report "FAIL $name has a $layer shape within 1 um of the $edge edge"
    }
  }
}
puts $report ""

set failures [expr {$notch_shapes + $others + $bare_edges}]
puts $report [expr {$failures ? "layout FAIL: $notch_shapes shapes in the notch, $others other nets at the pin edges, $bare_edges pin edges without shapes" : "layout PASS"}]
close $report
exit [expr {$failures ? 1 : 0}]
