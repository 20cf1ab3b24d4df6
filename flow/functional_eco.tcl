# ============================================================================
# functional_eco.tcl
# Changed cones carried into the routed database
# ============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# The database keeps bus indices of names escaped.
proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 980 "No instance $name in the routed database"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "No pin $pin on [$inst getName]"
  }
  return $iterm
}

# Input pins of a net, antenna diodes left out
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $iterm
  }
  return $loads
}

# ============================================================================
# Start
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_cells [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

set touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# ============================================================================
# Boundary of the cones
# ============================================================================

# A cone starts at a register or macro pin, a port, or a net of the routed
# database that was proved to carry the same function. Register outputs are
# taken at the pin itself, so a repair buffer further along the net is never
# bypassed.
set nets [dict create]
dict for {key item} [dict get $patch boundary] {
  switch [dict get $item kind] {
    pin {
      set iterm [eco_iterm [eco_inst [dict get $item inst]] [dict get $item pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 982 "Boundary pin $key has no net"
      }
    }
    port {
      set bterm [$block findBTerm [dict get $item name]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 983 "No net at port [dict get $item name]"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet [dict get $item name]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} [dict get $item name]]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 984 "No net [dict get $item name] in the routed database"
      }
    }
    default {
      utl::error FLW 985 "Boundary $key of kind [dict get $item kind] is not handled"
    }
  }
  dict set nets $key $net
}

proc eco_net {key} {
  if {[dict exists $::nets $key]} {
    return [dict get $::nets $key]
  }
  if {![string match "new:*" $key]} {
    utl::error FLW 986 "Net $key is neither new nor on the boundary"
  }
  set name [string range $key 4 end]
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 987 "Net $name exists already"
  }
  dict set ::nets $key $net
  return $net
}

# ============================================================================
# New cells
# ============================================================================

set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 988 "No master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    utl::error FLW 989 "Instance [dict get $cell name] exists already"
  }
  dict for {pin key} [dict get $cell pins] {
    set net [eco_net $key]
    [eco_iterm $inst $pin] connect $net
    eco_touch $net
  }
  lappend added $inst
}

# ============================================================================
# Registers
# ============================================================================

# A patch that gates one net of the layout moves that net's loads to the
# gate's output in the same way.
set moves [dict get $patch registers]
if {[dict exists $patch loads]} {
  lappend moves {*}[dict get $patch loads]
}
set released {}
foreach item $moves {
  set iterm [eco_iterm [eco_inst [dict get $item inst]] [dict get $item pin]]
  set old [$iterm getNet]
  $iterm disconnect
  set net [eco_net [dict get $item net]]
  $iterm connect $net
  eco_touch $net
  if {$old ne "NULL"} {
    eco_touch $old
    lappend released $old
  }
}
utl::info FLW 990 "[llength $added] cells added, [llength [dict get $patch registers]] register inputs and [expr {[llength $moves] - [llength [dict get $patch registers]]}] other loads joined to them"

# ============================================================================
# Dead logic
# ============================================================================

# A net that no longer reaches a port or a functional input is dead, with
# its driver and any antenna diode on it. Removing a driver can leave its
# own inputs dead, so the sweep walks back from the released nets.

set removed {}
set queue {}
foreach net $released {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [eco_loads $net]]} continue

  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$driver findITerm CLK] ne "NULL" || [$master getType] ne "CORE" || [$driver isDoNotTouch]} continue
  }

  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $inst
    }
  }
  foreach inst $diodes {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial] || ![$iterm isInputSignal]} continue
      eco_touch $input
      lappend queue [$input getName]
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 991 "[llength $removed] dead cells removed: [lsort $removed]"

# ============================================================================
# Fanout
# ============================================================================

# The synthesized cone has no repair buffers, and a reused net of the
# layout may already be near the limit. Loads of new cells beyond the
# limit move to buffers of their own.
set new [dict create]
foreach inst $added {
  dict set new [$inst getName] 1
}

set limit $::env(ECO_MAX_FANOUT)
set buffer_master [$db findMaster $::env(ECO_FANOUT_BUFFER)]
set buffers 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads [eco_loads $net]
  set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
  if {$count <= $limit} continue

  set movable {}
  foreach iterm $loads {
    if {[dict exists $new [[$iterm getInst] getName]]} {
      lappend movable $iterm
    }
  }
  while {$count > $limit && [llength $movable] >= 2} {
    set size [expr {min($limit, [llength $movable], $count - $limit + 1)}]
    set group [lrange $movable 0 [expr {$size - 1}]]
    set movable [lrange $movable $size end]
    set buffer [odb::dbInst_create $block $buffer_master eco1_fanout_$buffers]
    set output [odb::dbNet_create $block eco1_fanout_net_$buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    eco_touch $output
    lappend added $buffer
    dict set new [$buffer getName] 1
    set count [expr {$count - $size + 1}]
    incr buffers
  }
  if {$count > $limit} {
    utl::error FLW 997 "Net $name keeps $count loads, over the limit of $limit"
  }
}
utl::info FLW 998 "$buffers buffers added for fanout"

# ============================================================================
# Placement
# ============================================================================

# A new cell starts at the mean of the pins that it joins, taken over the
# placed cells first and then over the new cells too, and the legalizer
# moves only new cells.
proc eco_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $new [$peer getName]] && ($pass == 0 || ![$peer isPlaced])} continue
        lassign [eco_pin_point $other] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    utl::error FLW 992 "New cell [$inst getName] joins no placed cell"
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
# A free site either side of each new cell keeps its pins clear of the
# neighbours' wires, so the router moves fewer of them.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $entry} {
    incr moved
  }
}
if {$moved} {
  utl::error FLW 993 "$moved cells of the routed database moved or changed"
}

# ============================================================================
# Routing
# ============================================================================

foreach inst $added {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 994 "[dict size $touched] nets to route"

global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log

if {![design_is_routed]} {
  utl::error FLW 995 "The patched design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

utl::info FLW 996 "Cells: [expr {[llength [$block getInsts]]}] after, $start_cells before"
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
