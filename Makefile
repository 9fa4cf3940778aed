SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
-include model/murphi/model.mk

.PHONY: place synth-part place-part views-part early-part check-floorplan-part image-part FORCE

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

KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_LIB_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LIB_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_LIB_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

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
PART_GATED ?= u_regs.*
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
PART_FLOORPLAN_INPUTS = $(PART)/synth/hag_part.v $(PART_SDC) $(PART_CONFIG) flow/scripts/outline.py \
  flow/scripts/tracks.tcl flow/scripts/fastroute.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/hag_part_pins.tcl flow/scripts/hag_part_macros.tcl flow/scripts/hag_part_pdn.tcl

$(PART)/floorplan/inputs.txt: $(PART)/synth/hag_part.v FORCE
	$(call stamp,$@,$(PART_FLOORPLAN_INPUTS),)

$(PART)/floorplan/hag_part.odb: $(PART)/floorplan/inputs.txt
	python3 flow/scripts/outline.py --cells $(PART)/synth/cells.txt --liberty $(KIT_LIB_slow) \
	  --macro-lef $(SRAM_DIR)/lef/$(PART_MACRO).lef --macro $(PART_MACRO) \
	  --width $(call config_value,$(PART_CONFIG),PARTITION_WIDTH) \
	  --utilisation $(call config_value,$(PART_CONFIG),UTILISATION_TARGET) \
	  --growth $(call config_value,$(PART_CONFIG),GROWTH_ALLOWANCE) \
	  --halo $(firstword $(call config_value,$(PART_CONFIG),MACRO_PLACE_HALO)) \
	  --channel $(call config_value,$(PART_CONFIG),FIFO_CHANNEL) \
	  --mk $(PART)/floorplan/outline.mk --json $(PART)/floorplan/outline.json
	rm -rf $(PART_ORFS)
	$(call orfs,$(PART_CONFIG),$(PART_ORFS),$(PART)/synth/hag_part.v,do-yosys do-1_synth do-floorplan,$(PART_ORFS_VARS))
	cp $(PART_RESULTS)/2_floorplan.sdc $(PART)/floorplan/hag_part.sdc
	cp $(PART_RESULTS)/2_floorplan.odb $@

# Placement: global placement, scan chains stitched after it, repair and
# detailed placement, then the DEF and the timing at the slow corner
PART_PLACE_INPUTS = $(PART)/floorplan/hag_part.odb $(PART_CONFIG) $(PART_SDC) \
  flow/scripts/scan_stitch.tcl flow/scripts/report_placed.tcl

$(PART)/place/inputs.txt: $(PART)/floorplan/hag_part.odb FORCE
	$(call stamp,$@,$(PART_PLACE_INPUTS),)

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

# Views for the top: LEF and one Liberty per corner, each corner in its own
# session, from the constraints without the input drivers
views-part: $(PART)/views/hag_part.lef

$(PART)/views/inputs.txt: $(PART)/place/hag_part.def FORCE
	$(call stamp,$@,$(PART)/place/hag_part.odb $(PART_SDC) flow/scripts/write_views.tcl,)

$(PART)/views/hag_part.lef: $(PART)/views/inputs.txt
	grep -v '^set_driving_cell' $(PART_SDC) > $(PART)/views/hag_part_views.sdc
	$(call part_view,fast)
	$(call part_view,typ)
	$(call part_view,slow)

part_view = $(call pnr_script,flow/scripts/write_views.tcl,$(PART)/views/$(1).log,\
  VIEW_CORNER=$(1) VIEW_DIR=$(PART)/views VIEW_DB=$(PART)/place/hag_part.odb \
  VIEW_SDC=$(PART)/views/hag_part_views.sdc VIEW_LEFS="$(PART_LEFS)" VIEW_LIBS="$(call part_libs,$(1))" \
  PLATFORM_DIR=$(KIT_DIR))

# Checks of the placed partition
early-part: $(PART)/place/hag_part.def
	signoff run signoff/hag_part.toml --early $< --out build/signoff/hag_part.early

check-floorplan-part: $(PART)/place/hag_part.def
	python3 scripts/check_floorplan.py --def $< --config $(PART_CONFIG) \
	  --limits signoff/hag_part.limits.toml --lef $(PART_LEFS)

image-part: $(PART)/place/hag_part.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$< IMAGE_WIDTH=300 \
	  IMAGE_PNG=doc/images/hag_part_placed.png openroad -no_init -no_splash -exit flow/scripts/save_image.tcl

# TOP LEVEL
include flow/hag/hag.mk

# CHECKS
# The README's test command. Function first, since it needs only the RTL,
# then the layout of both levels and the checks that read it.
PYTHON ?= /usr/bin/python3
LEVELS := hag_part hag

.PHONY: ci test-scripts function $(addprefix function-,$(LEVELS)) early check-floorplan check-slack

ci: test-scripts function place early check-floorplan check-slack equiv

test-scripts:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

function: $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.function

early: early-part early-top

check-floorplan: check-floorplan-part check-floorplan-top

check-slack: $(PART)/place/hag_part.def $(TOP)/place/hag.def
	$(PYTHON) scripts/check_slack.py --level hag_part --stage placed \
	  --setup $(PART)/place/worst_setup.txt --hold $(PART)/place/worst_hold.txt
	$(PYTHON) scripts/check_slack.py --level hag --stage placed \
	  --setup $(TOP)/place/worst_setup.txt --hold $(TOP)/place/worst_hold.txt
