# WIRE RESISTANCE AND CAPACITANCE FOR THE ESTIMATES
# make wire-rc fits flow/LEVEL/wire_rc.tcl for both levels to the routed layouts of the build
# folder WIRE_RC_BUILD and sign-off's extraction of them (signoff/LEVEL/parasitics there).
# WIRE_RC_RUN names that run in the files' header. Sign-off extracts one model for every
# corner, so its SS.spef serves both. make wire-rc-compare sets the placement estimate, with
# the platform's values and with the fitted ones, against the same extraction: per net, and
# for the clock arrivals that the tree stage plans on.
WIRE_RC_BUILD ?= $(BUILD)
WIRE_RC_RUN ?= the build in $(WIRE_RC_BUILD)
WIRE_RC := $(BUILD)/wire_rc
WIRE_RC_LEVELS := jfu_bank jfu_top
WIRE_RC_SPEF = $(WIRE_RC_BUILD)/signoff/$(1)/parasitics/SS.spef
WIRE_RC_VIEWS := $(WIRE_RC_BUILD)/jfu_top/bank
WIRE_RC_LIBS_jfu_bank = LIB_SLOW="$(KIT_LIB_SLOW)" LIB_FAST="$(KIT_LIB_FAST)" MACRO_LEFS="$(KIT_MACRO_LEFS)"
WIRE_RC_LIBS_jfu_top = LIB_SLOW="$(KIT_LIB_SLOW) $(WIRE_RC_VIEWS)/jfu_bank_slow.lib" \
  LIB_FAST="$(KIT_LIB_FAST) $(WIRE_RC_VIEWS)/jfu_bank_fast.lib" MACRO_LEFS="$(KIT_MACRO_LEFS) $(WIRE_RC_VIEWS)/jfu_bank.lef"

# $(1) level, $(2) database, $(3) script, $(4) log, $(5) settings for the script
wire_rc_layout = FLOW_LEVEL=$(1) FLOW_SDC=sdc/$(1).func.sdc FLOW_INPUT=$(2) FLOW_DIR=$(dir $(4)) \
  $(WIRE_RC_LIBS_$(1)) $(5) $(LAYOUT) $(3) > $(4) 2>&1 || { tail -5 $(4); exit 1; }

# $(1) level
define wire_rc_level
	@mkdir -p $(WIRE_RC)/$(1)
	@for input in $(WIRE_RC_BUILD)/$(1)/6_final.def $(WIRE_RC_BUILD)/$(1)/6_final.odb $(call WIRE_RC_SPEF,$(1)); do \
	  [ -f $$input ] || { echo "WIRE RC FAIL: no $$input"; exit 1; }; done
	@echo "$(1): layers fitted to $(call WIRE_RC_SPEF,$(1))"
	@$(PYTHON_EXE) scripts/derive_wire_rc.py layers --def $(WIRE_RC_BUILD)/$(1)/6_final.def --lef $(TECH_LEF) \
	  --spef $(call WIRE_RC_SPEF,$(1)) --out $(WIRE_RC)/$(1)/layers.txt --vias-out $(WIRE_RC)/$(1)/vias.txt \
	  --report $(WIRE_RC)/$(1)/fit.txt
	@$(call wire_rc_layout,$(1),$(WIRE_RC_BUILD)/$(1)/6_final.odb,scripts/wire_rc_probe.tcl,$(WIRE_RC)/$(1)/lengths.log,\
	  WIRE_RC_PROBE="wires {1 1} signal {1 1} clock {1 1}" WIRE_RC_PROBE_SPEF=$(WIRE_RC)/$(1)/lengths.spef)
	@$(call wire_rc_layout,$(1),$(WIRE_RC_BUILD)/$(1)/6_final.odb,scripts/wire_rc_probe.tcl,$(WIRE_RC)/$(1)/vias.log,\
	  WIRE_RC_PROBE="wires {0 1} $$(cat $(WIRE_RC)/$(1)/vias.txt) signal {0 1} clock {0 1}" \
	  WIRE_RC_PROBE_SPEF=$(WIRE_RC)/$(1)/vias.spef)
	@$(PYTHON_EXE) scripts/derive_wire_rc.py wires --def $(WIRE_RC_BUILD)/$(1)/6_final.def --lef $(TECH_LEF) \
	  --spef $(call WIRE_RC_SPEF,$(1)) --layers $(WIRE_RC)/$(1)/layers.txt --via-values $(WIRE_RC)/$(1)/vias.txt \
	  --lengths $(WIRE_RC)/$(1)/lengths_slow.spef --vias $(WIRE_RC)/$(1)/vias_slow.spef \
	  --out flow/$(1)/wire_rc.tcl --report $(WIRE_RC)/$(1)/fit.txt --level $(1) --run "$(WIRE_RC_RUN)"
