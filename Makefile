SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
-include model/murphi/model.mk
-include tools/storebench.mk
-include tools/stagebench.mk

.PHONY: place synth-part place-part cts-part grt-part route-part final-part views-part early-part \
  check-floorplan-part image-part image-routed-part signoff-part FORCE

# STAMPS
# A stage reruns when the content of its inputs or settings changes. Its
# inputs.txt lists them with their hashes and is rewritten only when that
# list differs, so its date moves with the content alone.
# $(call stamp,STAMP_FILE,INPUT_FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# A setting of a flow configuration, such as its utilisation target.
config_value = $(strip $(shell sed -n 's/^export $(2) *= *//p' $(1)))

# The hash of a configuration's lines from its first line or the section
# headed $(2) up to the section headed $(3), so that a stage reruns only
# when settings that it reads change.
# $(call config_section,CONFIG,FROM,TO)
config_section = $(firstword $(shell sed -n '$(if $(2),/^\# $(2)$$/,1),/^\# $(3)$$/p' $(1) | sha256sum))

KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_LIB_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# The simulator check (SIMULATOR below) is a prerequisite of the rules of
# every level, so its folder is set before them.
SIM_CHECK := build/simulator
SIM_CHECK_CASE := tests/cases/simulator/wait_same_step.sv

# TESTBENCH
# The testbench in tb/ is the specification's and stays as it is. The
# patches in patches/, in the order of their names, add the later releases'
# tests to a copy of it in build/src/tb, which every bench run reads.
BENCH_SRC := build/src
BENCH_PATCHES := $(sort $(wildcard patches/tb_*.patch))
BENCH_COPY := $(BENCH_SRC)/copy.txt

