# ============================================================================
# cts.tcl
# Clock trunks, SRAM clock drivers and tree settings
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [::geometry::dbu]

# ============================================================================
# Tree settings
# ============================================================================

# The flops of the arm sit in pin bands two to six rows tall along the
# strips, and a leaf of eight must keep its wire short enough for 150 ps at
# the slow corner, so clusters are at most 50 um across. Branches get a
# buffer every 100 um of wire.
# CLOCK_TREE_BUFFERS and CLOCK_BRANCH_BUFFER size the tree by level where
# they are set (goshenite_r2); the leaf buffer is given in CTS_ARGS.
set tree_buffers  [expr {[info exists ::env(CLOCK_TREE_BUFFERS)] ? $::env(CLOCK_TREE_BUFFERS) : "sg13g2_buf_16"}]
set branch_buffer [expr {[info exists ::env(CLOCK_BRANCH_BUFFER)] ? $::env(CLOCK_BRANCH_BUFFER) : "sg13g2_buf_16"}]
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -buf_list $tree_buffers \
  -root_buf sg13g2_buf_16 -tree_buf $branch_buffer

# The tree builder clusters the register-file row gates and SRAM drivers in
# fours up to 1,569 um across, which only a sg13g2_buf_16 tree can drive
# within 150 ps. CLOCK_MACRO_CLUSTERING gives their size and diameter.
if {[info exists ::env(CLOCK_MACRO_CLUSTERING)] && $::env(CLOCK_MACRO_CLUSTERING) ne ""} {
  lassign $::env(CLOCK_MACRO_CLUSTERING) size diameter
  set_cts_config -macro_clustering_size $size -macro_clustering_max_diameter $diameter
}

# ============================================================================
# Geometry
# ============================================================================

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [::geometry::dbu]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc pin_um {iterm} {
  set dbu [::geometry::dbu]
  lassign [$iterm getAvgXY] -> x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A channel runs between the pin edges of two facing strips.
proc channel_box {upper lower} {
  lassign [box_um [::geometry::macro $upper]] -> upper_y0 upper_x1
  lassign [box_um [::geometry::macro $lower]] lower_x0 -> lower_x1 lower_y1
  return [list $lower_x0 $lower_y1 [expr {max($upper_x1, $lower_x1)}] $upper_y0]
}

lassign [::geometry::die] die_w die_h
lassign [::geometry::core_notch] notch_x0 notch_y0
lassign [box_um [::geometry::macro cov_ram1]] -> -> cov_x1 cov_y1

set regions [dict create \
  arm_channel_1 [channel_box snap_ram0 snap_ram1] \
  arm_channel_2 [channel_box snap_ram2 snap_ram3] \
  arm_column    [list 0.0 $notch_y0 $notch_x0 $die_h] \
  south_east    [list $notch_x0 0.0 $die_w $notch_y0]]

# ============================================================================
# Clock buffers placed by script
# ============================================================================

# A buffer at (X, Y) um, fed from net FROM, driving the pins SINKS on a net
# of its own
proc clock_buffer {name x y from sinks {cell sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [::geometry::to_dbu $x] [::geometry::to_dbu $y]
  $inst setPlacementStatus PLACED

  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 962 [format "%s at (%.1f, %.1f) drives %d sinks" $name $x $y [llength $sinks]]
  return $inst
}

proc inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# The tree builder centres a tree's root on its sinks and joins the driver
# to it by wire alone. That wire ran 925 um from the port's buffer at
# 0.32 ns of slew, and 700 um from the step gate's. A chain with a buffer
# every 300 um at most takes the driver DRIVER to the centre of its sinks.
proc chain_to_centre {driver} {
  set net [[$driver findITerm X] getNet]
  set sinks [inputs $net]
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach iterm $sinks {
    lassign [pin_um $iterm] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  lassign [pin_um [$driver findITerm X]] x_start y_start
  set x_centre [expr {($x_min + $x_max) / 2.0}]
  set y_centre [expr {($y_min + $y_max) / 2.0}]
  set steps [expr {int(ceil((abs($x_centre - $x_start) + abs($y_centre - $y_start)) / 300.0))}]

  set feed $net
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set buffer [clock_buffer [$driver getName]_$step \
      [expr {$x_start + $fraction * ($x_centre - $x_start)}] \
      [expr {$y_start + $fraction * ($y_centre - $y_start)}] \
      $feed [expr {$step == $steps ? $sinks : {}}]]
    set feed [[$buffer findITerm X] getNet]
  }
}

# A chain from DRIVER to its sinks through the points PATH ({x y} in um),
# with a buffer every 300 um of path at most and the last one at the end,
# for a region whose straight line from the driver crosses a strip.
proc chain_along {driver path} {
  set net [[$driver findITerm X] getNet]
  set sinks [inputs $net]
  lassign [pin_um [$driver findITerm X]] x y
  set points [list [list $x $y] {*}$path]

  set feed $net
  set count 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 300.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      incr count
      set last [expr {$to eq [lindex $points end] && $step == $steps}]
      set buffer [clock_buffer [$driver getName]_$count \
        [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] \
        $feed [expr {$last ? $sinks : {}}]]
      set feed [[$buffer findITerm X] getNet]
    }
  }
  return $buffer
}

