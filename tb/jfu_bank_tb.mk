# PARTITION TESTBENCH
# `make bank-bench` builds the partition testbench and runs every run listed in
# designs/jfu_bank.json. `make bank-bench-NAME` runs one of them, NAME being the value of its
# +test argument.

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

BANK_BENCH_DESIGN ?= designs/jfu_bank.json
BANK_BENCH_DIR := $(BUILD)/bank_bench
BANK_BENCH_BIN := $(BANK_BENCH_DIR)/obj/jfu_bank_tb
BANK_BENCH_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(BANK_BENCH_DESIGN))
BANK_BENCH_SOURCES := $(shell jq -r '(.files + .bench.files) | join(" ")' $(BANK_BENCH_DESIGN)) \
                      sim/fakeram_256x64.v
BANK_BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BANK_BENCH_WARNINGS := -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# Simulator arguments placed before each run's own, as BENCH_START in tb/Makefile.inc.
BANK_BENCH_START ?=

BANK_BENCH_PLUSARGS = jq -r '.bench.plusargs[]' $(BANK_BENCH_DESIGN)

$(BANK_BENCH_BIN): $(BANK_BENCH_SOURCES) $(BANK_BENCH_DESIGN) tb/jfu_bank_tb.mk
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
	if [ -z "$$args" ]; then echo "$(1): no such run in $(BANK_BENCH_DESIGN)"; exit 1; fi; \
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
	  echo "no runs in $(BANK_BENCH_DESIGN)"; exit 1; fi; \
	failed=0; start=$$(date +%s.%N); \
	for name in $$runs; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-bench-$$name || failed=1; \
	done; \
	printf "%-24s %6.2f s\n" "all runs" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# RANDOM AND ALL-ONES STARTS
# Every run again from three random start states and from all ones, as gate simulation
# starts the netlists.
BANK_BENCH_STARTS := ones:+verilator+rand+reset+1 seed1:+verilator+rand+reset+2,+verilator+seed+1 \
                     seed2:+verilator+rand+reset+2,+verilator+seed+2 seed3:+verilator+rand+reset+2,+verilator+seed+3

bank-bench-starts: $(BANK_BENCH_BIN)
	@runs=$$($(BANK_BENCH_PLUSARGS) | sed -E 's/.*test=([^ ]+).*/\1/'); \
	failed=0; \
	for start in $(BANK_BENCH_STARTS); do \
	  for name in $$runs; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bank-bench-$$name \
	      BANK_BENCH_START="$$(echo $${start#*:} | tr , ' ')" \
	      | sed "s/^$$name /$$name $${start%%:*} /" | grep -v "^  FIGURE" || failed=1; \
	  done; \
	done; \
	exit $$failed

.PHONY: bank-bench bank-bench-starts

# PORT CONTRACT CASES
# Each case breaks one rule of the partition's port contract, or puts a fault at the ports of a
# renamed copy of the partition, and passes only when its run fails with the checker's message
# for each rule listed. The error limit is raised so that the checker, which stops the run six
# edges after its first error, can also report the missing result of a dropped test.
BANK_CONTRACT_DIR := $(BANK_BENCH_DIR)/contract
BANK_CONTRACT_CASES := test_behind_set:one_kind,results test_into_write:one_kind,results \
                       results_together:one_kind,results set_after_test:one_kind \
                       clear_busy:clear request_in_clear:clear credit_overflow:credits \
                       request_in_reset:reset fault_extra_credit:credits \
                       fault_wrong_tag:results fault_late_result:results

BANK_FAULTS_DIR := $(BANK_BENCH_DIR)/port_faults
BANK_FAULTS_BIN := $(BANK_FAULTS_DIR)/obj/jfu_bank_tb
BANK_FAULTS_SOURCES = $(subst rtl/jfu_bank.sv,$(BANK_FAULTS_DIR)/jfu_bank_core.sv,$(BANK_BENCH_SOURCES)) \
                      tests/cases/jfu_bank_port_faults.sv

$(BANK_FAULTS_BIN): $(BANK_BENCH_SOURCES) $(BANK_BENCH_DESIGN) tests/cases/jfu_bank_port_faults.sv tb/jfu_bank_tb.mk
	@mkdir -p $(BANK_FAULTS_DIR)
	@sed 's/^module jfu_bank$$/module jfu_bank_core/' rtl/jfu_bank.sv > $(BANK_FAULTS_DIR)/jfu_bank_core.sv
	@! cmp -s rtl/jfu_bank.sv $(BANK_FAULTS_DIR)/jfu_bank_core.sv || { echo "NEGATIVE TEST FAILED: the partition was not renamed"; exit 1; }
	@verilator --binary --timing -j $(THREADS) $(BANK_BENCH_WARNINGS) --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --top-module jfu_bank_tb \
	  $(BANK_FAULTS_SOURCES) -v $(BANK_BENCH_CELLS) --Mdir $(BANK_FAULTS_DIR)/obj -o jfu_bank_tb \
	  > $(BANK_FAULTS_DIR)/build.log 2>&1 || { grep -E "%Error" $(BANK_FAULTS_DIR)/build.log | head -20; exit 1; }

bank-contract-negative: $(BANK_BENCH_BIN) $(BANK_FAULTS_BIN)
	@mkdir -p $(BANK_CONTRACT_DIR); \
	failed=0; \
	for item in $(BANK_CONTRACT_CASES); do \
	  name=$${item%%:*}; \
	  rules=$$(echo $${item#*:} | tr , ' '); \
	  log=$(BANK_CONTRACT_DIR)/$$name.log; \
	  if [ "$${name#fault_}" != "$$name" ]; then \
	    command="$(BANK_FAULTS_BIN) +test=clear +fault=$${name#fault_}"; \
	  else \
	    command="$(BANK_BENCH_BIN) +test=contract_$$name"; \
	  fi; \
	  $$command +verilator+error+limit+100 +period_ns=$(BANK_BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  verdict=tripped; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict="not tripped"; fi; \
	  for rule in $$rules; do \
	    grep -q "port contract, $${rule//_/ } rule" $$log || verdict="not tripped"; \
	  done; \
	  printf "%-20s %-20s %s\n" "$$name" "$$(echo $${item#*:} | tr _ ' ' | sed 's/,/, /g')" "$$verdict"; \
	  [ "$$verdict" = tripped ] || failed=1; \
	done; \
	exit $$failed

.PHONY: bank-contract-negative
