.PHONY: eco1-src synth-eco1 eco-eco1 final-eco1

# ECO 1 SETTINGS
# Release 1.3's RTL and testbench stay as they are. The patches in eco/
# apply to a copy of both under the ECO's build folder, and that copy is
# synthesised with the top's settings, as the reference for equivalence.
ECO1 := build/hag_eco1
ECO1_JSON := designs/hag_eco1.json
ECO1_PATCHES := $(sort $(wildcard eco/hag_eco1_*.patch))
ECO1_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_JSON)"))["files"]))')

# PATCHED COPY
eco1-src: $(ECO1)/src/copy.txt

$(ECO1)/src/inputs.txt: FORCE
	$(call stamp,$@,$(sort $(wildcard rtl/* tb/*)) $(ECO1_PATCHES),)

$(ECO1)/src/copy.txt: $(ECO1)/src/inputs.txt
	rm -rf $(ECO1)/src/rtl $(ECO1)/src/tb
	cp -r rtl tb $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1)/src < $$patch; done
	cd $(ECO1)/src && sha256sum rtl/* tb/* > copy.txt

$(ECO1_FILES): $(ECO1)/src/copy.txt

# SYNTHESIS
synth-eco1: $(ECO1)/synth/hag.v

$(ECO1)/synth/inputs.txt: $(ECO1)/src/copy.txt $(TOP_PART_VIEW_FILES) FORCE
	$(call stamp,$@,$(ECO1_JSON) $(ECO1_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_PART_LIB) $(TOP_PART_LEF),$(SYNTH_DONT_USE) $(TOP_GATED) $(TOP_BANK))

$(ECO1)/synth/hag.v: $(ECO1)/synth/inputs.txt
	$(call synthesize,hag,$(ECO1)/synth,$(TOP_SDC),$(ECO1_FILES),\
	  $(TOP_PART_LIB) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_slow).lib,\
	  $(TOP_PART_LEF) $(SRAM_DIR)/lef/$(TOP_BANK).lef,$(TOP_GATED),hag_part)

# PATCH CELLS
# The difference that the ECO adds, written against release 1.3's nets and
# synthesised alone with the top's library and barred cells.
ECO1_CELLS_FILES := rtl/hag_clock_gate.sv eco/hag_eco1_cells.sv

$(ECO1)/cells/inputs.txt: FORCE
	$(call stamp,$@,$(ECO1_CELLS_FILES) eco/hag_eco1_cells.sdc tools/synth.tcl,$(SYNTH_DONT_USE))

$(ECO1)/cells/hag_eco1_cells.v: $(ECO1)/cells/inputs.txt
	$(call synthesize,hag_eco1_cells,$(ECO1)/cells,eco/hag_eco1_cells.sdc,$(ECO1_CELLS_FILES),,,,)

# ECO
# The patch cells as a list for the layout script, with the patched RTL's
# register names.
$(ECO1)/eco/cells.tcl: $(ECO1)/cells/hag_eco1_cells.v $(ECO1)/synth/hag.v flow/scripts/eco_cells.py
	@mkdir -p $(dir $@)
	python3 flow/scripts/eco_cells.py --netlist $< --record $(ECO1)/cells/hag_eco1_cells.registers.tsv \
	  --full-record $(ECO1)/synth/hag.registers.tsv --scope u_regs --prefix eco1_ --out $@

# The patch goes onto release 1.3's final top in a session timed in func,
# a session in shift pads the new scan links for hold, and a last one in
# func times the shift session's reroutes, as in the top's own ECO.
ECO1_ROUNDS := 4
ECO1_TAP_CELL := sg13g2_buf_4
ECO1_CLOCK_CELL := sg13g2_buf_8
ECO1_CONGESTION_REACH := 5
ECO1_END_MARGIN := $(TOP_ECO_END_MARGIN)
ECO1_ROUTE_ARGS := $(TOP_ECO_ROUTE_ARGS)
ECO1_INPUTS = $(TOP)/final/hag.odb $(TOP)/grt/congestion.rpt $(TOP)/synth/hag.registers.tsv $(ECO1)/eco/cells.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PART_VIEW_FILES) flow/scripts/hag_eco1.tcl flow/scripts/cut_resistance.tcl \
  flow/scripts/scale_spef.py $(PNR_REPAIR_HOOK)
ECO1_SETTINGS = $(ECO1_ROUNDS) $(ECO1_TAP_CELL) $(ECO1_CLOCK_CELL) $(ECO1_CONGESTION_REACH) $(ECO1_END_MARGIN) $(ECO1_ROUTE_ARGS) $(call config_value,$(TOP_CONFIG),FILL_CELLS)

$(ECO1)/eco/inputs.txt: $(ECO1)/eco/cells.tcl FORCE
	$(call stamp,$@,$(ECO1_INPUTS),$(ECO1_SETTINGS))

eco-eco1: $(ECO1)/eco/hag.odb

# $(call eco1_session,OUT_DIR,DATABASE,SDC,CELLS,LABEL)
eco1_session = $(call pnr_script,flow/scripts/hag_eco1.tcl,$(1)/eco.log,\
  ECO_DIR=$(1) ECO_DB=$(2) ECO_SDC=$(3) ECO_CELLS=$(4) ECO_LABEL=$(5) ECO_FROZEN_CELLS=$(ECO1)/eco/frozen_cells.txt \
  ECO_RECORD=$(TOP)/synth/hag.registers.tsv ECO_CONGESTION=$(TOP)/grt/congestion.rpt \
  ECO_LEFS="$(TOP_LEFS)" ECO_LIBS_SLOW="$(TOP_SLOW_LIBS)" ECO_LIBS_FAST="$(TOP_FAST_LIBS)" \
  ECO_DONT_USE="$(SYNTH_DONT_USE) sg13g2_slgcp_1" ECO_ROUNDS=$(ECO1_ROUNDS) ECO_TAP_CELL=$(ECO1_TAP_CELL) ECO_CLOCK_CELL=$(ECO1_CLOCK_CELL) ECO_CONGESTION_REACH=$(ECO1_CONGESTION_REACH) ECO_END_MARGIN=$(ECO1_END_MARGIN) \
  ECO_ROUTE_ARGS="$(ECO1_ROUTE_ARGS)" ECO_HOOK=$(PNR_REPAIR_HOOK) \
  FILL_CELLS="$(call config_value,$(TOP_CONFIG),FILL_CELLS)" PLATFORM_DIR=$(KIT_DIR))

$(ECO1)/eco/hag.odb: $(ECO1)/eco/inputs.txt
	@mkdir -p $(ECO1)/eco/patch $(ECO1)/eco/shift
	$(call eco1_session,$(ECO1)/eco/patch,$(TOP)/final/hag.odb,$(TOP_SDC),$(abspath $(ECO1)/eco/cells.tcl),patch)
	$(call eco1_session,$(ECO1)/eco/shift,$(ECO1)/eco/patch/hag.odb,$(TOP_SHIFT_SDC),,shift)
	$(call eco1_session,$(ECO1)/eco,$(ECO1)/eco/shift/hag.odb,$(TOP_SDC),,func)
	@grep -h '^eco1:' $(ECO1)/eco/patch/eco.log $(ECO1)/eco/shift/eco.log $(ECO1)/eco/eco.log \
	  | grep -v ' at [0-9.]* [0-9.]* um$$'

# FINAL
# Fill, the report and the GDS with the banks' and partitions' GDS merged
# in, as for release 1.3, in a flow folder of the ECO's own.
ECO1_ORFS = $(ECO1)/orfs
ECO1_RESULTS = $(ECO1_ORFS)/results/ihp-sg13g2/hag/base

$(ECO1)/final/inputs.txt: $(ECO1)/eco/hag.odb $(TOP_PART_GDS) FORCE
	$(call stamp,$@,$(ECO1)/eco/hag.odb $(TOP_PART_GDS) flow/scripts/gds_labels.py,$(call config_section,$(TOP_CONFIG),FINISH,))

final-eco1: $(ECO1)/final/hag.gds

$(ECO1)/final/hag.gds: $(ECO1)/final/inputs.txt
	rm -rf $(ECO1_ORFS)
	@mkdir -p $(ECO1_RESULTS)
	cp $(ECO1)/eco/hag.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1)/eco/hag.sdc $(ECO1_RESULTS)/5_route.sdc
	$(call orfs,$(TOP_CONFIG),$(ECO1_ORFS),$(ECO1)/synth/hag.v,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_ORFS_VARS) RCX_RULES=)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1)/final/hag.odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1)/final/hag.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1)/final/hag.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1)/final/hag.sdc
	klayout -b -r flow/scripts/gds_labels.py -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$@ \
	  > $(ECO1)/final/gds_labels.log

# SIGN-OFF
.PHONY: signoff-eco1 simchecks-eco1 layoutchecks-eco1 check-floorplan-eco1 image-routed-eco1 image-region-eco1

signoff-eco1: $(ECO1)/final/hag.gds $(ECO1)/synth/hag.v $(SIM_CHECK)/result.txt
	signoff run signoff/hag_eco1.toml -j $(TOOL_THREADS) $(SIGNOFF_ECO1_ARGS) --out build/signoff/hag_eco1

# The project's own checks on the ECO's layout, each in a folder of its own,
# with the patched testbench and RTL. The partition is release 1.3's.
ECO1_SIM_VARS = SIMCHECKS=build/simchecks_eco1 SIM_TOP_DB=$(ECO1)/final/hag.odb SIM_PART_DB=$(PART)/final/hag_part.odb \
  SIM_TOP_SPEF=build/signoff/hag_eco1/parasitics/typ_1p20V_25C.spef \
  SIM_PART_SPEF=build/signoff/hag_part/parasitics/typ_1p20V_25C.spef \
  SIM_TB=$(ECO1)/src/tb SIM_RTL_FILES="$(ECO1_FILES)" SIM_PKG=$(ECO1)/src/rtl/hag_pkg.sv XCHECK_ARGS=+id=48414702

simchecks-eco1: $(ECO1)/src/copy.txt
	$(MAKE) --no-print-directory scan-sim-top xcheck latency-netlist idle-power $(ECO1_SIM_VARS)

layoutchecks-eco1:
	$(MAKE) --no-print-directory em-top tm2-spacing flat-timing LAYOUTCHECKS=build/layoutchecks_eco1 \
	  EM_TOP_OUT=build/signoff/hag_eco1 FLAT_TOP_OUT=build/signoff/hag_eco1 \
	  TM2_GDS=$(ECO1)/final/hag.gds TM2_DEF=$(ECO1)/final/hag.def

# Utilisation, channels, keep-outs, pins, layers and scan flops of the final
# layout. The rule's chain trace fails on release 1.3's final layout too,
# where repair buffers share the scan links, so the chains of a routed
# layout are left to the scan shift simulation.
check-floorplan-eco1: $(ECO1)/final/hag.gds
	python3 scripts/check_floorplan.py --def $(ECO1)/final/hag.def --routed --config $(TOP_CONFIG) \
	  --limits signoff/hag.limits.toml --lef $(TOP_LEFS)

image-routed-eco1: $(ECO1)/final/hag.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(ECO1)/final/hag.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=$(ECO1)/final/hag_routed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl
	python3 flow/scripts/hag_png_palette.py $(ECO1)/final/hag_routed.png doc/images/hag_eco1_routed.png

# The ECO's region, with the cells that release 1.3's layout lacks and
# their nets over the dimmed layout around them.
ECO1_CLOCK_BUFFERS := u_regs.eco1_clock_0 u_regs.eco1_clock_1

$(ECO1)/final/new_cells.txt: $(ECO1)/final/hag.gds $(TOP)/final/hag.gds flow/scripts/eco_new_cells.py
	python3 flow/scripts/eco_new_cells.py --start $(TOP)/final/hag.def --eco $(ECO1)/final/hag.def \
	  --lef $(TOP_LEFS) --out $@

image-region-eco1: $(ECO1)/final/new_cells.txt
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(ECO1)/final/hag.def IMAGE_CELLS=$< \
	  IMAGE_CLOCK_BUFFERS="$(ECO1_CLOCK_BUFFERS)" IMAGE_MARGIN=20 IMAGE_WIDTH=1200 \
	  IMAGE_OVERLAY=$(ECO1)/final/hag_region_overlay.png IMAGE_CONTEXT=$(ECO1)/final/hag_region_context.png \
	  openroad -gui -no_init -no_splash -exit flow/scripts/hag_eco1_region.tcl
	python3 flow/scripts/hag_png_overlay.py $(ECO1)/final/hag_region_context.png $(ECO1)/final/hag_region_overlay.png \
	  doc/images/hag_eco1_region.png
