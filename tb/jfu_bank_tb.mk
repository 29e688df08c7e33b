# PARTITION TESTBENCH
# `make bank-bench` builds the partition testbench and runs every run of its [[extra_bench]]
# entry in the partition's sign-off configuration. `make bank-bench-NAME` runs one of them,
# NAME being the value of its +test argument.

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

BANK_BENCH_CONFIG ?= signoff/jfu_bank.toml
BANK_BENCH_DIR := $(BUILD)/bank_bench
BANK_BENCH_BIN := $(BANK_BENCH_DIR)/obj/jfu_bank_tb
BANK_BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' designs/jfu_bank.json)
BANK_BENCH_SOURCES := $(shell jq -r '.files | join(" ")' designs/jfu_bank.json) \
                      sim/fakeram_256x64.v tb/jfu_bank_tb.sv
BANK_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BANK_BENCH_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# Simulator arguments placed before each run's own, as BENCH_START in tb/Makefile.inc.
BANK_BENCH_START ?=

# The run list is kept once, in the sign-off configuration.
BANK_BENCH_PLUSARGS = python3 -c 'import sys, tomllib; \
  [print(args) for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []) \
   if bench.get("top") == "jfu_bank_tb" for args in bench["plusargs"]]' $(BANK_BENCH_CONFIG)

$(BANK_BENCH_BIN): $(BANK_BENCH_SOURCES) designs/jfu_bank.json tb/jfu_bank_tb.mk
	@mkdir -p $(BANK_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) $(BANK_BENCH_WARNINGS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --top-module jfu_bank_tb \
	  $(BANK_BENCH_SOURCES) -v $(BANK_BENCH_CELLS) --Mdir $(BANK_BENCH_DIR)/obj -o jfu_bank_tb \
	  > $(BANK_BENCH_DIR)/build.log 2>&1 || { grep -E "%Error" $(BANK_BENCH_DIR)/build.log | head -20; exit 1; }
	@touch $@

# $(1) run name; the log holds the whole output, and its last line ahead of the simulator's
# own report decides.
define bank_bench_run
	@args=$$($(BANK_BENCH_PLUSARGS) | grep -E -- "test=$(1)( |$$)" | head -1); \
	if [ -z "$$args" ]; then echo "$(1): no such run in $(BANK_BENCH_CONFIG)"; exit 1; fi; \
	start=$$(date +%s.%N); \
	$(BANK_BENCH_BIN) $(BANK_BENCH_START) $$args +period_ns=$(BANK_BENCH_PERIOD_NS) \
	  > $(BANK_BENCH_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BANK_BENCH_DIR)/$(1).log | tail -1); \
	last=$$(grep -v "^- " $(BANK_BENCH_DIR)/$(1).log | tail -1); \
	grep -E "^FIGURE|^ERROR" $(BANK_BENCH_DIR)/$(1).log | sed 's/^/  /'; \
	printf "%-12s %-11s %6.2f s\n" "$(1)" "$${verdict:-BENCH FAIL}" $$seconds; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
endef

bank-bench-%: $(BANK_BENCH_BIN)
	$(call bank_bench_run,$*)

bank-bench: $(BANK_BENCH_BIN)
	@runs=$$($(BANK_BENCH_PLUSARGS) | sed -E 's/.*test=([^ ]+).*/\1/'); \
	if [ -z "$$runs" ]; then \
	  echo "no [[extra_bench]] with top jfu_bank_tb in $(BANK_BENCH_CONFIG)"; exit 1; fi; \
	failed=0; start=$$(date +%s.%N); \
	for name in $$runs; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-bench-$$name || failed=1; \
	done; \
	printf "%-24s %6.2f s\n" "all runs" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

.PHONY: bank-bench
