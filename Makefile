SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# MACHINE
THREADS ?= 4
NICE ?= nice -n 10
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
BUILD := build

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MACRO_NAMES := fakeram_256x64
# The clock gate wrapper instantiates the RVT gate, so the RVT sequential view is read too.
LIB_SLOW := $(call CELL_LIBS,LVT,SS) $(call CELL_LIBS,SLVT,SS) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
            $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
LIB_FAST := $(call CELL_LIBS,LVT,FF) $(call CELL_LIBS,SLVT,FF) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
            $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach v,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
# Plain flops only, so that every flop has a scan twin; no RVT logic beside the clock gate.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQ* DHL* DLL* ICG* *_ASAP7_75t_R
export PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS LIB_SLOW LIB_FAST

-include tools/make.inc
-include model/murphi/Makefile.inc
-include tb/Makefile.inc

# CONTENT STAMPS
# A stage runs again when the contents of its inputs change, not their dates. The stamp
# holds a hash of the inputs and the words that steer the stage, and is only rewritten
# when that hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(STAMP_WORDS)"; cat $(filter-out FORCE,$^) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef
FORCE:

# LEVEL FLOW
# $(1) level; its sources come from designs/LEVEL.json unless $(1)_RTL is given.
STAMP_WORDS = $(LIB_SLOW) $(LIB_FAST) $(SC_LEFS) $(MACRO_LEFS) $(SYNTH_DONT_USE)
# Each stage as database:script:input.
STAGES := 2_1_floorplan:floorplan:1_synth.v 2_2_scan_swap:scan_swap:2_1_floorplan.odb \
          2_3_power_grid:power_grid:2_2_scan_swap.odb 3_1_global_place:global_place:2_3_power_grid.odb \
          3_2_detail_place:detail_place:3_1_global_place.odb

field = $(word $(2),$(subst :, ,$(1)))

define stage_rule
$(BUILD)/$(1)/stamps/$(2): flow/$(3).tcl $$($(1)_LOAD) $(BUILD)/$(1)/$(4) FORCE
	$$(stamp)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	$$(call layout,$(1),$(3),$(2),$(BUILD)/$(1)/$(4))
endef