$(BENCH_SRC)/inputs.txt: FORCE
	$(call stamp,$@,$(sort $(wildcard tb/*)) $(BENCH_PATCHES),)

$(BENCH_COPY): $(BENCH_SRC)/inputs.txt
	rm -rf $(BENCH_SRC)/tb
	cp -r tb $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(BENCH_SRC) < $$patch; done
	cd $(BENCH_SRC) && sha256sum tb/* > copy.txt

.PHONY: bench-src
bench-src: $(BENCH_COPY)

# ALL LEVELS
# The top's rules add its targets to PLACE_TARGETS.
PLACE_TARGETS := place-part place-top
place: $(PLACE_TARGETS)

# PARTITION
PART := build/hag_part
PART_JSON := designs/hag_part.json
PART_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_JSON)"))["files"]))')
PART_SDC := constraints/hag_part_func.sdc
PART_CONFIG := flow/hag_part/config.mk
PART_MACRO := $(call config_value,$(PART_CONFIG),FIFO_MACRO)
PART_GATED ?= u_regs.* u_fifo.* u_merge.*
PART_ORFS = $(PART)/orfs
PART_RESULTS = $(PART_ORFS)/results/ihp-sg13g2/hag_part/base
PART_ORFS_VARS = HAG_OUTLINE=$(abspath $(PART)/floorplan/outline.mk)
PART_LEFS = $(KIT_LEFS) $(SRAM_DIR)/lef/$(PART_MACRO).lef
part_libs = $(KIT_LIB_$(1)) $(SRAM_DIR)/lib/$(PART_MACRO)_$(SRAM_CORNER_$(1)).lib

# Synthesis
synth-part: $(PART)/synth/hag_part.v

$(PART)/synth/inputs.txt: FORCE
	$(call stamp,$@,$(PART_JSON) $(PART_FILES) $(PART_SDC) tools/synth.tcl,$(SYNTH_DONT_USE) $(PART_GATED) $(PART_MACRO))

$(PART)/synth/hag_part.v: $(PART)/synth/inputs.txt
	$(call synthesize,hag_part,$(PART)/synth,$(PART_SDC),$(PART_FILES),$(SRAM_DIR)/lib/$(PART_MACRO)_$(SRAM_CORNER_slow).lib,$(SRAM_DIR)/lef/$(PART_MACRO).lef,$(PART_GATED),)

# Floorplan: outline, macros, pins, scan flops and power grid
PART_FLOORPLAN_INPUTS = $(PART)/synth/hag_part.v $(PART_SDC) flow/scripts/outline.py \
  flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/hag_part_pins.tcl flow/scripts/hag_part_macros.tcl flow/scripts/hag_part_pdn.tcl

$(PART)/floorplan/inputs.txt: $(PART)/synth/hag_part.v FORCE
	$(call stamp,$@,$(PART_FLOORPLAN_INPUTS),$(call config_section,$(PART_CONFIG),,CLOCK TREE))

$(PART)/floorplan/hag_part.odb: $(PART)/floorplan/inputs.txt
	python3 flow/scripts/outline.py --cells $(PART)/synth/cells.txt --liberty $(KIT_LIB_slow) \
	  --macro-lef $(SRAM_DIR)/lef/$(PART_MACRO).lef --macro $(PART_MACRO) \
	  --width $(call config_value,$(PART_CONFIG),PARTITION_WIDTH) \
	  --utilisation $(call config_value,$(PART_CONFIG),UTILISATION_TARGET) \
	  --growth $(call config_value,$(PART_CONFIG),GROWTH_ALLOWANCE) \
	  --halo $(firstword $(call config_value,$(PART_CONFIG),MACRO_PLACE_HALO)) \
	  --edge-halo $(call config_value,$(PART_CONFIG),MACRO_EDGE_HALO) \
	  --channel $(call config_value,$(PART_CONFIG),FIFO_CHANNEL) \
	  --mk $(PART)/floorplan/outline.mk --json $(PART)/floorplan/outline.json
	rm -rf $(PART_ORFS)
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-yosys do-1_synth do-floorplan,$(PART_ORFS_VARS))
	cp $(PART_RESULTS)/2_floorplan.sdc $(PART)/floorplan/hag_part.sdc
	cp $(PART_RESULTS)/2_floorplan.odb $@

# Placement: global placement, scan chains stitched after it, repair and
# detailed placement, then the DEF and the timing at the slow corner
PART_PLACE_INPUTS = $(PART)/floorplan/hag_part.odb $(PART_SDC) \
  flow/scripts/scan_stitch.tcl flow/scripts/report_placed.tcl

$(PART)/place/inputs.txt: $(PART)/floorplan/hag_part.odb FORCE
	$(call stamp,$@,$(PART_PLACE_INPUTS),$(call config_section,$(PART_CONFIG),,CLOCK TREE))

place-part: $(PART)/place/hag_part.def

$(PART)/place/hag_part.def: $(PART)/place/inputs.txt
	@mkdir -p $(PART_RESULTS)
	cp $(PART)/floorplan/hag_part.odb $(PART_RESULTS)/2_floorplan.odb
	cp $(PART)/floorplan/hag_part.sdc $(PART_RESULTS)/2_floorplan.sdc
	rm -f $(PART_RESULTS)/3_*
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-place,$(PART_ORFS_VARS))
	cp $(PART_RESULTS)/3_place.odb $(PART)/place/hag_part.odb
	cp $(PART_RESULTS)/3_place.sdc $(PART)/place/hag_part.sdc
	$(call pnr_script,flow/scripts/report_placed.tcl,$(PART)/place/report.log,\
	  REPORT_DIR=$(PART)/place REPORT_NAME=hag_part REPORT_DB=$(PART)/place/hag_part.odb REPORT_SDC=$(PART_SDC) \
	  REPORT_LEFS="$(PART_LEFS)" REPORT_LIBS="$(call part_libs,slow)" PLATFORM_DIR=$(KIT_DIR))
	@cat $(PART)/place/worst_setup.txt $(PART)/place/tns.txt

# Timing of a stage at both corners, the clock tree's latency by branch and
# the scan enable's buffer tree.
# $(call part_report,STAGE,PARASITICS,VARIABLES)
part_report = $(call pnr_script,flow/scripts/report_tree.tcl,$(PART)/$(1)/report.log,\
  REPORT_DIR=$(PART)/$(1) REPORT_DB=$(PART)/$(1)/hag_part.odb REPORT_SDC=$(PART_SDC) REPORT_RC=$(2) \
  REPORT_LEFS="$(PART_LEFS)" REPORT_LIBS_SLOW="$(call part_libs,slow)" REPORT_LIBS_FAST="$(call part_libs,fast)" \
  PLATFORM_DIR=$(KIT_DIR) $(3))

# A stage's database and constraints, from its folder into the flow's
# results or back.
# $(call part_stage_in,STAGE,RESULT) and $(call part_stage_out,STAGE,RESULT)
define part_stage_in
	@mkdir -p $(PART_RESULTS)
	cp $(PART)/$(1)/hag_part.odb $(PART_RESULTS)/$(2).odb
	cp $(PART)/$(1)/hag_part.sdc $(PART_RESULTS)/$(2).sdc
endef

define part_stage_out
	cp $(PART_RESULTS)/$(2).odb $(PART)/$(1)/hag_part.odb
	cp $(PART_RESULTS)/$(2).sdc $(PART)/$(1)/hag_part.sdc
endef

# Clock tree: the channel gates at the channels' branch point, the tree, the
# FIFO macros' clock buffer, then repair at both corners with the
# constraints read again and the tree built
PART_CTS_INPUTS = $(PART)/place/hag_part.odb $(PART_SDC) flow/scripts/hag_part_clock.tcl \
  flow/scripts/hag_part_fifo_clock.tcl flow/scripts/post_cts.tcl flow/scripts/report_tree.tcl \
  flow/scripts/cut_resistance.tcl

$(PART)/cts/inputs.txt: $(PART)/place/hag_part.def FORCE
	$(call stamp,$@,$(PART_CTS_INPUTS),$(call config_section,$(PART_CONFIG),CLOCK TREE,ROUTING))

cts-part: $(PART)/cts/hag_part.odb

$(PART)/cts/hag_part.odb: $(PART)/cts/inputs.txt
	$(call part_stage_in,place,3_place)
	rm -f $(PART_RESULTS)/4_* $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-cts,$(PART_ORFS_VARS))
	$(call part_stage_out,cts,4_cts)
	$(call part_report,cts,placement,)
	@cat $(PART)/cts/branches.txt $(PART)/cts/worst_*.txt

# Global route: port buffers and diodes, then routing with repair, judged
# here before the detailed route
PART_GRT_INPUTS = $(PART)/cts/hag_part.odb $(PART_SDC) flow/scripts/fastroute.tcl \
  flow/scripts/hag_part_ports.tcl flow/scripts/hag_part_repair.tcl flow/scripts/report_tree.tcl

$(PART)/grt/inputs.txt: $(PART)/cts/hag_part.odb FORCE
	$(call stamp,$@,$(PART_GRT_INPUTS),$(call config_section,$(PART_CONFIG),ROUTING,DETAILED ROUTING))

grt-part: $(PART)/grt/hag_part.odb

$(PART)/grt/hag_part.odb: $(PART)/grt/inputs.txt
	$(call part_stage_in,cts,4_cts)
	rm -f $(PART_RESULTS)/5_* $(PART_RESULTS)/6_*
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-5_1_grt,$(PART_ORFS_VARS))
	$(call part_stage_out,grt,5_1_grt)
	cp $(PART_RESULTS)/route.guide $(PART)/grt/hag_part.guide
	cp $(PART_ORFS)/reports/ihp-sg13g2/hag_part/base/congestion.rpt $(PART)/grt/congestion.rpt
	grep -h -A12 'Final congestion report' $(PART_ORFS)/logs/ihp-sg13g2/hag_part/base/5_1_grt.log \
	  > $(PART)/grt/overflow.txt
	$(call part_report,grt,global_routing,)
	@cat $(PART)/grt/overflow.txt $(PART)/grt/worst_*.txt

# Detailed route with fill placed ahead of it, and antenna repair
PART_ROUTE_INPUTS = $(PART)/grt/hag_part.odb $(PART_SDC) flow/scripts/hag_part_fill.tcl flow/scripts/report_tree.tcl

$(PART)/route/inputs.txt: $(PART)/grt/hag_part.odb FORCE
	$(call stamp,$@,$(PART_ROUTE_INPUTS),$(call config_section,$(PART_CONFIG),DETAILED ROUTING,))

route-part: $(PART)/route/hag_part.odb

$(PART)/route/hag_part.odb: $(PART)/route/inputs.txt
	$(call part_stage_in,grt,5_1_grt)
	cp $(PART)/grt/hag_part.guide $(PART_RESULTS)/route.guide
	rm -f $(PART_RESULTS)/5_2_* $(PART_RESULTS)/5_3_* $(PART_RESULTS)/5_route* $(PART_RESULTS)/6_*
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(PART_ORFS_VARS))
	$(call part_stage_out,route,5_route)
	cp $(PART_ORFS)/logs/ihp-sg13g2/hag_part/base/5_2_route.log $(PART)/route/route.log
	cp $(PART_ORFS)/reports/ihp-sg13g2/hag_part/base/5_route_drc.rpt $(PART)/route/drc.rpt
	cp $(PART_ORFS)/reports/ihp-sg13g2/hag_part/base/drt_antennas.log $(PART)/route/antennas.txt
	$(call part_report,route,extraction,REPORT_DEF=$(PART)/route/hag_part.def)
	@cat $(PART)/route/worst_*.txt

# Final: the flow's final DEF and netlist, the routed SPEF, then the GDS
# with every pin labelled
PART_FINAL_INPUTS = $(PART)/route/hag_part.odb $(PART)/route/hag_part.spef flow/scripts/gds_labels.py

$(PART)/final/inputs.txt: $(PART)/route/hag_part.odb FORCE
	$(call stamp,$@,$(PART_FINAL_INPUTS),)

final-part: $(PART)/final/hag_part.gds

$(PART)/final/hag_part.gds: $(PART)/final/inputs.txt
	$(call part_stage_in,route,5_route)
	rm -f $(PART_RESULTS)/6_*
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(PART_ORFS_VARS))
	cp $(PART_RESULTS)/6_final.odb $(PART)/final/hag_part.odb
	cp $(PART_RESULTS)/6_final.def $(PART)/final/hag_part.def
	cp $(PART_RESULTS)/6_final.v $(PART)/final/hag_part.v
	cp $(PART)/route/hag_part.spef $(PART)/final/hag_part.spef
	cp $(PART_RESULTS)/6_final.sdc $(PART)/final/hag_part.sdc
	klayout -b -r flow/scripts/gds_labels.py -rd input=$(PART_RESULTS)/6_final.gds -rd output=$@ \
	  > $(PART)/final/gds_labels.log

# Views for the top: LEF and one Liberty per corner, each corner in its own
# session, from the routed database and the constraints without the input
# drivers
views-part: $(PART)/views/hag_part.lef

$(PART)/views/inputs.txt: $(PART)/route/hag_part.odb FORCE
	$(call stamp,$@,$(PART)/route/hag_part.odb $(PART_SDC) flow/scripts/write_views.tcl flow/scripts/cut_resistance.tcl,)

$(PART)/views/hag_part.lef: $(PART)/views/inputs.txt
	grep -v '^set_driving_cell' $(PART_SDC) > $(PART)/views/hag_part_views.sdc
	$(call part_view,fast)
	$(call part_view,typ)
	$(call part_view,slow)

part_view = $(call pnr_script,flow/scripts/write_views.tcl,$(PART)/views/$(1).log,\
  VIEW_CORNER=$(1) VIEW_DIR=$(PART)/views VIEW_DB=$(PART)/route/hag_part.odb \
  VIEW_SDC=$(PART)/views/hag_part_views.sdc VIEW_LEFS="$(PART_LEFS)" VIEW_LIBS="$(call part_libs,$(1))" \
  PLATFORM_DIR=$(KIT_DIR))

# Sign-off of the partition, every check
signoff-part: $(PART)/final/hag_part.gds $(BENCH_COPY) $(SIM_CHECK)/result.txt
	signoff run signoff/hag_part.toml -j $(TOOL_THREADS) --out build/signoff/hag_part

# Checks of the placed partition
early-part: $(PART)/place/hag_part.def
	signoff run signoff/hag_part.toml --early $< --out build/signoff/hag_part.early

check-floorplan-part: $(PART)/place/hag_part.def
	python3 scripts/check_floorplan.py --def $< --config $(PART_CONFIG) \
	  --limits signoff/hag_part.limits.toml --lef $(PART_LEFS)

image-part: $(PART)/place/hag_part.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=300 \
	  IMAGE_PNG=doc/images/hag_part_placed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl

image-routed-part: $(PART)/final/hag_part.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$(PART)/final/hag_part.def IMAGE_WIDTH=300 \
	  IMAGE_PNG=doc/images/hag_part_routed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl

# TOP LEVEL
include flow/hag/hag.mk
include flow/handoff.mk
include formal/formal.mk

# CHECKS
# The README's test command. Function first, since it needs only the RTL,
# then the layout of both levels and the checks that read it.
PYTHON ?= /usr/bin/python3
LEVELS := hag_part hag

.PHONY: ci test-scripts function $(addprefix function-,$(LEVELS)) early check-floorplan check-slack check-route

CI_STEPS := test-scripts function store-bench stage-bench formal place early check-floorplan check-route check-slack equiv

.PHONY: ci-steps check-simulator
ci:
	$(MAKE) --no-print-directory check-simulator
	$(MAKE) --no-print-directory ci-steps

# SIMULATOR
# The bench's checkpoint handshake waits on a flag that another process
# clears in the same time step. Verilator 5.032 misses that wake-up, and ten
# of the twelve runs then stop at the watchdog, so the simulator on PATH
# must pass this case before any bench runs.
check-simulator: $(SIM_CHECK)/result.txt

$(SIM_CHECK)/inputs.txt: FORCE
	$(call stamp,$@,$(SIM_CHECK_CASE),$(shell verilator --version 2>&1))

$(SIM_CHECK)/result.txt: $(SIM_CHECK)/inputs.txt
	rm -rf $(SIM_CHECK)/obj $@
	verilator --binary --timing --top-module wait_same_step --Mdir $(SIM_CHECK)/obj -j $(TOOL_THREADS) \
	  $(SIM_CHECK_CASE) > $(SIM_CHECK)/build.log 2>&1 || { tail -20 $(SIM_CHECK)/build.log; exit 1; }
	$(SIM_CHECK)/obj/Vwait_same_step > $(SIM_CHECK)/run.log 2>&1 \
	  || { cat $(SIM_CHECK)/run.log; echo "check-simulator: FAIL, $$(verilator --version) misses the bench's wake-up"; exit 1; }
	echo "$$(verilator --version): $$(grep '^PASS' $(SIM_CHECK)/run.log)" > $@
	cat $@

ci-steps:
	$(MAKE) --no-print-directory -j1 $(CI_STEPS)

test-scripts:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function: $(addprefix function-,$(LEVELS)) function-taps8

$(addprefix function-,$(LEVELS)): function-%: $(BENCH_COPY) $(SIM_CHECK)/result.txt
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/$*.function

# EIGHT TAPS
# The layout is built at TAPS = 2. A copy of the RTL at TAPS = 8, the top of
# the range that the design accepts, runs the testbench on its own, since
# the partition's register bus and the write data are wider from four taps.
TAPS8 := build/taps8

$(TAPS8)/inputs.txt: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/*.sv)),)

$(TAPS8)/rtl/copy.txt: $(TAPS8)/inputs.txt
	rm -rf $(TAPS8)/rtl
	mkdir -p $(TAPS8)/rtl
	cp rtl/*.sv $(TAPS8)/rtl/
	sed -i 's/^\( *parameter int TAPS = \)[0-9]*;/\18;/' $(TAPS8)/rtl/hag_pkg.sv
	grep -q '^ *parameter int TAPS = 8;' $(TAPS8)/rtl/hag_pkg.sv
	cd $(TAPS8)/rtl && sha256sum *.sv > copy.txt

.PHONY: function-taps8
function-taps8: $(TAPS8)/rtl/copy.txt $(BENCH_COPY) $(SIM_CHECK)/result.txt
	signoff run signoff/hag_taps8.toml --only bench -j 8 --out build/signoff/hag_taps8

early: early-part early-top

check-floorplan: check-floorplan-part check-floorplan-top

# Placed and routed slack of both levels: setup at both corners, hold at
# both corners. The top's route stage is judged before its ECO, which runs
# outside CI.
route_slack = --setup $(1)/worst_setup_slow.txt $(1)/worst_setup_fast.txt \
  --hold $(1)/worst_hold_fast.txt $(1)/worst_hold_slow.txt

check-slack: $(PART)/place/hag_part.def $(TOP)/place/hag.def $(PART)/route/hag_part.odb $(TOP)/route/hag.odb
	$(PYTHON) scripts/check_slack.py --level hag_part --stage placed \
	  --setup $(PART)/place/worst_setup.txt --hold $(PART)/place/worst_hold.txt
	$(PYTHON) scripts/check_slack.py --level hag --stage placed \
	  --setup $(TOP)/place/worst_setup.txt --hold $(TOP)/place/worst_hold.txt
	$(PYTHON) scripts/check_slack.py --level hag_part --stage routed $(call route_slack,$(PART)/route)
	$(PYTHON) scripts/check_slack.py --level hag --stage routed $(call route_slack,$(TOP)/route)

# Both levels through detailed routing: the partition in the flow that
# builds its views, the top here. The top's ECO and final stages run
# outside CI, with its sign-off.
check-route: $(PART)/route/hag_part.odb $(TOP)/route/hag.odb
	$(PYTHON) scripts/check_route.py --level hag_part --log $(PART)/route/route.log
	$(PYTHON) scripts/check_route.py --level hag --log $(TOP)/route/route.log

# Hold buffers of the routed top by cause, from the sign-off run's
# parasitics.
.PHONY: hold-causes
hold-causes:
	python3 scripts/hold_causes.py --threads 4 --out build/hold_causes/causes.md

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, then the project's own
# checks on the final layouts. It runs outside CI.
.PHONY: signoff
signoff: SIM_PART_DB = $(PART)/final/hag_part.odb
signoff: SIM_TOP_DB = $(TOP)/final/hag.odb
# The idle ratio is taken with the sign-off run's extracted parasitics at the
# typical corner, as the exit criteria ask for the routed netlists.
signoff: SIM_PART_SPEF = build/signoff/hag_part/parasitics/typ_1p20V_25C.spef
signoff: SIM_TOP_SPEF = build/signoff/hag/parasitics/typ_1p20V_25C.spef
signoff: signoff-part signoff-top simchecks layoutchecks

