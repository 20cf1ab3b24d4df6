# ============================================================================
# goshenite_r2.toml
# Sign-off configuration of the RANK 2 derivative
# ============================================================================

include = "signoff/goshenite_r2.limits.toml"
design  = "designs/goshenite_r2.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/goshenite_r2/base"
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

# The kit's extra rules run on one core and took over an hour on the smaller
# die of goshenite. They are left out, as a release of over 10,000 cells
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
files    = ["tb/rsqrt_tb.sv"]
plusargs = ["+seed=1"]

# Reset release in scan mode, and the projector RAM reads counted at the
# macro, where the design's own bench may not reach. That bench already has
# its twelve runs.
[[extra_bench]]
top      = "goshenite_r2_tb"
files    = ["tb/axis_checker.sv", "tb/ahb_checker.sv", "tb/proj_ram_count.sv",
            "tb/proj_ram_probe.sv", "tb/goshenite_r2_tb.sv"]
plusargs = ["+test=scan_reset +case=host +proj_reads",
            "+case=track +ready=random +seed=3 +fabric_ns=15.011 +proj_reads",
            "+test=host_race +case=track +proj_reads"]

# An ENABLE write swept one core cycle at a time across the acceptance of
# beat 0, in both directions, with beat 0 taken at once or waiting in the
# input slice behind a malformed beat that waits for a bank.
[[extra_bench]]
top      = "enable_sample_r2_tb"
files    = ["tb/axis_checker.sv", "tb/ahb_checker.sv", "tb/enable_sample_r2_tb.sv"]
plusargs = ["+case=direct", "+case=queued"]

# A fabric reset in each eighth of a fabric cycle across a host request's
# crossing, with the next write held in its address phase
[[extra_bench]]
top      = "host_cut_r2_tb"
files    = ["tb/ahb_checker.sv", "tb/host_cut_r2_tb.sv"]
plusargs = ["+fabric_phase_ns=3.3", "+fabric_phase_ns=6.1", "+fabric_ns=15.011 +fabric_phase_ns=1.9"]

[[coverage.exclude]]
module = "host_regs"
text   = ["default: begin"]
reason = "The access state takes only the six codes from IDLE to ACKNOWLEDGE, which the reset and the case items assign. Codes 6 and 7 are never assigned."

# ----------------------------------------------------------------------------
# Power and setup goals
# ----------------------------------------------------------------------------

# Workload power, 54.48 mW in run r2-route-5
[[goal]]
figure = "power_mw"
max    = 48.5

# Clock network share of it, 22.44 mW in run r2-route-5
[[goal]]
figure = "clock_power_mw"
max    = 15.7

# Setup slack at the slow corner, +0.037 ns in run r2-route-5
[[goal]]
figure = "setup_slack_ns"
min    = 0.10
