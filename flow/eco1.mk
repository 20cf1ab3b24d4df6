# ============================================================================
# eco1.mk
# Layout of goshenite_eco1 from goshenite's routed database
# ============================================================================

ECO1_BASE      = $(FLOW_WORK)/results/ihp-sg13g2/goshenite/base
ECO1_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/goshenite_eco1/base
ECO1_PATCH     = $(ECO1_RESULTS)/6_0_cones.json
ECO1_LIBERTY   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_slow_1p08V_125C.lib)

# The registers whose next state the patch changes. equiv compares every
# register of the result with the patched RTL, so one left out here fails.
ECO1_REGISTERS = host_regs.cancel_status* host_regs.step_cancel*

# The change adds one term to the cancel condition, so a single net of the
# layout gated by the patched design's step_last may carry it.
ECO1_GATE = host_regs.step_last

.PHONY: eco1-base eco1-synth eco1-cones eco1-layout

# goshenite's routed database, built by its own flow from the released RTL.
# The repair stage is not repeated where it has already finished on this
# routed database, as it has when goshenite was signed off first in the
# same build folder, because a second pass would write its final database
# and GDS again after their sign-off.
eco1-base:
	if [ $(ECO1_BASE)/6_eco.done -nt $(ECO1_BASE)/5_route.odb ]; then \
	  echo "eco1-base: goshenite's repair stage has finished on its routed database"; \
	else \
	  $(MAKE) --no-print-directory LEVEL=goshenite finish && \
	  $(MAKE) --no-print-directory LEVEL=goshenite eco; \
	fi

eco1-synth: eco1-src
	$(MAKE) --no-print-directory LEVEL=goshenite_eco1 synth

eco1-cones:
	$(PYTHON) scripts/eco_cone.py $(ECO1_RESULTS)/1_2_yosys.v --liberty $(ECO1_LIBERTY) \
	  --registers $(ECO1_REGISTERS) --gate $(ECO1_GATE) --layout-netlist $(ECO1_BASE)/6_final.v --out $(ECO1_PATCH)

# The start database is copied, so that the flow's own steps find it in the
# level's results, and goshenite's files are never written.
eco1-layout: eco1-base eco1-synth eco1-cones
	cp $(ECO1_BASE)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(ECO1_BASE)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(MAKE) --no-print-directory LEVEL=goshenite_eco1 eco1-route

eco1-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_functional_eco \
	  ECO_PATCH=$(abspath $(ECO1_PATCH))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_nets.tcl RUN_LOG_NAME_STEM=6_0_port_nets
	cp $(ECO1_RESULTS)/6_eco.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_eco.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report do-gds
	$(MAKE) --no-print-directory route-image
	klayout -zz -r flow/eco_image.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
	  -rd png_file=$(FLOW_REPORTS)/6_eco1_cells.png -rd prefix=eco1_
