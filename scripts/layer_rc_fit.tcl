# ============================================================================
# layer_rc_fit.tcl
# Routed length and vias of each net by layer
# ============================================================================

set database $::env(LAYER_DB)
set output $::env(LAYER_TABLE)
if {![file isfile $database]} {
  utl::error FLW 950 "No database at $database"
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Layers
# ============================================================================

set routing {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing [$layer getName] }
    CUT     { lappend cuts [$layer getName] }
  }
}

# ============================================================================
# Nets
# ============================================================================

# A via is counted once on its cut layer, whatever its number of cuts
set channel [open $output w]
puts $channel [join [list net type pins {*}$routing {*}$cuts] \t]
set count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  set lengths [dict create]
  set vias [dict create]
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
      set geometry [$shape cget -shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL"} {
          set via [$geometry getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict incr vias [$layer getName]
            break
          }
        }
      } else {
        dict incr lengths [[$shape cget -layer] getName] \
          [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }

  set row [list [$net getName] $type [llength [$net getITerms]]]
  foreach layer $routing {
    set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    lappend row [format %.3f [expr {$length / double($dbu)}]]
  }
  foreach layer $cuts {
    lappend row [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
  }
  puts $channel [join $row \t]
  incr count
}
close $channel

if {$count == 0} {
  utl::error FLW 951 "No routed signal nets in $database"
}
utl::info FLW 952 "$count routed nets of $database in $output"
