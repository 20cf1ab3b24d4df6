# ============================================================================
# s150/shift.sdc
# Scan shift mode constraints of goshenite_s150
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -setup 0.4  [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# Clock pins are held to 150 ps in both modes, as in function mode.
set_max_transition 0.150 -clock_path [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# In shift mode every scan multiplexer selects its scan input, every clock
# gate is held open and the reset pins drive the flops directly.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# ============================================================================
# core_clk and fabric_clk: scan chains
# ============================================================================

# Chains 0 to 6 hold the core flops and chain 7 the fabric flops. The tester
# budget is a quarter of the shift period on each side.
set core_scan_inputs    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs  [get_ports {scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$core_outside   -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0.0  $core_scan_inputs
set_output_delay {*}$core_outside   -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0.0  $core_scan_outputs
set_input_delay  {*}$fabric_outside -max 10.0 $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -min 0.0  $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0.0  $fabric_scan_outputs

# ============================================================================
# core_clk and fabric_clk: function ports
# ============================================================================

# The stream and host ports keep their function budgets, because the flops
# behind them still check D while shifting.
set snap_inputs  [get_ports {s_snap_tvalid s_snap_tdata[*] s_snap_tuser[*] s_snap_tlast}]
set snap_outputs [get_ports s_snap_tready]
set proj_inputs  [get_ports m_proj_tready]
set proj_outputs [get_ports {m_proj_tvalid m_proj_tdata[*] m_proj_tuser[*] m_proj_tlast}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hreadyout hrdata[*] hresp}]

set_input_delay  {*}$core_outside   -max 3.0 $snap_inputs
set_input_delay  {*}$core_outside   -min 0.0 $snap_inputs
set_output_delay {*}$core_outside   -max 3.0 $snap_outputs
set_output_delay {*}$core_outside   -min 0.0 $snap_outputs
set_input_delay  {*}$core_outside   -max 4.1 $proj_inputs
set_input_delay  {*}$core_outside   -min 0.0 $proj_inputs
set_output_delay {*}$core_outside   -max 4.1 $proj_outputs
set_output_delay {*}$core_outside   -min 0.0 $proj_outputs
set_input_delay  {*}$fabric_outside -max 6.8 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 6.8 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# ============================================================================
# Crossings between core_clk and fabric_clk
# ============================================================================

# No chain crosses between the clocks, and the function paths between them
# end in synchronizers or held handshake payload, as in function mode. They
# keep the same bound of one core function period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core status and read data cross under the same handshake.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold across the crossing is covered by the synchronizer, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ============================================================================
# Asynchronous resets
# ============================================================================

set async_resets [get_ports {core_rst_n fabric_rst_n}]

# With scan_mode high the reset pins drive every flop directly. They are
# held inactive while shifting, so their arrival keeps the function bound
# and removal is not checked.
set_max_delay 6.666 -ignore_clock_latency -from $async_resets
# Removal is not checked, as above.
set_false_path -hold -from $async_resets
