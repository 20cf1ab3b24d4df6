# ============================================================================
# macros.tcl
# SRAM strips placed from the data flow
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

lassign [::geometry::die] die_w die_h
lassign [::geometry::core_notch] -> notch_y0
set mx        $::geometry::margin_x
set my        $::geometry::margin_y
set row_h     $::geometry::row_height
set site_w    $::geometry::site_width
set back_gap  $::geometry::back_gap

# Lower-left corner in um, orientation R0 or MX
proc ::geometry::place {name x y orient} {
  set inst [::geometry::macro $name]
  $inst setOrient $orient
  $inst setLocation [::geometry::to_dbu $x] [::geometry::to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 931 [format "%-10s %-3s at (%.2f, %.2f)" $name $orient $x $y]
}

lassign [::geometry::macro_size snap_ram0] snap_w snap_h
lassign [::geometry::macro_size cov_ram0]  cov_w  cov_h
lassign [::geometry::macro_size proj_ram]  proj_w proj_h

# ============================================================================
# North-west arm
# ============================================================================

# From the north edge down, snap_ram0 faces snap_ram1 across channel 1,
# snap_ram2 faces snap_ram3 across channel 2, and the covariance RAMs sit at
# the bottom of the arm with their pins facing the corner. Each pin edge
# lies on a row boundary, so the first free row is one pin band away. The
# strips are pushed west, leaving the east column for ingest and lanes.
set arm_top    [expr {$die_h - $my}]
set arm_bottom $notch_y0

set ram0_pins [::geometry::snap_down [expr {$arm_top - $snap_h}] $my $row_h]
set cov_pins  $arm_bottom
set ram3_pins [::geometry::snap_up [expr {$cov_pins + $cov_h + $back_gap + $snap_h}] $my $row_h]

set channel [expr {($ram0_pins - $ram3_pins - 2 * $snap_h - $back_gap) / 2.0}]
set ram1_pins [::geometry::snap_up [expr {$ram0_pins - $channel}] $my $row_h]
set ram2_pins [::geometry::snap_down [expr {$ram3_pins + $channel}] $my $row_h]

::geometry::place snap_ram0 $mx $ram0_pins R0
::geometry::place snap_ram1 $mx [expr {$ram1_pins - $snap_h}] MX
::geometry::place snap_ram2 $mx $ram2_pins R0
::geometry::place snap_ram3 $mx [expr {$ram3_pins - $snap_h}] MX

set cov_gap [expr {10 * $site_w}]
::geometry::place cov_ram0 $mx $cov_pins R0
::geometry::place cov_ram1 [expr {$mx + $cov_w + $cov_gap}] $cov_pins R0

# ============================================================================
# South-east arm
# ============================================================================

# proj_ram runs along the notch edge, flush east, with its pins facing the
# register file below. The arm's west end stays open to the corner.
set proj_pins [::geometry::snap_down [expr {$notch_y0 - $proj_h}] $my $row_h]
set proj_x    [::geometry::snap_down [expr {$die_w - $mx - $proj_w}] 0.0 $site_w]
::geometry::place proj_ram $proj_x $proj_pins R0

utl::info FLW 932 [format "Channels %.2f and %.2f um between pin edges" \
  [expr {$ram0_pins - $ram1_pins}] [expr {$ram2_pins - $ram3_pins}]]

# ============================================================================
# Blockages
# ============================================================================

proc ::geometry::blockage {x0 y0 x1 y1 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [::geometry::to_dbu $x0] [::geometry::to_dbu $y0] [::geometry::to_dbu $x1] [::geometry::to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

# The gaps between the backs of two strips can keep a row after the rows
# are cut. A cell there reaches the rest only around the strips' east end,
# because Metal2 and Metal4 stop at the strips and Metal5 runs east-west.
set strip_east [expr {$mx + max($snap_w, 2 * $cov_w + $cov_gap) + 2.88}]
::geometry::blockage 0.0 [expr {$cov_pins + $cov_h}] $strip_east [expr {$ram3_pins - $snap_h}] 0
::geometry::blockage 0.0 [expr {$ram2_pins + $snap_h}] [expr {$mx + $snap_w + 2.88}] [expr {$ram1_pins - $snap_h}] 0

# Logic in the middle of a channel talks to the corner only around the
# strips' east end, so the placer is kept to bands beside the pin rows for
# the capture flops and ties, and to the east column for the lanes.
set band [expr {$::geometry::pin_band + 6 * $row_h}]
set channel_east [expr {$mx + $snap_w}]
::geometry::blockage $mx [expr {$ram1_pins + $band}] $channel_east [expr {$ram0_pins - $band}] 1
::geometry::blockage $mx [expr {$ram3_pins + $band}] $channel_east [expr {$ram2_pins - $band}] 1
