.PHONY: handoff handoff-part handoff-top handoff-check

# HAND-OFF VIEWS
# Each level's views for chip integration come from its final stage. A
# group of views (layout, parasitics, Liberty, constraints) reruns when the
# content of its inputs changes, as the flow's stages do.
HANDOFF := build/handoff
HANDOFF_LEVELS := hag_part hag
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PART_FINAL ?= $(PART)/final

# Both levels' views come from their final stages, and the read-back
# compares them with the top's last sign-off run.
HANDOFF_RELEASE := 1.5
HANDOFF_TOP_FINAL ?= $(TOP)/final
HANDOFF_RECORD ?= hag

# Sign-off times each corner with the nominal extraction's capacitance
# scaled by these factors, and the SPEF of each corner carries the same.
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_typ := 1.0
HANDOFF_CAP_fast := 0.88

# The top reads the partition's hand-off LEF and Liberty, so that the set
# agrees with itself.
handoff_final_hag_part = $(HANDOFF_PART_FINAL)
handoff_final_hag = $(HANDOFF_TOP_FINAL)
handoff_lefs_hag_part = $(PART_LEFS)
handoff_lefs_hag = $(KIT_LEFS) $(SRAM_DIR)/lef/$(TOP_BANK).lef $(HANDOFF)/hag_part/hag_part.lef
handoff_libs_hag_part = $(call part_libs,$(1))
handoff_libs_hag = $(KIT_LIB_$(1)) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_$(1)).lib $(HANDOFF)/hag_part/hag_part_$(1).lib
handoff_all_libs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)))
handoff_mode_sdc_hag_part = constraints/hag_part_$(1).sdc
handoff_mode_sdc_hag = constraints/hag_$(1).sdc
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Every file that the hand-off holds.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
  $(HANDOFF)/hag_part/hag_part_budgets.csv

handoff: $(HANDOFF)/README.rst
handoff-part: $(call handoff_files,hag_part) $(HANDOFF)/hag_part/hag_part_budgets.csv
handoff-top: $(call handoff_files,hag)

$(HANDOFF)/README.rst: $(HANDOFF_FILES) scripts/handoff_readme.py
	$(PYTHON) scripts/handoff_readme.py --dir $(HANDOFF) --out $@ --release $(HANDOFF_RELEASE) \
	  $(foreach level,$(HANDOFF_LEVELS),--final $(level)=$(handoff_final_$(level))) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(basename $(notdir $(KIT_LIB_$(corner))))=$(HANDOFF_CAP_$(corner))) $(HANDOFF_FILES)

# SESSIONS
# $(call handoff_liberty,LEVEL,CORNER)
handoff_liberty = $(call pnr_script,flow/scripts/handoff_liberty.tcl,$(HANDOFF)/$(1)/work/liberty_$(2).log,\
  HANDOFF_NAME=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(handoff_final_$(1))/$(1).odb \
  HANDOFF_LIBS="$(call handoff_libs_$(1),$(2))" HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
  HANDOFF_VIEW_SDC=$(HANDOFF)/$(1)/work/$(1)_views.sdc HANDOFF_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib)

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
	HANDOFF_NAME=$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	  HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  HANDOFF_MODE_SDC=$(call handoff_mode_sdc_$(1),$(2)) HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  sta -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/$(1)/work/sdc_$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(1)/work/sdc_$(2).log; exit 1; }
endef

# The partition's port budgets, as its constraints state them.
handoff_budgets_hag_part = $(PYTHON) scripts/handoff_budgets.py --out $(HANDOFF)/hag_part/hag_part_budgets.csv \
  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF)/hag_part/hag_part_$(mode).sdc)
handoff_sdc_inputs_hag_part = scripts/handoff_budgets.py

# RULES OF A LEVEL
# $(call handoff_rules,LEVEL)
define handoff_rules

