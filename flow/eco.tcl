# ============================================================================
# eco.tcl
# Repair of the routed block against sign-off parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]

# ============================================================================
# Timing as sign-off sees it
# ============================================================================

# Function-mode constraints with the scan controls free, so that shift
# paths keep their hold repair, and the parasitics that sign-off extracted
# for each corner.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file isfile $spef]} {
    utl::error FLW 960 "No parasitics for corner $corner at $spef"
  }
  read_spef -corner $corner $spef
}

# Without a source of estimates, a net that the repair changes is timed by
# wire load (EST-0027), with no wire at all, so the repair took its new
# buffers' nets as free. With ECO_ESTIMATE the resizer estimates each net
# that it changes, and every other net keeps its extracted parasitics. A
# full estimate_parasitics here would replace those, and left the repair
# stopped by EST-0104 after the first buffers were placed by hand.
# With that source, repair_timing crashed in its buffer removal move
# (rsz::Resizer::stitchTrees, signal 11), so the move is left out.
# ECO_BUFFER_REMOVAL=1 lets the move run again, as a trial.
if {[env_var_exists_and_non_empty ECO_ESTIMATE]} {
  ::est::set_parasitics_src $::env(ECO_ESTIMATE)
  if {![env_var_equals ECO_BUFFER_REMOVAL 1]} {
    set ::env(SKIP_BUFFER_REMOVAL) 1
  }
}

proc eco_report {label} {
  utl::info FLW 961 [format "%s: setup WNS %.3f TNS %.3f slow, hold WNS %.3f fast, %d slew, %d capacitance" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Slew limit of a clock sink at the slow corner, the one that sign-off's
# clock-pin check holds at every pin. A diode has none.
proc eco_clock_limit {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL" || [string match *antenna* [$master getName]]} {
    return ""
  }
  return $::env(ECO_CLOCK_SLEW)
}

proc eco_clock_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}

# Clock sink pins over their limit
proc eco_slow_clock_pins {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set limit [eco_clock_limit $iterm]
      if {$limit ne "" && [eco_clock_slew $iterm] > $limit} { incr count }
    }
  }
  return $count
}

# Pins over a slew or capacitance limit
proc eco_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach {all pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The violator list and count leave out a pin that is less than about 1 fF
# over its capacitance limit, which sign-off fails (300.7 fF on a 300 fF
# sg13g2_inv_1 output in run route-8), so the worst pin of each check is
# read from the full report as well.
proc eco_worst {check} {
  sta::redirect_string_begin
  report_check_types $check -digits 4
  set text [sta::redirect_string_end]
  if {[regexp -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} $text -> pin slack] && $slack < 0} {
    return [list $pin]
  }
  return {}
}

# SRAM outputs
# The violator list misses a pin less than 1 fF over its limit, and a
# reroute has moved an SRAM output's load by 3 fF between rounds (cov_ram1
# in run r2-route-2), which is 5% of the SRAMs' 64 fF. Every SRAM output
# above ECO_MACRO_CAP_MARGIN percent below its limit is therefore buffered,
# and the worst pin of each macro is logged.
proc eco_macro_limit {master} {
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if {![string match */${master}_* $lib]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    # A model given in farads is converted to the picofarads of the others.
    if {[regexp {max_capacitance\s*:\s*"?([0-9.eE+-]+)} $text -> limit]} {
      return [expr {$limit < 1e-6 ? $limit * 1e12 : $limit}]
    }
  }
  utl::error FLW 975 "No output capacitance limit for $master in the slow SRAM models"
}

proc eco_macro_outputs {} {
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set worst 0.0
    set worst_pin ""
    set limit [eco_macro_limit [[$inst getMaster] getName]]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp -line {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        utl::error FLW 976 "No load capacitance reported for [get_full_name $pin]"
      }
      set load [expr {$high eq "" ? $low : $high}]
      if {$load > $worst} {
        set worst $load
        set worst_pin [get_full_name $pin]
      }
      if {$load > $limit * (1.0 - $::env(ECO_MACRO_CAP_MARGIN) / 100.0)} {
        lappend near [get_full_name $pin]
      }
    }
    utl::info FLW 973 [format "SRAM output load: %s %.2f fF of %.2f fF" $worst_pin \
      [expr {$worst * 1e3}] [expr {$limit * 1e3}]]
  }
  return $near
}

# ============================================================================
# Port cells of another level's site
# ============================================================================

