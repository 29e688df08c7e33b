# PROJECT CHECKS
# The checks that sign-off does not make. Each one reads what the flow has left in the build
# folder and fails when that is missing. Needs the names of the Makefile, tb/Makefile.inc and
# flow/jfu_top/jfu_top.mk.
-include tools/checks.mk

CHECKS := $(BUILD)/checks
comma := ,
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
              $(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(1) case, $(2) command that must fail, $(3) its log, $(4) phrases the log must hold, split by |
define expect_refusal
	@if $(2); then echo "NEGATIVE TEST FAILED: $(1) passed"; exit 1; fi; \
	phrases='$(4)'; IFS='|'; for phrase in $$phrases; do \
	  grep -q -- "$$phrase" $(3) || { tail -5 $(3); echo "NEGATIVE TEST FAILED: $(1) stopped without '$$phrase'"; exit 1; }; \
	done; \
	echo "$(1): refused as expected: $$(grep -m1 FAIL $(3) | sed 's/^ERROR: [^ ]* //' | cut -c1-100)"
endef

# $(1) work folder, $(2) word that starts the bench's verdict lines
define simulation_verdict
	status=$$?; grep -E "^($(2)|ERROR)" $(1)/run.log | cut -c1-160 | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "^$(2) PASS" $(1)/run.log; then \
	  tail -3 $(1)/run.log; echo "$(2) FAIL: see $(1)/run.log"; exit 1; fi
endef

# SCAN SHIFT
# The netlists of one stage of both levels, the placed ones unless SCAN_STAGE names another.
# The top netlist holds the partition as a macro, so the partition netlist is read beside it.
SCAN_STAGE ?= 3_2_detail_place
SCAN_BANK_NETLIST ?= $(BANK)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(TOP)/$(SCAN_STAGE).v
SCAN_SOURCES := tests/scan_shift_tb.sv sim/fakeram_256x64.v

# $(1) netlist, $(2) copy for simulation.
# The kit's models name each cell by its RVT variant alone. The LVT and SLVT cells have the
# same function, so the copy takes the RVT names.
define scan_netlist
	@test -f $(1) || { echo "SCAN FAIL: no netlist $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	@sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(1) > $(2)
endef

# Scan flops of a netlist, for the chain lengths.
scan_flops = $$(grep -c '\.SI(' $(1) || true)

SCAN_BANK := $(CHECKS)/scan_bank
SCAN_BANK_RUN = $(call simulation,$(SCAN_BANK),$(SCAN_SOURCES) $(SCAN_BANK)/jfu_bank.v,scan_shift_tb,$(CELL_MODELS),,\
  +bank_flops=$(call scan_flops,$(SCAN_BANK)/jfu_bank.v))

check-scan-bank:
	$(call scan_netlist,$(SCAN_BANK_NETLIST),$(SCAN_BANK)/jfu_bank.v)
	@echo "scan shift through the chains of $(SCAN_BANK_NETLIST)"
	@$(SCAN_BANK_RUN); $(call simulation_verdict,$(SCAN_BANK),SCAN)

SCAN_TOP := $(CHECKS)/scan_top
SCAN_TOP_RUN = $(call simulation,$(SCAN_TOP),$(SCAN_SOURCES) $(SCAN_TOP)/jfu_top.v $(SCAN_TOP)/jfu_bank.v,scan_shift_tb,\
  $(CELL_MODELS),SCAN_TOP,+bank_flops=$(call scan_flops,$(SCAN_TOP)/jfu_bank.v) +top_flops=$(call scan_flops,$(SCAN_TOP)/jfu_top.v))

check-scan-top:
	$(call scan_netlist,$(SCAN_BANK_NETLIST),$(SCAN_TOP)/jfu_bank.v)
	$(call scan_netlist,$(SCAN_TOP_NETLIST),$(SCAN_TOP)/jfu_top.v)
	@echo "scan shift through the chains of $(SCAN_TOP_NETLIST) with $(SCAN_BANK_NETLIST)"
	@$(SCAN_TOP_RUN); $(call simulation_verdict,$(SCAN_TOP),SCAN)

check-scan: check-scan-bank check-scan-top

# A partition netlist with one chain link cut must fail.
SCAN_NEGATIVE := $(CHECKS)/scan_negative
SCAN_NEGATIVE_RUN = $(call simulation,$(SCAN_NEGATIVE),$(SCAN_SOURCES) $(SCAN_NEGATIVE)/jfu_bank.v,scan_shift_tb,\
  $(CELL_MODELS),,+bank_flops=$(call scan_flops,$(SCAN_NEGATIVE)/jfu_bank.v))

check-scan-negative:
	$(call scan_netlist,$(SCAN_BANK_NETLIST),$(SCAN_NEGATIVE)/scan.v)
	@sed -f tests/cases/scan_broken_link.sed $(SCAN_NEGATIVE)/scan.v > $(SCAN_NEGATIVE)/jfu_bank.v
	@! cmp -s $(SCAN_NEGATIVE)/scan.v $(SCAN_NEGATIVE)/jfu_bank.v || { echo "NEGATIVE TEST FAILED: the case changed nothing"; exit 1; }
	$(call expect_refusal,broken chain link,$(SCAN_NEGATIVE_RUN),$(SCAN_NEGATIVE)/run.log,SCAN FAIL: 1 of 4 chains|bits wrong)

# UNKNOWNS AFTER RESET
# The RTL of the whole unit from an all-unknown start.
X_SOURCES = sim/fakeram_256x64.v tests/x_after_reset_tb.sv
X_RESET := $(CHECKS)/x_after_reset
X_RESET_RUN = $(call simulation,$(X_RESET),$(jfu_top_RTL) $(X_SOURCES),x_after_reset_tb,$(CELL_MODELS))

check-x-reset:
	@echo "four-state reset run of $(jfu_top_RTL)"
	@$(X_RESET_RUN); $(call simulation_verdict,$(X_RESET),X-CHECK)

# A partition whose result port is not reset must fail.
X_NEGATIVE := $(CHECKS)/x_negative
X_NEGATIVE_RUN = $(call simulation,$(X_NEGATIVE),$(patsubst rtl/jfu_bank.sv,$(X_NEGATIVE)/jfu_bank.sv,$(jfu_top_RTL)) \
  $(X_SOURCES),x_after_reset_tb,$(CELL_MODELS))

check-x-reset-negative:
	@mkdir -p $(X_NEGATIVE)
	@sed -f tests/cases/x_reset_removed.sed rtl/jfu_bank.sv > $(X_NEGATIVE)/jfu_bank.sv
	@! cmp -s rtl/jfu_bank.sv $(X_NEGATIVE)/jfu_bank.sv || { echo "NEGATIVE TEST FAILED: the case changed nothing"; exit 1; }
	$(call expect_refusal,rsp_valid without reset,$(X_NEGATIVE_RUN),$(X_NEGATIVE)/run.log,X-CHECK FAIL|rsp_valid is)

# TARGETS
# Placed figures for CI, routed figures for sign-off. The partition abstract gives the
# partition outline to the top.
TARGET_LEFS = $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF))
TARGET_BANK_ROUTED ?= $(BANK)/6_final.def
TARGET_TOP_ROUTED ?= $(TOP)/6_final.def

# $(1) stage, $(2) partition DEF, $(3) top DEF
target_check = scripts/check_targets.py --stage $(1) --bank-def $(2) --top-def $(3) $(TARGET_LEFS)

check-targets-placed:
	@mkdir -p $(CHECKS)
	@$(call target_check,placed,$(BANK)/3_2_detail_place.def,$(TOP)/3_2_detail_place.def) | tee $(CHECKS)/targets_placed.log

