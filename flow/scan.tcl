# ============================================================================
# scan.tcl
# Scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

# Chains 0 to 6 take the core flops and chain 7 the fabric flops.
set core_chains 7
set band_height 40.0
set ::scan_nets 0

# ============================================================================
# Flops by clock domain
# ============================================================================

proc ::scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -cells -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops   [::scan_flops core_clk]
set fabric_flops [::scan_flops fabric_clk]

set seen [dict create]
foreach inst [concat $core_flops $fabric_flops] {
  dict incr seen [$inst getName]
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set count [expr {[dict exists $seen [$inst getName]] ? [dict get $seen [$inst getName]] : 0}]
  if {$count != 1} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked by $count of core_clk and fabric_clk"
  }
}

# ============================================================================
# Order by location
# ============================================================================

# A flop whose Q feeds only the D pin of one other flop of its domain, such
# as the first stage of a synchronizer, is followed by that flop. The chain
# then adds no load to it and never ends on it.
proc ::scan_successor {inst domain} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
  }
  if {[llength $sinks] != 1} {
    return ""
  }
  set sink [lindex $sinks 0]
  set next [$sink getInst]
  if {[[$sink getMTerm] getName] ne "D" || ![dict exists $domain [$next getName]]} {
    return ""
  }
  return $next
}

# Serpentine over bands of rows, then each flop's successor right after it
proc ::scan_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set domain [dict create]
  foreach inst $flops {
    dict set domain [$inst getName] $inst
  }

  set follows [dict create]
  set led [dict create]
  foreach inst $flops {
    set next [::scan_successor $inst $domain]
    if {$next ne "" && ![dict exists $led [$next getName]] && $next ne $inst} {
      dict set follows [$inst getName] $next
      dict set led [$next getName] 1
    }
  }

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }

  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    if {[dict exists $led [$inst getName]]} continue
    while {$inst ne ""} {
      lappend order $inst
      set name [$inst getName]
      set inst [expr {[dict exists $follows $name] ? [dict get $follows $name] : ""}]
    }
  }
  return [list $order $follows]
}

# ============================================================================
# Stitching
# ============================================================================

proc ::scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::scan_nets]"]
    $q connect $net
  }
  return $net
}

proc ::scan_stitch {index flops} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [::scan_q_net $inst]
  }

  # The port was tied low until now. Its tie cell goes once it drives nothing.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {!$loads} {
      foreach iterm [$old getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
}

# ============================================================================
# Chain ends
# ============================================================================

# The first and last flop of a chain sit on a port path, so their clock must
# arrive near the mean. Flops behind a clock gate, and flops in the SRAM
# arm, whose tree branches cross the strips, arrive late. Each chain starts
# and ends on a flop clocked straight from its port and placed below the
# arm, where one exists.
set ::arm_floor [lindex [::geometry::notch] 1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bottom [expr {[[$inst getBBox] yMin] / double([$block getDbUnitsPerMicron])}]
  if {$bottom < $::arm_floor && [[$inst getBBox] xMin] < [::geometry::to_dbu [lindex [::geometry::notch] 0]]} {
    set ::arm_floor $bottom
  }
}