# Layout: the labelled GDS as the final stage left it, the abstract in a
# session of its own, and the netlists with and without physical cells.
$(HANDOFF)/$(1)/work/layout.txt: $(handoff_final_$(1))/$(1).gds FORCE
	$$(call stamp,$$@,$(handoff_final_$(1))/$(1).odb $(handoff_final_$(1))/$(1).gds \
	  flow/scripts/handoff_lef.tcl flow/scripts/handoff_netlist.tcl,)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/work/layout.txt
	cp $(handoff_final_$(1))/$(1).gds $(HANDOFF)/$(1)/$(1).gds
	$$(call pnr_script,flow/scripts/handoff_netlist.tcl,$(HANDOFF)/$(1)/work/netlist.log,\
	  HANDOFF_DB=$(handoff_final_$(1))/$(1).odb HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v)
	$$(call pnr_script,flow/scripts/handoff_lef.tcl,$(HANDOFF)/$(1)/work/lef.log,\
	  HANDOFF_DB=$(handoff_final_$(1))/$(1).odb HANDOFF_LEF=$$@)

$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/$(1)/$(1).lef

# Parasitics: one nominal extraction from the DEF, then a copy for each
# corner with its capacitance factor. A wire that ends off its pin means
# that a block's LEF differs from the one that the layout was made with.
$(HANDOFF)/$(1)/work/parasitics.txt: $(handoff_final_$(1))/$(1).gds $(filter $(HANDOFF)/%,$(handoff_lefs_$(1))) FORCE
	$$(call stamp,$$@,$(handoff_final_$(1))/$(1).def $(handoff_lefs_$(1)) flow/scripts/handoff_extract.tcl \
	  flow/scripts/cut_resistance.tcl flow/scripts/scale_spef.py,$(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CAP_$(corner))))

$(HANDOFF)/$(1)/$(1)_slow.spef: $(HANDOFF)/$(1)/work/parasitics.txt
	HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_DEF=$(handoff_final_$(1))/$(1).def \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/work/$(1)_nominal.spef PLATFORM_DIR=$(KIT_DIR) \
	  openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) -log $(HANDOFF)/$(1)/work/extract.log \
	  flow/scripts/handoff_extract.tcl > /dev/null || { tail -20 $(HANDOFF)/$(1)/work/extract.log; exit 1; }
	@if grep -q 'RCX-0114' $(HANDOFF)/$(1)/work/extract.log; then grep -m 3 'RCX-0114' $(HANDOFF)/$(1)/work/extract.log; \
	  echo "handoff: wires of $(1) end off their pins, so a LEF differs from the layout's"; exit 1; fi
	$(foreach corner,typ fast slow,$$(PYTHON) flow/scripts/scale_spef.py $(HANDOFF)/$(1)/work/$(1)_nominal.spef \
	  $(HANDOFF)/$(1)/$(1)_$(corner).spef $(HANDOFF_CAP_$(corner));)
	rm $(HANDOFF)/$(1)/work/$(1)_nominal.spef

$(HANDOFF)/$(1)/$(1)_typ.spef $(HANDOFF)/$(1)/$(1)_fast.spef: $(HANDOFF)/$(1)/$(1)_slow.spef

# Liberty: each corner in a session of its own, from the func constraints
# without the input drivers and with that corner's parasitics.
$(HANDOFF)/$(1)/work/liberty.txt: $(HANDOFF)/$(1)/$(1)_slow.spef $(filter $(HANDOFF)/%,$(call handoff_all_libs,$(1))) FORCE
	$$(call stamp,$$@,$(handoff_final_$(1))/$(1).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  $(call handoff_all_libs,$(1)) $(call handoff_mode_sdc_$(1),func) $(HANDOFF_SDC_HELPER) flow/scripts/handoff_liberty.tcl,)

$(HANDOFF)/$(1)/$(1)_slow.lib: $(HANDOFF)/$(1)/work/liberty.txt
	grep -v '^set_driving_cell' $(call handoff_mode_sdc_$(1),func) > $(HANDOFF)/$(1)/work/$(1)_views.sdc
	$$(call handoff_liberty,$(1),fast)
	$$(call handoff_liberty,$(1),typ)
	$$(call handoff_liberty,$(1),slow)

$(HANDOFF)/$(1)/$(1)_typ.lib $(HANDOFF)/$(1)/$(1)_fast.lib: $(HANDOFF)/$(1)/$(1)_slow.lib

