# FOUR-STATE TESTBENCH RUNS
# Every run of design.json in poppy, whose four states show any unknown that reaches
# in_ready, out_valid or an offered word after reset. Needs the names of tb/Makefile.inc.

BENCH_FOUR_STATE_DIR := $(BENCH_DIR)/four_state

# $(1) run name
define bench_four_state_run
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@args=$$(jq -r --arg name "$(1)" \
	  '.bench.plusargs[] | select(test("test=" + $$name + "( |$$)"))' design.json); \
	if [ -z "$$args" ]; then echo "$(1): no such run in design.json"; exit 1; fi; \
	poppy sim $(BENCH_SOURCES) -v $(BENCH_CELLS) --timescale 1ns/1ps --top jfu_tb \
	  --threads $(THREADS) --cache $(BENCH_FOUR_STATE_DIR)/cache \
	  $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_FOUR_STATE_DIR)/$(1).log | tail -1); \
	grep -E "^ERROR" $(BENCH_FOUR_STATE_DIR)/$(1).log | sed 's/^/  /'; \
	printf "%-12s %s (four-state)\n" "$(1)" "$${verdict:-BENCH FAIL}"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]
endef

bench-four-state-%: $(BENCH_SOURCES)
	$(call bench_four_state_run,$*)

bench-four-state: $(BENCH_SOURCES)
	@failed=0; \
	for name in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-four-state-$$name || failed=1; \
	done; \
	exit $$failed

.PHONY: bench-four-state
