# ============================================================================
# port_cells.tcl
# Another level's port cells, placed before routing
# ============================================================================

# A level placed at another level's site must give the same abstract, whose
# antenna figures follow the cells on each port's net. This step runs at the
# end of the tree stage. Every port of the table (scripts/port_cells.py)
# whose net carries other cells, or whose input cell stands more than 20 um
# from the pin, gets the table's cell beside its pin in front of the cells
# it had, and the table's diodes. Every port net of the table, its diodes
# and each input's cell are then held, so that no repair, reroute or
# antenna repair later in the flow changes them. Clock ports are left to
# the tree.

set block [ord::get_db_block]

# ============================================================================
# Table
# ============================================================================

set stream [open $::env(PORT_CELLS)]
set lines [split [string trim [read $stream]] \n]
close $stream
set lines [lsearch -all -inline -not -glob $lines "#*"]
if {[lindex $lines 0] ne "port\tdirection\tcells\tdiodes"} {
  utl::error FLW 884 "No header in $::env(PORT_CELLS)"
}
set table {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  lassign $fields port direction cells diodes
  if {[llength $fields] != 4 || ![string is integer -strict $diodes]} {
    utl::error FLW 884 "Line not understood in $::env(PORT_CELLS): $line"
  }
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 884 "No port $port for the table's row"
  }
  dict set table $port [list $direction $cells $diodes]
}
if {![dict size $table]} {
  utl::error FLW 884 "No rows in $::env(PORT_CELLS)"
}

# ============================================================================
# Ports that differ
# ============================================================================

proc port_cells_now {bterm} {
  set cells {}
  set diodes 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        lappend cells [$master getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set cells [join [lsort $cells] ,]
  return [list [expr {$cells eq "" ? "-" : $cells}] $diodes]
}

proc port_cells_far {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 20 * $dbu} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
if {[env_var_exists_and_non_empty PORT_CELLS_CLOCKS]} {
  set clock_ports [split [string trim $::env(PORT_CELLS_CLOCKS)]]
}
set differing {}
dict for {port entry} $table {
  lassign $entry direction cells diodes
  set bterm [$block findBTerm $port]
  set now [port_cells_now $bterm]
  if {$now eq [list $cells $diodes] && !($cells ne "-" && [port_cells_far $bterm])} continue
  if {$port in $clock_ports} {
    utl::warn FLW 885 "Clock port $port carries $now, the table $cells and $diodes diodes; left to the tree"
    continue
  }
  if {$cells eq "-" || [llength [split $cells ,]] != 1} {
    utl::error FLW 886 "Port $port: the table's cells '$cells' cannot be placed beside the pin"
  }
  lappend differing $port
}

# ============================================================================
# Cells beside the pins
# ============================================================================

set core [$block getCoreArea]
set index 0
foreach port $differing {
  lassign [dict get $table $port] direction cells diodes
  lassign [split $cells /] master_name pin
  set master [[ord::get_db] findMaster $master_name]
  set bterm  [$block findBTerm $port]
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
  if {$master eq "NULL" || $pin ne $wanted || [$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
    utl::error FLW 886 "Port $port: cannot place $cells"
  }
  while {[$block findInst port_cell_$index] ne "NULL" || [$block findNet port_cell_net_$index] ne "NULL"} {
    incr index
  }

  set outer [$bterm getNet]
  set inner [odb::dbNet_create $block port_cell_net_$index]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set cell [odb::dbInst_create $block $master port_cell_$index]
  if {$wanted eq "A"} {
    [$cell findITerm A] connect $outer
    [$cell findITerm X] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $outer
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  for {set diode 0} {$diode < $diodes} {incr diode} {
    set cap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] port_cell_${index}_diode_$diode]
    [$cap findITerm A] connect $outer
    $cap setLocation $x $y
    $cap setPlacementStatus PLACED
  }
}
utl::info FLW 885 "[llength $differing] of [dict size $table] ports given the table's cell beside their pin"

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Held port nets
# ============================================================================

# An output's driver is not held, because repair must be free to buffer
# the driver's own input net: holding its loads stopped the global route
# stage (RSZ-3006 on the scan outputs, run s150-trial-8).
set held 0
dict for {port entry} $table {
  if {$port in $clock_ports} continue
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getIoType] eq "INPUT" || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      $inst setDoNotTouch 1
    }
  }
  incr held
}
set mismatched 0
dict for {port entry} $table {
  lassign $entry direction cells diodes
  if {$port ni $clock_ports && [port_cells_now [$block findBTerm $port]] ne [list $cells $diodes]} {
    incr mismatched
  }
}
if {$mismatched} {
  utl::error FLW 886 "$mismatched ports still carry other cells than $::env(PORT_CELLS)"
}
utl::info FLW 885 "$held port nets, their diodes and input cells held for the rest of the flow"
estimate_parasitics -placement
