# ============================================================================
# regfile.sdc
# Register-file path group of function mode
# ============================================================================

# The tracker's register file has its own group, so that repair and the
# reports weigh its reads and writes apart from the MAC loop. The group
# takes the paths from and to the file's rows (the flops under
# tracker.operands, whose row clock gates have no Q) and the paths from the
# registers that drive the file's address and write inputs.
#
# The group names pins. A path exception through the file's nets made every
# netlist edit of the flow forty times slower, and write_sdc writes a list
# of cells as an empty option. The flow reads this file once the flops have
# become scan flops, because that replaces their pins.
set regfile_rows    [get_cells -of_objects [get_pins tracker.operands.*/Q]]
set regfile_clocks  [get_pins -of_objects $regfile_rows -filter "direction == input && is_clock == 1"]
set regfile_data    [get_pins -of_objects $regfile_rows -filter "direction == input && is_clock == 0"]
set regfile_inputs  [get_nets {tracker.operands.read*_addr* tracker.operands.write*}]
set regfile_drivers [get_cells -of_objects [get_pins -of_objects $regfile_inputs -filter "direction == output"]]
set regfile_sources [get_pins -of_objects $regfile_drivers -filter "direction == input && is_clock == 1"]

group_path -name regfile -from $regfile_clocks
group_path -name regfile -from $regfile_sources
group_path -name regfile -to $regfile_data
