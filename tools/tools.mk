# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
SIM_EXE := poppy
EQUIV_EXE := eqcheck
TOOL_THREADS ?= 8
# The router's own setting of repair effort, for the repair on routed
# databases.
PNR_REPAIR_HOOK := tools/repair_effort.tcl
# The router's own repair commands under the names that the flow's scripts
# call.
PNR_ROUTER_HOOK := tools/router_repair.tcl

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SYNTHESIS
# Slow corner, with the kit's slow Liberty first and the technology LEF for
# the wires. Scan flops and the kit's barred cells stay out, since scan goes
# in after the floorplan. Hardened blocks are black boxes read by their
# views.
# $(call synthesize,TOP,OUT_DIR,SDC,FILES,MACRO_LIBS,MACRO_LEFS,GATED_REGISTERS,BLACK_BOXES)
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_STD_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define synthesize
	@mkdir -p $(2)
	HAG_LIBS="$(SYNTH_STD_LIB) $(5)" \
	HAG_LEFS="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(6)" \
	HAG_DONT_USE="$(SYNTH_DONT_USE)" HAG_GATED="$(7)" HAG_BLACK_BOXES="$(8)" \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(TOOL_THREADS) $(4) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(2)/synth.log
endef

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs each step on the router, with the synthesized
# netlist in place of its own synthesis.
# $(call orfs,CONFIG,WORK_HOME,NETLIST,STEPS,VARIABLES)
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	  SYNTH_NETLIST_FILES=$(abspath $(3)) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) $(5) $(4)
endef

# A script of our own on the router, in a session of its own.
# $(call pnr_script,SCRIPT,LOG,VARIABLES)
define pnr_script
	$(3) $(PNR_EXE) -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(2) $(1) > /dev/null \
	  || { tail -20 $(2); exit 1; }
endef

-include tools/equiv.mk
-include tools/simchecks.mk
-include tools/layoutchecks.mk