# ============================================================================
# Root
# ============================================================================

# The port drives one buffer beside it, so the wire to the tree's roots
# across the block is driven by a buffer of the tree's cell.
set port_net [$block findNet core_clk]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$port_pin getBBox]
set root [clock_buffer clkroot_core_clk \
  [expr {[$port_box xMax] / double($dbu) + 10.0}] [expr {[$port_box yMin] / double($dbu)}] \
  $port_net [inputs $port_net]]
set root_net [[$root findITerm X] getNet]

# ============================================================================
# Clock gates
# ============================================================================

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_um $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Regional buffers of a large gate (CLOCK_GATE_REGIONS). The east column's
# sinks are reached below the cov strip and up the free column between its
# east end and the notch. A channel's sinks hang on a buffer at the
# channel's east mouth, fed from the column's buffer where there is one.
proc gate_regions {name gate_root regional regions x_column} {
  set feed [[$gate_root findITerm X] getNet]
  lassign [pin_um [$gate_root findITerm X]] x_gate y_gate

  if {[dict exists $regional arm_column]} {
    set sinks [dict get $regional arm_column]
    lassign [centroid $sinks] x y
    set head [clock_buffer ${name}_arm_column [expr {$x_gate + 1.0}] [expr {$y_gate + 4.0}] $feed $sinks]
    set last [chain_along $head [list [list $x_column $y_gate] [list $x_column $y]]]
    set feed [[$last findITerm X] getNet]
    set y_gate $y
  }
  foreach region {arm_channel_2 arm_channel_1} {
    if {![dict exists $regional $region]} continue
    lassign [dict get $regions $region] x0 y0 x1 y1
    set y_mouth [expr {($y0 + $y1) / 2.0}]
    set head [clock_buffer ${name}_$region $x_column $y_gate $feed [dict get $regional $region]]
    chain_along $head [list [list $x_column $y_mouth] [list [expr {$x1 - 20.0}] $y_mouth]]
  }
}

