# STORE BENCH
# The hit store alone against the bench's cycle model of the
# specification, one simulation a seed. STORE_BENCH_RTL can name a folder
# with a changed copy of the store's RTL, and STORE_BENCH_OPTIONS adds
# simulator options (--x-initial 0 lets a copy that lost a reset start
# from zeros rather than unknowns).
STORE_BENCH := build/store_bench
STORE_BENCH_SEEDS ?= 1 2 3 4
STORE_BENCH_RTL ?= rtl
STORE_BENCH_OPTIONS ?=
STORE_BENCH_FILES = rtl/hag_pkg.sv sim/sg13g2_slgcp_1.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(addprefix $(STORE_BENCH_RTL)/,hag_clock_gate.sv hag_sram_1p_256x64.sv hag_store_queue.sv hag_bank_group.sv \
  hag_readout.sv hag_store.sv)

.PHONY: store-bench

store-bench:
	@mkdir -p $(STORE_BENCH)
	@passed=0; failed=0; cycles=0; start=$$(date +%s); \
	for seed in $(STORE_BENCH_SEEDS); do \
	  log=$(STORE_BENCH)/seed_$$seed.log; status=0; \
	  timeout 300 $(SIM_EXE) sim --seed $$seed --threads 1 --build-threads 4 --timescale 1ns/1ps -nospecify $(STORE_BENCH_OPTIONS) \
	    +incdir+sim $(STORE_BENCH_FILES) sim/store_tb.sv --top store_tb +seed=$$seed > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^store_tb: PASS' $$log; then \
	    passed=$$((passed + 1)); \
	    cycles=$$((cycles + $$(sed -n 's/^store_tb: seed [0-9]*, \([0-9]*\) cycles.*/\1/p' $$log))); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "store bench: seed $$seed failed (exit $$status), log $$log"; \
	    grep -m 5 -E 'ERROR|error|FAIL' $$log || tail -5 $$log; \
	  fi; \
	done; \
	echo "store bench: $$passed passed, $$failed failed, seeds $(STORE_BENCH_SEEDS), $$cycles cycles, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 && test $$passed -gt 0
