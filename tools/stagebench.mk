# STAGE BENCH
# The top's RTL with its unit reset registers and the partitions' offset
# registers checked edge by edge. STAGE_BENCH_FILES can name a changed copy
# of the RTL.
STAGE_BENCH := build/stage_bench
STAGE_BENCH_FILES ?= $(TOP_FILES)

.PHONY: stage-bench

stage-bench:
	@mkdir -p $(STAGE_BENCH)
	@status=0; start=$$(date +%s); \
	timeout 600 $(SIM) -nospecify $(SIM_KIT_CELLS) $(SIM_MACROS) $(STAGE_BENCH_FILES) sim/stage_tb.sv --top stage_tb \
	  > $(STAGE_BENCH)/sim.log 2>&1 || status=$$?; \
	echo "stage bench: simulation $$(( $$(date +%s) - start )) s, exit $$status, log $(STAGE_BENCH)/sim.log"; \
	grep -E '^stage_tb: [0-9]+ checks' $(STAGE_BENCH)/sim.log || true; \
	test $$status -eq 0 && grep -q '^stage_tb: PASS' $(STAGE_BENCH)/sim.log
