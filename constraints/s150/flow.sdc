# ============================================================================
# s150/flow.sdc
# Flow constraints of goshenite_s150
# ============================================================================

# The flow works to the function-mode constraints, with the scan controls
# left free. Both modes hold them constant by case analysis, so a flow that
# read func.sdc alone would leave them unbuffered (scan_en drives every
# flop) and would not repair hold on the chain paths from each Q to the next
# scan input. With the controls free, repair_design builds their buffer
# trees within the fanout limit of 8, and hold repair sees the shift paths,
# which the shift mode checks at sign-off.

# The flow copies this file into its results, so the path comes from the
# flow configuration.
source $::env(PROJECT_ROOT)/constraints/s150/func.sdc

# Scan controls free in the flow only, as above. Sign-off reads func.sdc and
# shift.sdc, which hold them.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