define level_flow
$(1)_RTL ?= $$(shell jq -r '.files | join(" ")' designs/$(1).json)
$(1)_LOAD := flow/load.tcl flow/lib.tcl $$(wildcard flow/$(1)/*.tcl) $$(wildcard sdc/$(1).*.sdc)

$(BUILD)/$(1)/stamps/1_synth: tools/synth.tcl $$($(1)_RTL) $$(wildcard sdc/$(1).*.sdc) FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	$$(call synthesize,$(1),$$($(1)_RTL))

$(BUILD)/$(1)/stamps/3_1_global_place: flow/scan_stitch.tcl

$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_3_power_grid.odb
$(1)-global-place: $(BUILD)/$(1)/3_1_global_place.odb
$(1)-place: $(BUILD)/$(1)/3_2_detail_place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place
endef

define_level = $(eval $(call level_flow,$(1)))$(foreach s,$(STAGES),\
  $(eval $(call stage_rule,$(1),$(call field,$(s),1),$(call field,$(s),2),$(call field,$(s),3))))

$(call define_level,jfu_bank)

# CI FOR THE PARTITION
BANK := $(BUILD)/jfu_bank
EQUIV_REMOVED_PORTS := scan_out
EQUIV_HELD := scan_en=0

ci-bank-place: $(BANK)/3_2_detail_place.odb

BANK_NETLIST ?= $(BANK)/3_2_detail_place.v
ci-bank-eq: $(BANK)/3_2_detail_place.odb
	$(call equivalence,jfu_bank,$(jfu_bank_RTL),$(BANK_NETLIST))

ci-bank-early: $(BANK)/3_2_detail_place.odb
	signoff run -j $(THREADS) signoff/jfu_bank.toml --early $(BANK)/3_2_detail_place.def

check-floorplan: $(BANK)/3_2_detail_place.odb
	CHECK_LEVEL=jfu_bank CHECK_DEF=$(BANK)/3_2_detail_place.def CHECK_SETTINGS=flow/jfu_bank/settings.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must refuse a placement that breaks the floorplan.
check-floorplan-negative: $(BANK)/3_2_detail_place.odb
	scripts/check_floorplan_negative.sh $(BANK)/3_2_detail_place.def

# FLOW CHECKS
# Each stage check must stop the flow on its bad case from tests/cases.
# $(1) case, $(2) stage script, $(3) input, $(4) settings for the case, $(5) expected words
NEGATIVE := $(BANK)/negative
jfu_bank_SDC := sdc/jfu_bank.func.sdc
define expect_flow_failure
	@mkdir -p $(NEGATIVE)
	@if FLOW_LEVEL=jfu_bank FLOW_SDC=$(jfu_bank_SDC) FLOW_INPUT=$(3) FLOW_DIR=$(NEGATIVE) FLOW_STAGE=$(1) $(4) \
	  $(LAYOUT) flow/$(2).tcl > $(NEGATIVE)/$(1).log 2>&1; then \
	  echo "NEGATIVE TEST FAILED: $(1) passed the $(2) stage"; exit 1; fi
	@grep -q "$(5)" $(NEGATIVE)/$(1).log || { tail -5 $(NEGATIVE)/$(1).log; \
	  echo "NEGATIVE TEST FAILED: $(1) stopped without '$(5)'"; exit 1; }
	@echo "$(1): $$(grep -m1 'FLOW FAIL' $(NEGATIVE)/$(1).log | cut -c1-110)"
endef

check-flow-negative: $(BANK)/3_1_global_place.odb
	rm -rf $(NEGATIVE)
	$(call expect_flow_failure,unmatched,floorplan,$(BANK)/1_synth.v,\
	  FLOW_SDC=tests/cases/jfu_bank_unmatched.sdc,match nothing)
	$(call expect_flow_failure,narrow_outline,floorplan,$(BANK)/1_synth.v,\
	  FLOW_OVERRIDE=tests/cases/jfu_bank_narrow_outline.tcl,illegal macros)
	$(call expect_flow_failure,open_supply,power_grid,$(BANK)/2_2_scan_swap.odb,\
	  FLOW_OVERRIDE=tests/cases/jfu_bank_open_supply.tcl,supply pins are unconnected)
	$(call expect_flow_failure,unconstrained,global_place,$(BANK)/2_3_power_grid.odb,\
	  FLOW_SDC=tests/cases/jfu_bank_unconstrained.sdc,unconstrained endpoints)
	$(call expect_flow_failure,over_budget,detail_place,$(BANK)/3_1_global_place.odb,\
	  FLOW_OVERRIDE=tests/cases/jfu_bank_over_budget.tcl,over budget)

# The equivalence check must refuse a netlist with one gate changed.
SWAPPED := $(BANK)/negative_equivalence
check-equivalence-negative: $(BANK)/3_2_detail_place.odb
	rm -rf $(SWAPPED)
	mkdir -p $(SWAPPED)
	sed -f tests/cases/jfu_bank_swapped_gate.sed $(BANK)/3_2_detail_place.v > $(SWAPPED)/netlist.v
	cp -r $(BANK)/synth_stages $(SWAPPED)/
	@if $(MAKE) --no-print-directory ci-bank-eq BANK_NETLIST=$(SWAPPED)/netlist.v > $(SWAPPED)/run.log 2>&1; then \
	  echo "NEGATIVE TEST FAILED: the changed gate passed"; exit 1; fi
	@grep -q "EQUIVALENCE FAILED" $(SWAPPED)/run.log || { tail -5 $(SWAPPED)/run.log; \
	  echo "NEGATIVE TEST FAILED: the check stopped for another reason"; exit 1; }
	@echo "changed gate: refused as expected"

ci-bank: ci-bank-place ci-bank-eq ci-bank-early check-floorplan check-floorplan-negative check-flow-negative \
         check-equivalence-negative
ci: ci-bank

.PHONY: ci ci-bank ci-bank-place ci-bank-eq ci-bank-early check-floorplan \
        check-floorplan-negative check-flow-negative check-equivalence-negative FORCE

# TOP LEVEL
-include flow/jfu_top/jfu_top.mk

help:
	@echo "stages:  make jfu_bank-synth | jfu_bank-floorplan | jfu_bank-global-place | jfu_bank-place"
	@echo "checks:  make ci-bank-place | ci-bank-eq | ci-bank-early | check-floorplan"
	@echo "tests:   make check-floorplan-negative | check-flow-negative | check-equivalence-negative"
	@echo "all CI:  make ci"
