.PHONY: layoutchecks em-part em-top tm2-spacing flat-timing

# SETTINGS
# Every check reads what the flow and the sign-off runs left, and builds
# nothing. A missing file fails the check.
LAYOUTCHECKS := build/layoutchecks
LAYOUT_THREADS := 3
LAYOUT_TIMEOUT := 1800
TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef

layoutchecks: em-part em-top tm2-spacing flat-timing

# ELECTROMIGRATION
# Current of every grid segment and via from the sign-off run's ir check,
# widths and cuts from the layout that the run exported.
EM_PART_OUT ?= build/signoff/hag_part
EM_TOP_OUT ?= build/signoff/hag

em-part:
	$(PYTHON) scripts/check_em.py --name hag_part --ir $(EM_PART_OUT)/ir --def $(EM_PART_OUT)/layout/final.def \
	  --tech-lef $(TECH_LEF) --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(PART_MACRO).lef --key em_hag_part

em-top:
	$(PYTHON) scripts/check_em.py --name hag --ir $(EM_TOP_OUT)/ir --def $(EM_TOP_OUT)/layout/final.def \
	  --tech-lef $(TECH_LEF) --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(TOP_BANK).lef $(TOP_PART_LEF) \
	  --key em_hag

# TOPMETAL2 SPACING
# The top's GDS once it exists, else the newest DEF of the top.
TM2_GDS ?= $(wildcard $(TOP)/final/hag.gds)
TM2_DEF ?= $(firstword $(wildcard $(TOP)/final/hag.def) $(TOP)/place/hag.def)

tm2-spacing:
	$(PYTHON) scripts/check_tm2_spacing.py --name hag --key tm2_spacing \
	  $(if $(TM2_GDS),--gds $(TM2_GDS),--def $(TM2_DEF) --tech-lef $(TECH_LEF) \
	  --lef $(SRAM_DIR)/lef/$(TOP_BANK).lef $(TOP_PART_LEF))

# FLAT TIMING
# The top's netlist with the partition's linked under u_part0 to u_part3,
# timed in sta at the slow and fast corners in both modes. The routed
# levels' netlists and extracted parasitics come from their sign-off runs.
# Until both exist, the placed databases stand in, with parasitics that
# the router estimates from placement and ideal clocks.
FLAT := $(LAYOUTCHECKS)/flat
FLAT_PART_OUT ?= build/signoff/hag_part
FLAT_TOP_OUT ?= build/signoff/hag
FLAT_PART_DB ?= $(PART)/place/hag_part.odb
FLAT_TOP_DB ?= $(TOP)/place/hag.odb
FLAT_PARTS := u_part0 u_part1 u_part2 u_part3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LISTED := 20
flat_spef_slow := slow_1p08V_125C
flat_spef_fast := fast_1p32V_m40C

flat_libs = $(KIT_LIB_$(1)) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_$(1)).lib \
  $(SRAM_DIR)/lib/$(PART_MACRO)_$(SRAM_CORNER_$(1)).lib
FLAT_ROUTED_FILES = $(foreach out,$(FLAT_PART_OUT) $(FLAT_TOP_OUT),$(out)/layout/final.v \
  $(foreach corner,$(FLAT_CORNERS),$(out)/parasitics/$(flat_spef_$(corner)).spef))
FLAT_SOURCE ?= $(if $(filter-out $(wildcard $(FLAT_ROUTED_FILES)),$(FLAT_ROUTED_FILES)),estimated,extracted)

# $(call flat_placed,DB,NAME,LIBS)
define flat_placed
	@test -f $(1) || { echo "flat timing: FAIL, no placed database $(1)"; exit 1; }
	FLAT_DB=$(1) FLAT_LIBS="$(3)" FLAT_SPEF=$(FLAT)/placed/$(2).spef FLAT_NETLIST=$(FLAT)/placed/$(2).v \
	  PLATFORM_DIR=$(KIT_DIR) timeout $(LAYOUT_TIMEOUT) $(PNR_EXE) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(FLAT)/placed/$(2).log scripts/flat_estimate.tcl > /dev/null \
	  || { tail -20 $(FLAT)/placed/$(2).log; echo "flat timing: FAIL, no estimate of $(2)"; exit 1; }
endef

flat_netlist_extracted = $(FLAT_$(1)_OUT)/layout/final.v
flat_spef_extracted = $(FLAT_$(1)_OUT)/parasitics/$(flat_spef_$(2)).spef
flat_netlist_estimated = $(FLAT)/placed/$(if $(filter PART,$(1)),hag_part,hag).v
flat_spef_estimated = $(FLAT)/placed/$(if $(filter PART,$(1)),hag_part,hag).spef

# $(call flat_run,MODE,CORNER)
define flat_run
	FLAT_LIBS="$(call flat_libs,$(2))" FLAT_TOP=hag FLAT_PARTS="$(FLAT_PARTS)" \
	  FLAT_TOP_NETLIST=$(call flat_netlist_$(FLAT_SOURCE),TOP) FLAT_PART_NETLIST=$(call flat_netlist_$(FLAT_SOURCE),PART) \
	  FLAT_TOP_SPEF=$(call flat_spef_$(FLAT_SOURCE),TOP,$(2)) FLAT_PART_SPEF=$(call flat_spef_$(FLAT_SOURCE),PART,$(2)) \
	  FLAT_PARASITICS=$(FLAT_SOURCE) FLAT_SDC=constraints/hag_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_LISTED=$(FLAT_LISTED) FLAT_RESULT=$(FLAT)/$(1)_$(2).txt \
	  timeout $(LAYOUT_TIMEOUT) sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(FLAT)/$(1)_$(2).log 2>&1 || { tail -20 $(FLAT)/$(1)_$(2).log; echo "flat timing: FAIL, the $(1) $(2) run"; exit 1; }

endef

flat-timing:
	@mkdir -p $(FLAT)/placed
	rm -f $(FLAT)/*.txt $(FLAT)/placed/*
	@echo "flat timing: $(FLAT_SOURCE) parasitics"
ifeq ($(FLAT_SOURCE),estimated)
	$(call flat_placed,$(FLAT_PART_DB),hag_part,$(call part_libs,slow))
	$(call flat_placed,$(FLAT_TOP_DB),hag,$(TOP_SLOW_LIBS))
endif
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	$(PYTHON) scripts/flat_timing.py --name hag --dir $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --key flat_timing