# A level placed at another level's site must give the same abstract,
# whose antenna figures follow the cells on each port's net. With
# ECO_PORT_CELLS naming a table of those cells (scripts/port_cells.py), a
# port whose net carries other cells gets the table's cell beside its pin,
# in front of the cells it had, and the table's number of diodes. The new
# cells and the port's net are left alone by every later repair. Repair at
# 6.666 ns put delay cells, larger buffers and diodes on 21 input nets of
# goshenite_s150 where goshenite has others (run s150-trial-1).
proc eco_port_table {} {
  set table {}
  if {![env_var_exists_and_non_empty ECO_PORT_CELLS]} {
    return $table
  }
  set stream [open $::env(ECO_PORT_CELLS)]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set lines [lsearch -all -inline -not -glob $lines "#*"]
  if {[lindex $lines 0] ne "port\tdirection\tcells\tdiodes"} {
    utl::error FLW 881 "No header in $::env(ECO_PORT_CELLS)"
  }
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] port direction cells diodes
    if {[llength [split $line \t]] != 4 || ![string is integer -strict $diodes]} {
      utl::error FLW 881 "Line not understood in $::env(ECO_PORT_CELLS): $line"
    }
    dict set table $port [list $direction $cells $diodes]
  }
  return $table
}

proc eco_port_now {bterm} {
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

# An input port also counts as differing where one of its cells stands
# more than 20 um from the pin, because the long net to a matching delay
# cell 100 um away needed a diode after rerouting in run s150-trial-6. An
# output's net carries its driver's diffusion and needs none.
proc eco_port_far {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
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

proc eco_port_mismatches {table} {
  set block [ord::get_db_block]
  set ports {}
  dict for {port entry} $table {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 881 "No port $port for the table's row"
    }
    lassign $entry direction cells diodes
    if {[eco_port_now $bterm] ne [list $cells $diodes] ||
        ($direction eq "INPUT" && $cells ne "-" && [eco_port_far $bterm])} {
      lappend ports $port
    }
  }
  return $ports
}

# An earlier round held the ports' nets and cells, which the repair below
# must be free to change again.
set port_table [eco_port_table]
dict for {port entry} $port_table {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
set port_mismatches [eco_port_mismatches $port_table]
if {[dict size $port_table]} {
  utl::info FLW 882 "[llength $port_mismatches] of [dict size $port_table] ports carry other cells than $::env(ECO_PORT_CELLS)"
}

eco_report "before"
set macro_outputs [eco_macro_outputs]
utl::info FLW 974 "[llength $macro_outputs] SRAM outputs within $::env(ECO_MACRO_CAP_MARGIN)% of their capacitance limit"

# A round that finds nothing to repair ends the rounds and leaves the
# database as it is. ECO_SETUP_TARGET holds a level to its own setup goal,
# because goshenite_r2 stopped at +0.037 ns in run r2-route-5, the first
# round that read no negative slack.
set slow_clock_pins [eco_slow_clock_pins]
utl::info FLW 972 "$slow_clock_pins clock pins over their slew limit at the slow corner"
set setup_target [expr {[env_var_exists_and_non_empty ECO_SETUP_TARGET] ? $::env(ECO_SETUP_TARGET) : 0.0}]
file delete $::env(RESULTS_DIR)/6_eco.clean
if {[sta::worst_slack -max -corner slow] >= $setup_target && [sta::worst_slack -min -corner fast] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    ![llength [eco_worst -max_slew]] && ![llength [eco_worst -max_capacitance]] &&
    $slow_clock_pins == 0 && ![llength $macro_outputs] && ![llength $port_mismatches]} {
  utl::info FLW 971 "Nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
  set marker [open $::env(RESULTS_DIR)/6_eco.clean w]
  puts $marker "clean"
  close $marker
  exit
}

# ============================================================================
# Repair
# ============================================================================

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Port cells
# ============================================================================

# Each port in the list gets the table's one cell beside its pin, between
# the pin and the cells on its net, and the table's diodes on the pin's new
# net. Ports whose table row has no cell or more than one, or a cell
# without pins A and X, stop the round.
proc eco_port_cell {bterm master_pin diodes index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $master_pin /] master_name pin
  set master [[ord::get_db] findMaster $master_name]
  set wanted [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
  if {$master eq "NULL" || $pin ne $wanted || [$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
    utl::error FLW 883 "Port [$bterm getName]: cannot place $master_pin"
  }
  set old [$bterm getNet]
  set inner [odb::dbNet_create $block eco_port_net_$index]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set cell [odb::dbInst_create $block $master eco_port_$index]
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $old
    [$cell findITerm X] connect $inner
  } else {
    [$cell findITerm A] connect $inner
    [$cell findITerm X] connect $old
  }
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  for {set diode 0} {$diode < $diodes} {incr diode} {
    set cap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_port_${index}_diode_$diode]
    [$cap findITerm A] connect $old
    $cap setLocation $x $y
    $cap setPlacementStatus PLACED
    $cap setDoNotTouch 1
  }
  $old setDoNotTouch 1
}

# Every port of the table, matched or not, then keeps its net and cells
# through the repair below, because the hold repair of run s150-trial-3
# put delay cells on five port nets that the round had left matched.
set port_index 0
set placed 0
foreach port $port_mismatches {
  lassign [dict get $port_table $port] direction cells diodes
  if {$cells eq "-" || [llength [split $cells ,]] != 1} {
    utl::error FLW 883 "Port $port: the table's cells '$cells' cannot be placed beside the pin"
  }
  while {[$block findInst eco_port_$port_index] ne "NULL" || [$block findNet eco_port_net_$port_index] ne "NULL"} {
    incr port_index
  }
  eco_port_cell [$block findBTerm $port] $cells $diodes $port_index
  incr placed
}
dict for {port entry} $port_table {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
if {$placed} {
  global_connect
  utl::info FLW 882 "$placed ports given the table's cell beside their pin"
}

# ============================================================================
# Clock nets with slow edges
# ============================================================================

# The tree builder places a branch buffer for sinks inside the SRAM arm
# below the arm, and its wire runs round the strips' east end. A clock net
# with a sink over its slew limit at the slow corner gets a buffer of the
# tree's own cell beside a driver that is not a tree buffer (a port or a
# clock gate). If its farthest slow sink lies ECO_CLOCK_WIRE or more along
# the routed wire, it also gets a repeater half way there, which takes every
# sink farther along the wire than itself. A net still over its limit gets
# another repeater in the next round.

proc eco_sta_net {net} {
  set name [$net getName]
  set found [get_nets -quiet $name]
  if {![llength $found]} {
    set found [get_nets [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

# insert_buffer makes its names unique, so the new net is found from the
# instance that it returns.
proc eco_output_net {inst} {
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  return [sta::sta_to_db_net [get_nets -of_objects $pin]]
}

proc eco_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The routed wire of a net as a graph of its centre-line points, with each
# segment split where another point of the wire lies on it.
proc eco_wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 965 "Clock net [$net getName] has no routed wire"
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  set nodes [dict create]
  set segments {}
  while {[$itr getNextPath $path]} {
    set p [$path cget -point]
    set prev [list [$p getX] [$p getY]]
    dict set nodes $prev 1
    while {[$itr getNextShape $shape]} {
      set q [$shape cget -point]
      set next [list [$q getX] [$q getY]]
      dict set nodes $next 1
      if {![[$shape cget -shape] isVia] && $next ne $prev} {
        lappend segments [list {*}$prev {*}$next]
      }
      set prev $next
    }
  }
  set graph [dict create]
  foreach node [dict keys $nodes] { dict set graph $node {} }
  foreach seg $segments {
    lassign $seg x0 y0 x1 y1
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x0 == $x1 && $x == $x0 && $y >= min($y0,$y1) && $y <= max($y0,$y1)} {
        lappend on [list $y $node]
      } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0,$x1) && $x <= max($x0,$x1)} {
        lappend on [list $x $node]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] c0 a
      lassign [lindex $on $i] c1 b
      dict lappend graph $a [list $b [expr {$c1 - $c0}]]
      dict lappend graph $b [list $a [expr {$c1 - $c0}]]
    }
  }
  return $graph
}

# A pin joins every point of the wire that lies on it, since the router
# may reach one pin at several places; a pin with no point on it joins the
# nearest one.
proc eco_attach {graphVar object kind} {
  upvar 1 $graphVar graph
  lassign [eco_point $object] px py
  set key [list $px $py $kind [$object getId]]
  set box [$object getBBox]
  set margin 100
  set edges {}
  set best ""
  foreach node [dict keys $graph] {
    if {[llength $node] > 2} continue
    lassign $node x y
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
        $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
      lappend edges [list $node 0]
    }
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $gap} { set best $node; set gap $d }
  }
  if {![llength $edges]} { set edges [list [list $best $gap]] }
  dict set graph $key $edges
  foreach edge $edges {
    lassign $edge node len
    dict lappend graph $node [list $key $len]
  }
  return $key
}