endef

wire-rc:
	$(call wire_rc_level,jfu_bank)
	$(call wire_rc_level,jfu_top)

# COMPARISON
# Each level as estimated on the tree stage's database and on the routed one, with the
# platform's values and the clock wire of 1.3 (platform) and with flow/LEVEL/wire_rc.tcl
# (derived), against the routed database with sign-off's extraction (routed). The top takes
# the partition's insertion delay from the routed partition with that extraction.
WIRE_RC_COMPARE := $(WIRE_RC)/compare
WIRE_RC_BANK_CLOCK := $(WIRE_RC_COMPARE)/jfu_bank/routed_clock.txt

# $(1) level, $(2) stage, $(3) case, $(4) settings
wire_rc_clock = mkdir -p $(WIRE_RC_COMPARE)/$(1) && echo "$(1) $(2) $(3)" && \
  { $(call wire_rc_layout,$(1),$(WIRE_RC_BUILD)/$(1)/$(2).odb,scripts/wire_rc_clock.tcl,\
  $(WIRE_RC_COMPARE)/$(1)/$(2)_$(3).log,WIRE_RC_CASE=$(3) BANK_CLOCK_REPORT=$(WIRE_RC_BANK_CLOCK) $(4)); } &&

wire-rc-compare:
	@$(call wire_rc_clock,jfu_bank,6_final,routed,WIRE_RC_SPEF=$(call WIRE_RC_SPEF,jfu_bank) WIRE_RC_REPORT=$(WIRE_RC_BANK_CLOCK)) \
	$(call wire_rc_clock,jfu_top,6_final,routed,WIRE_RC_SPEF=$(call WIRE_RC_SPEF,jfu_top)) \
	$(foreach level,$(WIRE_RC_LEVELS),$(foreach case,platform derived,\
	  $(call wire_rc_clock,$(level),4_1_clock_tree,$(case))\
	  $(call wire_rc_clock,$(level),6_final,$(case),WIRE_RC_ESTIMATE_SPEF=$(WIRE_RC_COMPARE)/$(level)/6_final_$(case).spef))) true
	@$(PYTHON_EXE) scripts/compare_wire_rc.py --work $(WIRE_RC_COMPARE) --build $(WIRE_RC_BUILD) --lef $(TECH_LEF) \
	  --out $(WIRE_RC_COMPARE)/summary.txt

# The partition's layout against the top's extraction must fail.
wire-rc-negative:
	@mkdir -p $(WIRE_RC)/negative
	$(call expect_refusal,partition layout with the top's extraction,\
	  $(PYTHON_EXE) scripts/derive_wire_rc.py layers --def $(WIRE_RC_BUILD)/jfu_bank/6_final.def --lef $(TECH_LEF) \
	  --spef $(call WIRE_RC_SPEF,jfu_top) --out $(WIRE_RC)/negative/layers.txt --vias-out $(WIRE_RC)/negative/vias.txt \
	  --report $(WIRE_RC)/negative/fit.txt \
	  > $(WIRE_RC)/negative/run.log 2>&1,$(WIRE_RC)/negative/run.log,WIRE RC FAIL: .* is an extraction of jfu_top)

.PHONY: wire-rc wire-rc-compare wire-rc-negative
