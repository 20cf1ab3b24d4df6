# ============================================================================
# goshenite_eco1.toml
# Sign-off configuration of the functional ECO of goshenite
# ============================================================================

include = "signoff/goshenite_eco1.limits.toml"
design  = "designs/goshenite_eco1.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/goshenite_eco1/base"
final   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$final.odb"
gds   = "$results/$final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/regfile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The specification gives no budget for the scan ports. In function mode
# they carry the channelizer's 3.0 ns, and in shift mode a quarter of the
# 40 ns period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# The data ports keep their function budgets while the chains shift,
# because the flops behind them still check their inputs.
[[timing.port]]
name      = "s_snap_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "m_proj_*"
modes     = ["shift"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "h*"
modes     = ["shift"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and took over an hour on this die in
# the first whole run. They are left out, as a release of over 10,000 cells
# leaves them out.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite burst and protection types are ignored, so a burst is served as single transfers; only word transfers are served and SEQ is treated as NONSEQ, and no register holds bits above 23"

[[allow]]
what   = "constant_output"
names  = ["hrdata[24]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "bits above 23 read 0 in every register except ID, whose value 0x52464E01 has these bits at 0 too"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_reset.stage1", "core_reset.stage2", "host_ahb.core_ready_sync.q", "host_ahb.core_ready_sync.stage1"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer; the fabric side learns of a core reset through its own two-stage chain"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["fabric_reset.stage1", "fabric_reset.stage2"]
modes  = ["func"]
reason = "fabric reset pin, released through the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["host_ahb.host_req", "host_regs.host_ack"]
reason = "four-phase request and acknowledge of the host port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["host_ahb.host_addr", "host_ahb.host_write", "host_ahb.host_wdata"]
to     = ["host_regs.access_addr", "host_regs.access_write", "host_regs.access_wdata"]
reason = "access payload, loaded only as the slave takes an access and never while it is in fabric reset, so it is held from before the request rises until the acknowledge is seen, or after a fabric reset that cuts the request until two fabric cycles after release, when the core has long captured it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["host_regs.host_rdata"]
to     = ["host_ahb.hrdata"]
reason = "read data, held in the core flops from the acknowledge until the next request, and captured on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every seed index of the normalization unit at every exponent
[[extra_bench]]
top      = "rsqrt_tb"
files    = ["build/eco1/src/tb/rsqrt_tb.sv"]
plusargs = ["+seed=1"]

# Reset release in scan mode, a fabric reset in each core cycle of a window
# read, and the projector RAM reads counted at the macro, where the design's
# own bench may not reach. That bench already has its twelve runs.
[[extra_bench]]
top      = "goshenite_tb"
files    = ["build/eco1/src/tb/axis_checker.sv", "build/eco1/src/tb/ahb_checker.sv", "build/eco1/src/tb/proj_ram_count.sv",
            "build/eco1/src/tb/proj_ram_probe.sv", "build/eco1/src/tb/goshenite_tb.sv"]
plusargs = ["+test=scan_reset +case=host +proj_reads",
            "+test=fabric_reset +access=read +case=workload +fabric_ns=15.023",
            "+test=host_race +case=single +proj_reads"]

# An ENABLE write swept one core cycle at a time across the acceptance of
# beat 0, in both directions, with beat 0 taken at once or waiting in the
# input slice behind a malformed beat that waits for a bank.
[[extra_bench]]
top      = "enable_sample_tb"
files    = ["build/eco1/src/tb/axis_checker.sv", "build/eco1/src/tb/ahb_checker.sv",
            "build/eco1/src/tb/enable_sample_tb.sv"]
plusargs = ["+case=direct", "+case=queued"]

# A fabric reset in each eighth of a fabric cycle across a host request's
# crossing, with the next write held in its address phase
[[extra_bench]]
top      = "host_cut_tb"
files    = ["build/eco1/src/tb/ahb_checker.sv", "build/eco1/src/tb/host_cut_tb.sv"]
plusargs = ["+fabric_phase_ns=3.3", "+fabric_phase_ns=6.1", "+fabric_ns=15.011 +fabric_phase_ns=1.9"]

[[coverage.exclude]]
module = "tracker_seq"
text   = ["ST_P: begin", "ST_V: begin", "ST_NV: begin", "ST_NV_END: begin", "ST_QS: begin", "TAG_NV: begin"]
reason = "RANK is 1, so ST_QF goes straight to ST_STORE. ST_P is entered only from ST_QF at RANK 2 or from ST_QS, and ST_V, ST_NV, ST_NV_END and ST_QS follow only from ST_P, so none of these states is entered. TAG_NV is set only by ST_NV terms."

[[coverage.exclude]]
module = "cmac"
text   = ["SHIFT8: begin"]
reason = "A preload shift of 8 is issued only by the tracker's ST_V terms, which RANK 1 never enters. The issue flops have no reset and may hold it from power-up until their first load, but no valid term uses the preload then."

[[coverage.exclude]]
module = "host_regs"
text   = ["default: begin"]
reason = "The access state takes only the six codes from IDLE to ACKNOWLEDGE, which the reset and the case items assign. Codes 6 and 7 are never assigned."

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# The layout is goshenite's routed database with one net in front of the
# CANCEL bits and the step's cancel flag gated by step_last, which SAT
# proves equal to the patched RTL's synthesis (scripts/eco_cone.py).
[frozen]
start  = "build/flow/results/ihp-sg13g2/goshenite/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO changes only the logic in front of 17 registers, by one gate on one net, so every other cell, the clock tree and the pins stay where goshenite's layout put them, and no cell is removed"

# The patched synthesis gives a cone of 125 cells in front of the 17
# registers (scripts/eco_cone.py without its matching), so up to 15 antenna
# diodes may come on top. The goals were set from that full cone before the
# first ECO ran. The stage reuses nets of the layout proved equal, so it
# adds fewer.
[[goal]]
figure = "cells_added"
max    = 140

# Only new cells are placed, with every other cell held.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The cone has 125 nets of its own, reads 60 register outputs and drives 17
# register inputs (202 nets). Half as many again allows for the nets that
# lose a load to a removed gate and for neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max    = 300