# Row subtree by script (CLOCK_ROW_LEAF). A row's 24 flops lie on a stripe
# about 1,200 um long and a few rows tall, so the tree builder's clusters of
# 50 um held one or two flops each and its subtrees were four to five
# buffers deep. The gate drives a sg13g2_buf_4 beside it, because its own
# output reached 160 ps against a sg13g2_buf_16, and that drives one
# sg13g2_buf_16, which drives a leaf at the centroid of each eight flops
# taken in order along the row. The tree builder skips these nets.
set ::row_nets {}
proc row_subtree {name x y gated sinks} {
  # With CLOCK_ROW_ROOTS=2 as well, the gate's buffer drives one
  # sg13g2_buf_16 for each half beside it, and each of those drives its
  # half's spine alone, so that no row net carries both halves' wire. In
  # trial r2-trial-6 the rows' long nets picked up 15 to 20 vias of about
  # 20 ohm each once routed (480 ohm on 408 um of one spine net, where the
  # placement estimate counts 0.44 ohm/um of wire and no via), and their
  # extracted slew was up to twice the estimate.
  set roots 1
  if {[info exists ::env(CLOCK_ROW_ROOTS)] && $::env(CLOCK_ROW_ROOTS) == 2} {
    if {!([info exists ::env(CLOCK_ROW_SPINES)] && $::env(CLOCK_ROW_SPINES) == 2)} {
      utl::error FLW 947 "CLOCK_ROW_ROOTS=2 needs CLOCK_ROW_SPINES=2"
    }
    set roots 2
  }
  set gate_buffer [clock_buffer $name [expr {$x + 4.0}] $y $gated {} sg13g2_buf_4]
  set gate_net [[$gate_buffer findITerm X] getNet]
  if {$roots == 1} {
    set root [clock_buffer ${name}_spine [expr {$x + 8.0}] $y $gate_net {}]
    set root_net [[$root findITerm X] getNet]
    lappend ::row_nets [$gate_net getName] [$root_net getName]
  } else {
    lappend ::row_nets [$gate_net getName]
    set root_net ""
  }

  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [pin_um $iterm] 0] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]

  # With CLOCK_ROW_SPINES=2 each half of the row gets a spine of its own at
  # its centroid, because one spine drove its leaves over up to 977 um of
  # routed wire at up to 0.25 ns in trial r2-trial-6.
  set halves [list $ordered]
  if {[info exists ::env(CLOCK_ROW_SPINES)] && $::env(CLOCK_ROW_SPINES) == 2} {
    set middle [expr {[llength $ordered] / 2}]
    set halves [list [lrange $ordered 0 [expr {$middle - 1}]] [lrange $ordered $middle end]]
  }

  set leaf 0
  foreach half $halves side [lrange {west east} 0 [expr {[llength $halves] - 1}]] {
    set feed $root_net
    if {[llength $halves] == 2} {
      set members {}
      foreach pair $half {
        lappend members [lindex $pair 1]
      }
      lassign [centroid $members] x_spine y_spine
      if {$roots == 2} {
        set x_root [expr {$x + ($side eq "west" ? 8.0 : 12.0)}]
        set root [clock_buffer ${name}_root_$side $x_root $y $gate_net {}]
        set root_net [[$root findITerm X] getNet]
        lappend ::row_nets [$root_net getName]
      }
      set spine [clock_buffer ${name}_$side $x_spine $y_spine $root_net {}]
      set feed [[$spine findITerm X] getNet]
      lappend ::row_nets [$feed getName]
    }
    set count [expr {int(ceil([llength $half] / 8.0))}]
    set size [expr {int(ceil([llength $half] / double($count)))}]
    for {set first 0} {$first < [llength $half]} {incr first $size} {
      set group {}
      foreach pair [lrange $half $first [expr {$first + $size - 1}]] {
        lappend group [lindex $pair 1]
      }
      lassign [centroid $group] x_leaf y_leaf
      set buffer [clock_buffer ${name}_leaf_$leaf $x_leaf $y_leaf $feed $group $::env(CLOCK_ROW_LEAF)]
      lappend ::row_nets [[[$buffer findITerm X] getNet] getName]
      incr leaf
    }
  }
}

# A gate drives its subtree's root, which the tree builder centres on the
# gate's flops. Global placement left some register-file row gates 200 um
# from their rows, and their own drive gave 0.35 ns of slew there. Even
# beside the root, 0.16 ns remained, because the gate (sg13g2_slgcp_1) is
# weak against the root's sg13g2_buf_16. A gate of one row is therefore
# moved to the centroid of its flops and drives a sg13g2_buf_4 beside it.
# The step and lane gates clock hundreds of flops across the block, so
# they drive a sg13g2_buf_16 beside them, which a chain takes to the centre
# of their sinks.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [inputs $gated]
  set name clkgate_[string map {. _ \\ {} [ _ ] _} [$inst getName]]
  if {[llength $sinks] > 64} {
    lassign [box_um $inst] x0 y0 x1

    # With CLOCK_GATE_REGIONS set, a gate's sinks in the arm's east column
    # and channels get buffers of their own, as the root's flops do, and
    # the rest keep the chain to their centre. The lane gate's 466 flops
    # straddle the cov strip, so the centre of all of them lay inside it.
    set regional {}
    if {[info exists ::env(CLOCK_GATE_REGIONS)] && $::env(CLOCK_GATE_REGIONS)} {
      set local {}
      foreach iterm $sinks {
        lassign [pin_um $iterm] x y
        set found ""
        dict for {region box} $regions {
          if {$region ne "south_east" && [inside $x $y $box]} {
            set found $region
            break
          }
        }
        if {$found eq ""} {
          lappend local $iterm
        } else {
          dict lappend regional $found $iterm
        }
      }
      set sinks $local
    }

    set gate_root [clock_buffer $name [expr {$x1 + 2.0}] $y0 $gated $sinks]
    chain_to_centre $gate_root
    if {[dict size $regional]} {
      gate_regions $name $gate_root $regional $regions [expr {($cov_x1 + $notch_x0) / 2.0}]
    }

    # The sg13g2_buf_16 beside the gate left the gate's output at 159 ps in
    # run r2-route-2, once legalization had moved it 31 um away. Where
    # CLOCK_GATE_DRIVER is set, the gate drives that smaller cell, which
    # drives the sg13g2_buf_16.
    if {[info exists ::env(CLOCK_GATE_DRIVER)] && $::env(CLOCK_GATE_DRIVER) ne ""} {
      clock_buffer ${name}_drive [expr {$x1 + 1.0}] $y0 $gated [list [$gate_root findITerm A]] \
        $::env(CLOCK_GATE_DRIVER)
    }
  } else {
    lassign [centroid $sinks] x y
    $inst setLocation [::geometry::to_dbu $x] [::geometry::to_dbu $y]
    if {[info exists ::env(CLOCK_ROW_LEAF)] && $::env(CLOCK_ROW_LEAF) ne ""} {
      row_subtree $name $x $y $gated $sinks
    } else {
      clock_buffer $name [expr {$x + 4.0}] $y $gated $sinks sg13g2_buf_4
    }
  }
}

