.PHONY: simchecks sim-netlists scan-sim-part scan-sim-top scan-sim-case xcheck xcheck-rtl xcheck-netlist latency-netlist \
  idle-power

# SETTINGS
# The databases are read, never built here: a missing one fails the check.
# Point them at the routed databases once those exist.
SIMCHECKS := build/simchecks
SIM_THREADS := 3
SIM_PART_DB ?= build/hag_part/place/hag_part.odb
SIM_TOP_DB ?= build/hag/place/hag.odb
SIM_PART_SDC ?= $(basename $(SIM_PART_DB)).sdc
SIM_TOP_SDC ?= $(basename $(SIM_TOP_DB)).sdc
SIM_PART_SPEF ?=
SIM_TOP_SPEF ?=
SIM_PART_VIEWS ?= $(TOP_PART_VIEWS)
# The patched copy of the testbench (BENCH_SRC in the Makefile) and the RTL.
SIM_TB ?= $(BENCH_SRC)/tb
SIM_RTL_FILES ?= $(TOP_FILES)
SIM_PKG ?= rtl/hag_pkg.sv

SIM = $(SIM_EXE) sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL

simchecks: scan-sim-part scan-sim-top xcheck latency-netlist idle-power

latency-netlist idle-power: $(BENCH_COPY)

# CELL MODELS
# Four-state runs take the kit's models without timing. Runs whose flops
# must shift or count exactly take cells written from Liberty, whose flops
# update only after every process of a clock edge has run, so that a clock
# buffer or gate in front of a flop cannot race its data. The clock gate is
# not in that output and has a model of its own.
SIM_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_LIBERTY_CELLS = $(SIMCHECKS)/cells/sg13g2_cells.v sim/sg13g2_slgcp_1.v
SIM_PART_MACROS = $(SRAM_DIR)/verilog/$(PART_MACRO).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TOP_MACROS = $(SRAM_DIR)/verilog/$(TOP_BANK).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MACROS = $(SIM_PART_MACROS) $(SIM_TOP_MACROS)

$(SIMCHECKS)/cells/sg13g2_cells.v: $(SIM_LIB)
	@mkdir -p $(dir $@)
	yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(dir $@)yosys.log 2>&1 \
	  || { tail -5 $(dir $@)yosys.log; exit 1; }

# NETLISTS
# Each netlist is written from a copy of its database, kept beside it, and
# power reads that copy and a copy of the constraints. The flow can rewrite
# a database while the simulations run, and the power analysis would then
# find other net names than the activity.
# $(call sim_netlist,DB,NETLIST)
define sim_netlist
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "simulation checks: FAIL, no database $(1)"; exit 1; }
	cp $(1) $(basename $(2)).odb
	NETLIST_DB=$(basename $(2)).odb NETLIST_OUT=$(2) $(PNR_EXE) -exit -no_init -no_splash -threads $(SIM_THREADS) \
	  -log $(2).log scripts/write_netlist.tcl > /dev/null || { tail -20 $(2).log; exit 1; }
endef

SIM_PART_NETLIST = $(SIMCHECKS)/netlist/hag_part.v
SIM_TOP_NETLIST = $(SIMCHECKS)/netlist/hag.v

sim-netlists: $(SIM_LIBERTY_CELLS)
	$(call sim_netlist,$(SIM_PART_DB),$(SIM_PART_NETLIST))
	$(call sim_netlist,$(SIM_TOP_DB),$(SIM_TOP_NETLIST))
	cp $(SIM_PART_SDC) $(SIMCHECKS)/netlist/hag_part.sdc
	cp $(SIM_TOP_SDC) $(SIMCHECKS)/netlist/hag.sdc

# SCAN SHIFT
# The chains are traced in the netlist, and the simulation shifts zeros,
# ones, zeros and a scrambled stream through all of them at once with
# scan_en_i and test_mode_i at 1, comparing each output with its input
# delayed by the chain's length. Every reset pin is watched throughout.
# At the top each partition is a stub of two stages a chain.
SCAN_HELD := --clock clk_i --clock clk_axi_i --high rst_ni --high rst_axi_ni --high scan_en_i --high test_mode_i

# $(call scan_sim,NAME,TOP,NETLIST,LIBERTY,TRACE_OPTIONS,MODELS,KEY)
define scan_sim
	@mkdir -p $(SIMCHECKS)/$(1)
	python3 scripts/scan_chains.py --netlist $(3) --top $(2) $(addprefix --liberty ,$(4)) $(5) $(SCAN_HELD) \
	  --json $(SIMCHECKS)/$(1)/chains.json --svh $(SIMCHECKS)/$(1)/scan_chains.svh
	@status=0; start=$$(date +%s); \
	$(SIM) +incdir+$(SIMCHECKS)/$(1) $(SIM_LIBERTY_CELLS) $(6) $(3) sim/scan_shift_tb.sv --top scan_shift_tb \
	  > $(SIMCHECKS)/$(1)/sim.log 2>&1 || status=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status, log $(SIMCHECKS)/$(1)/sim.log"; \
	python3 scripts/simchecks.py scan --name $(2) --key $(7) --chains $(SIMCHECKS)/$(1)/chains.json \
	  --log $(SIMCHECKS)/$(1)/sim.log --status $$status --out $(SIMCHECKS)/$(1)/result.txt
