.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top final-top signoff-top early-top \
  check-floorplan-top image-top image-routed-top

# TOP SETTINGS
TOP := build/hag
TOP_JSON := designs/hag.json
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := constraints/hag_func.sdc
TOP_SHIFT_SDC := constraints/hag_shift.sdc
TOP_CONFIG := flow/hag/config.mk
TOP_BANK = $(call config_value,$(TOP_CONFIG),BANK_MACRO)
TOP_GATED ?= u_regs.* u_store.*
TOP_UTILISATION = $(call config_value,$(TOP_CONFIG),UTILISATION_TARGET)
TOP_GROWTH = $(call config_value,$(TOP_CONFIG),GROWTH_ALLOWANCE)
TOP_ORFS = $(TOP)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/hag/base
TOP_ORFS_VARS = HAG_OUTLINE=$(abspath $(TOP)/floorplan/outline.mk) HAG_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
  HAG_PART_GDS=$(abspath $(TOP_PART_GDS)) HAG_ROUTER_HOOK=$(abspath $(PNR_ROUTER_HOOK))

# The partitions are black boxes here, timed and placed by the views that
# the partition flow writes. Another folder of views can stand in for them.
TOP_PART_VIEWS ?= $(PART)/views
TOP_PART_LEF = $(TOP_PART_VIEWS)/hag_part.lef
TOP_PART_LIB = $(TOP_PART_VIEWS)/hag_part_slow.lib
TOP_PART_LIBS = $(foreach corner,slow typ fast,$(TOP_PART_VIEWS)/hag_part_$(corner).lib)
TOP_PART_VIEW_FILES = $(TOP_PART_LEF) $(TOP_PART_LIBS)
TOP_PART_GDS ?= $(PART)/final/hag_part.gds

$(TOP_PART_LIBS): $(TOP_PART_LEF)

# SYNTHESIS
synth-top: $(TOP)/synth/hag.v

$(TOP)/synth/inputs.txt: $(TOP_PART_VIEW_FILES) FORCE
	$(call stamp,$@,$(TOP_JSON) $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_PART_LIB) $(TOP_PART_LEF),$(SYNTH_DONT_USE) $(TOP_GATED) $(TOP_BANK))

$(TOP)/synth/hag.v: $(TOP)/synth/inputs.txt
	$(call synthesize,hag,$(TOP)/synth,$(TOP_SDC),$(TOP_FILES),\
	  $(TOP_PART_LIB) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_slow).lib,\
	  $(TOP_PART_LEF) $(SRAM_DIR)/lef/$(TOP_BANK).lef,$(TOP_GATED),hag_part)

# FLOORPLAN
# Outline, blocks, pins, scan flops and power grid.
# Run 016's routed top has no signal wire in the channels between the
# partitions, so they keep only the partitions' halos.
TOP_PART_GAP := 10
TOP_PART_HALO := 10
TOP_BANK_HALO := 10
TOP_EDGE_HALO = $(call config_value,$(TOP_CONFIG),MACRO_EDGE_HALO)
TOP_ADC_ROWS := 4
# The bank-port channels are sized from the routed wires of run 016: 510 at
# the busiest cut of the southern channels and 304 of the northern ones, at
# 75% of the channel's two layers (the southern channel routed clean at 83%
# with fewer cells in it). The northern channel then needs no more than its
# cells' area. The wire bands are hard blockages along the inner columns,
# given up at global routing.
TOP_CHANNEL_WIRES := 510 304
TOP_WIRE_FILL := 0.75
TOP_BAND_COLUMNS := 1
TOP_BAND_KIND :=
TOP_FLOORPLAN_INPUTS = $(TOP)/synth/hag.v $(TOP_SDC) $(TOP_PART_VIEW_FILES) flow/scripts/outline.py \
  flow/scripts/hag_outline.py flow/scripts/tracks.tcl flow/scripts/hag_fastroute.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/hag_pins.tcl flow/scripts/hag_macros.tcl flow/scripts/hag_pdn.tcl

floorplan-top: $(TOP)/floorplan/hag.odb

$(TOP)/floorplan/inputs.txt: $(TOP)/synth/hag.v FORCE
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_UTILISATION) $(TOP_GROWTH) $(TOP_PART_GAP) $(TOP_PART_HALO) $(TOP_BANK_HALO) $(TOP_EDGE_HALO) $(TOP_BAND_COLUMNS) $(TOP_BAND_KIND) $(TOP_CHANNEL_WIRES) $(TOP_WIRE_FILL) \
	  $(TOP_ADC_ROWS) $(call config_section,$(TOP_CONFIG),,CLOCK TREE))

