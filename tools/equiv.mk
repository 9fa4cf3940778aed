.PHONY: equiv equiv-part equiv-top equiv-case

# SETTINGS
EQUIV := build/equiv
EQUIV_THREADS := 4
EQUIV_HELD := scan_en_i=0 test_mode_i=0
EQUIV_SCAN_OUT := scan_out_o
EQUIV_BUDGET_PART := 240
# The top proved in 93 s with release 1.1's netlist and in 224 s with the
# 62 table-word gates of run 019, beside a sign-off run.
EQUIV_BUDGET_TOP := 600

equiv_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(1)"))["clocks"]))')

# PLACED DATABASES
# The DEF rules write them on the way, so they are tied to those rules here.
# The paths are spelled out because this file is read before PART and TOP
# are set.
build/hag_part/place/hag_part.odb: build/hag_part/place/hag_part.def
build/hag/place/hag.odb: build/hag/place/hag.def

equiv: equiv-part equiv-top

# REFERENCE
# The RTL as one flat module of word-level cells, without the named ports.
# Black boxes keep only their pins, which are written to in/ref.v.boxes.
# $(call equiv_reference,NAME,TOP,FILES,LIBS,BLACK_BOXES,REMOVED_PORTS)
define equiv_reference
	rm -rf $(EQUIV)/$(1)
	mkdir -p $(EQUIV)/$(1)/in
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	  $(addprefix --remove-port ,$(6)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV)/$(1)/in/findings.txt -o $(EQUIV)/$(1)/in/ref.v $(3) > $(EQUIV)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV)/$(1)/ref.log; exit 1; }
endef

# PLACED NETLIST
# $(call equiv_placed_netlist,NAME,DB)
define equiv_placed_netlist
	EQUIV_DB=$(2) EQUIV_NETLIST=$(EQUIV)/$(1)/in/net.v EQUIV_REMOVE_PORTS="$(EQUIV_SCAN_OUT)" \
	  $(PNR_EXE) -exit -no_init -no_splash -threads $(EQUIV_THREADS) -log $(EQUIV)/$(1)/netlist.log \
	  tools/equiv_netlist.tcl > /dev/null || { tail -20 $(EQUIV)/$(1)/netlist.log; exit 1; }
endef

# PROOF
# The checker refuses inputs reached through a symbolic link or lying in
# its own folder, so it runs in the real path of the work folder with its
# inputs in in/. Only exit 0 passes. Exit 2 (no answer, also at the end of
# the budget) fails like a difference, since a real fault can end that way.
# $(call equiv_prove,NAME,TOP,LIBS,CLOCKS,HELD,STAGES,BUDGET,GOLDEN_X)
define equiv_prove
	cp -r $(6) $(EQUIV)/$(1)/in/stages
	python3 tools/equiv_job.py --top $(2) $(addprefix --lib ,$(3)) $(addprefix --clock ,$(4)) \
	  $(addprefix --hold ,$(5)) --stages in/stages --budget $(7) --threads $(EQUIV_THREADS) \
	  $(if $(8),--golden-x $(8)) --out $(EQUIV)/$(1)/in/job.yaml
	@work=$$(readlink -f $(EQUIV)/$(1)); start=$$(date +%s); status=0; \
	( cd $$work && $(EQUIV_EXE) --config in/job.yaml > check.out 2>&1 ) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
	  0) echo "equivalence: $(1) proved in $$seconds s" ;; \
	  1) echo "equivalence: $(1) differs from its RTL ($$seconds s)" ;; \
	  2) echo "equivalence: $(1) undecided, no answer in $$seconds s of $(7) s" ;; \
	  *) echo "equivalence: $(1) not checked, exit $$status after $$seconds s" ;; \
	esac | tee $(EQUIV)/$(1)/result.txt; \
	[ $$status -eq 0 ] || { tail -5 $$work/check.out; exit 1; }
endef

# PARTITION
# The FIFO's SRAM macros are compared at their pins.
equiv-part: build/hag_part/place/hag_part.odb
	$(call equiv_reference,hag_part,hag_part,$(PART_FILES),$(EQUIV_PART_LIBS),,$(EQUIV_SCAN_OUT))
	$(call equiv_placed_netlist,hag_part,$<)
	$(call equiv_prove,hag_part,hag_part,$(EQUIV_PART_LIBS),$(call equiv_clocks,$(PART_JSON)),$(EQUIV_HELD),$(PART)/synth/stages,$(EQUIV_BUDGET_PART))

EQUIV_PART_LIBS = $(SYNTH_STD_LIB) $(SRAM_DIR)/lib/$(PART_MACRO)_$(SRAM_CORNER_slow).lib

# TOP
# The partitions and the bank macros are compared at their pins. An x of
# the RTL may stand for any value, as it does for synthesis: the readout's
# six-word skid buffer is read through a three-bit pointer, and with an x
# free to differ the checker found no relation between the registers in
# 1,500 s (run 017), while with it the proof takes under two minutes.
EQUIV_GOLDEN_X_TOP := dont_care

equiv-top: build/hag/place/hag.odb
	$(call equiv_reference,hag,hag,$(TOP_FILES),$(EQUIV_TOP_LIBS),hag_part,$(EQUIV_SCAN_OUT))
	$(call equiv_placed_netlist,hag,$<)
	$(call equiv_prove,hag,hag,$(EQUIV_TOP_LIBS),$(call equiv_clocks,$(TOP_JSON)),$(EQUIV_HELD),$(TOP)/synth/stages,$(EQUIV_BUDGET_TOP),$(EQUIV_GOLDEN_X_TOP))

EQUIV_TOP_LIBS = $(SYNTH_STD_LIB) $(SRAM_DIR)/lib/$(TOP_BANK)_$(SRAM_CORNER_slow).lib

# SMALL CASE
# One small module of the design, synthesized alone, for a check of the
# check itself. EQUIV_CASE_NETLIST can name a changed copy of its netlist.
EQUIV_CASE_TOP := hag_skid
EQUIV_CASE_SYNTH := $(EQUIV)/case_synth
EQUIV_CASE_NAME ?= case
EQUIV_CASE_NETLIST ?= $(EQUIV_CASE_SYNTH)/$(EQUIV_CASE_TOP).v

$(EQUIV_CASE_SYNTH)/$(EQUIV_CASE_TOP).v: TOOL_THREADS := $(EQUIV_THREADS)
$(EQUIV_CASE_SYNTH)/$(EQUIV_CASE_TOP).v: rtl/$(EQUIV_CASE_TOP).sv tests/cases/equiv/$(EQUIV_CASE_TOP).sdc tools/synth.tcl
	$(call synthesize,$(EQUIV_CASE_TOP),$(EQUIV_CASE_SYNTH),tests/cases/equiv/$(EQUIV_CASE_TOP).sdc,rtl/$(EQUIV_CASE_TOP).sv,,,,)

equiv-case: $(EQUIV_CASE_SYNTH)/$(EQUIV_CASE_TOP).v
	$(call equiv_reference,$(EQUIV_CASE_NAME),$(EQUIV_CASE_TOP),rtl/$(EQUIV_CASE_TOP).sv,$(SYNTH_STD_LIB),,)
	cp $(EQUIV_CASE_NETLIST) $(EQUIV)/$(EQUIV_CASE_NAME)/in/net.v
	$(call equiv_prove,$(EQUIV_CASE_NAME),$(EQUIV_CASE_TOP),$(SYNTH_STD_LIB),clk_i,,$(EQUIV_CASE_SYNTH)/stages,60)