if {[llength $::row_nets]} {
  set_cts_config -skip_nets $::row_nets
  utl::info FLW 964 "[llength $::row_nets] row subtree nets built by script"
}

# ============================================================================
# Regional trunks
# ============================================================================

# The tree builder puts branch points at the centres of its regions. In the
# arm these lie inside the strips, and legalization moved the buffers below
# the arm, so their wires ran round the strips' east end. The few flops of
# the south-east arm hung on one branch 400 to 700 um west of them. Each
# channel, the arm's east column and the south-east arm get a trunk buffer
# of their own, so each is a tree whose region is free of strips.
set groups {}
foreach iterm [inputs $root_net] {
  set master [[$iterm getInst] getMaster]
  if {![$master isSequential] || [$master findMTerm Q] eq "NULL"} continue
  lassign [pin_um $iterm] x y
  dict for {name box} $regions {
    if {[inside $x $y $box]} {
      dict lappend groups $name $iterm
      break
    }
  }
}

# Channel trunks at the channels' east mouths
set column_sinks [dict get $groups arm_column]
foreach name {arm_channel_1 arm_channel_2} {
  lassign [dict get $regions $name] x0 y0 x1 y1
  set trunk [clock_buffer clktrunk_$name [expr {$x1 - 20.0}] [expr {($y0 + $y1) / 2.0}] $root_net \
    [dict get $groups $name]]
  lappend column_sinks [$trunk findITerm A]
}

# The east column's trunk stands at its foot, above cov_ram1's corner.
clock_buffer clktrunk_arm_column [expr {($cov_x1 + $notch_x0) / 2.0}] [expr {$cov_y1 + 10.0}] \
  $root_net $column_sinks

# The south-east trunk stands at the centroid of its flops.
set south_east [dict get $groups south_east]
lassign [centroid $south_east] x y
clock_buffer clktrunk_south_east $x $y $root_net $south_east

# ============================================================================
# SRAM clock drivers
# ============================================================================

# The tree builder clusters SRAMs in fours up to 1,569 um apart, and one of
# its buffers drove five SRAM clock pins across the arm at 0.34 ns of slew.
# Each SRAM gets a buffer of its own one row beyond its pin band, fed from
# the trunk of the channel that its pins face, or from the root.
set offset [expr {$::geometry::pin_band + $::geometry::row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  lassign [pin_um $clock_pin] x y
  lassign [box_um $inst] -> y0 -> y1
  set y_driver [expr {abs($y - $y0) < abs($y - $y1) ? $y0 - $offset : $y1 + $offset}]

  set feed $root_net
  foreach name {arm_channel_1 arm_channel_2} {
    if {[inside $x $y_driver [dict get $regions $name]]} {
      set feed [$block findNet clktrunk_${name}_net]
    }
  }
  set wrapper [lindex [split [$inst getName] .] 0]
  clock_buffer clkdrv_$wrapper $x $y_driver $feed [list $clock_pin]
}

# ============================================================================
# Root chain
# ============================================================================

chain_to_centre $root