$(TOP)/floorplan/hag.odb: $(TOP)/floorplan/inputs.txt
	python3 flow/scripts/hag_outline.py --cells $(TOP)/synth/cells.txt --registers $(TOP)/synth/hag.registers.tsv \
	  --liberty $(SYNTH_STD_LIB) --part-lef $(TOP_PART_LEF) \
	  --bank-lef $(SRAM_DIR)/lef/$(TOP_BANK).lef --bank $(TOP_BANK) \
	  --utilisation $(TOP_UTILISATION) --growth $(TOP_GROWTH) --part-gap $(TOP_PART_GAP) \
	  --part-halo $(TOP_PART_HALO) --bank-halo $(TOP_BANK_HALO) --edge-halo $(TOP_EDGE_HALO) --band-columns $(TOP_BAND_COLUMNS) $(TOP_BAND_KIND) \
	  --channel-wires $(TOP_CHANNEL_WIRES) --wire-fill $(TOP_WIRE_FILL) --adc-rows $(TOP_ADC_ROWS) \
	  --mk $(TOP)/floorplan/outline.mk --json $(TOP)/floorplan/outline.json
	rm -rf $(TOP_ORFS)
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-yosys do-1_synth do-floorplan,$(TOP_ORFS_VARS))
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP)/floorplan/hag.sdc

# PLACEMENT
# Global placement with the top's chains stitched after it, repair,
# detailed placement, then the placed design as DEF and its timing at the
# slow corner, the partitions timed by their Liberty views.

TOP_LEFS = $(KIT_LEFS) $(SRAM_DIR)/lef/$(TOP_BANK).lef $(TOP_PART_LEF)
TOP_SLOW_LIBS = $(KIT_LIB_slow) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_slow).lib $(TOP_PART_LIB)
TOP_PLACE_INPUTS = $(TOP)/floorplan/hag.odb $(TOP_PART_VIEW_FILES) \
  flow/scripts/hag_scan_stitch.tcl flow/scripts/report_placed.tcl

$(TOP)/place/inputs.txt: $(TOP)/floorplan/hag.odb FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS),$(call config_section,$(TOP_CONFIG),,CLOCK TREE))

place-top: $(TOP)/place/hag.def

$(TOP)/place/hag.def: $(TOP)/place/inputs.txt
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/floorplan/hag.odb $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP)/floorplan/hag.sdc $(TOP_RESULTS)/2_floorplan.sdc
	rm -f $(TOP_RESULTS)/3_*
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-place,$(TOP_ORFS_VARS))
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/place/hag.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP)/place/hag.sdc
	$(call pnr_script,flow/scripts/report_placed.tcl,$(TOP)/place/report.log,\
	  REPORT_DIR=$(TOP)/place REPORT_NAME=hag REPORT_DB=$(TOP)/place/hag.odb REPORT_SDC=$(TOP_SDC) \
	  REPORT_LEFS="$(TOP_LEFS)" REPORT_LIBS="$(TOP_SLOW_LIBS)" PLATFORM_DIR=$(KIT_DIR))
	@cat $(TOP)/place/worst_setup.txt $(TOP)/place/tns.txt

# Timing of a stage at both corners, the tree's latency by branch and the
# scan enable's buffer tree.
# $(call top_report,STAGE,PARASITICS,VARIABLES)
TOP_FAST_LIBS = $(KIT_LIB_fast) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_fast).lib $(TOP_PART_VIEWS)/hag_part_fast.lib

top_report = $(call pnr_script,flow/scripts/hag_report_tree.tcl,$(TOP)/$(1)/report.log,\
  REPORT_DIR=$(TOP)/$(1) REPORT_DB=$(TOP)/$(1)/hag.odb REPORT_SDC=$(TOP_SDC) REPORT_RC=$(2) \
  REPORT_LEFS="$(TOP_LEFS)" REPORT_LIBS_SLOW="$(TOP_SLOW_LIBS)" REPORT_LIBS_FAST="$(TOP_FAST_LIBS)" \
  PLATFORM_DIR=$(KIT_DIR) $(3))