proc ::scan_plain {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![llength [$clock getBTerms]]} {
    return 0
  }
  set y [expr {[lindex [$inst getLocation] 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {$y < $::arm_floor}]
}

# A flop may move to an end only if no successor is tied to it either way.
proc ::scan_ends {flops follows} {
  set led [dict create]
  dict for {name next} $follows {
    dict set led [$next getName] 1
  }
  set free {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set name [[lindex $flops $index] getName]
    if {![dict exists $follows $name] && ![dict exists $led $name] && [::scan_plain [lindex $flops $index]]} {
      lappend free $index
    }
  }
  if {[llength $free] < 2} {
    return $flops
  }
  set first [lindex $flops [lindex $free 0]]
  set last  [lindex $flops [lindex $free end]]
  set middle [lreplace [lreplace $flops [lindex $free end] [lindex $free end]] [lindex $free 0] [lindex $free 0]]
  return [concat [list $first] $middle [list $last]]
}

# A chain with no such flop of its own, such as the one over the SRAM arm,
# trades each bad end for a free one from the middle of the nearest other
# chain.
proc ::scan_free {inst follows led} {
  set name [$inst getName]
  return [expr {![dict exists $follows $name] && ![dict exists $led $name]}]
}

proc ::scan_trade_ends {chains follows} {
  set led [dict create]
  dict for {name next} $follows {
    dict set led [$next getName] 1
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach side {0 end} {
      set flops [lindex $chains $chain]
      set bad [lindex $flops $side]
      if {[::scan_plain $bad]} continue
      set swap [::scan_free $bad $follows $led]
      set others {}
      for {set other 0} {$other < [llength $chains]} {incr other} {
        if {$other != $chain} {
          lappend others [list [expr {abs($other - $chain)}] $other]
        }
      }
      set traded 0
      foreach pair [lsort -integer -index 0 $others] {
        if {$traded} break
        set other [lindex $pair 1]
        set donors [lindex $chains $other]
        for {set index 1} {$index < [llength $donors] - 1} {incr index} {
          set good [lindex $donors $index]
          if {![::scan_plain $good] || ![::scan_free $good $follows $led]} continue
          # A bad end that is tied to its neighbour stays, and the good
          # flop is added beyond it.
          set flops [lindex $chains $chain]
          if {$swap} {
            lset chains $other $index $bad
            lset flops [expr {$side eq "end" ? [llength $flops] - 1 : 0}] $good
          } else {
            lset chains $other [lreplace $donors $index $index]
            set flops [expr {$side eq "end" ? [concat $flops [list $good]] : [concat [list $good] $flops]}]
          }
          lset chains $chain $flops
          set traded 1
          break
        }
      }
    }
  }
  return $chains
}

# A traded end that is tied to its neighbour lengthens its chain by one and
# shortens the donor. Where SCAN_BALANCE is set, the longest chain then
# gives the flop before its last to the next chain towards the shortest,
# behind that chain's first flop, until no two core chains differ by more
# than two. Neighbouring chains follow each other in the placed order, so
# the flop moves a short way. goshenite_s150's first trades left 613 to
# 616 flops (run s150-place-3).
proc ::scan_balance {chains follows} {
  set led [dict create]
  dict for {name next} $follows {
    dict set led [$next getName] 1
  }
  for {set round 0} {$round < 100} {incr round} {
    set lengths [lmap flops $chains { llength $flops }]
    set longest  [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 2} {
      return $chains
    }

    # Towards a later chain the flop comes from the giver's end and goes
    # behind the taker's first flop, towards an earlier one the other way.
    set later [expr {$shortest > $longest}]
    set to    [expr {$later ? $longest + 1 : $longest - 1}]
    set flops [lindex $chains $longest]
    set order [::scan_range 1 [expr {[llength $flops] - 1}]]
    if {$later} {
      set order [lreverse $order]
    }
    set moved -1
    foreach index $order {
      if {[::scan_free [lindex $flops $index] $follows $led]} {
        set moved $index
        break
      }
    }
    if {$moved < 0} {
      utl::error FLW 929 "Chain $longest has no free flop to give"
    }
    set flop [lindex $flops $moved]
    lset chains $longest [lreplace $flops $moved $moved]

    # The flop goes between two flops that no tie joins.
    set target [lindex $chains $to]
    set places [::scan_range 1 [llength $target]]
    if {!$later} {
      set places [lreverse $places]
    }
    set place -1
    foreach index $places {
      if {![dict exists $follows [[lindex $target [expr {$index - 1}]] getName]]} {
        set place $index
        break
      }
    }
    if {$place < 0} {
      utl::error FLW 929 "Chain $to has no place for a flop"
    }
    lset chains $to [linsert $target $place $flop]
  }
  utl::error FLW 953 "Core chains not balanced after 100 moves"
}

proc ::scan_range {first last} {
  set values {}
  for {set value $first} {$value < $last} {incr value} {
    lappend values $value
  }
  return $values
}

# ============================================================================
# Port buffers
# ============================================================================

# The ports were buffered before the chains existed, so each scan port gets
# its own buffer here, placed at the port and legalized later.
proc ::scan_port_buffer {port} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] ""} [$port getName]]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [$port getNet]
  set new [odb::dbNet_create $block ${name}_port]
  $port disconnect
  $port connect $new
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $new
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new
  }

  set core [$block getCoreArea]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

lassign [::scan_order $core_flops $band_height] core_order follows
set total  [llength $core_order]
set chains {}
set start  0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  while {$end < $total && [dict exists $follows [[lindex $core_order [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [::scan_ends [lrange $core_order $start [expr {$end - 1}]] $follows]
  set start $end
}
set chains [::scan_trade_ends $chains $follows]
if {[info exists ::env(SCAN_BALANCE)] && $::env(SCAN_BALANCE)} {
  set chains [::scan_balance $chains $follows]
}
lassign [::scan_order $fabric_flops $band_height] fabric_order fabric_follows
lappend chains [::scan_ends $fabric_order $fabric_follows]

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %-6s %-8s %s" Chain Clock Length "First and last flop"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  ::scan_stitch $chain $flops
  ::scan_port_buffer [$block findBTerm "scan_in\[$chain\]"]
  ::scan_port_buffer [$block findBTerm "scan_out\[$chain\]"]
  set clock [expr {$chain < $core_chains ? "core" : "fabric"}]
  puts $report [format "%-6d %-6s %-8d %s .. %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  foreach flop [list [lindex $flops 0] [lindex $flops end]] {
    if {![::scan_plain $flop]} {
      utl::warn FLW 942 "Chain $chain ends on [$flop getName], which is gated or in the SRAM arm"
    }
  }
}
puts $report ""
puts $report "Scan order, one flop a line after its chain header"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  puts $report "chain $chain"
  foreach inst [lindex $chains $chain] {
    puts $report "  [$inst getName]"
  }
}
close $report

utl::info FLW 941 "Scan chains: [lmap flops $chains {llength $flops}] flops"