check-targets:
	@mkdir -p $(CHECKS)
	@$(call target_check,routed,$(TARGET_BANK_ROUTED),$(TARGET_TOP_ROUTED)) | tee $(CHECKS)/targets_routed.log

# Twice the cells in the partition or at the top, a top that breaks every outline and layer
# target, and a routed DEF that is not there.
TARGET_NEGATIVE := $(CHECKS)/targets_negative
TARGET_DOUBLED_RUN = $(call target_check,placed,$(TARGET_NEGATIVE)/doubled.def,$(TOP)/3_2_detail_place.def) \
  > $(TARGET_NEGATIVE)/doubled.log 2>&1
TARGET_DOUBLED_FAULTS = jfu_bank has [0-9]* placed cells$(comma) over the plan of 16650|jfu_bank utilization|\
  in all$(comma) over the plan of 95130
TARGET_DOUBLED_TOP_RUN = $(call target_check,placed,$(BANK)/3_2_detail_place.def,$(TARGET_NEGATIVE)/doubled_top.def) \
  > $(TARGET_NEGATIVE)/doubled_top.log 2>&1
TARGET_TOP_RUN = $(call target_check,placed,$(BANK)/3_2_detail_place.def,tests/cases/targets_bad_top.def) \
  > $(TARGET_NEGATIVE)/top.log 2>&1
TARGET_TOP_FAULTS = not about 3:2|wide$(comma) over 12.0 um|is not plain|fakeram_256x64$(comma) not 2|in all$(comma) not 34|\
  SLVT cells$(comma) over|signals on M8|pin in_valid lies on M8
TARGET_MISSING_RUN = $(call target_check,routed,$(TARGET_NEGATIVE)/6_final.def,$(TOP)/3_2_detail_place.def) \
  > $(TARGET_NEGATIVE)/missing.log 2>&1

check-targets-negative:
	@mkdir -p $(TARGET_NEGATIVE)
	@sed -f tests/cases/targets_doubled_cells.sed $(BANK)/3_2_detail_place.def > $(TARGET_NEGATIVE)/doubled.def
	$(call expect_refusal,doubled cells,$(TARGET_DOUBLED_RUN),$(TARGET_NEGATIVE)/doubled.log,$(TARGET_DOUBLED_FAULTS))
	@sed -f tests/cases/targets_doubled_cells.sed $(TOP)/3_2_detail_place.def > $(TARGET_NEGATIVE)/doubled_top.def
	$(call expect_refusal,doubled top cells,$(TARGET_DOUBLED_TOP_RUN),$(TARGET_NEGATIVE)/doubled_top.log,\
	  jfu_top has [0-9]* placed cells$(comma) over the plan of 28530)
	$(call expect_refusal,bad top,$(TARGET_TOP_RUN),$(TARGET_NEGATIVE)/top.log,$(TARGET_TOP_FAULTS))
	$(call expect_refusal,missing routed DEF,$(TARGET_MISSING_RUN),$(TARGET_NEGATIVE)/missing.log,no DEF $(TARGET_NEGATIVE)/6_final.def)

# CELL BREAKDOWN
# Placed cells of both routed levels by unit, with the cells that the flow adds counted apart.
BREAKDOWN_LEFS = $(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)

# $(1) DEF, $(2) log
cell_breakdown = BREAKDOWN_DEF=$(1) BREAKDOWN_LEFS="$(BREAKDOWN_LEFS)" $(LAYOUT) scripts/cell_breakdown.tcl > $(2) 2>&1