# A stage's database and constraints, from its folder into the flow's
# results or back.
# $(call top_stage_in,STAGE,RESULT) and $(call top_stage_out,STAGE,RESULT)
define top_stage_in
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/$(1)/hag.odb $(TOP_RESULTS)/$(2).odb
	cp $(TOP)/$(1)/hag.sdc $(TOP_RESULTS)/$(2).sdc
endef

define top_stage_out
	cp $(TOP_RESULTS)/$(2).odb $(TOP)/$(1)/hag.odb
	cp $(TOP_RESULTS)/$(2).sdc $(TOP)/$(1)/hag.sdc
endef

# CLOCK TREE
# Planned gates fixed at their registers, the tree, the scheduled clocks of
# the banks and axi_clk, then repair at both corners with the constraints
# read again and the tree built.
TOP_CTS_INPUTS = $(TOP)/place/hag.odb $(TOP_SDC) $(TOP_PART_VIEW_FILES) flow/scripts/hag_clock_gates.tcl \
  flow/scripts/hag_clock_schedule.tcl flow/scripts/post_cts.tcl flow/scripts/hag_report_tree.tcl

$(TOP)/cts/inputs.txt: $(TOP)/place/hag.def FORCE
	$(call stamp,$@,$(TOP_CTS_INPUTS),$(call config_section,$(TOP_CONFIG),CLOCK TREE,ROUTING))

cts-top: $(TOP)/cts/hag.odb

$(TOP)/cts/hag.odb: $(TOP)/cts/inputs.txt
	$(call top_stage_in,place,3_place)
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-cts,$(TOP_ORFS_VARS))
	$(call top_stage_out,cts,4_cts)
	$(call top_report,cts,placement,)
	@cat $(TOP)/cts/branches.txt $(TOP)/cts/worst_*.txt

# GLOBAL ROUTE
# TopMetal1 in full, the grid's stripes in the channels between the
# partitions and diodes at the partitions, then routing with repair, judged
# here before the detailed route.
TOP_GRT_INPUTS = $(TOP)/cts/hag.odb $(TOP_SDC) flow/scripts/hag_fastroute.tcl flow/scripts/hag_global_route.tcl \
  flow/scripts/hag_grt_repair.tcl $(PNR_ROUTER_HOOK) flow/scripts/hag_gap_power.tcl flow/scripts/hag_antennas.tcl flow/scripts/hag_report_tree.tcl

$(TOP)/grt/inputs.txt: $(TOP)/cts/hag.odb FORCE
	$(call stamp,$@,$(TOP_GRT_INPUTS),$(call config_section,$(TOP_CONFIG),ROUTING,DETAILED ROUTING))

grt-top: $(TOP)/grt/hag.odb

$(TOP)/grt/hag.odb: $(TOP)/grt/inputs.txt
	$(call top_stage_in,cts,4_cts)
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-5_1_grt,$(TOP_ORFS_VARS))
	$(call top_stage_out,grt,5_1_grt)
	cp $(TOP_RESULTS)/route.guide $(TOP)/grt/hag.guide
	cp $(TOP_ORFS)/reports/ihp-sg13g2/hag/base/congestion.rpt $(TOP)/grt/congestion.rpt
	grep -h -A12 'Final congestion report' $(TOP_ORFS)/logs/ihp-sg13g2/hag/base/5_1_grt.log \
	  > $(TOP)/grt/overflow.txt
	$(call top_report,grt,global_routing,)
	@cat $(TOP)/grt/overflow.txt $(TOP)/grt/worst_*.txt

# DETAILED ROUTE
# Fill ahead of the router, then the route with antenna repair.
TOP_ROUTE_INPUTS = $(TOP)/grt/hag.odb $(TOP_SDC) flow/scripts/hag_part_fill.tcl flow/scripts/hag_report_tree.tcl \
  flow/scripts/cut_resistance.tcl

$(TOP)/route/inputs.txt: $(TOP)/grt/hag.odb FORCE
	$(call stamp,$@,$(TOP_ROUTE_INPUTS),$(call config_section,$(TOP_CONFIG),DETAILED ROUTING,FINISH))

route-top: $(TOP)/route/hag.odb

