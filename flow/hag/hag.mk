.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top image-top

# TOP SETTINGS
TOP := build/hag
TOP_JSON := designs/hag.json
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := constraints/hag_func.sdc
TOP_CONFIG := flow/hag/config.mk
TOP_BANK = $(call config_value,$(TOP_CONFIG),BANK_MACRO)
TOP_GATED ?= u_regs.* u_store.*
TOP_UTILISATION = $(call config_value,$(TOP_CONFIG),UTILISATION_TARGET)
TOP_GROWTH = $(call config_value,$(TOP_CONFIG),GROWTH_ALLOWANCE)
TOP_ORFS = $(TOP)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/ihp-sg13g2/hag/base
TOP_ORFS_VARS = HAG_OUTLINE=$(abspath $(TOP)/floorplan/outline.mk) HAG_PART_VIEWS=$(abspath $(TOP_PART_VIEWS))

# The partitions are black boxes here, timed and placed by the views that
# the partition flow writes. Another folder of views can stand in for them.
TOP_PART_VIEWS ?= $(PART)/views
TOP_PART_LEF = $(TOP_PART_VIEWS)/hag_part.lef
TOP_PART_LIB = $(TOP_PART_VIEWS)/hag_part_slow.lib
TOP_PART_LIBS = $(foreach corner,slow typ fast,$(TOP_PART_VIEWS)/hag_part_$(corner).lib)
TOP_PART_VIEW_FILES = $(TOP_PART_LEF) $(TOP_PART_LIBS)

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
TOP_PART_GAP := 40
TOP_PART_HALO := 10
TOP_BANK_HALO := 10
TOP_ADC_ROWS := 6
TOP_FLOORPLAN_INPUTS = $(TOP)/synth/hag.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_PART_VIEW_FILES) flow/scripts/outline.py \
  flow/scripts/hag_outline.py flow/scripts/tracks.tcl flow/scripts/hag_fastroute.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/hag_pins.tcl flow/scripts/hag_macros.tcl flow/scripts/hag_pdn.tcl

floorplan-top: $(TOP)/floorplan/hag.odb

$(TOP)/floorplan/inputs.txt: $(TOP)/synth/hag.v FORCE
	$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS),$(TOP_UTILISATION) $(TOP_GROWTH) $(TOP_PART_GAP) $(TOP_PART_HALO) $(TOP_BANK_HALO) $(TOP_ADC_ROWS))

$(TOP)/floorplan/hag.odb: $(TOP)/floorplan/inputs.txt
	python3 flow/scripts/hag_outline.py --cells $(TOP)/synth/cells.txt --registers $(TOP)/synth/hag.registers.tsv \
	  --liberty $(SYNTH_STD_LIB) --part-lef $(TOP_PART_LEF) \
	  --bank-lef $(SRAM_DIR)/lef/$(TOP_BANK).lef --bank $(TOP_BANK) \
	  --utilisation $(TOP_UTILISATION) --growth $(TOP_GROWTH) --part-gap $(TOP_PART_GAP) \
	  --part-halo $(TOP_PART_HALO) --bank-halo $(TOP_BANK_HALO) --adc-rows $(TOP_ADC_ROWS) \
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
TOP_PLACE_INPUTS = $(TOP)/floorplan/hag.odb $(TOP_CONFIG) $(TOP_PART_VIEW_FILES) \
  flow/scripts/hag_scan_stitch.tcl flow/scripts/report_placed.tcl

$(TOP)/place/inputs.txt: $(TOP)/floorplan/hag.odb FORCE
	$(call stamp,$@,$(TOP_PLACE_INPUTS),)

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