check-cell-breakdown:
	@mkdir -p $(CHECKS)
	@status=0; for level_def in bank:$(TARGET_BANK_ROUTED) top:$(TARGET_TOP_ROUTED); do \
	  level=$${level_def%%:*}; \
	  $(call cell_breakdown,$${level_def#*:},$(CHECKS)/cell_breakdown_$$level.log) || { status=1; \
	    grep -q "^BREAKDOWN .* FAILED" $(CHECKS)/cell_breakdown_$$level.log || tail -5 $(CHECKS)/cell_breakdown_$$level.log; }; \
	done; \
	grep -hE "^(BREAKDOWN|FAIL|  )" $(CHECKS)/cell_breakdown_bank.log $(CHECKS)/cell_breakdown_top.log \
	  > $(CHECKS)/cell_breakdown.txt || true; \
	cat $(CHECKS)/cell_breakdown.txt; exit $$status

# A partition whose retire count registers have lost their name must fail, both as an
# unknown name and as a missing part.
BREAKDOWN_NEGATIVE := $(CHECKS)/breakdown_negative
BREAKDOWN_RENAMED_RUN = $(call cell_breakdown,$(BREAKDOWN_NEGATIVE)/renamed.def,$(BREAKDOWN_NEGATIVE)/renamed.log)
BREAKDOWN_RENAMED_FAULTS = instance .*returned.* matches no unit|no instance of sub-banks retire count

check-cell-breakdown-negative:
	@mkdir -p $(BREAKDOWN_NEGATIVE)
	@sed 's/u_subbank\.retired/u_subbank.returned/g' $(TARGET_BANK_ROUTED) > $(BREAKDOWN_NEGATIVE)/renamed.def
	@! cmp -s $(TARGET_BANK_ROUTED) $(BREAKDOWN_NEGATIVE)/renamed.def || { echo "NEGATIVE TEST FAILED: the case changed nothing"; exit 1; }
	$(call expect_refusal,renamed retire count,$(BREAKDOWN_RENAMED_RUN),$(BREAKDOWN_NEGATIVE)/renamed.log,$(BREAKDOWN_RENAMED_FAULTS))

# HOLD CELLS BY CLASS
# The path class of every hold cell in both routed levels (runs/hold_cells.rst).
hold-classes:
	@mkdir -p $(CHECKS)
	@status=0; for level_def in jfu_bank:$(TARGET_BANK_ROUTED) jfu_top:$(TARGET_TOP_ROUTED); do \
	  level=$${level_def%%:*}; \
	  lefs="$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS)"; \
	  [ $$level = jfu_top ] && lefs="$$lefs $(BANK_LEF)"; \
	  HOLD_DEF=$${level_def#*:} HOLD_LEFS="$$lefs" HOLD_SETTINGS=flow/$$level/settings.tcl \
	    openroad -no_init -no_splash -exit scripts/hold_classes.tcl > $(CHECKS)/hold_classes_$$level.log 2>&1 \
	    || { status=1; tail -3 $(CHECKS)/hold_classes_$$level.log; }; \
	  grep -E "^HOLD (level|class)" $(CHECKS)/hold_classes_$$level.log; \
	done; exit $$status

# CLOCK ACROSS LEVELS
# Both levels flat with their own parasitics, from the files that flat timing reads. The
# target checks finds them at the finished layouts. Each run lists every sink of every level
# in its folder.
CLOCK_LEVELS := $(CHECKS)/clock_levels

# $(1) top netlist, $(2) partition netlist, $(3) folder for the log and the sink lists
clock_levels = mkdir -p $(3) && CLOCK_TOP_NETLIST=$(1) CLOCK_BANK_NETLIST=$(2) CLOCK_REPORTS=$(3) \
  CLOCK_TOP_SPEF_slow=$(FLAT_TOP_SPEF_slow) CLOCK_TOP_SPEF_fast=$(FLAT_TOP_SPEF_fast) \
  CLOCK_BANK_SPEF_slow=$(FLAT_BANK_SPEF_slow) CLOCK_BANK_SPEF_fast=$(FLAT_BANK_SPEF_fast) \
  LIB_SLOW="$(KIT_LIB_SLOW)" LIB_FAST="$(KIT_LIB_FAST)" MACRO_LEFS="$(KIT_MACRO_LEFS)" \
  $(LAYOUT) scripts/check_clock_levels.tcl > $(3)/run.log 2>&1

check-clock-levels:
	@$(call clock_levels,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(CLOCK_LEVELS)); status=$$?; \
	grep -E "^(CLOCK|FAIL)" $(CLOCK_LEVELS)/run.log; \
	[ $$status -eq 0 ] || { grep -q "^CLOCK LEVELS CHECK FAILED" $(CLOCK_LEVELS)/run.log || tail -5 $(CLOCK_LEVELS)/run.log; exit 1; }

# The placed netlists have no tree at either level. A routed partition whose root buffer is
# shrunk to BUFx2, and whose root net also clocks one output register and one SRAM, must fail
# on the offset, the skew and the SRAM.
CLOCK_NEGATIVE := $(CHECKS)/clock_levels_negative
CLOCK_PLACED_RUN = $(call clock_levels,$(TOP)/3_2_detail_place.v,$(BANK)/3_2_detail_place.v,$(CLOCK_NEGATIVE)/placed)
CLOCK_MOVED_RUN = $(call clock_levels,$(FLAT_TOP_NETLIST),$(CLOCK_NEGATIVE)/jfu_bank.v,$(CLOCK_NEGATIVE)/moved)
CLOCK_MOVED_FAULTS = u_bank0 registers are +[0-9.]* ps from the top mean|u_bank0 register skew|\
  u_bank0/sub_bank\[0\].u_subbank.u_sram.u_macro/clk is .* planned -25.0

check-clock-levels-negative:
	@mkdir -p $(CLOCK_NEGATIVE)
	$(call expect_refusal,no clock tree,$(CLOCK_PLACED_RUN),$(CLOCK_NEGATIVE)/placed/run.log,no clock tree in top|no clock tree in u_bank0)
	@sed -f tests/cases/clock_levels_root_net.sed $(FLAT_BANK_NETLIST) > $(CLOCK_NEGATIVE)/jfu_bank.v
	@[ $$(diff $(FLAT_BANK_NETLIST) $(CLOCK_NEGATIVE)/jfu_bank.v | grep -c '^>') -eq 3 ] || \
	  { echo "NEGATIVE TEST FAILED: the case did not change three lines"; exit 1; }
	$(call expect_refusal,root buffer and root net,$(CLOCK_MOVED_RUN),$(CLOCK_NEGATIVE)/moved/run.log,$(CLOCK_MOVED_FAULTS))

# SRAM CLOCK GATES
# Each SRAM clock pin of both routed levels must be driven by a clock gate of its own.
SRAM_GATES := $(CHECKS)/sram_gates
sram_gates = mkdir -p $(SRAM_GATES) && CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_CASE=$(3) \
  $(LAYOUT) scripts/check_sram_gates.tcl > $(SRAM_GATES)/$(4).log 2>&1

check-sram-gates:
	@$(call sram_gates,jfu_bank,$(BANK)/6_final.odb,,jfu_bank); status=$$?; \
	grep -E "^FLOW (FAIL|sram_gates)" $(SRAM_GATES)/jfu_bank.log; [ $$status -eq 0 ] || exit 1
	@$(call sram_gates,jfu_top,$(TOP)/6_final.odb,,jfu_top); status=$$?; \
	grep -E "^FLOW (FAIL|sram_gates)" $(SRAM_GATES)/jfu_top.log; [ $$status -eq 0 ] || exit 1

# One SRAM moved onto its neighbour's gate and one onto the ungated tree must both be named.
SRAM_GATES_NEGATIVE_RUN = $(call sram_gates,jfu_bank,$(BANK)/6_final.odb,tests/cases/sram_gate_shared.tcl,negative)

check-sram-gates-negative:
	$(call expect_refusal,shared SRAM clock gate,$(SRAM_GATES_NEGATIVE_RUN),$(SRAM_GATES)/negative.log,drives 2 pins|not by a clock gate)

# HOLD AT SIGN-OFF
# Sign-off's worst hold at FF in each mode must meet the level's repair margin (hold_margin in
# flow/LEVEL/settings.tcl). The ECO repairs above it by what the flow reads above sign-off.
HOLD_MARGIN_RUNS ?= jfu_bank:$(BUILD)/signoff/jfu_bank jfu_top:$(BUILD)/signoff/jfu_top
HOLD_MARGIN := $(CHECKS)/hold_margin
check-hold-margin:
	@mkdir -p $(HOLD_MARGIN)
	@python3 scripts/check_hold_margin.py $(addprefix --run ,$(HOLD_MARGIN_RUNS)) | tee $(HOLD_MARGIN)/check.log

# The partition's run with its worst hold at FF put at 2 ps in both modes.
HOLD_MARGIN_NEGATIVE_RUN = python3 scripts/check_hold_margin.py --run jfu_bank:$(HOLD_MARGIN)/under \
  > $(HOLD_MARGIN)/negative.log 2>&1
check-hold-margin-negative:
	@rm -rf $(HOLD_MARGIN)/under
	@for mode in func shift; do mkdir -p $(HOLD_MARGIN)/under/timing/$$mode/FF; \
	  sed -f tests/cases/hold_margin_under.sed $(BUILD)/signoff/jfu_bank/timing/$$mode/FF/sta.tsv \
	    > $(HOLD_MARGIN)/under/timing/$$mode/FF/sta.tsv; done
	$(call expect_refusal,hold under the margin,$(HOLD_MARGIN_NEGATIVE_RUN),$(HOLD_MARGIN)/negative.log,HOLD MARGIN FAIL|UNDER)

.PHONY: check-hold-margin check-hold-margin-negative

# FLOW AGAINST SIGN-OFF
# The flow's extraction and timer against sign-off's on each finished layout: wire capacitance
# and the slack of sign-off's 200 worst endpoints at SS and FF by path class, from the level's
# sign-off run (scripts/correlation.tcl and correlation.py).
CORRELATION := $(CHECKS)/correlation
CORRELATION_RUN_jfu_bank ?= $(BUILD)/signoff/jfu_bank
CORRELATION_RUN_jfu_top ?= $(BUILD)/signoff/jfu_top
define correlation_level
	@mkdir -p $(CORRELATION)/reports
	@for mode in func shift; do \
	  FLOW_LEVEL=$(1) FLOW_SDC=sdc/$(1).$$mode.sdc FLOW_INPUT=$(BUILD)/$(1)/6_final.odb FLOW_DIR=$(CORRELATION) \
	  CORRELATION_MODE=$$mode CORRELATION_SPEF=$(BUILD)/$(1)/6_final.spef CORRELATION_OUT=$(CORRELATION)/$(1)_$$mode.tsv \
	    $(LAYOUT) scripts/correlation.tcl > $(CORRELATION)/$(1)_$$mode.log 2>&1 \
	    || { tail -5 $(CORRELATION)/$(1)_$$mode.log; exit 1; }; done
	python3 scripts/correlation.py --level $(1) --def $(BUILD)/$(1)/6_final.def \
	  --flow $(CORRELATION)/$(1)_func.tsv $(CORRELATION)/$(1)_shift.tsv --flow-spef $(BUILD)/$(1)/6_final.spef \
	  --signoff $(CORRELATION_RUN_$(1)) --out $(CORRELATION)/$(1).txt
endef
correlation-bank:
	$(call correlation_level,jfu_bank)
correlation-top: LIB_SLOW = $(KIT_LIB_SLOW) $(call bank_lib,slow)
correlation-top: LIB_FAST = $(KIT_LIB_FAST) $(call bank_lib,fast)
correlation-top: MACRO_LEFS = $(KIT_MACRO_LEFS) $(BANK_LEF)
correlation-top:
	$(call correlation_level,jfu_top)
correlation: correlation-bank correlation-top

.PHONY: correlation correlation-bank correlation-top

# ALL
# Sign-off runs every check on the finished layouts. Their extraction writes one file a
# level, which serves both corners.
checks: SCAN_STAGE = 6_final
checks: FLAT_TOP_NETLIST = $(TOP)/6_final.v
checks: FLAT_BANK_NETLIST = $(BANK)/6_final.v
checks: FLAT_TOP_SPEF_slow = $(TOP)/6_final.spef
checks: FLAT_TOP_SPEF_fast = $(TOP)/6_final.spef
checks: FLAT_BANK_SPEF_slow = $(BANK)/6_final.spef
checks: FLAT_BANK_SPEF_fast = $(BANK)/6_final.spef
checks: check-scan check-x-reset check-targets check-cell-breakdown check-clock-levels subbank-distance \
        check-latency-netlists check-period check-sram-gates check-spares
checks-negative: check-scan-negative check-x-reset-negative check-targets-negative check-cell-breakdown-negative \
                 check-clock-levels-negative subbank-distance-negative check-latency-netlists-negative \
                 check-period-negative check-sram-gates-negative check-spares-negative eco-drc-windows-negative

.PHONY: hold-classes check-scan-bank check-scan-top check-scan check-scan-negative check-x-reset check-x-reset-negative \
        check-targets-placed check-targets check-targets-negative check-cell-breakdown check-cell-breakdown-negative \
        check-clock-levels check-clock-levels-negative check-sram-gates check-sram-gates-negative \
        checks checks-negative

# SUB-BANK DISTANCE
# The partition path to each SRAM and every copy's wire to the east pins, from the finished
# layouts of both levels. The latency run of the testbench takes its sub-banks from this.
DISTANCE_BANK_DEF ?= $(BANK)/6_final.def
DISTANCE_TOP_DEF ?= $(TOP)/6_final.def
DISTANCE_BANK_LEF ?= $(BANK_LEF)
DISTANCE_REPORT ?= $(TOP)/reports/subbank_distance.txt

# $(1) partition DEF, $(2) top DEF, $(3) report, $(4) log
subbank_distance = DISTANCE_BANK_DEF=$(1) DISTANCE_TOP_DEF=$(2) DISTANCE_REPORT=$(3) \
  DISTANCE_BANK_LEF=$(DISTANCE_BANK_LEF) MACRO_LEFS="$(KIT_MACRO_LEFS)" \
  openroad -no_init -no_splash -exit scripts/subbank_distance.tcl > $(4) 2>&1

subbank-distance:
	@mkdir -p $(dir $(DISTANCE_REPORT)) $(CHECKS)
	@$(call subbank_distance,$(DISTANCE_BANK_DEF),$(DISTANCE_TOP_DEF),$(DISTANCE_REPORT),$(CHECKS)/subbank_distance.log); \
	status=$$?; grep -E "^(FAIL|SUBBANK|DISTANCE)" $(CHECKS)/subbank_distance.log; \
	[ $$status -eq 0 ] || { grep -q "^SUBBANK DISTANCE FAILED" $(CHECKS)/subbank_distance.log || tail -5 $(CHECKS)/subbank_distance.log; exit 1; }
	@echo "table in $(DISTANCE_REPORT)"

# A partition with the SRAM of sub-bank 5 taken out, and a top without u_bank2.
DISTANCE_NEGATIVE := $(CHECKS)/distance_negative
NO_SRAM := $(DISTANCE_NEGATIVE)/no_sram
NO_PARTITION := $(DISTANCE_NEGATIVE)/no_partition
DISTANCE_SRAM_RUN = $(call subbank_distance,$(NO_SRAM).def,$(DISTANCE_TOP_DEF),$(NO_SRAM).txt,$(NO_SRAM).log)
DISTANCE_PARTITION_RUN = $(call subbank_distance,$(DISTANCE_BANK_DEF),$(NO_PARTITION).def,$(NO_PARTITION).txt,\
  $(NO_PARTITION).log)

subbank-distance-negative:
	@mkdir -p $(DISTANCE_NEGATIVE)
	@sed -f tests/cases/distance_no_sram.sed $(DISTANCE_BANK_DEF) > $(NO_SRAM).def
	@sed -f tests/cases/distance_no_partition.sed $(DISTANCE_TOP_DEF) > $(NO_PARTITION).def
	$(call expect_refusal,SRAM taken out,$(DISTANCE_SRAM_RUN),$(NO_SRAM).log,no SRAM for sub-bank 5)
	$(call expect_refusal,partition taken out,$(DISTANCE_PARTITION_RUN),$(NO_PARTITION).log,no partition u_bank2 in the top)

.PHONY: subbank-distance subbank-distance-negative

# LATENCY ON THE NETLISTS
# The latency run of the testbench on the synthesized and on the routed netlists, each top
# netlist with the partition netlist of the same stage in its four copies. Sign-off's gate
# simulation keeps the partitions as RTL, so only this run has both levels as gates.
LATENCY_TOP_SYNTH ?= $(TOP)/1_synth.v
LATENCY_BANK_SYNTH ?= $(BANK)/1_synth.v
LATENCY_TOP_ROUTED ?= $(TOP)/6_final.v
LATENCY_BANK_ROUTED ?= $(BANK)/6_final.v
LATENCY_SOURCES := rtl/jfu_pkg.sv model/jfu_ref_pkg.sv tb/jfu_tb.sv sim/fakeram_256x64.v
LATENCY_HANDOVER := ^latency partition [0-3] (nearest|farthest) sub-bank [0-7], lane

# $(1) netlist, $(2) copy for simulation, with RVT cell names as in the scan copies
latency_netlist = { { test -f $(1) || { echo "LATENCY FAIL: no netlist $(1)"; false; }; } && mkdir -p $(dir $(2)) && \
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(1) > $(2); }

# $(1) work folder holding jfu_top.v and jfu_bank.v
latency_run = $(call simulation,$(1),$(LATENCY_SOURCES) $(1)/jfu_top.v $(1)/jfu_bank.v,jfu_tb,$(CELL_MODELS),,\
  $(SIMULATION_START_ONES) +test=latency +period_ns=$(BENCH_PERIOD_NS))

# The bench exits cleanly on BENCH FAIL, so its last verdict decides, and all eight hand-over
# lines must be there.
latency_passed = { [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -1)" = "BENCH PASS" ] && \
  [ $$(grep -cE '$(LATENCY_HANDOVER)' $(1)/run.log) -eq 8 ]; }

# $(1) work folder, $(2) top netlist, $(3) partition netlist
define latency_check
	@$(call latency_netlist,$(2),$(1)/jfu_top.v) && $(call latency_netlist,$(3),$(1)/jfu_bank.v)
	@echo "latency run on $(2) with $(3)"
	@start=$$(date +%s.%N); $(call latency_run,$(1)); status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E "^ERROR" $(1)/run.log | cut -c1-160 | head -10; \
	grep -E "$(LATENCY_HANDOVER)|^FIGURE latency" $(1)/run.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] || ! $(call latency_passed,$(1)); then \
	  tail -3 $(1)/run.log; echo "LATENCY FAIL: see $(1)/run.log"; exit 1; fi; \
	printf "LATENCY PASS in %.1f s\n" $$seconds
endef

LATENCY_SYNTH := $(CHECKS)/latency_synth
LATENCY_ROUTED := $(CHECKS)/latency_routed

check-latency-synth:
	$(call latency_check,$(LATENCY_SYNTH),$(LATENCY_TOP_SYNTH),$(LATENCY_BANK_SYNTH))

check-latency-routed:
	$(call latency_check,$(LATENCY_ROUTED),$(LATENCY_TOP_ROUTED),$(LATENCY_BANK_ROUTED))

check-latency-netlists: check-latency-synth check-latency-routed

# A routed partition whose first result register of sub-bank 0 never loads, so that no result
# of that sub-bank leaves, and a partition netlist that is not there.
LATENCY_NEGATIVE := $(CHECKS)/latency_negative
LATENCY_HELD_RUN = $(call latency_run,$(LATENCY_NEGATIVE)) && $(call latency_passed,$(LATENCY_NEGATIVE))
LATENCY_MISSING_RUN = $(call latency_netlist,$(LATENCY_NEGATIVE)/missing.v,$(LATENCY_NEGATIVE)/missing_copy.v) \
  > $(LATENCY_NEGATIVE)/missing.log 2>&1

check-latency-netlists-negative:
	@$(call latency_netlist,$(LATENCY_TOP_ROUTED),$(LATENCY_NEGATIVE)/jfu_top.v) && \
	  $(call latency_netlist,$(LATENCY_BANK_ROUTED),$(LATENCY_NEGATIVE)/routed.v)
	@sed -f tests/cases/latency_result_held.sed $(LATENCY_NEGATIVE)/routed.v > $(LATENCY_NEGATIVE)/jfu_bank.v
	@[ $$(diff $(LATENCY_NEGATIVE)/routed.v $(LATENCY_NEGATIVE)/jfu_bank.v | grep -c '^>') -eq 1 ] || \
	  { echo "NEGATIVE TEST FAILED: the case did not change one line"; exit 1; }
	$(call expect_refusal,result of sub-bank 0 held,$(LATENCY_HELD_RUN),$(LATENCY_NEGATIVE)/run.log,\
	  no transfer for [0-9]* edges with 0 beats and 1 words pending|BENCH FAIL)
	$(call expect_refusal,missing partition netlist,$(LATENCY_MISSING_RUN),$(LATENCY_NEGATIVE)/missing.log,\
	  no netlist $(LATENCY_NEGATIVE)/missing.v)

.PHONY: check-latency-synth check-latency-routed check-latency-netlists check-latency-netlists-negative

# SPARE CELLS
# The spare groups of each finished level against the level's database after global
# placement, where they were placed, and against the tree and scan stage logs. The first
# pass lists the spares of that database, the second checks the final one against the list.
# SPARES_BANK and SPARES_TOP name another build's level folder.
SPARES := $(CHECKS)/spares
SPARES_BANK ?= $(BANK)
SPARES_TOP ?= $(TOP)
SPARES_SETTINGS_jfu_bank ?= flow/jfu_bank/settings.tcl
SPARES_SETTINGS_jfu_top ?= flow/jfu_top/settings.tcl

# $(1) level, $(2) level folder, $(3) final database, $(4) logs folder, $(5) work name
spares_check = mkdir -p $(SPARES) && \
  SPARES_LEVEL=$(1) SPARES_DB=$(2)/3_1_global_place.odb SPARES_DUMP=$(SPARES)/$(5)_placed.txt \
    $(LAYOUT) scripts/check_spares.tcl > $(SPARES)/$(5).log 2>&1 && \
  SPARES_LEVEL=$(1) SPARES_DB=$(3) SPARES_REFERENCE=$(SPARES)/$(5)_placed.txt SPARES_LOGS=$(4) \
  SPARES_SETTINGS=$(SPARES_SETTINGS_$(1)) $(LAYOUT) scripts/check_spares.tcl >> $(SPARES)/$(5).log 2>&1

# $(1) level, $(2) level folder
define spares_level
	@$(call spares_check,$(1),$(2),$(2)/6_final.odb,$(2)/logs,$(1)); status=$$?; \
	grep -E "^(SPARES|FAIL)" $(SPARES)/$(1).log; \
	[ $$status -eq 0 ] || { grep -q "^SPARES FAIL" $(SPARES)/$(1).log || { tail -5 $(SPARES)/$(1).log; \
	  echo "SPARES FAIL $(1): the check stopped, see $(SPARES)/$(1).log"; }; exit 1; }
endef

check-spares-bank:
	$(call spares_level,jfu_bank,$(SPARES_BANK))

check-spares-top:
	$(call spares_level,jfu_top,$(SPARES_TOP))

check-spares: check-spares-bank check-spares-top

# A copy of the final partition with one spare moved, one taken out and one flop made
# dont_touch (tests/cases/spares_planted.tcl), its clock tree log holding a dont_touch error,
# and a final database that is not there.
SPARES_NEGATIVE := $(SPARES)/negative
SPARES_PLANTED_RUN = $(call spares_check,jfu_bank,$(SPARES_BANK),$(SPARES_NEGATIVE)/planted.odb,$(SPARES_NEGATIVE)/logs,planted)
SPARES_PLANTED_FAULTS = after global placement$(comma) now|has no spare_g01_inv_1|spare_g00_flop_0 is a flop and dont_touch|\
  4_1_clock_tree.log line [0-9]*: .*ODB-0369
SPARES_MISSING_RUN = $(call spares_check,jfu_bank,$(SPARES_BANK),$(SPARES_NEGATIVE)/missing.odb,$(SPARES_BANK)/logs,missing)

check-spares-negative:
	@rm -rf $(SPARES_NEGATIVE) && mkdir -p $(SPARES_NEGATIVE)/logs
	@CASE_INPUT=$(SPARES_BANK)/6_final.odb CASE_OUTPUT=$(SPARES_NEGATIVE)/planted.odb \
	  $(LAYOUT) tests/cases/spares_planted.tcl > $(SPARES_NEGATIVE)/case.log 2>&1 \
	  || { tail -5 $(SPARES_NEGATIVE)/case.log; echo "NEGATIVE TEST FAILED: the case could not be planted"; exit 1; }
	@cp $(SPARES_BANK)/logs/*.log $(SPARES_NEGATIVE)/logs/
	@echo "[ERROR ODB-0369] spare_g00_nand2_0 is dont_touch" >> $(SPARES_NEGATIVE)/logs/4_1_clock_tree.log
	$(call expect_refusal,planted spare faults,$(SPARES_PLANTED_RUN),$(SPARES)/planted.log,$(SPARES_PLANTED_FAULTS))
	$(call expect_refusal,missing final database,$(SPARES_MISSING_RUN),$(SPARES)/missing.log,\
	  no database $(SPARES_NEGATIVE)/missing.odb)

.PHONY: check-spares-bank check-spares-top check-spares check-spares-negative

# ONE PERIOD
# The functional clock of design.json and designs/jfu_bank.json (scripts/set_period.sh writes
# both), and a partition file that disagrees.
PERIOD_NEGATIVE := $(CHECKS)/period_negative
PERIOD_SKEWED_RUN = scripts/check_period.sh design.json $(PERIOD_NEGATIVE)/jfu_bank.json > $(PERIOD_NEGATIVE)/run.log 2>&1

check-period:
	@scripts/check_period.sh design.json designs/jfu_bank.json

check-period-negative:
	@mkdir -p $(PERIOD_NEGATIVE)
	@jq '.clocks[0].target_ns = 0.7' designs/jfu_bank.json > $(PERIOD_NEGATIVE)/jfu_bank.json
	$(call expect_refusal,partition period apart,$(PERIOD_SKEWED_RUN),$(PERIOD_NEGATIVE)/run.log,PERIOD FAIL)

.PHONY: check-period check-period-negative

# DRC COVERAGE
# Sign-off's DRC checks a fifth of a level's 10 um windows on each draw. make drc-seeds runs
# its DRC alone again with other seeds, each into build/signoff/drc_LEVEL_seedN; make
# drc-coverage places the windows of the level's whole run and of those runs, and holds their
# union to DRC_MIN_PCT (90 for the partition, 50 for the top).
DRC_LEVEL ?= jfu_bank
DRC_SEEDS ?= 1 2 3
DRC_MIN_PCT_jfu_bank := 90
DRC_MIN_PCT_jfu_top := 50
DRC_RUNS = $(BUILD)/signoff/$(DRC_LEVEL) $(wildcard $(BUILD)/signoff/$(DRC_LEVEL)_release $(BUILD)/signoff/drc_$(DRC_LEVEL)_seed*)
DRC_JOBS ?= $(THREADS)

# One thread a process for NumPy's window placement, whose library would take every core.
DRC_PYTHON = env OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON_EXE)

drc-seeds:
	@for seed in $(DRC_SEEDS); do \
	  echo "DRC of $(DRC_LEVEL) with seed $$seed"; \
	  $(NICE) signoff run -j $(THREADS) --only drc --seed $$seed --out $(BUILD)/signoff/drc_$(DRC_LEVEL)_seed$$seed \
	    signoff/$(DRC_LEVEL).toml | tail -n 3; \
	done

drc-coverage:
	@mkdir -p $(CHECKS)
	$(DRC_PYTHON) scripts/drc_coverage.py --min-pct $(DRC_MIN_PCT_$(DRC_LEVEL)) --jobs $(DRC_JOBS) \
	  --out $(CHECKS)/drc_coverage_$(DRC_LEVEL).txt $(DRC_RUNS)

# How often the draws of DRC_RUNS chose each window, against its logic cells. DRC_EARLIER_RUNS
# adds the runs of the same seeds on an earlier layout.
DRC_EARLIER_RUNS ?=

drc-draws:
	@mkdir -p $(CHECKS)
	$(DRC_PYTHON) scripts/drc_draws.py --gds $(DRC_FULL_GDS) --jobs $(DRC_JOBS) --out $(CHECKS)/drc_draws_$(DRC_LEVEL).txt \
	  $(DRC_RUNS) $(if $(DRC_EARLIER_RUNS),--earlier $(DRC_EARLIER_RUNS))

# A run folder without windows, and one run held to all windows.
DRC_COVERAGE_NEGATIVE := $(CHECKS)/drc_coverage_negative
DRC_EMPTY_RUN = $(PYTHON_EXE) scripts/drc_coverage.py --min-pct 0 --out $(DRC_COVERAGE_NEGATIVE)/empty.txt \
  $(DRC_COVERAGE_NEGATIVE)/empty > $(DRC_COVERAGE_NEGATIVE)/empty.log 2>&1
DRC_SHORT_RUN = $(PYTHON_EXE) scripts/drc_coverage.py --min-pct 100 --out $(DRC_COVERAGE_NEGATIVE)/short.txt \
  $(BUILD)/signoff/$(DRC_LEVEL) > $(DRC_COVERAGE_NEGATIVE)/short.log 2>&1

drc-coverage-negative:
	@mkdir -p $(DRC_COVERAGE_NEGATIVE)/empty/drc
	$(call expect_refusal,run without windows,$(DRC_EMPTY_RUN),$(DRC_COVERAGE_NEGATIVE)/empty.log,holds no drc/window)
	$(call expect_refusal,one draw held to every window,$(DRC_SHORT_RUN),$(DRC_COVERAGE_NEGATIVE)/short.log,under 100.0%)

# DRC OF THE WHOLE DIE
# Stands in for the windows that sign-off's draws rarely reach (runs/drc_coverage_1_2.rst): the
# flow's KLayout deck on the level's whole GDS, judged by scripts/drc_full_die.py against the
# rules that sign-off's runs of the level (DRC_RUNS) list as stock. Not part of make checks.
DRC_DECK ?= $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_FULL := $(CHECKS)/drc_full
DRC_FULL_GDS_jfu_bank ?= $(BANK)/6_final.gds
DRC_FULL_GDS_jfu_top ?= $(TOP)/6_final.gds
DRC_FULL_GDS = $(DRC_FULL_GDS_$(DRC_LEVEL))

# $(1) GDS, $(2) report
define drc_deck
	cd $(dir $(2)) && $(NICE) klayout -b -r $(DRC_DECK) -rd in_gds=$(abspath $(1)) -rd report_file=$(abspath $(2)) \
	  > $(abspath $(2)).log 2>&1 || { tail -5 $(abspath $(2)).log; exit 1; }
endef

drc-full:
	@mkdir -p $(DRC_FULL)
	@[ -f $(DRC_FULL_GDS) ] || { echo "DRC FULL DIE FAIL: no GDS $(DRC_FULL_GDS)"; exit 1; }
	$(call drc_deck,$(DRC_FULL_GDS),$(DRC_FULL)/$(DRC_LEVEL).lyrdb)
	$(PYTHON_EXE) scripts/drc_full_die.py --lyrdb $(DRC_FULL)/$(DRC_LEVEL).lyrdb \
	  --out $(DRC_FULL)/$(DRC_LEVEL).txt --runs $(DRC_RUNS)

# EVERY WINDOW OF A LEVEL
# The windows of the draws in DRC_RUNS, and the deck on every other window in tiles of up to
# DRC_TILE by DRC_TILE windows, DRC_JOBS at a time (scripts/drc_own_windows.py), with the latch-up
# markers judged on clips with the rule's reach. One command a level:
#   make drc-own-windows DRC_LEVEL=jfu_top DRC_JOBS=8
# DRC_SAME_GDS names the GDS that draws of another build read, which must equal this one record
# for record. DRC_RESUME=1 keeps the tiles that a stopped run finished on the same layout.
# DRC_OWN_CELLS (C,R;C,R) holds the run to those windows, for a second look at a few.
DRC_TILE ?= 3
DRC_TIMEOUT ?= 3600
DRC_SAME_GDS ?=
DRC_RESUME ?=
DRC_OWN := $(CHECKS)/drc_own_$(DRC_LEVEL)
DRC_OWN_CELLS ?=
DRC_OWN_ARGS = --deck $(DRC_DECK) --jobs $(DRC_JOBS) --tile $(DRC_TILE) --timeout $(DRC_TIMEOUT) \
  --draws-pct $(DRC_MIN_PCT_$(DRC_LEVEL)) $(if $(DRC_SAME_GDS),--same-gds $(DRC_SAME_GDS))

drc-own-windows:
	@mkdir -p $(DRC_OWN)
	$(NICE) $(DRC_PYTHON) scripts/drc_own_windows.py --gds $(DRC_FULL_GDS) $(DRC_OWN_ARGS) --work $(DRC_OWN) \
	  --out $(CHECKS)/drc_own_$(DRC_LEVEL).txt $(if $(DRC_RESUME),--resume) \
	  $(if $(DRC_OWN_CELLS),--cells "$(DRC_OWN_CELLS)") --runs $(DRC_RUNS)

# A small layout with two M4 wires too close (tests/cases/drc_m4_spacing.py), and a report that
# is not there.
DRC_FULL_NEGATIVE := $(CHECKS)/drc_full_negative
DRC_BAD_RUN = $(PYTHON_EXE) scripts/drc_full_die.py --lyrdb $(DRC_FULL_NEGATIVE)/bad.lyrdb \
  --out $(DRC_FULL_NEGATIVE)/bad.txt --runs $(DRC_RUNS) > $(DRC_FULL_NEGATIVE)/bad.log 2>&1
DRC_MISSING_RUN = $(PYTHON_EXE) scripts/drc_full_die.py --lyrdb $(DRC_FULL_NEGATIVE)/missing.lyrdb \
  --out $(DRC_FULL_NEGATIVE)/missing.txt --runs $(DRC_RUNS) > $(DRC_FULL_NEGATIVE)/missing.log 2>&1

# The negative cases of the own check read the partition's draws, which read the partition's
# GDS and not the bad copies.
# $(1) GDS, $(2) name of the work folder and report, $(3) cells, $(4) more arguments
drc_own_case = $(NICE) $(DRC_PYTHON) scripts/drc_own_windows.py --gds $(1) $(DRC_OWN_ARGS) \
  --draws-gds $(DRC_FULL_GDS) --work $(DRC_FULL_NEGATIVE)/$(2) --out $(DRC_FULL_NEGATIVE)/$(2).txt --cells "$(3)" \
  $(4) --runs $(DRC_RUNS) > $(DRC_FULL_NEGATIVE)/$(2).log 2>&1

# A copy of the partition's GDS with the two M4 wires in window (0, 9), which no draw of the
# release reached, checked in that window alone.
DRC_OWN_BAD_RUN = $(call drc_own_case,$(DRC_FULL_NEGATIVE)/bad_level.gds,own,0$(comma)9)

# A copy of the partition's GDS without the tap cells within 35 um of window (8, 1), which no
# draw of the release reached, so the devices there have no tap within the latch-up rule's reach.
DRC_LATCHUP_BOX := 44 -26 125 54
DRC_OWN_LATCHUP_RUN = $(call drc_own_case,$(DRC_FULL_NEGATIVE)/latchup_level.gds,own_latchup,8$(comma)1)

# Window (0, 9) with one second for the deck, which cannot finish in it, so the window stays
# unchecked.
DRC_OWN_TIMEOUT_RUN = $(call drc_own_case,$(DRC_FULL_GDS),own_timeout,0$(comma)9,--timeout 1)
DRC_OWN_TIMEOUT_FAULTS = (0$(comma) 9) to (0$(comma) 9): NOT CHECKED$(comma) the deck did not finish|windows unchecked

# A draw whose report names another GDS (tests/cases/drc_other_layout.py), with the windows of
# the partition's whole run.
DRC_OWN_OTHER_RUN = $(call drc_own_case,$(DRC_FULL_GDS),own_other,0$(comma)9,--runs $(DRC_FULL_NEGATIVE)/other_layout)

drc-own-windows-negative: DRC_LEVEL = jfu_bank
drc-own-windows-negative:
	@mkdir -p $(DRC_FULL_NEGATIVE)
	@$(PYTHON_EXE) tests/cases/drc_m4_spacing.py $(DRC_FULL_NEGATIVE)/bad_level.gds $(BANK)/6_final.gds 3.0 90.0
	$(call expect_refusal,two M4 wires 12 nm apart in window (0 9),$(DRC_OWN_BAD_RUN),$(DRC_FULL_NEGATIVE)/own.log,not stock: M4.S.1)
	@$(PYTHON_EXE) tests/cases/drc_latchup_tap.py $(DRC_FULL_NEGATIVE)/latchup_level.gds $(BANK)/6_final.gds $(DRC_LATCHUP_BOX)
	$(call expect_refusal,no tap cell within 35 um of window (8 1),$(DRC_OWN_LATCHUP_RUN),$(DRC_FULL_NEGATIVE)/own_latchup.log,latch-up markers remain)
	$(call expect_refusal,one second for the deck,$(DRC_OWN_TIMEOUT_RUN),$(DRC_FULL_NEGATIVE)/own_timeout.log,$(DRC_OWN_TIMEOUT_FAULTS))
	@rm -rf $(DRC_FULL_NEGATIVE)/other_layout
	@$(PYTHON_EXE) tests/cases/drc_other_layout.py $(DRC_FULL_NEGATIVE)/other_layout $(BUILD)/signoff/jfu_bank jfu_bank
	$(call expect_refusal,a draw of another layout,$(DRC_OWN_OTHER_RUN),$(DRC_FULL_NEGATIVE)/own_other.log,read another GDS of jfu_bank)

drc-full-negative:
	@mkdir -p $(DRC_FULL_NEGATIVE)
	@$(PYTHON_EXE) tests/cases/drc_m4_spacing.py $(DRC_FULL_NEGATIVE)/bad.gds
	@$(call drc_deck,$(DRC_FULL_NEGATIVE)/bad.gds,$(DRC_FULL_NEGATIVE)/bad.lyrdb)
	$(call expect_refusal,two M4 wires 12 nm apart,$(DRC_BAD_RUN),$(DRC_FULL_NEGATIVE)/bad.log,not stock: M4.S.1)
	$(call expect_refusal,no deck report,$(DRC_MISSING_RUN),$(DRC_FULL_NEGATIVE)/missing.log,no report)

.PHONY: drc-seeds drc-coverage drc-draws drc-coverage-negative drc-full drc-own-windows drc-own-windows-negative drc-full-negative

# ECO DRC WINDOWS
# Every window that an ECO's changed nets and reconnected instances reach, from the difference
# of the level's DEF before and after the ECO, checked on the ECO's GDS by the own check
# (scripts/eco_drc_windows.py). Sign-off runs of the level give the stock rules alone, and
# ECO_DRC_RUNS_GDS names the layout they read (or one shown equal by DRC_SAME_GDS).
#   make eco-drc-windows ECO_DRC_LEVEL=jfu_top ECO_DRC_DIR=build/eco/jfu_top_trial
ECO_DRC_LEVEL ?= jfu_bank
ECO_DRC_DIR ?= $(BUILD)/eco/$(ECO_DRC_LEVEL)_trial
ECO_DRC_DEF ?= $(firstword $(wildcard $(ECO_DRC_DIR)/6_final.def $(ECO_DRC_DIR)/*.def))
ECO_DRC_GDS ?= $(firstword $(wildcard $(ECO_DRC_DIR)/6_final.gds $(ECO_DRC_DIR)/*.gds))
ECO_DRC_BASE_DEF ?= $(BUILD)/$(ECO_DRC_LEVEL)/6_final.def
ECO_DRC_RUNS_GDS ?= $(ECO_DRC_BASE_DEF:.def=.gds)
ECO_DRC_RUNS ?= $(BUILD)/signoff/$(ECO_DRC_LEVEL) $(wildcard $(BUILD)/signoff/$(ECO_DRC_LEVEL)_release)
ECO_DRC_JOBS ?= $(DRC_JOBS)
ECO_DRC_MARGIN ?= 1.0
ECO_DRC_LEFS_jfu_bank = $(SC_LEFS) $(MACRO_LEFS)
ECO_DRC_LEFS_jfu_top = $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)
ECO_DRC := $(CHECKS)/eco_drc_$(ECO_DRC_LEVEL)

# $(1) ECO GDS, $(2) work folder, $(3) more arguments of the listing
eco_drc = $(NICE) $(DRC_PYTHON) scripts/eco_drc_windows.py --base-def $(ECO_DRC_BASE_DEF) --eco-def $(ECO_DRC_DEF) \
  --gds $(1) --lef $(ECO_DRC_LEFS_$(ECO_DRC_LEVEL)) --margin $(ECO_DRC_MARGIN) --list $(2)/windows.txt $(3) -- \
  --deck $(DRC_DECK) --jobs $(ECO_DRC_JOBS) --tile $(DRC_TILE) --timeout $(DRC_TIMEOUT) --draws-gds $(ECO_DRC_RUNS_GDS) \
  $(if $(DRC_SAME_GDS),--same-gds $(DRC_SAME_GDS)) --work $(2)/work --out $(2)/own_windows.txt --runs $(ECO_DRC_RUNS)

eco-drc-windows:
	@[ -n "$(ECO_DRC_DEF)" ] && [ -n "$(ECO_DRC_GDS)" ] || { echo "ECO DRC WINDOWS FAIL: no DEF or GDS in $(ECO_DRC_DIR)"; exit 1; }
	@mkdir -p $(ECO_DRC) && rm -f $(ECO_DRC)/windows.txt $(ECO_DRC)/own_windows.txt
	@$(call eco_drc,$(ECO_DRC_GDS),$(ECO_DRC)) 2>&1 | tee $(ECO_DRC).log; status=$$?; \
	  [ ! -f $(ECO_DRC)/windows.txt ] || cp $(ECO_DRC)/windows.txt $(CHECKS)/eco_drc_$(ECO_DRC_LEVEL).txt; exit $$status

# A pair made from the partition's final layout, since a trial need not cross a window without
# logic: a window that no logic cell reaches, a net whose M2 or M3 wire crosses it, a copy of
# the DEF without that net's wiring as the base, and a copy of the GDS with a 40 nm wide shape
# 10 nm beside the wire (tests/cases/eco_drc_spacing.py). The listing must name the window and
# the own check, run on it alone, a spacing rule of that layer there.
ECO_DRC_NEGATIVE := $(CHECKS)/eco_drc_negative
ECO_DRC_NEGATIVE_DEF ?= $(BANK)/6_final.def
ECO_DRC_NEGATIVE_GDS ?= $(BANK)/6_final.gds
ECO_DRC_BAD_RUN = $(call eco_drc,$(ECO_DRC_NEGATIVE)/bad.gds,$(ECO_DRC_NEGATIVE),\
  --only "$$(cat $(ECO_DRC_NEGATIVE)/window)") > $(ECO_DRC_NEGATIVE)/bad.log 2>&1

eco-drc-windows-negative: ECO_DRC_LEVEL = jfu_bank
eco-drc-windows-negative: ECO_DRC_BASE_DEF = $(ECO_DRC_NEGATIVE)/base.def
eco-drc-windows-negative: ECO_DRC_DEF = $(ECO_DRC_NEGATIVE_DEF)
eco-drc-windows-negative: ECO_DRC_RUNS_GDS = $(ECO_DRC_NEGATIVE_GDS)
eco-drc-windows-negative:
	@rm -rf $(ECO_DRC_NEGATIVE) && mkdir -p $(ECO_DRC_NEGATIVE)
	@$(DRC_PYTHON) tests/cases/eco_drc_spacing.py $(ECO_DRC_NEGATIVE) $(ECO_DRC_NEGATIVE_DEF) $(ECO_DRC_NEGATIVE_GDS) \
	  $(ECO_DRC_LEFS_jfu_bank)
	$(call expect_refusal,a spacing fault beside a rerouted net in a window without logic,$(ECO_DRC_BAD_RUN),\
	  $(ECO_DRC_NEGATIVE)/bad.log,ECO DRC WINDOWS FAIL|markers of rules that are not stock)
	@grep -qF -- "$$(cat $(ECO_DRC_NEGATIVE)/expected)" $(ECO_DRC_NEGATIVE)/bad.log \
	  || { echo "NEGATIVE TEST FAILED: the refusal does not name $$(cat $(ECO_DRC_NEGATIVE)/expected)"; exit 1; }
	@echo "the refusal names $$(cat $(ECO_DRC_NEGATIVE)/expected)"

.PHONY: eco-drc-windows eco-drc-windows-negative

# CLOCK GATING COVERAGE
# Flops behind a clock gate, per level and unit, and the power of the clock tree, the gates and
# the flops from sign-off's power table of the same layout. Run after both sign-off runs.
# CLOCK_GATING_OUT takes the reports out of a build folder that is read only.
CLOCK_GATING_OUT ?= $(CHECKS)
GATING_DB_jfu_bank ?= $(BANK)/6_final.odb
GATING_DB_jfu_top ?= $(TOP)/6_final.odb
GATING_POWER_jfu_bank ?= $(BUILD)/signoff/jfu_bank/power/instances.tsv
GATING_POWER_jfu_top ?= $(BUILD)/signoff/jfu_top/power/instances.tsv

# $(1) database, $(2) power table, $(3) log
clock_gating = GATING_DB=$(1) GATING_POWER=$(2) $(LAYOUT) scripts/clock_gating_coverage.tcl > $(3) 2>&1

# $(1) level
define clock_gating_level
	log=$(CLOCK_GATING_OUT)/clock_gating_$(1).log; \
	$(call clock_gating,$(GATING_DB_$(1)),$(GATING_POWER_$(1)),$$log) || { status=1; \
	  grep -q "^CLOCK GATING FAILED" $$log || tail -5 $$log; }; \
	grep -E "^(COVERAGE|POWER|FAIL|CLOCK GATING)" $$log > $(CLOCK_GATING_OUT)/clock_gating_$(1).txt; \
	cat $(CLOCK_GATING_OUT)/clock_gating_$(1).txt;
endef

clock-gating-coverage:
	@mkdir -p $(CLOCK_GATING_OUT)
	@status=0; $(call clock_gating_level,jfu_bank) $(call clock_gating_level,jfu_top) exit $$status

# A partition without its clock port, the partition's table against the top database, and a
# table that is not there.
GATING_NEGATIVE := $(CLOCK_GATING_OUT)/clock_gating_negative
GATING_NO_PORT_RUN = $(call clock_gating,$(GATING_NEGATIVE)/no_clock_port.odb,$(GATING_POWER_jfu_bank),\
  $(GATING_NEGATIVE)/no_clock_port.log)
GATING_SWAPPED_RUN = $(call clock_gating,$(GATING_DB_jfu_top),$(GATING_POWER_jfu_bank),$(GATING_NEGATIVE)/swapped.log)
GATING_MISSING_RUN = $(call clock_gating,$(GATING_DB_jfu_bank),$(GATING_NEGATIVE)/instances.tsv,\
  $(GATING_NEGATIVE)/missing.log)

clock-gating-coverage-negative:
	@mkdir -p $(GATING_NEGATIVE)
	@CASE_INPUT=$(GATING_DB_jfu_bank) CASE_OUTPUT=$(GATING_NEGATIVE)/no_clock_port.odb \
	  $(LAYOUT) tests/cases/clock_gating_no_clock_port.tcl > $(GATING_NEGATIVE)/case.log 2>&1 \
	  || { tail -5 $(GATING_NEGATIVE)/case.log; exit 1; }
	$(call expect_refusal,no clock port,$(GATING_NO_PORT_RUN),$(GATING_NEGATIVE)/no_clock_port.log,\
	  jfu_bank has no clock port clk)
	$(call expect_refusal,partition table on the top,$(GATING_SWAPPED_RUN),$(GATING_NEGATIVE)/swapped.log,\
	  have no row of their master)
	$(call expect_refusal,missing power table,$(GATING_MISSING_RUN),$(GATING_NEGATIVE)/missing.log,\
	  no file $(GATING_NEGATIVE)/instances.tsv)

.PHONY: clock-gating-coverage clock-gating-coverage-negative