# Distances along the wire from one point, and the way back to it
proc eco_wire_distances {graph source} {
  set dist [dict create $source 0]
  set back [dict create]
  set open [dict create $source 0]
  while {[dict size $open]} {
    set u ""
    dict for {node d} $open {
      if {$u eq "" || $d < $du} { set u $node; set du $d }
    }
    dict unset open $u
    foreach edge [dict get $graph $u] {
      lassign $edge v len
      set dv [expr {$du + $len}]
      if {![dict exists $dist $v] || $dv < [dict get $dist $v]} {
        dict set dist $v $dv
        dict set back $v $u
        dict set open $v $dv
      }
    }
  }
  return [list $dist $back]
}

# The point at a distance along the way from the source to a node
proc eco_point_along {dist back node distance} {
  set way [list $node]
  while {[dict exists $back $node]} {
    set node [dict get $back $node]
    set way [linsert $way 0 $node]
  }
  for {set i 1} {$i < [llength $way]} {incr i} {
    set a [lindex $way [expr {$i - 1}]]
    set b [lindex $way $i]
    set da [dict get $dist $a]
    set db [dict get $dist $b]
    if {$db >= $distance} {
      set f [expr {$db > $da ? double($distance - $da) / ($db - $da) : 0.0}]
      lassign $a xa ya
      lassign $b xb yb
      return [list [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
    }
  }
  return [lindex $way end]
}

proc eco_clock_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell $::env(ECO_CLOCK_BUFFER)
  set shortest [expr {$::env(ECO_CLOCK_WIRE) * $dbu}]
  set plans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set sinks {}
    set worst 0.0
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set limit [eco_clock_limit $iterm]
      set slew [eco_clock_slew $iterm]
      lappend sinks $iterm
      if {$limit ne "" && $slew > $limit} { lappend slow $iterm }
      set worst [expr {max($worst, $slew)}]
    }
    if {![llength $slow]} continue
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 966 "Clock net [$net getName] has no single driver"
      }
      set driver [lindex $bterms 0]
      set weak 1
      set gate 0
    } else {
      set weak [expr {[[[$driver getInst] getMaster] getName] ne $cell}]
      set gate [string match sg13g2_*gcp* [[[$driver getInst] getMaster] getName]]
    }
    set graph [eco_wire_graph $net]
    set source [eco_attach graph $driver [expr {$weak && [llength [$net getBTerms]] ? "port" : "driver"}]]
    set keys [dict create]
    foreach iterm $sinks { dict set keys $iterm [eco_attach graph $iterm sink] }
    lassign [eco_wire_distances $graph $source] dist back
    set far 0
    set target ""
    set reach [dict create]
    foreach iterm $sinks {
      set node [dict get $keys $iterm]
      if {![dict exists $dist $node]} {
        utl::error FLW 967 "Clock net [$net getName]: a sink is not joined to the driver by the wire"
      }
      set d [dict get $dist $node]
      dict set reach $iterm $d
      if {$iterm in $slow && $d > $far} { set far $d; set target $node }
    }
    set count [expr {$far >= $shortest ? 1 : 0}]
    set step [expr {double($far) / ($count + 1)}]
    set places {}
    for {set i 1} {$i <= $count} {incr i} {
      lappend places [eco_point_along $dist $back $target [expr {$i * $step}]]
    }
    set groups {}
    for {set i 0} {$i <= $count} {incr i} { lappend groups {} }
    foreach iterm $sinks {
      set i [expr {$count ? min($count, int([dict get $reach $iterm] / $step)) : 0}]
      lset groups $i [concat [lindex $groups $i] [list $iterm]]
    }
    lappend plans [list $net $driver $weak $gate $places $groups $worst $far]
  }

  # Every net is planned from its routed wire before any buffer goes in.
  set added 0
  foreach plan $plans {
    lassign $plan net driver weak gate places groups worst far
    set name [$net getName]
    set from $net
    if {$weak} {
      lassign [eco_point $driver] x y
      set buffer eco_clock_$added

      # A clock gate is too weak for the tree cell's input, so it gets the
      # smaller cell that the clock tree stage puts after it.
      set first $cell
      if {$gate && [info exists ::env(CLOCK_GATE_DRIVER)] && $::env(CLOCK_GATE_DRIVER) ne ""} {
        set first $::env(CLOCK_GATE_DRIVER)
      }
      set repeater [insert_buffer -buffer_cell $first -net [eco_sta_net $from] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net]
      set from [eco_output_net $repeater]
      $from setSigType CLOCK
      incr added
    }
    for {set i 0} {$i < [llength $places]} {incr i} {
      set loads {}
      foreach group [lrange $groups [expr {$i + 1}] end] {
        foreach iterm $group {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {![llength $loads]} break
      lassign [lindex $places $i] x y
      set buffer eco_clock_$added
      set repeater [insert_buffer -buffer_cell $cell -net [eco_sta_net $from] -load_pins $loads \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net]
      set from [eco_output_net $repeater]
      $from setSigType CLOCK
      incr added
    }
    utl::info FLW 968 [format "clock net %s: worst sink slew %.3f ns, farthest slow sink %.0f um along the wire, %s, %d repeaters" \
      $name $worst [expr {double($far) / $dbu}] [expr {$weak ? "driver given a tree buffer" : "tree buffer drives"}] [llength $places]]
  }
  utl::info FLW 969 "[llength $plans] clock nets given $added buffers"
}

eco_clock_repeaters

# ============================================================================
# Loads at the end of a long wire
# ============================================================================

# A buffer beside the driver does not help a load whose slew comes from the
# wire itself (snap_ram0 A_ADDR[3] stayed at 0.66 ns over three rounds in
# run r2-route-3). Where ECO_LOAD_BUFFER is set, a load pin over its slew
# limit gets a buffer of that cell beside it, which drives it alone.
#
# A driver over its own slew limit is kept for the weak-driver buffers
# below, because once its net has changed it is timed with an estimate
# and no longer reads as over. In trial r2-trial-5 a row-gate enable
# driven by a sg13g2_o21ai_1 over 700 um was given a load buffer in one
# round and a second one beside that in the next, and sign-off then read
# 2.55 ns at the driver against its limit of 2.51 ns. A load buffer's own
# input is therefore not buffered again.
set slow_drivers {}
if {[info exists ::env(ECO_LOAD_BUFFER)] && $::env(ECO_LOAD_BUFFER) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach pin [lsort -unique [concat [eco_violators -max_slew] [eco_worst -max_slew]]] {
    set load [get_pins $pin]
    if {[get_property $load direction] ne "input"} {
      lappend slow_drivers $pin
      continue
    }
    set net [get_nets -of_objects $load]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {[string match eco_load_* [[[sta::sta_to_db_pin $load] getInst] getName]]} {
      utl::warn FLW 978 "Load buffer input $pin over its slew limit, left to its driver"
      continue
    }
    lassign [eco_point [sta::sta_to_db_pin $load]] x y
    insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $net -load_pins $load \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_load_$buffered -net_name eco_load_net_$buffered
    incr buffered
  }
  utl::info FLW 977 "$buffered loads over their slew limit given a buffer beside them"
}

repair_design_helper

# A weak driver can stay over its capacitance limit, or its load pins over
# their slew limit, because its long net to the SRAM strips is annotated
# from sign-off's extraction and repair_design does not buffer it again.
# Each such driver gets a buffer of four times the limit beside it, which
# takes over the whole net. Clock nets are left to the clock repeaters.
proc eco_weak_drivers {} {
  set drivers {}
  set pins [concat [eco_violators -max_capacitance] [eco_worst -max_capacitance] \
    [eco_violators -max_slew] [eco_worst -max_slew] $::macro_outputs $::slow_drivers]
  foreach pin [lsort -unique $pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return [lsort -unique $drivers]
}

set dbu [$block getDbUnitsPerMicron]
set isolated 0
foreach driver [eco_weak_drivers] {
  set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $driver]] \
    -location [list $x $y] -buffer_name eco_drive_$isolated -net_name eco_drive_net_$isolated
  incr isolated
}
utl::info FLW 964 "$isolated drivers given a buffer for their capacitance or their loads' slew"

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires, so that the
# router connects them again. The other nets keep their routing.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 "[dict size $touched] nets to route again"

global_route -end_incremental

# The nets that the repair changed carry a placement estimate with
# ECO_ESTIMATE and no wire without it, and every other net its extraction.
if {[env_var_exists_and_non_empty ECO_ESTIMATE]} {
  eco_report "after repair, changed nets estimated"
} else {
  eco_report "after repair, changed nets without wire"
}

# ============================================================================
# Routing
# ============================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# A port's net held for its cells takes no diode, so the held nets are
# freed for the antenna repair, which needed a diode on one of them in run
# s150-trial-4. A diode left on a port's net is met by the next round.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

foreach net $held_nets {
  $net setDoNotTouch 1
}

if {![design_is_routed]} {
  utl::error FLW 963 "The repaired design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco.sdc