# Constraints: each mode's SDC read on the hand-off netlist and written out
# whole, so that it reads without the sign-off helper.
$(HANDOFF)/$(1)/work/sdc.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_slow.spef \
  $(filter $(HANDOFF)/%,$(call handoff_all_libs,$(1))) FORCE
	$$(call stamp,$$@,$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	  $(call handoff_all_libs,$(1)) $(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc_$(1),$(mode))) \
	  $(HANDOFF_SDC_HELPER) flow/scripts/handoff_sdc.tcl $(handoff_sdc_inputs_$(1)),)

$(HANDOFF)/$(1)/$(1)_func.sdc: $(HANDOFF)/$(1)/work/sdc.txt
	$$(call handoff_sdc,$(1),shift)
	$$(call handoff_sdc,$(1),func)
	$$(handoff_budgets_$(1))

$(HANDOFF)/$(1)/$(1)_shift.sdc: $(HANDOFF)/$(1)/$(1)_func.sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/hag_part/hag_part_budgets.csv: $(HANDOFF)/hag_part/hag_part_func.sdc

# READ-BACK
# The top as integration times it, in plain sta with no sign-off helper: its
# hand-off netlist with the partition's Liberty as a black box, the hand-off
# constraints and parasitics, setup at the slow corner and hold at the fast
# one. Both figures must lie within sign-off's record tolerance of the
# figures of its last run, which is 2% of the period for a slack. A fresh
# OpenROAD session then reads every LEF and Liberty view. Nothing is built
# here, so a missing view fails the check.
HANDOFF_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK ?= $(HANDOFF)/check
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_RECORD)/report.json
HANDOFF_RECORD_PCT := 2
handoff_view = $(patsubst $(HANDOFF)/%,$(HANDOFF_VIEWS)/%,$(1))

# $(call handoff_timing,CORNER,CHECK)
define handoff_timing
	HANDOFF_LIBS="$(call handoff_view,$(call handoff_libs_hag,$(1)))" HANDOFF_NETLIST=$(HANDOFF_VIEWS)/hag/hag.v \
	  HANDOFF_SPEF=$(HANDOFF_VIEWS)/hag/hag_$(1).spef HANDOFF_SDC=$(HANDOFF_VIEWS)/hag/hag_func.sdc HANDOFF_NAME=hag \
	  HANDOFF_CORNER=$(1) HANDOFF_CHECK=$(2) HANDOFF_RESULT=$(HANDOFF_CHECK)/$(2)_$(1).txt \
	  sta -no_init -no_splash -threads $(TOOL_THREADS) -exit flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_CHECK)/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/$(2)_$(1).log; echo "handoff check: FAIL, the $(2) session at $(1)"; exit 1; }
endef

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	rm -f $(HANDOFF_CHECK)/*.txt $(HANDOFF_CHECK)/*.log
	$(PYTHON) scripts/handoff_check.py files $(call handoff_view,$(HANDOFF_FILES))
	$(call handoff_timing,slow,setup)
	$(call handoff_timing,fast,hold)
	HANDOFF_LEFS="$(KIT_LEFS) $(call handoff_view,$(HANDOFF)/hag_part/hag_part.lef $(HANDOFF)/hag/hag.lef)" \
	  HANDOFF_LIBS="$(call handoff_view,$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)))" \
	  HANDOFF_RESULT=$(HANDOFF_CHECK)/views.txt openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) \
	  -log $(HANDOFF_CHECK)/views.log flow/scripts/handoff_check_views.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_CHECK)/views.log; echo "handoff check: FAIL, the views session"; exit 1; }
	$(PYTHON) scripts/handoff_check.py compare --signoff $(HANDOFF_SIGNOFF) --record runs/signoff.csv \
	  --tolerance-pct $(HANDOFF_RECORD_PCT) --setup $(HANDOFF_CHECK)/setup_slow.txt --hold $(HANDOFF_CHECK)/hold_fast.txt \
	  --views $(HANDOFF_CHECK)/views.txt $(foreach level,$(HANDOFF_LEVELS),--level $(level)) --name $(HANDOFF_RECORD) \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(call handoff_view,$(HANDOFF)/hag/hag_$(corner).lib))
