# ============================================================================
# floorplan.tcl
# Notch keep-out and scan flop replacement
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Notch
# ============================================================================

lassign [::geometry::core_notch] core_x0 core_y0
set notch_x0 [::geometry::to_dbu $core_x0]
set notch_y0 [::geometry::to_dbu $core_y0]

# Rows that reach into the notch end at its west side.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y0 || [$box xMax] <= $notch_x0} continue
  set site    [$row getSite]
  set origin  [$row getOrigin]
  set spacing [$row getSpacing]
  set sites   [expr {($notch_x0 - [lindex $origin 0]) / $spacing}]
  set name    [$row getName]
  set orient  [$row getOrient]
  set dir     [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient $dir $sites $spacing
}

odb::dbBlockage_create $block {*}[lmap value [::geometry::core_notch] {::geometry::to_dbu $value}]

# Every layer is obstructed over the notch, so that neither the router nor
# the grid generator draws into the corner-turn memory's area.
set notch_box [lmap value [::geometry::notch] {::geometry::to_dbu $value}]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

utl::info FLW 910 "Notch [::geometry::notch] kept free of rows, cells and wires"

# ============================================================================
# Scan flops
# ============================================================================

# Scan replacement must come before the grid is built, because it fails on
# a database that holds power wiring.
scan_replace

# Scan enable reaches every flop now, so that function-mode case analysis
# holds from placement on. The chains are stitched after global placement.
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set replaced 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
utl::info FLW 911 "$replaced scan flops, SCE on scan_en"

# The register-file path group names flop pins, which scan replacement has
# just renewed, so it is read only now.
read_sdc $::env(PROJECT_ROOT)/constraints/regfile.sdc