endef

scan-sim-part: $(SIM_LIBERTY_CELLS)
	$(call sim_netlist,$(SIM_PART_DB),$(SIMCHECKS)/scan_part/hag_part.v)
	$(call scan_sim,scan_part,hag_part,$(SIMCHECKS)/scan_part/hag_part.v,\
	  $(SIM_LIB) $(SRAM_DIR)/lib/$(PART_MACRO)_typ_1p20V_25C.lib,,$(SIM_PART_MACROS),scan_shift_part)

scan-sim-top: $(SIM_LIBERTY_CELLS)
	$(call sim_netlist,$(SIM_TOP_DB),$(SIMCHECKS)/scan_top/hag.v)
	$(call scan_sim,scan_top,hag,$(SIMCHECKS)/scan_top/hag.v,\
	  $(SIM_LIB) $(SRAM_DIR)/lib/$(TOP_BANK)_typ_1p20V_25C.lib $(SIM_PART_VIEWS)/hag_part_typ.lib,\
	  --block hag_part:2 $(foreach pattern,$(call config_value,$(TOP_CONFIG),SCAN_EXCLUDE),--plain '$(pattern)'),\
	  sim/hag_part_scan_stub.sv $(SIM_TOP_MACROS),scan_shift_top)

# A small netlist of the tests, or a changed copy of it.
SCAN_CASE_NETLIST ?= tests/cases/simchecks/scan_case.v
SCAN_CASE_NAME ?= scan_case

scan-sim-case: $(SIM_LIBERTY_CELLS)
	$(call scan_sim,$(SCAN_CASE_NAME),scan_case,$(SCAN_CASE_NETLIST),$(SIM_LIB),,,scan_shift_case)

# FOUR-STATE RESET
# Every register starts unknown, both resets are applied for 20 clk cycles
# with the clocks running, and the control outputs are watched from the
# release on while one record is read out and the AXI port answers.
# $(call xcheck_sim,NAME,FILES,KEY,TITLE)
define xcheck_sim
	@mkdir -p $(SIMCHECKS)/$(1)
	@status=0; start=$$(date +%s); \
	$(SIM) -nospecify $(SIM_KIT_CELLS) $(SIM_MACROS) $(2) sim/xcheck_tb.sv --top xcheck_tb $(XCHECK_ARGS) \
	  > $(SIMCHECKS)/$(1)/sim.log 2>&1 || status=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status, log $(SIMCHECKS)/$(1)/sim.log"; \
	python3 scripts/simchecks.py xcheck --name "$(4)" --key $(3) --log $(SIMCHECKS)/$(1)/sim.log \
	  --status $$status --out $(SIMCHECKS)/$(1)/result.txt
endef

# XCHECK_FILES and XCHECK_RTL_NAME can name a changed copy of the RTL, and
# XCHECK_ARGS the ID that it reads (+id=HEX).
XCHECK_FILES ?= $(SIM_RTL_FILES)
XCHECK_RTL_NAME ?= xcheck_rtl
XCHECK_ARGS ?=

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_sim,$(XCHECK_RTL_NAME),$(XCHECK_FILES),xcheck_rtl,hag RTL)

xcheck-netlist: sim-netlists
	$(call xcheck_sim,xcheck_netlist,$(SIM_TOP_NETLIST) $(SIM_PART_NETLIST),xcheck_netlist,hag netlist)

# FETCH LATENCY
# The testbench's latency run on the top's netlist, with the partitions as
# their netlist or, with LATENCY_PART=rtl, as RTL.
LATENCY_PART ?= netlist
LATENCY_PART_FILES_rtl = $(PART_FILES)
LATENCY_PART_FILES_netlist = $(SIM_PKG) $(SIM_PART_NETLIST)
LATENCY_LOG = $(SIMCHECKS)/latency/sim.log

latency-netlist: sim-netlists
	@mkdir -p $(SIMCHECKS)/latency
	@status=0; start=$$(date +%s); \
	$(SIM) +incdir+$(SIM_TB) $(SIM_LIBERTY_CELLS) $(SIM_MACROS) $(LATENCY_PART_FILES_$(LATENCY_PART)) $(SIM_TOP_NETLIST) \
	  $(SIM_TB)/hag_tb.sv --top hag_tb +test=latency > $(LATENCY_LOG) 2>&1 || status=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit $$status, log $(LATENCY_LOG)"; \
	python3 scripts/simchecks.py latency --name "the top's netlist, partitions as $(LATENCY_PART)" \
	  --key ro_latency_netlist --log $(LATENCY_LOG) --status $$status --out $(SIMCHECKS)/latency/result.txt

