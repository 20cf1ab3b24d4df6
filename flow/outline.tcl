# ============================================================================
# outline.tcl
# L-shaped outline, frozen, against the synthesized cell area
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

# ============================================================================
# Cell counts from the synthesis report
# ============================================================================

# Each module section lists its own cells, and yosys gives every instance
# of a kept module its own section, so the sections add up to the design.
set counts [dict create]
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set in_module 0
while {[gets $stat line] >= 0} {
  if {[regexp {^=== (.+) ===} $line -> module]} {
    set in_module [expr {$module ne "design hierarchy"}]
  } elseif {$in_module && [regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s*$} $line -> count cell]} {
    dict incr counts $cell $count
  }
}
close $stat
if {![dict size $counts]} {
  utl::error FLW 901 "No cell counts found in synth_stat.txt"
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 902 "Master $name of the synthesis report is not in the LEFs"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ============================================================================
# Area at the floorplan
# ============================================================================

# Buffers from ABC are removed at the floorplan (REMOVE_ABC_BUFFERS), every
# flop becomes its scan twin, and each tied pin gets its own tie cell.
set logic_area  0.0
set flop_area   0.0
set macro_area  0.0
set flop_count  0
set macro_count 0
dict for {cell count} $counts {
  if {[string match RM_IHPSG13_* $cell]} {
    set macro_area [expr {$macro_area + $count * [master_area $cell]}]
    incr macro_count $count
  } elseif {[regexp {^sg13g2_(dfrbp|dfrbpq)_\d$} $cell]} {
    set twin [regsub {^sg13g2_} $cell sg13g2_s]
    set flop_area [expr {$flop_area + $count * [master_area $twin]}]
    incr flop_count $count
  } elseif {![regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $cell]} {
    set logic_area [expr {$logic_area + $count * [master_area $cell]}]
  }
}

set tie_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    incr tie_count [expr {[llength [[$iterm getNet] getITerms]] - 1}]
  }
}
set tie_area [expr {$tie_count * [master_area sg13g2_tiehi]}]

set cell_area [expr {$logic_area + $flop_area + $tie_area}]
set need      [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]

# ============================================================================
# Outline
# ============================================================================

# Core L area is (W - 2 mx)(H - 2 my) - W H / 4 with W = aspect H. Solve for
# H, then round both sides up to an even number of sites and rows, so that
# the notch corner lies on the placement grid.
set aspect $::env(FLOORPLAN_ASPECT)
set mx     $::geometry::margin_x
set my     $::geometry::margin_y
set site_w $::geometry::site_width
set row_h  $::geometry::row_height

set qa [expr {0.75 * $aspect}]
set qb [expr {-(2.0 * $aspect * $my + 2.0 * $mx)}]
set qc [expr {4.0 * $mx * $my - $need}]
set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

set rows  [expr {2 * int(ceil(($height - 2 * $my) / (2 * $row_h)))}]
set sites [expr {2 * int(ceil(($aspect * $height - 2 * $mx) / (2 * $site_w)))}]
set die_h [expr {2 * $my + $rows * $row_h}]
set die_w [expr {2 * $mx + $sites * $site_w}]

# Frozen outline, where the level has one
set derived_w $die_w
set derived_h $die_h
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) die_w die_h
}
set frozen_sites [expr {($die_w - 2 * $mx) / $site_w}]
set frozen_rows  [expr {($die_h - 2 * $my) / $row_h}]
foreach count [list $frozen_sites $frozen_rows] {
  if {abs($count - 2 * round($count / 2.0)) > 1e-6} {
    utl::error FLW 904 "Frozen outline $die_w x $die_h um holds no even number of sites and rows"
  }
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $mx $my [expr {$die_w - $mx}] [expr {$die_h - $my}]]

set core_l  [expr {($die_w - 2 * $mx) * ($die_h - 2 * $my) - $die_w * $die_h / 4.0}]
set utility [expr {100.0 * ($cell_area + $macro_area) / $core_l}]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report "Outline derived from synth_stat.txt, and the frozen outline in use"
puts $report ""
puts $report [format "%-34s %12s %12s" "Part" "Count" "Area (um2)"]
puts $report [format "%-34s %12s %12.0f" "logic cells, ABC buffers removed" "" $logic_area]
puts $report [format "%-34s %12d %12.0f" "flops as scan twins" $flop_count $flop_area]
puts $report [format "%-34s %12d %12.0f" "tie cells, one per tied pin" $tie_count $tie_area]
puts $report [format "%-34s %12s %12.0f" "cells at the floorplan" "" $cell_area]
puts $report [format "%-34s %12d %12.0f" "SRAM macros" $macro_count $macro_area]
puts $report [format "%-34s %12s %12.0f" "core L at the target" "" $need]
puts $report ""
puts $report [format "%-34s %12.0f" "target utilization (%)" $::env(FLOORPLAN_UTILIZATION)]
puts $report [format "%-34s %12.2f" "aspect ratio W / H" $aspect]
puts $report [format "%-34s %12.2f x %.2f" "die at the target (um)" $derived_w $derived_h]
puts $report [format "%-34s %12.2f x %.2f" "die, frozen (um)" $die_w $die_h]
puts $report [format "%-34s %12.2f x %.2f" "notch (um), north-east" [expr {$die_w / 2}] [expr {$die_h / 2}]]
puts $report [format "%-34s %12.2f, %.2f" "core margin x, y (um)" $mx $my]
puts $report [format "%-34s %12.0f" "core L area (um2)" $core_l]
puts $report [format "%-34s %12.2f" "utilization over the core L (%)" $utility]
close $report

utl::info FLW 903 [format "Outline %.2f x %.2f um, notch from (%.2f, %.2f), %.2f%% over the L" \
  $die_w $die_h [expr {$die_w / 2}] [expr {$die_h / 2}] $utility]