$(TOP)/route/hag.odb: $(TOP)/route/inputs.txt
	$(call top_stage_in,grt,5_1_grt)
	cp $(TOP)/grt/hag.guide $(TOP_RESULTS)/route.guide
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TOP_ORFS_VARS))
	$(call top_stage_out,route,5_route)
	cp $(TOP_ORFS)/logs/ihp-sg13g2/hag/base/5_2_route.log $(TOP)/route/route.log
	cp $(TOP_ORFS)/reports/ihp-sg13g2/hag/base/5_route_drc.rpt $(TOP)/route/drc.rpt
	cp $(TOP_ORFS)/reports/ihp-sg13g2/hag/base/drt_antennas.log $(TOP)/route/antennas.txt
	$(call top_report,route,extraction,REPORT_DEF=$(TOP)/route/hag.def)
	@cat $(TOP)/route/worst_*.txt

# ECO
# Scan output and clock pin buffers, then the router's own repair of slew,
# capacitance, setup and hold on the extracted routes, which routes each
# round's changes and takes back those that do not route
# (flow/scripts/hag_eco.tcl). The repair extracts with sign-off's 1.12 times
# the capacitance of the slow corner, and the result is judged at both
# corners as sign-off times them (1.12 and 0.88). Its limits keep only 5% of
# the slew and capacitance limits in hand: at 20% the old rounds repaired
# 492 nets for 113 violations (run 015). A hold margin of 0.03 ns left the
# shift mode's reset input 0.024 ns short at the fast corner (run 017).
# The router's time limit holds for all of the repair's routes together.
TOP_ECO_MARGIN := 5
TOP_ECO_SETUP_MARGIN := 0.15
TOP_ECO_HOLD_MARGIN := 0.08
TOP_ECO_CAPS := ECO_SLOW_CAP=1.12 ECO_FAST_CAP=0.88
TOP_ECO_ROUTE_ARGS := -droute_end_iter 64 -verbose 1 -droute_time_limit 2700
TOP_ECO_INPUTS = $(TOP)/route/hag.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PART_VIEW_FILES) flow/scripts/hag_eco.tcl $(PNR_REPAIR_HOOK) $(PNR_ROUTER_HOOK) \
  flow/scripts/cut_resistance.tcl flow/scripts/scale_spef.py flow/scripts/scale_rules.py flow/scripts/hag_report_tree.tcl
TOP_ECO_SETTINGS = $(TOP_ECO_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CAPS) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_PORT_SKEW) \
  $(TOP_ECO_ROUTE_ARGS) $(call config_value,$(TOP_CONFIG),FILL_CELLS)

$(TOP)/eco/inputs.txt: $(TOP)/route/hag.odb FORCE
	$(call stamp,$@,$(TOP_ECO_INPUTS),$(TOP_ECO_SETTINGS))

eco-top: $(TOP)/eco/hag.odb

# A register whose clock pin reads over 0.16 ns of slew at the slow corner
# gets a buffer beside it. Sign-off allows 150 ps at the typical corner, and
# the slow corner read 1.24 times the typical slew at the one register over
# it (run 020), so 0.16 ns keeps about 0.13 ns there.
TOP_ECO_CLOCK_SLEW := 0.16

# A port register whose clock arrives more than 0.4 ns from the mean of
# clk's port registers, by the ECO's placement estimate, gets its clock
# from an earlier tree net. Sign-off allows 0.5 ns with its extraction, which
# read the late register of run 025 1.35 times as far off as the estimate.
TOP_ECO_PORT_SKEW := 0.4

# $(call top_eco,OUT_DIR,DATABASE,SDC,PASSES)
top_eco = $(call pnr_script,flow/scripts/hag_eco.tcl,$(1)/eco.log,\
  ECO_DIR=$(1) ECO_DB=$(2) ECO_SDC=$(3) ECO_PASSES="$(4)" ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CAPS) \
  ECO_PORT_SKEW=$(TOP_ECO_PORT_SKEW) $(5) \
  ECO_LEFS="$(TOP_LEFS)" ECO_LIBS_SLOW="$(TOP_SLOW_LIBS)" ECO_LIBS_FAST="$(TOP_FAST_LIBS)" \
  ECO_DONT_USE="$(SYNTH_DONT_USE) sg13g2_slgcp_1" ECO_MARGIN=$(TOP_ECO_MARGIN) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_ROUTE_ARGS="$(TOP_ECO_ROUTE_ARGS)" ECO_HOOK=$(PNR_REPAIR_HOOK) ECO_ROUTER_HOOK=$(PNR_ROUTER_HOOK) \
  FILL_CELLS="$(call config_value,$(TOP_CONFIG),FILL_CELLS)" PLATFORM_DIR=$(KIT_DIR))

