# FORMAL
# Equivalence proofs for surviving mutants. Each job proves its mutant equal
# to the RTL and must find a counterexample for its control.
PYTHON ?= /usr/bin/python3
FORMAL_DIR ?= build/formal
FORMAL_JOBS := readout reset_done_gates reset_done_reads hit_fifo hit_valid base_gate

.PHONY: formal $(addprefix formal-,$(FORMAL_JOBS))

formal:
	$(PYTHON) formal/prove.py --out $(FORMAL_DIR) $(FORMAL_JOBS)

$(addprefix formal-,$(FORMAL_JOBS)): formal-%:
	$(PYTHON) formal/prove.py --out $(FORMAL_DIR) $*
