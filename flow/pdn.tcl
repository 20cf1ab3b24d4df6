# ============================================================================
# pdn.tcl
# Core and SRAM power grid, no TopMetal2
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails feed TopMetal1 straps through via stacks. The TopMetal1
# straps are the block's supply pins, where the chip's TopMetal2 grid lands.
# Metal5 stays free for signals here, because pdngen drops the rail stacks
# within about 10 um of a parallel Metal5 strap (PDN-0178) and leaves those
# rails unconnected.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -spacing 4.00 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' supply pins run upright on Metal4 (VDD! up to 38.8 um from the
# pin edge, VDDARRAY! above 45.5 um, VSS! over the full height). Metal5
# stripes at a 16 um pitch cross every pin region of both orientations.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
  -orient {R0 MX} -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 16.00 -offset 4.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
