# ============================================================================
# s150/func.sdc
# Function mode constraints of goshenite_s150
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk   -period 6.666 [get_ports core_clk]
create_clock -name fabric_clk -period 15.0  [get_ports fabric_clk]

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

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ============================================================================
# core_clk: channelizer stream
# ============================================================================

set snap_inputs  [get_ports {s_snap_tvalid s_snap_tdata[*] s_snap_tuser[*] s_snap_tlast}]
set snap_outputs [get_ports s_snap_tready]

set_input_delay  {*}$core_outside -max 3.0 $snap_inputs
set_input_delay  {*}$core_outside -min 0.0 $snap_inputs
set_output_delay {*}$core_outside -max 3.0 $snap_outputs
set_output_delay {*}$core_outside -min 0.0 $snap_outputs

# ============================================================================
# core_clk: projected stream
# ============================================================================

set proj_inputs  [get_ports m_proj_tready]
set proj_outputs [get_ports {m_proj_tvalid m_proj_tdata[*] m_proj_tuser[*] m_proj_tlast}]

set_input_delay  {*}$core_outside -max 4.1 $proj_inputs
set_input_delay  {*}$core_outside -min 0.0 $proj_inputs
set_output_delay {*}$core_outside -max 4.1 $proj_outputs
set_output_delay {*}$core_outside -min 0.0 $proj_outputs

# ============================================================================
# core_clk and fabric_clk: scan ports
# ============================================================================

# The chains stay wired in function mode, so their ports keep a budget.
# Chain 7 holds the fabric flops.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs  [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside   -max 3.0 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside   -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0.0 $core_scan_outputs
set_input_delay  {*}$fabric_outside -max 3.0 $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 3.0 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_scan_outputs

# ============================================================================
# fabric_clk: AHB-Lite
# ============================================================================

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay  {*}$fabric_outside -max 6.8 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 6.8 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# ============================================================================
# Crossings between core_clk and fabric_clk
# ============================================================================

# Every path between the clocks ends in a two-stage synchronizer or carries
# handshake payload that is held stable until the synchronized request or
# acknowledge has been seen. One core period bounds the skew between the
# payload bits, so hold is not checked and latency is left out.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core status and read data cross into the fabric domain under the same
# handshake, so the same bound applies.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================

set async_resets [get_ports {core_rst_n fabric_rst_n}]

# Both resets assert asynchronously and are released through a two-stage
# synchronizer in each domain that they reach, so their arrival is bounded
# by one core period and removal is not checked.
set_max_delay 6.666 -ignore_clock_latency -from $async_resets
# Removal at the synchronizers is covered by their second stage.
set_false_path -hold -from $async_resets