# IDLE POWER
# Each run first goes through the RTL to find its window, then through the
# netlists of the top and the partitions with activity written from the
# window's start and the run stopped at its end. The netlist run must open
# the window at the same time. Power is taken at the typical corner.
POWER_DIR = $(SIMCHECKS)/power
POWER_RTL_FILES = $(SIM_LIBERTY_CELLS) $(SIM_MACROS) $(SIM_RTL_FILES)
POWER_NETLIST_FILES = $(SIM_LIBERTY_CELLS) $(SIM_MACROS) $(SIM_PKG) $(SIM_TOP_NETLIST) $(SIM_PART_NETLIST)
POWER_PART_LIBS = $(SIM_LIB) $(SRAM_DIR)/lib/$(PART_MACRO)_typ_1p20V_25C.lib
POWER_TOP_LIBS = $(SIM_LIB) $(SRAM_DIR)/lib/$(TOP_BANK)_typ_1p20V_25C.lib $(SIM_PART_VIEWS)/hag_part_typ.lib
POWER_SAIFS = workload $(abspath $(POWER_DIR)/workload.saif) idle $(abspath $(POWER_DIR)/idle.saif)

# $(call power_window,RUN)
define power_window
	$(SIM) +incdir+$(SIM_TB) $(POWER_RTL_FILES) $(SIM_TB)/hag_tb.sv sim/activity_window.sv --top hag_tb --top activity_window \
	  +test=$(1) +window=$(1) > $(POWER_DIR)/$(1)_rtl.log 2>&1 || { tail -5 $(POWER_DIR)/$(1)_rtl.log; exit 1; }
	@from=$$(sed -n 's/^WINDOW $(1) from_ps \([0-9]*\)$$/\1/p' $(POWER_DIR)/$(1)_rtl.log); \
	test -n "$$from" || { echo "idle power: FAIL, the $(1) run opened no window"; exit 1; }; \
	start=$$(date +%s); \
	$(SIM) +incdir+$(SIM_TB) $(POWER_NETLIST_FILES) $(SIM_TB)/hag_tb.sv sim/activity_window.sv --top hag_tb --top activity_window \
	  +test=$(1) +window=$(1) +window_from_ps=$$from +window_stop \
	  --activity $(POWER_DIR)/$(1).saif --activity-scope hag_tb.dut --activity-from $$from \
	  > $(POWER_DIR)/$(1).log 2>&1 || { tail -5 $(POWER_DIR)/$(1).log; echo "idle power: FAIL, the $(1) run on the netlist"; exit 1; }; \
	echo "simulation of the $(1) window: $$(( $$(date +%s) - start )) s"
endef

# Each level is timed with its func constraints, not with those that its
# database was last written with: a clock network's power follows the period
# that the constraints give its clock, and the shift mode's scan clock is
# five times slower (release 1.0's top was measured so). The verdict checks
# the clocks that each report lists.
# $(call power_report,NAME,DB,SDC,SPEF,LIBS,SCOPES)
define power_report
	grep -v '^set_driving_cell' $(3) > $(POWER_DIR)/$(1).sdc
	POWER_LIBS="$(5)" POWER_DB=$(2) POWER_SDC=$(POWER_DIR)/$(1).sdc POWER_SPEF="$(strip $(4))" PLATFORM_DIR=$(KIT_DIR) \
	  POWER_SAIFS="$(POWER_SAIFS)" POWER_SCOPES="$(6)" \
	  $(PNR_EXE) -exit -no_init -no_splash -threads $(SIM_THREADS) -log $(POWER_DIR)/$(1).log \
	  scripts/std_cell_power.tcl > /dev/null || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
endef

idle-power: sim-netlists
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.saif
	$(call power_window,workload)
	$(call power_window,idle)
	$(call power_report,power_part,$(SIMCHECKS)/netlist/hag_part.odb,$(PART_SDC),\
	  $(SIM_PART_SPEF),$(POWER_PART_LIBS),hag_tb/dut/u_part0 hag_tb/dut/u_part1 hag_tb/dut/u_part2 hag_tb/dut/u_part3)
	$(call power_report,power_top,$(SIMCHECKS)/netlist/hag.odb,$(TOP_SDC),\
	  $(SIM_TOP_SPEF),$(POWER_TOP_LIBS),hag_tb/dut)
	@python3 scripts/simchecks.py power --name hag --key idle_power_ratio \
	  --workload-window $(POWER_DIR)/workload.log --idle-window $(POWER_DIR)/idle.log \
	  --workload-saif $(POWER_DIR)/workload.saif --idle-saif $(POWER_DIR)/idle.saif \
	  --power $(POWER_DIR)/power_top.log --power $(POWER_DIR)/power_part.log --clock clk=8.0 --clock axi_clk=16.0 \
	  --corner "typical corner, $(if $(SIM_TOP_SPEF),extracted,placement) parasitics" --out $(POWER_DIR)/result.txt
