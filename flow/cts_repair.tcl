# ============================================================================
# cts_repair.tcl
# SRAM clock taps and port budgets against the tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
estimate_parasitics -placement

# ============================================================================
# SRAM clock taps
# ============================================================================

# Worst setup slack at the slow corner of the paths from an SRAM's data
# outputs (read) and of those into its other inputs (write)
proc sram_slack {macro side} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match *CLK $name]} continue
    if {($side eq "read") == [string match A_DOUT* $name]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  set option [expr {$side eq "read" ? "-from" : "-to"}]
  set paths [find_timing_paths $option $pins -path_delay max -scenes slow -group_path_count 1]
  if {![llength $paths]} {
    return Inf
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# The instance driving the input of INST, and the distance in um between
# two instances
proc upstream {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return $inst
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The tree builder matches an SRAM's clock to the flops around it with a
# chain of delay buffers, although the read spends 5.2 ns in the SRAM at the
# slow corner and the write path little. Each delay buffer between an SRAM's
# driver and the tree is skipped while the read side has at least 0.2 ns
# (two delay buffers) less setup slack than the write side, which moves the
# SRAM's clock earlier against its read flops and the hold of its inputs
# further from failing. A skip stops short of a buffer more than 400 um
# from the driver, because the chain to proj_ram runs 900 um round the
# arm's east column and the driver's input had 0.30 ns of slew from there.
foreach driver [[ord::get_db_block] getInsts] {
  if {![string match clkdrv_* [$driver getName]]} continue
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }

  set skipped 0
  while {1} {
    set read  [sram_slack $macro read]
    set write [sram_slack $macro write]
    set input [$driver findITerm A]
    set feed  [$input getNet]
    set delay ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq "" || $write - $read < 0.2} break
    if {[distance [upstream $delay] $driver] > 400.0} break

    $input disconnect
    $input connect [[$delay findITerm A] getNet]
    if {[llength [$feed getITerms]] == 1} {
      [$delay findITerm A] disconnect
      [$delay findITerm X] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed
    }
    incr skipped
    estimate_parasitics -placement
  }
  utl::info FLW 963 [format "%s: %d delay buffers skipped, read %.3f ns, write %.3f ns" \
    [$macro getName] $skipped $read $write]
}

# ============================================================================
# Clock buffer fanout
# ============================================================================

# Where the tree builder needs no buffer between a net's driver and its
# last level, as over the lane gate's 81 sinks in the arm's east column of
# run s150-cts-1 (16 loads on one sg13g2_buf_16), the driver can exceed the
# Liberty fanout limit of 8. Where CLOCK_FANOUT_LIMIT is set, such a
# buffer is cloned on its own input, and its loads are split by position
# between the clones, so that no level is added to the tree.
if {[info exists ::env(CLOCK_FANOUT_LIMIT)] && $::env(CLOCK_FANOUT_LIMIT) ne ""} {
  set limit $::env(CLOCK_FANOUT_LIMIT)
  set block [ord::get_db_block]
  set cloned 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue

    # Loads in order along the wider side of their box, in groups of at
    # most the limit
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set groups [expr {([llength $points] + $limit - 1) / $limit}]
    set size   [expr {([llength $points] + $groups - 1) / $groups}]
    set input  [[$driver findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach point $members {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set name clkfan_${cloned}
      set clone [odb::dbInst_create $block [$driver getMaster] $name]
      $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $clone setPlacementStatus PLACED
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$clone findITerm A] connect $input
      [$clone findITerm X] connect $out
      foreach point $members {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr cloned
    }
    utl::info FLW 999 "[$driver getName]: [llength $loads] loads split over $groups buffers"
  }
  utl::info FLW 999 "$cloned clock buffers cloned for fanout over $limit"
  if {$cloned} {
    estimate_parasitics -placement
  }
}

# ============================================================================
# Repair
# ============================================================================

repair_timing_helper

# With the fitted wire estimates of goshenite_r2, the setup repair strung 40
# sg13g2_buf_1 rebuffer cells in series on a side branch of a MAC
# accumulator input (trial t31b), which left tracker.mac.acc_imag[8] at
# -0.42 ns here and -1.26 ns at global route. Where REBUFFER_CHAIN_LIMIT is
# set, chains of more rebuffer cells than that are removed and timing is
# repaired again.
proc rebuffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc rebuffer_next {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

if {[info exists ::env(REBUFFER_CHAIN_LIMIT)] && $::env(REBUFFER_CHAIN_LIMIT) ne ""} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [rebuffer_driver $inst]
    if {$driver ne "" && [string match rebuffer* [$driver getName]] && [rebuffer_next $driver] eq $inst} continue
    set chain [list [$inst getName]]
    set next [rebuffer_next $inst]
    while {$next ne ""} {
      lappend chain [$next getName]
      set next [rebuffer_next $next]
    }
    if {[llength $chain] > $::env(REBUFFER_CHAIN_LIMIT)} {
      lappend chained {*}$chain
    }
  }
  utl::info FLW 966 "[llength $chained] buffers in rebuffer chains over $::env(REBUFFER_CHAIN_LIMIT) cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing_helper
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and repair buffers join the supply nets.
global_connect

# ============================================================================
# Port cells of another level's site
# ============================================================================

if {[env_var_exists_and_non_empty PORT_CELLS]} {
  source [file join [file dirname [info script]] port_cells.tcl]
}
