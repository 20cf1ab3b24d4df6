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
