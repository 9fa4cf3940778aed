# MURPHI MODELS

MURPHI_DIR := model/murphi
MURPHI_OUT := build/murphi
MURPHI_THREADS ?= 3

# Each case names its model, the constants it overrides and the result it
# must give: pass, or the text of the error it must stop with.
MURPHI_CASES := merge merge_wmark1 merge_nodelay store store_margin1 store_nomargin store_nopackrule store_idlepacker

merge_MODEL := merge
merge_SET :=
merge_EXPECT := pass

merge_wmark1_MODEL := merge
merge_wmark1_SET := WMARK_DELAY=1
merge_wmark1_EXPECT := pass

merge_nodelay_MODEL := merge
merge_nodelay_SET := WMARK_DELAY=0 COVER_CHECK=false
merge_nodelay_EXPECT := merge emits a record earlier than the previous one

store_MODEL := store
store_SET :=
store_EXPECT := pass

store_margin1_MODEL := store
store_margin1_SET := MARGIN=1
store_margin1_EXPECT := write meets a read in flight

store_nomargin_MODEL := store
store_nomargin_SET := MARGIN=0 MEET_CHECK=false
store_nomargin_EXPECT := read returns a word other than the one written to its slot

store_nopackrule_MODEL := store
store_nopackrule_SET := PACKER_RULE=false
store_nopackrule_EXPECT := packer loses a bank cycle

store_idlepacker_MODEL := store
store_idlepacker_SET := PACKER_IDLE_BLOCKS=true
store_idlepacker_EXPECT := no deadlock

murphi_name = $(word 1,$(subst =, ,$(1)))
murphi_value = $(word 2,$(subst =, ,$(1)))
murphi_edits = $(foreach o,$(1),-e 's/^\(  $(call murphi_name,$(o)):\) [^;]*;/\1 $(call murphi_value,$(o));/')

.PHONY: model
model: $(foreach c,$(MURPHI_CASES),$(MURPHI_OUT)/$(c).ok)
	@echo "model: $(words $(MURPHI_CASES)) cases as expected"

$(MURPHI_OUT)/%.ok: $(MURPHI_DIR)/merge.m $(MURPHI_DIR)/store.m $(MURPHI_DIR)/model.mk
	@mkdir -p $(MURPHI_OUT)
	@rm -f $@
	sed -e '' $(call murphi_edits,$($*_SET)) $(MURPHI_DIR)/$($*_MODEL).m > $(MURPHI_OUT)/$*.m
	@for o in $($*_SET); do \
	  grep -q "^  $${o%%=*}: $${o#*=};" $(MURPHI_OUT)/$*.m \
	    || { echo "$*: constant $$o not set"; exit 1; }; \
	done
	rumur --quiet --deadlock-detection off --threads $(if $(filter pass,$($*_EXPECT)),$(MURPHI_THREADS),1) -o $(MURPHI_OUT)/$*.c $(MURPHI_OUT)/$*.m
	cc -O2 -mcx16 -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@rc=0; ( time $(MURPHI_OUT)/$* ) > $(MURPHI_OUT)/$*.log 2>&1 || rc=$$?; \
	grep -E '^\s+[0-9]+ states, |^real' $(MURPHI_OUT)/$*.log | sed 's/^\s*/$*: /'; \
	if [ "$($*_EXPECT)" = pass ]; then \
	  [ $$rc -eq 0 ] && grep -q 'No error found' $(MURPHI_OUT)/$*.log \
	    || { echo "$*: FAILED, see $(MURPHI_OUT)/$*.log"; exit 1; }; \
	else \
	  [ $$rc -ne 0 ] && grep -qF '$($*_EXPECT)' $(MURPHI_OUT)/$*.log \
	    || { echo "$*: expected error '$($*_EXPECT)' not found, see $(MURPHI_OUT)/$*.log"; exit 1; }; \
	  echo "$*: fails as expected: $($*_EXPECT)"; \
	fi
	@touch $@
