# PROJECT CHECKS
# The checks that sign-off does not make. Each one reads what the flow has left in the build
# folder and fails when that is missing. Needs the names of the Makefile and of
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

# Twice the cells in the partition, a top that breaks every outline and layer target, and a
# routed DEF that is not there.
TARGET_NEGATIVE := $(CHECKS)/targets_negative
TARGET_DOUBLED_RUN = $(call target_check,placed,$(TARGET_NEGATIVE)/doubled.def,$(TOP)/3_2_detail_place.def) \
  > $(TARGET_NEGATIVE)/doubled.log 2>&1
TARGET_DOUBLED_FAULTS = over the plan of 23000|jfu_bank utilization|in all$(comma) over the plan of 108000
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
	$(call expect_refusal,bad top,$(TARGET_TOP_RUN),$(TARGET_NEGATIVE)/top.log,$(TARGET_TOP_FAULTS))
	$(call expect_refusal,missing routed DEF,$(TARGET_MISSING_RUN),$(TARGET_NEGATIVE)/missing.log,no DEF $(TARGET_NEGATIVE)/6_final.def)

# CLOCK ACROSS LEVELS
# Both levels flat with their own parasitics, from the files that flat timing reads. The
# target checks finds them at the finished layouts.
# $(1) top netlist, $(2) partition netlist, $(3) log
clock_levels = CLOCK_TOP_NETLIST=$(1) CLOCK_BANK_NETLIST=$(2) \
  CLOCK_TOP_SPEF_slow=$(FLAT_TOP_SPEF_slow) CLOCK_TOP_SPEF_fast=$(FLAT_TOP_SPEF_fast) \
  CLOCK_BANK_SPEF_slow=$(FLAT_BANK_SPEF_slow) CLOCK_BANK_SPEF_fast=$(FLAT_BANK_SPEF_fast) \
  LIB_SLOW="$(KIT_LIB_SLOW)" LIB_FAST="$(KIT_LIB_FAST)" MACRO_LEFS="$(KIT_MACRO_LEFS)" \
  $(LAYOUT) scripts/check_clock_levels.tcl > $(3) 2>&1

check-clock-levels:
	@mkdir -p $(CHECKS)
	@$(call clock_levels,$(FLAT_TOP_NETLIST),$(FLAT_BANK_NETLIST),$(CHECKS)/clock_levels.log); status=$$?; \
	grep -E "^(CLOCK|FAIL)" $(CHECKS)/clock_levels.log; \
	[ $$status -eq 0 ] || { grep -q "^CLOCK LEVELS CHECK FAILED" $(CHECKS)/clock_levels.log || tail -5 $(CHECKS)/clock_levels.log; exit 1; }

# The placed netlists have no tree at either level and must fail.
CLOCK_NEGATIVE_RUN = $(call clock_levels,$(TOP)/3_2_detail_place.v,$(BANK)/3_2_detail_place.v,$(CHECKS)/clock_levels_negative.log)

check-clock-levels-negative:
	@mkdir -p $(CHECKS)
	$(call expect_refusal,no clock tree,$(CLOCK_NEGATIVE_RUN),$(CHECKS)/clock_levels_negative.log,no clock tree in top|no clock tree in u_bank0)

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
checks: check-scan check-x-reset check-targets check-clock-levels
checks-negative: check-scan-negative check-x-reset-negative check-targets-negative check-clock-levels-negative

.PHONY: check-scan-bank check-scan-top check-scan check-scan-negative check-x-reset check-x-reset-negative \
        check-targets-placed check-targets check-targets-negative check-clock-levels check-clock-levels-negative \
        checks checks-negative
