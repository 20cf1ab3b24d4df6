# ============================================================================
# func_slow.sdc
# Hand-off constraints with three planted faults
# ============================================================================

# The function-mode hand-off of run route-4 at the slow corner, with a
# misspelt port (s_snap_tredy), the projected stream's input budget counted
# from the clock port instead of the mean arrival, and fabric_clk left
# ideal.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk   -period 7.5  [get_ports core_clk]
create_clock -name fabric_clk -period 15.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -setup 0.4  [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# Every pin of the clock trees is held to 150 ps, so that the tree builder
# repeats long clock wires and the SRAMs' access times are those of a sharp
# clock edge.
set_max_transition 0.150 -clock_path [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan is off in function mode, so the scan multiplexers select D, the
# clock gates follow their enables and the reset synchronizers are in the
# path.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# The clock tree is built, so the clocks are propagated. Port delays count
# from the clock ports. The mean arrival of each clock at its registers at
# this corner is added to every input delay and taken from every output
# delay, so that each budget still counts from the mean arrival:
#   core_clk      2.422 ns
#   fabric_clk    0.499 ns
set_propagated_clock [get_clocks core_clk]

# ============================================================================
# core_clk: channelizer stream
# ============================================================================

set snap_inputs  [get_ports {s_snap_tvalid s_snap_tdata[*] s_snap_tuser[*] s_snap_tlast}]
set snap_outputs [get_ports s_snap_tredy]

set_input_delay  -clock core_clk -max  5.422 $snap_inputs
set_input_delay  -clock core_clk -min  2.422 $snap_inputs
set_output_delay -clock core_clk -max  0.578 $snap_outputs
set_output_delay -clock core_clk -min -2.422 $snap_outputs

# ============================================================================
# core_clk: projected stream
# ============================================================================

set proj_inputs  [get_ports m_proj_tready]
set proj_outputs [get_ports {m_proj_tvalid m_proj_tdata[*] m_proj_tuser[*] m_proj_tlast}]

set_input_delay  -clock core_clk -max  4.100 $proj_inputs
set_input_delay  -clock core_clk -min  2.422 $proj_inputs
set_output_delay -clock core_clk -max  1.678 $proj_outputs
set_output_delay -clock core_clk -min -2.422 $proj_outputs

# ============================================================================
# core_clk and fabric_clk: scan ports
# ============================================================================

# The chains stay wired in function mode, so their ports keep a budget.
# Chain 7 holds the fabric flops.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs  [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  -clock core_clk   -max  5.422 $core_scan_inputs
set_input_delay  -clock core_clk   -min  2.422 $core_scan_inputs
set_output_delay -clock core_clk   -max  0.578 $core_scan_outputs
set_output_delay -clock core_clk   -min -2.422 $core_scan_outputs
set_input_delay  -clock fabric_clk -max  3.499 $fabric_scan_inputs
set_input_delay  -clock fabric_clk -min  0.499 $fabric_scan_inputs
set_output_delay -clock fabric_clk -max  2.501 $fabric_scan_outputs
set_output_delay -clock fabric_clk -min -0.499 $fabric_scan_outputs

# ============================================================================
# fabric_clk: AHB-Lite
# ============================================================================

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay  -clock fabric_clk -max  7.299 $ahb_inputs
set_input_delay  -clock fabric_clk -min  0.499 $ahb_inputs
set_output_delay -clock fabric_clk -max  6.301 $ahb_outputs
set_output_delay -clock fabric_clk -min -0.499 $ahb_outputs

# ============================================================================
# Crossings between core_clk and fabric_clk
# ============================================================================

# Every path between the clocks ends in a two-stage synchronizer or carries
# handshake payload that is held stable until the synchronized request or
# acknowledge has been seen. One core period bounds the skew between the
# payload bits, so hold is not checked and latency is left out.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core status and read data cross into the fabric domain under the same
# handshake, so the same bound applies.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================

set async_resets [get_ports {core_rst_n fabric_rst_n}]

# Both resets assert asynchronously and are released through a two-stage
# synchronizer in each domain that they reach, so their arrival is bounded
# by one core period and removal is not checked.
set_max_delay 7.5 -ignore_clock_latency -from $async_resets
# Removal at the synchronizers is covered by their second stage.
set_false_path -hold -from $async_resets

# OpenSTA's check_setup counts an input without an input delay as
# unconstrained, although the bound above covers it. Such an input gets
# an input delay of 0 on the clock of most registers that it reaches. The
# bound and the hold exception still decide every path from it.
set_input_delay 0.0 -clock core_clk   [get_ports {core_rst_n}]
set_input_delay 0.0 -clock fabric_clk [get_ports {fabric_rst_n}]

# ============================================================================
# core_clk: register-file path group
# ============================================================================

# The tracker's register file has its own group, so that repair and the
# reports weigh its reads and writes apart from the MAC loop. Its rows are
# the flops under tracker.operands (the row clock gates have no Q), and its
# inputs are the address and write nets that keep the instance's name.
set regfile_rows   [get_cells -of_objects [get_pins tracker.operands.*/Q]]
set regfile_inputs [get_nets {tracker.operands.read*_addr* tracker.operands.write*}]

group_path -name regfile -from $regfile_rows
group_path -name regfile -to $regfile_rows
group_path -name regfile -through $regfile_inputs
