# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/geometry.tcl

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints match the netlist
# ============================================================================

# Every object query in the committed SDC must find something. The queries
# are wrapped while the file is read, because OpenSTA only warns.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}
set mode [expr {[info exists ::env(CI_MODE)] ? $::env(CI_MODE) : "func"}]
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
if {$mode eq "func"} {
  read_sdc $::env(PROJECT_ROOT)/constraints/regfile.sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ::ci_$command $command
}
foreach query $::unmatched {
  lappend failures "$mode.sdc: $query matches nothing"
}

# ============================================================================
# Every endpoint constrained
# ============================================================================

estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/3_ci_check_setup_$mode.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
  -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_lines [llength [regexp -all -inline -line {^.+$} [read $channel]]]
close $channel
if {$setup_lines > 0} {
  lappend failures "check_setup in $mode mode: $setup_lines lines in $setup_report"
}

# An input without an input delay is accepted only where the SDC bounds it
# by set_max_delay as an asynchronous input.
set input_report $::env(REPORTS_DIR)/3_ci_check_inputs_$mode.rpt
check_setup -verbose -no_input_delay > $input_report
set channel [open $input_report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> port]} continue
  set ends [find_timing_paths -from [get_ports $port] -path_delay max]
  if {![llength $ends] || ![[lindex $ends 0] is_path_delay]} {
    lappend failures "input $port has neither an input delay nor a set_max_delay bound"
  }
}
close $channel

# ============================================================================
# Macros legal
# ============================================================================

set die   [$block getDieArea]
set notch [lmap value [::geometry::notch] {::geometry::to_dbu $value}]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
    lappend failures "macro $name reaches into the notch"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ============================================================================
# Supplies connected
# ============================================================================

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name -floorplanning]} {
    lappend failures "grid of $net_name is not connected"
  }
}

# Each SRAM supply pin must meet a Via4 of its net's macro grid.
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net  [$iterm getNet]
    set vias {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        if {[string match -nocase *via4* [$via getName]] || [string match Metal4_Metal5* [$via getName]]} {
          lappend vias $wire
        }
      }
    }
    lassign [$inst getLocation] origin_x origin_y
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        set x0 [expr {$origin_x + [$geometry xMin]}]
        set x1 [expr {$origin_x + [$geometry xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y0 [expr {$origin_y + $height - [$geometry yMax]}]
          set y1 [expr {$origin_y + $height - [$geometry yMin]}]
        } else {
          set y0 [expr {$origin_y + [$geometry yMin]}]
          set y1 [expr {$origin_y + [$geometry yMax]}]
        }
        set reached 0
        foreach via $vias {
          if {[$via xMin] < $x1 && $x0 < [$via xMax] && [$via yMin] < $y1 && $y0 < [$via yMax]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has a Metal4 shape without a via to the grid"
          break
        }
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  utl::warn FLW 960 $failure
}
if {[llength $failures]} {
  utl::error FLW 961 "[llength $failures] placement checks failed"
}
utl::info FLW 962 "Placement checks passed: constraints, [llength $macros] macros, supplies"