# Shift is repaired first, whose reset ports reach their synchronisers'
# first stage with no input delay: after the tree that path missed hold by
# 0.063 ns at the fast corner (run 016). Its setup has nanoseconds in hand,
# so one pass at the slow corner's capacitance serves. Func follows, so
# that its repair has the last word (run 017: the shift round's reroutes,
# made last, left a bank input 0.032 ns short in func), first at nominal
# capacitance and then at the slow corner's. Last, the port registers that
# the tree reaches far from their clock's mean get earlier clocks, and func
# is repaired once more at the slow corner's capacitance.
$(TOP)/eco/hag.odb: $(TOP)/eco/inputs.txt
	@mkdir -p $(TOP)/eco/shift $(TOP)/eco/func
	$(call top_eco,$(TOP)/eco/shift,$(TOP)/route/hag.odb,$(TOP_SHIFT_SDC),slow)
	$(call top_eco,$(TOP)/eco/func,$(TOP)/eco/shift/hag.odb,$(TOP_SDC),nominal slow)
	$(call top_eco,$(TOP)/eco,$(TOP)/eco/func/hag.odb,$(TOP_SDC),slow,ECO_PORT_CLOCKS=1)
	$(call top_report,eco,extraction,REPORT_DEF=$(TOP)/eco/hag.def)
	@cat $(TOP)/eco/worst_*.txt

# FINAL
# The flow's final report and the GDS with the banks' and the routed
# partitions' GDS merged in, then every top pin labelled. The final report
# estimates from the routes: its extraction stops at a route with shorts,
# and the route stage's report has extracted already.
TOP_FINAL_INPUTS = $(TOP)/eco/hag.odb $(TOP_PART_GDS) flow/scripts/gds_labels.py flow/scripts/hag_drop_regions.tcl

$(TOP)/final/inputs.txt: $(TOP)/eco/hag.odb $(TOP_PART_GDS) FORCE
	$(call stamp,$@,$(TOP_FINAL_INPUTS),$(call config_section,$(TOP_CONFIG),FINISH,))

final-top: $(TOP)/final/hag.gds

$(TOP)/final/hag.gds: $(TOP)/final/inputs.txt
	$(call top_stage_in,eco,5_route)
	rm -f $(TOP_RESULTS)/6_*
	$(call pnr_script,flow/scripts/hag_drop_regions.tcl,$(TOP)/final/regions.log,FINAL_DB=$(TOP_RESULTS)/5_route.odb)
	$(call orfs,$(TOP_CONFIG),$(TOP_ORFS),$(TOP)/synth/hag.v,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(TOP_ORFS_VARS) RCX_RULES=)
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final/hag.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP)/final/hag.def
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final/hag.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP)/final/hag.sdc
	klayout -b -r flow/scripts/gds_labels.py -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$@ \
	  > $(TOP)/final/gds_labels.log

# SIGN-OFF
# SIGNOFF_TOP_ARGS=--record writes the figures to runs/signoff.csv.
SIGNOFF_TOP_ARGS ?=

signoff-top: $(TOP)/final/hag.gds $(BENCH_COPY) $(SIM_CHECK)/result.txt
	signoff run signoff/hag.toml -j $(TOOL_THREADS) $(SIGNOFF_TOP_ARGS) --out build/signoff/hag

# CHECKS OF THE PLACED TOP
early-top: $(TOP)/place/hag.def
	signoff run signoff/hag.toml --early $< --out $(TOP)/early

check-floorplan-top: $(TOP)/place/hag.def
	python3 scripts/check_floorplan.py --def $< --config $(TOP_CONFIG) \
	  --limits signoff/hag.limits.toml --lef $(TOP_LEFS)

# The picture needs 1,000 pixels across before the cells are drawn, and is
# then written with a palette to stay small.
image-top: $(TOP)/place/hag.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=1000 \
	  IMAGE_PNG=$(TOP)/place/hag_placed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl
	python3 flow/scripts/hag_png_palette.py $(TOP)/place/hag_placed.png doc/images/hag_placed.png

image-routed-top: $(TOP)/final/hag.gds
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP)/final/hag.def IMAGE_WIDTH=1000 \
	  IMAGE_PNG=$(TOP)/final/hag_routed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl
	python3 flow/scripts/hag_png_palette.py $(TOP)/final/hag_routed.png doc/images/hag_routed.png
