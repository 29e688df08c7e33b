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
-include tb/jfu_bank_tb.mk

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
# The functional period comes from design.json through sdc/jfu_clock.sdc, at both levels.
PERIOD_SOURCES := design.json sdc/jfu_clock.sdc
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
$(1)_LOAD := flow/load.tcl flow/lib.tcl $$(wildcard flow/$(1)/*.tcl) $$(wildcard sdc/$(1).*.sdc) $(PERIOD_SOURCES)

$(BUILD)/$(1)/stamps/1_synth: tools/synth.tcl $$($(1)_RTL) $$(wildcard sdc/$(1).*.sdc) $(PERIOD_SOURCES) FORCE
	$$(stamp)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	$$(call synthesize,$(1),$$($(1)_RTL))

$(BUILD)/$(1)/stamps/3_1_global_place: flow/scan_stitch.tcl flow/spares.tcl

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
	signoff run -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/jfu_bank.early signoff/jfu_bank.toml \
	  --early $(BANK)/3_2_detail_place.def

check-floorplan: $(BANK)/3_2_detail_place.odb
	CHECK_LEVEL=jfu_bank CHECK_DEF=$(BANK)/3_2_detail_place.def CHECK_SETTINGS=flow/jfu_bank/settings.tcl \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same targets on the routed partition.
check-floorplan-routed: $(BANK)/6_final.def
	CHECK_LEVEL=jfu_bank CHECK_DEF=$(BANK)/6_final.def CHECK_SETTINGS=flow/jfu_bank/settings.tcl \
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
# The RTL and testbench checks of both levels, the partition flow through placement with its
# checks, and the top's constraints on a netlist synthesized against the placed partition.
ci-function-top:
	signoff run -j $(THREADS) signoff/jfu_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_function_top
ci-function-bank:
	signoff run -j $(THREADS) signoff/jfu_bank.toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_function_bank
# The top is placed against the placed partition too, and held to its floorplan and scan targets.
CI_TOP_BANK := BANK_SOURCE=$(BANK)/3_2_detail_place.odb BANK_CLOCK_TREE=0 BANK_SPEF=
ci-top: $(BANK)/3_2_detail_place.odb
	$(MAKE) --no-print-directory ci-top-early $(CI_TOP_BANK)
	$(MAKE) --no-print-directory check-floorplan-top check-floorplan-top-negative $(CI_TOP_BANK)
ci:
	bash scripts/ci.sh

.PHONY: ci ci-function-top ci-function-bank ci-top ci-bank ci-bank-place ci-bank-eq ci-bank-early check-floorplan check-floorplan-routed \
        check-floorplan-negative check-flow-negative check-equivalence-negative FORCE

# PARTITION AFTER PLACEMENT
# Clock tree, routing and finishing, each a stage like those before it.
LATE_STAGES := 4_1_clock_tree:clock_tree:3_2_detail_place.odb 5_1_global_route:global_route:4_1_clock_tree.odb \
               5_2_detail_route:detail_route:5_1_global_route.odb 5_3_eco:eco:5_2_detail_route.odb \
               6_final:finish:5_3_eco.odb
define_late_stages = $(foreach s,$(LATE_STAGES),\
  $(eval $(call stage_rule,$(1),$(call field,$(s),1),$(call field,$(s),2),$(call field,$(s),3))))
$(call define_late_stages,jfu_bank)
$(BANK)/stamps/4_1_clock_tree: flow/scan_reorder.tcl scripts/clock_report.tcl
# Routed wires are extracted and timed as sign-off does it (flow/lib.tcl, read_routed_parasitics).
ROUTED_TIMING := flow/extract.tcl tools/routed_timing.tcl
$(BANK)/stamps/5_3_eco $(BANK)/stamps/6_final: $(ROUTED_TIMING)
$(BANK)/6_final.def: $(BANK)/6_final.odb ;

$(BANK)/6_final.gds: $(BANK)/6_final.def flow/stream_gds.py
	STREAM_DEF=$(BANK)/6_final.def STREAM_GDS=$@ STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	STREAM_CELLS="$(foreach v,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)" \
	STREAM_MACROS="$(MACRO_NAMES)" STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(NICE) klayout -zz -r flow/stream_gds.py > $(BANK)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(BANK)/logs/6_final_gds.log; exit 1; }
	@grep "^STREAM " $(BANK)/logs/6_final_gds.log

jfu_bank-clock-tree: $(BANK)/4_1_clock_tree.odb
jfu_bank-route: $(BANK)/5_2_detail_route.odb
jfu_bank-final: $(BANK)/6_final.gds

# The clock report alone, on a saved stage after the tree.
CLOCK_STAGE ?= 4_1_clock_tree
jfu_bank-clock-report: $(BANK)/$(CLOCK_STAGE).odb
	FLOW_LEVEL=jfu_bank FLOW_SDC=sdc/jfu_bank.func.sdc FLOW_INPUT=$< FLOW_DIR=$(BANK) CLOCK_SPEF=$(CLOCK_SPEF) \
	  $(LAYOUT) scripts/clock_report.tcl > $(BANK)/logs/clock_report.log 2>&1 || { tail -5 $(BANK)/logs/clock_report.log; exit 1; }
	@grep "^FLOW " $(BANK)/logs/clock_report.log

# The clock report must refuse a placement that has no tree yet.
check-clock-negative: $(BANK)/3_2_detail_place.odb
	@mkdir -p $(NEGATIVE)
	@if FLOW_LEVEL=jfu_bank FLOW_SDC=sdc/jfu_bank.func.sdc FLOW_INPUT=$< FLOW_DIR=$(NEGATIVE) \
	  $(LAYOUT) scripts/clock_report.tcl > $(NEGATIVE)/clock_report.log 2>&1; then \
	  echo "NEGATIVE TEST FAILED: the clock report passed a placement without a tree"; exit 1; fi
	@grep -q "no clock tree" $(NEGATIVE)/clock_report.log || { tail -5 $(NEGATIVE)/clock_report.log; \
	  echo "NEGATIVE TEST FAILED: the clock report stopped for another reason"; exit 1; }
	@echo "no tree: $$(grep -m1 'FLOW FAIL' $(NEGATIVE)/clock_report.log | cut -c1-110)"

# PICTURE
# Cells, macros and signal wires of the routed partition, shrunk for the documents.
jfu_bank-picture: $(BANK)/6_final.def
	@mkdir -p doc/images $(BANK)/reports
	PICTURE_DEF=$(BANK)/6_final.def PICTURE_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	PICTURE_OUT=$(abspath $(BANK)/reports/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(NICE) openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(BANK)/logs/picture.log 2>&1 \
	  || { tail -5 $(BANK)/logs/picture.log; exit 1; }
	convert $(BANK)/reports/layout.png -resize 800x -colors 64 doc/images/jfu_bank.png

# SIGN-OFF
# The whole run of a level, or its timing and electrical checks alone between layouts.
# SIGNOFF_BUILD points the configuration at another build folder.
SIGNOFF_BUILD ?= $(BUILD)
SIGNOFF_OUT ?= $(BUILD)/signoff/jfu_bank
SIGNOFF_FLAGS ?=
SIGNOFF_ARGS = -j $(THREADS) -D build=$(SIGNOFF_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

jfu_bank-signoff-timing: $(BANK)/6_final.gds
	$(NICE) signoff run $(SIGNOFF_ARGS) --only slack,electrical signoff/jfu_bank.toml

# Each level's whole run writes report.json in a folder of its own: the plain runs of make
# signoff, and the release runs of make release. The top's levels check reads the partition's
# run of the same kind, so the top's run depends on that report file. A release run compares
# its figures with runs/signoff.csv, which only a plain run writes (SIGNOFF_FLAGS=--record),
# so each release run depends on its level's plain run.
BANK_REPORT := $(BUILD)/signoff/jfu_bank/report.json
TOP_REPORT := $(BUILD)/signoff/jfu_top/report.json
BANK_RELEASE_REPORT := $(BUILD)/signoff/jfu_bank_release/report.json
TOP_RELEASE_REPORT := $(BUILD)/signoff/jfu_top_release/report.json

# METAL-ONLY ECO
# A change on a routed level that holds spare cells (flow/eco_metal.tcl). ECO_BASE is a build
# folder that holds LEVEL/6_final.odb with its DEF and SPEF; the stage only reads it. Each
# level's trial is eco/LEVEL_trial.patch, applied to a copy of the level's sources, and
# eco/LEVEL_trial.eco, the same change as gates on spare functions. The copy is synthesized
# again for sign-off's equivalence check, and described for its RTL check.
ECO_BASE ?= $(BUILD)
ECO := $(BUILD)/eco
ECO_CHECKS := frozen,equiv,rtl,structure,routing,lvs,parasitics,slack,electrical

# $(1) level, $(2) its design description
define eco_trial
$(1)_TRIAL := $(ECO)/$(1)_trial
$(1)_TRIAL_RTL = $$(addprefix $$($(1)_TRIAL)/src/,$$($(1)_RTL))

$$($(1)_TRIAL)/src/patched: eco/$(1)_trial.patch $$($(1)_RTL)
	rm -rf $$($(1)_TRIAL)/src
	mkdir -p $$($(1)_TRIAL)/src
	cp --parents $$($(1)_RTL) $$($(1)_TRIAL)/src
	patch -s -d $$($(1)_TRIAL)/src -p1 < eco/$(1)_trial.patch
	touch $$@

$$($(1)_TRIAL)/1_synth.v: $$($(1)_TRIAL)/src/patched tools/synth.tcl $$(wildcard sdc/$(1).*.sdc) $(PERIOD_SOURCES)
	$$(call synthesize,$(1),$$($(1)_TRIAL_RTL),$$($(1)_TRIAL))

$$($(1)_TRIAL)/design.json: $(2) $$($(1)_TRIAL)/src/patched
	jq --arg src $$($(1)_TRIAL)/src/ '.files |= map($$$$src + .)' $(2) > $$@

$$($(1)_TRIAL)/6_final.odb: export ECO_CHANGE = eco/$(1)_trial.eco
$$($(1)_TRIAL)/6_final.odb: $(ECO_BASE)/$(1)/6_final.odb eco/$(1)_trial.eco flow/eco_metal.tcl $$($(1)_LOAD) \
                            $(ROUTED_TIMING)
	$$(call layout,$(1),eco_metal,6_final,$(ECO_BASE)/$(1)/6_final.odb,$$($(1)_TRIAL))
$$($(1)_TRIAL)/6_final.def $$($(1)_TRIAL)/6_final.v $$($(1)_TRIAL)/6_final.spef: $$($(1)_TRIAL)/6_final.odb ;

# Distance from the logic to the nearest complete spare group, for choosing where a trial goes.
$(1)-spare-distance:
	@mkdir -p $(ECO)
	FLOW_LEVEL=$(1) FLOW_SDC=sdc/$(1).func.sdc FLOW_INPUT=$(ECO_BASE)/$(1)/6_final.odb \
	SPARES_REPORT=$(ECO)/$(1)_spare_distance.txt SPARES_CANDIDATES="$$(SPARES_CANDIDATES)" \
	  $$(LAYOUT) scripts/spare_distance.tcl > $(ECO)/$(1)_spare_distance.log 2>&1 \
	  || { tail -5 $(ECO)/$(1)_spare_distance.log; exit 1; }
	@grep "^SPARES" $(ECO)/$(1)_spare_distance.log

.PHONY: $(1)-spare-distance
endef

$(eval $(call eco_trial,jfu_bank,designs/jfu_bank.json))

$(jfu_bank_TRIAL)/6_final.gds: $(jfu_bank_TRIAL)/6_final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	STREAM_CELLS="$(foreach v,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)" \
	STREAM_MACROS="$(MACRO_NAMES)" STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(NICE) klayout -zz -r flow/stream_gds.py > $(jfu_bank_TRIAL)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(jfu_bank_TRIAL)/logs/6_final_gds.log; exit 1; }
	@grep "^STREAM " $(jfu_bank_TRIAL)/logs/6_final_gds.log

jfu_bank-eco-trial: $(jfu_bank_TRIAL)/6_final.gds $(jfu_bank_TRIAL)/1_synth.v $(jfu_bank_TRIAL)/design.json

# The trial's own configuration reads the base from -D build and the trial from -D trial. The
# function checks are left out, because the trial change is not in the specification.
jfu_bank-eco-trial-signoff: jfu_bank-eco-trial
	$(NICE) signoff run -j $(THREADS) -D build=$(ECO_BASE) -D trial=$(jfu_bank_TRIAL) \
	  --out $(BUILD)/signoff/jfu_bank_eco_trial --only $(ECO_CHECKS) signoff/jfu_bank_eco_trial.toml

# The stage must refuse a change that names a net the base lacks or a function that no spare
# has, and the distance query a database without spares.
ECO_NEGATIVE := $(ECO)/negative
check-eco-negative: $(ECO_BASE)/jfu_bank/6_final.odb
	@mkdir -p $(ECO_NEGATIVE)
	@for case in eco_unknown_net:"no net of the base" eco_unknown_function:"no spare function"; do \
	  name=$${case%%:*}; text=$${case#*:}; \
	  if ECO_CHANGE=tests/cases/$$name.eco FLOW_LEVEL=jfu_bank FLOW_SDC=sdc/jfu_bank.func.sdc \
	    FLOW_INPUT=$< FLOW_DIR=$(ECO_NEGATIVE) FLOW_STAGE=$$name \
	    $(LAYOUT) flow/eco_metal.tcl > $(ECO_NEGATIVE)/$$name.log 2>&1; then \
	    echo "NEGATIVE TEST FAILED: $$name passed the ECO stage"; exit 1; fi; \
	  grep -q "$$text" $(ECO_NEGATIVE)/$$name.log || { tail -5 $(ECO_NEGATIVE)/$$name.log; \
	    echo "NEGATIVE TEST FAILED: $$name stopped without '$$text'"; exit 1; }; \
	  echo "$$name: $$(grep -m1 'FLOW FAIL' $(ECO_NEGATIVE)/$$name.log | cut -c1-110)"; \
	done
	@if FLOW_LEVEL=jfu_bank FLOW_SDC=sdc/jfu_bank.func.sdc FLOW_INPUT=$(ECO_BASE)/jfu_bank/2_3_power_grid.odb \
	  SPARES_REPORT=$(ECO_NEGATIVE)/no_spares.txt $(LAYOUT) scripts/spare_distance.tcl \
	  > $(ECO_NEGATIVE)/no_spares.log 2>&1; then \
	  echo "NEGATIVE TEST FAILED: the distance query passed a database without spares"; exit 1; fi
	@grep -q "no complete spare group" $(ECO_NEGATIVE)/no_spares.log || { tail -5 $(ECO_NEGATIVE)/no_spares.log; \
	  echo "NEGATIVE TEST FAILED: the distance query stopped for another reason"; exit 1; }
	@echo "no spares: $$(grep -m1 'SPARES FAIL' $(ECO_NEGATIVE)/no_spares.log)"

# The repair by spares, forced by a hold margin above the partition trial's new paths.
ECO_REPAIR := $(ECO)/repair_case
check-eco-repair: export ECO_CHANGE = eco/jfu_bank_trial.eco
check-eco-repair: export FLOW_OVERRIDE = tests/cases/eco_metal_hold_margin.tcl
check-eco-repair: $(ECO_BASE)/jfu_bank/6_final.odb
	$(call layout,jfu_bank,eco_metal,6_final,$<,$(ECO_REPAIR))
	@grep -q "^FLOW eco_metal repair " $(ECO_REPAIR)/logs/6_final.log || \
	  { echo "REPAIR TEST FAILED: no endpoint was repaired by a spare"; exit 1; }

.PHONY: jfu_bank-eco-trial jfu_bank-eco-trial-signoff check-eco-negative check-eco-repair

# TOP LEVEL
-include flow/jfu_top/jfu_top.mk

# ORDER UNDER make -j
# make signoff and make release run the project checks, flat timing and the hand-off beside the
# sign-off runs. Their rules name no layout stage, so in these two goals they wait for the
# finished layouts, and the hand-off's sign-off check waits for the release runs it reads.
ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
HANDOFF_LAYOUT_AFTER_jfu_bank := $(BANK)/6_final.gds
HANDOFF_LAYOUT_AFTER_jfu_top := $(TOP)/6_final.gds
endif
ifneq ($(filter release,$(MAKECMDGOALS)),)
HANDOFF_REPORT_jfu_bank := $(BANK_RELEASE_REPORT)
HANDOFF_REPORT_jfu_top := $(TOP_RELEASE_REPORT)
HANDOFF_REPORT_AFTER_jfu_bank := $(BANK_RELEASE_REPORT)
HANDOFF_REPORT_AFTER_jfu_top := $(TOP_RELEASE_REPORT)
endif

-include flow/handoff.mk
-include scripts/checks.mk
-include scripts/wire_rc.mk

ifneq ($(filter release,$(MAKECMDGOALS)),)
HOLD_MARGIN_RUNS := jfu_bank:$(BUILD)/signoff/jfu_bank_release jfu_top:$(BUILD)/signoff/jfu_top_release
check-hold-margin: | $(BANK_RELEASE_REPORT) $(TOP_RELEASE_REPORT)
else ifneq ($(filter signoff,$(MAKECMDGOALS)),)
check-hold-margin: | $(BANK_REPORT) $(TOP_REPORT)
endif

ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
check-scan-bank check-scan-top check-x-reset check-targets check-cell-breakdown check-clock-levels \
subbank-distance check-latency-synth check-latency-routed check-sram-gates check-spares-bank \
check-spares-top: | $(BANK)/6_final.gds $(TOP)/6_final.gds
endif

# PATH GROUPS
# The worst setup path groups of a saved stage of either level, grouped by the units that
# launch and capture them (scripts/path_groups.tcl): make jfu_top-paths PATHS_STAGE=3_2_detail_place.
# The finished stage is read with its extracted parasitics.
PATHS_STAGE ?= 6_final
define path_groups
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@FLOW_LEVEL=$(1) FLOW_SDC=sdc/$(1).func.sdc FLOW_INPUT=$(BUILD)/$(1)/$(PATHS_STAGE).odb FLOW_DIR=$(BUILD)/$(1) \
	PATHS_OUT=$(BUILD)/$(1)/reports/paths_$(PATHS_STAGE).txt \
	PATHS_CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(PATHS_STAGE)),1,0) \
	PATHS_SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(BUILD)/$(1)/6_final.spef) \
	  $(LAYOUT) scripts/path_groups.tcl > $(BUILD)/$(1)/logs/paths_$(PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/paths_$(PATHS_STAGE).log; exit 1; }
	@grep "^PATHS" $(BUILD)/$(1)/logs/paths_$(PATHS_STAGE).log
	@head -22 $(BUILD)/$(1)/reports/paths_$(PATHS_STAGE).txt | cut -c1-200
endef
jfu_bank-paths:
	$(call path_groups,jfu_bank)
jfu_top-paths: LIB_SLOW = $(KIT_LIB_SLOW) $(call bank_lib,slow)
jfu_top-paths: LIB_FAST = $(KIT_LIB_FAST) $(call bank_lib,fast)
jfu_top-paths: MACRO_LEFS = $(KIT_MACRO_LEFS) $(BANK_LEF)
jfu_top-paths:
	$(call path_groups,jfu_top)
.PHONY: jfu_bank-paths jfu_top-paths

# WHOLE SIGN-OFF
# Both levels from their sources to GDS, the partition's whole run before the top's, flat
# timing and the project's own checks, all in one make: make -j 4 signoff.
# SIGNOFF_FLAGS=--record writes both runs' figures to runs/signoff.csv.
$(BANK_REPORT): $(BANK)/6_final.gds FORCE
	$(NICE) signoff run -j $(SIGNOFF_THREADS) --out $(dir $@) $(SIGNOFF_FLAGS) signoff/jfu_bank.toml
$(TOP_REPORT): $(TOP)/6_final.gds $(BANK)/6_final.gds $(BANK_REPORT) FORCE
	$(NICE) signoff run -j $(SIGNOFF_THREADS) -D bank_signoff=$(patsubst %/,%,$(dir $(BANK_REPORT))) --out $(dir $@) \
	  $(SIGNOFF_FLAGS) signoff/jfu_top.toml

jfu_bank-signoff: $(BANK_REPORT)
jfu_top-signoff: $(TOP_REPORT)
signoff: $(TOP_REPORT) flat-timing checks check-hold-margin

# RELEASE
# The release command: from the sources, both layouts, the whole runs of both levels that
# write the record, the release runs of both levels against that record, flat timing, the
# project checks and the hand-off views, whose sign-off check reads the release runs. One
# make, so that no two makes share the build folder's stamps:
#   make -j 4 release SIGNOFF_FLAGS=--record
# The partition's runs come before the top's of the same kind (the top's levels check reads
# them), and each release run after its level's plain run. SIGNOFF_THREADS sets the cores of
# each sign-off run.
SIGNOFF_THREADS ?= $(THREADS)
$(BANK_RELEASE_REPORT): $(BANK)/6_final.gds $(BANK_REPORT) FORCE
	$(NICE) signoff run -j $(SIGNOFF_THREADS) --release --out $(dir $@) signoff/jfu_bank.toml
$(TOP_RELEASE_REPORT): $(TOP)/6_final.gds $(BANK)/6_final.gds $(TOP_REPORT) $(BANK_RELEASE_REPORT) FORCE
	$(NICE) signoff run -j $(SIGNOFF_THREADS) --release -D bank_signoff=$(patsubst %/,%,$(dir $(BANK_RELEASE_REPORT))) \
	  --out $(dir $@) signoff/jfu_top.toml

release-bank: $(BANK_RELEASE_REPORT)
release-top: $(TOP_RELEASE_REPORT)
release: $(TOP_RELEASE_REPORT) flat-timing checks handoff check-hold-margin

.PHONY: signoff jfu_bank-signoff jfu_top-signoff release release-bank release-top

help:
	@echo "stages:  make jfu_bank-synth | jfu_bank-floorplan | jfu_bank-global-place | jfu_bank-place"
	@echo "         make jfu_bank-clock-tree | jfu_bank-route | jfu_bank-final | jfu_bank-picture"
	@echo "signoff: make jfu_bank-signoff | jfu_bank-signoff-timing | jfu_bank-clock-report | check-floorplan-routed"
	@echo "checks:  make ci-bank-place | ci-bank-eq | ci-bank-early | check-floorplan"
	@echo "tests:   make check-floorplan-negative | check-flow-negative | check-equivalence-negative"
	@echo "wires:   make wire-rc | wire-rc-compare | wire-rc-negative (WIRE_RC_BUILD=a routed build with sign-off)"
	@echo "all CI:  make ci"
