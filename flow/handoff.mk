# HAND-OFF
# The views for chip integration, from the routed databases of the last sign-off. No rule here
# names a layout stage as a prerequisite, so make never lays out a level again for them. The
# hand-off packs what sign-off judged, and a changed level goes through make signoff first.
# Under make signoff and make release the Makefile sets HANDOFF_LAYOUT_AFTER_LEVEL and
# HANDOFF_REPORT_AFTER_LEVEL, so that the hand-off waits for the layouts and runs it reads.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF ?= $(HANDOFF_BUILD)/handoff
HANDOFF_SOURCE_jfu_bank ?= $(HANDOFF_BUILD)/jfu_bank
HANDOFF_SOURCE_jfu_top ?= $(HANDOFF_BUILD)/jfu_top
HANDOFF_REPORT_jfu_bank ?= $(HANDOFF_BUILD)/signoff/jfu_bank/report.json
HANDOFF_REPORT_jfu_top ?= $(HANDOFF_BUILD)/signoff/jfu_top/report.json

HANDOFF_LEVELS := jfu_bank jfu_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_KIT_slow = $(KIT_LIB_SLOW)
HANDOFF_KIT_typical = $(LIB_TYPICAL)
HANDOFF_KIT_fast = $(KIT_LIB_FAST)
HANDOFF_SOURCES := 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds

# The top sees each partition through the partition's own hand-off views, and its flat check
# reads the partition netlist and parasitics.
HANDOFF_BANK := $(HANDOFF)/jfu_bank
HANDOFF_LEFS_jfu_top := $(HANDOFF_BANK)/jfu_bank.lef
$(foreach c,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_jfu_top_$(c) := $(HANDOFF_BANK)/jfu_bank_$(c).lib))
HANDOFF_CLOSED_jfu_bank := M1 M2 M3 M4 M5
HANDOFF_CLOSED_jfu_top := M1 M2 M3 M4 M5 M6 M7

# Setup, hold and output times of the timing views against the same figures of the
# netlists with their parasitics.
HANDOFF_PORT_TOLERANCE := 2.0

# The written constraints against the mode's own file, in ps of slack. Each timer picks its
# own register nearest the mean, and two registers at the mean differ by a few ps in their
# early and late arrivals, as their trees differ in depth. In shift the timer passes no clock
# through a clock gate held open by the scan enable, so its own mean comes from the ungated
# registers alone and lies further from the mean of all registers, which the written file
# names. The shift budgets are 4 ns.
HANDOFF_REFERENCE_func := mean
HANDOFF_REFERENCE_shift := ungated
HANDOFF_SDC_TOLERANCE_func := 3.0
HANDOFF_SDC_TOLERANCE_shift := 10.0

HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CHECKS := $(HANDOFF)/checks

# $(1) command, $(2) log, $(3) result; the log's HANDOFF lines are the result, written only
# when the command passes
define handoff_run
	@mkdir -p $(HANDOFF_LOGS) $(dir $(3))
	@$(1) > $(2) 2>&1 || { grep "^HANDOFF" $(2); tail -5 $(2); exit 1; }
	@grep "^HANDOFF" $(2) | tee $(3).new
	@mv $(3).new $(3)
endef

# $(1) level, $(2) corner, $(3) abstract to write or empty
# One corner a session, so that no view takes another corner's delays.
define handoff_view
	@echo "$(1) $(2) view"
	@mkdir -p $(HANDOFF_LOGS)
	@MACRO_LEFS="$(KIT_MACRO_LEFS) $(HANDOFF_LEFS_$(1))" VIEW_LIBS="$(HANDOFF_KIT_$(2)) $(HANDOFF_LIBS_$(1)_$(2))" \
	VIEW_INPUT=$(HANDOFF)/$(1)/$(1).odb VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef VIEW_SDC=sdc/$(1).func.sdc \
	VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib VIEW_LEF=$(3) \
	  $(LAYOUT) flow/handoff/views.tcl > $(HANDOFF_LOGS)/$(1)_view_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_view_$(2).log; exit 1; }
endef

# $(1) level, $(2) abstract
handoff_abstract = TECH_LEF=$(TECH_LEF) CHECK_LEFS="$(SC_LEFS) $(KIT_MACRO_LEFS) $(HANDOFF_LEFS_$(1))" \
  CHECK_DEF=$(HANDOFF)/$(1)/$(1).def CHECK_ABSTRACT=$(2) CHECK_LEVEL=$(1) CHECK_CLOSED_LAYERS="$(HANDOFF_CLOSED_$(1))" \
  $(NICE) openroad -no_init -no_splash -exit flow/handoff/check_lef.tcl

define handoff_level
# SOURCES
# The stamp holds the checksums of the routed files and changes only with them.
$(HANDOFF)/stamps/$(1): FORCE | $(HANDOFF_LAYOUT_AFTER_$(1))
	@mkdir -p $$(dir $$@)
	@for file in $(addprefix $(HANDOFF_SOURCE_$(1))/,$(HANDOFF_SOURCES)); do \
	  test -f $$$$file || { echo "HANDOFF FAIL: no $$$$file; make signoff writes it"; exit 1; }; done
	@cd $(HANDOFF_SOURCE_$(1)) && sha256sum $(HANDOFF_SOURCES) > $$(abspath $$@).new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "routed files of $(1) changed"; fi

$(addprefix $(HANDOFF)/$(1)/$(1).,odb def v gds): $(HANDOFF)/$(1)/$(1).%: $(HANDOFF)/stamps/$(1)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_SOURCE_$(1))/6_final.$$* $$@

# The kit has one set of extraction rules, so every corner gets the same extraction.
$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).spef): $(HANDOFF)/stamps/$(1)
	@mkdir -p $$(dir $$@)
	cp $(HANDOFF_SOURCE_$(1))/6_final.spef $$@

# TIMING VIEWS AND ABSTRACT
$(1)_VIEW_INPUTS := flow/handoff/views.tcl flow/lib.tcl sdc/$(1).func.sdc sdc/$(1).common.sdc $(PERIOD_SOURCES) \
  $(HANDOFF)/$(1)/$(1).odb $(HANDOFF_LEFS_$(1))
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_slow.lib &: $$($(1)_VIEW_INPUTS) $(HANDOFF)/$(1)/$(1)_slow.spef \
  $(HANDOFF_LIBS_$(1)_slow)
	$$(call handoff_view,$(1),slow,$(HANDOFF)/$(1)/$(1).lef)
$(HANDOFF)/$(1)/$(1)_typical.lib: $$($(1)_VIEW_INPUTS) $(HANDOFF)/$(1)/$(1)_typical.spef $(HANDOFF_LIBS_$(1)_typical)
	$$(call handoff_view,$(1),typical,)
$(HANDOFF)/$(1)/$(1)_fast.lib: $$($(1)_VIEW_INPUTS) $(HANDOFF)/$(1)/$(1)_fast.spef $(HANDOFF_LIBS_$(1)_fast)
	$$(call handoff_view,$(1),fast,)

# CONSTRAINTS
# Each mode as one file, with the port budgets resolved against the routed tree.
$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(m).sdc): $(HANDOFF)/$(1)/$(1).%.sdc: sdc/$(1).%.sdc \
  sdc/$(1).common.sdc $(PERIOD_SOURCES) flow/handoff/sdc.tcl flow/lib.tcl $(HANDOFF)/$(1)/$(1).odb $(HANDOFF)/$(1)/$(1)_slow.spef \
  $(HANDOFF_LIBS_$(1)_slow) $(HANDOFF_LIBS_$(1)_fast)
	@mkdir -p $(HANDOFF_LOGS)
	@MACRO_LEFS="$(KIT_MACRO_LEFS) $(HANDOFF_LEFS_$(1))" LIB_SLOW="$(KIT_LIB_SLOW) $(HANDOFF_LIBS_$(1)_slow)" \
	LIB_FAST="$(KIT_LIB_FAST) $(HANDOFF_LIBS_$(1)_fast)" SDC_INPUT=$(HANDOFF)/$(1)/$(1).odb \
	SDC_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef SDC_SOURCE=$$< SDC_OUT=$$@ SDC_REFERENCE=$$(HANDOFF_REFERENCE_$$*) \
	  $(LAYOUT) flow/handoff/sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_sdc_$$*.log; exit 1; }
	@grep "^HANDOFF reference" $(HANDOFF_LOGS)/$(1)_sdc_$$*.log

$(1)_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.odb .def .gds .v .lef \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),.$(m).sdc))

# CHECKS
# The abstract against the ports of the routed DEF.
$(HANDOFF_CHECKS)/$(1)/abstract: flow/handoff/check_lef.tcl $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).def
	$$(call handoff_run,$$(call handoff_abstract,$(1),$(HANDOFF)/$(1)/$(1).lef),$(HANDOFF_LOGS)/$(1)_abstract.log,$$@)

# The handed-over DEF and GDS are the files that the sign-off run read.
$(HANDOFF_CHECKS)/$(1)/signoff: flow/handoff/check_signoff.sh $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).gds FORCE \
  | $(HANDOFF_REPORT_AFTER_$(1))
	$$(call handoff_run,bash flow/handoff/check_signoff.sh $(1) $(HANDOFF_REPORT_$(1)) $(HANDOFF)/$(1)/$(1).def \
	  $(HANDOFF)/$(1)/$(1).gds,$(HANDOFF_LOGS)/$(1)_signoff.log,$$@)

$(1)_CHECKS := $(HANDOFF_CHECKS)/$(1)/abstract $(HANDOFF_CHECKS)/$(1)/signoff \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(1)/ports_$(c)) \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,slow fast,$(HANDOFF_CHECKS)/$(1)/sdc_$(m)_$(c)))

# README
$(HANDOFF)/$(1)/README.txt: flow/handoff/readme.tcl $$($(1)_VIEWS) $$($(1)_CHECKS)
	@HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_SOURCE=$(HANDOFF_SOURCE_$(1)) \
	HANDOFF_RESULTS="$$($(1)_CHECKS)" tclsh flow/handoff/readme.tcl > $$@
	@echo "wrote $$@"

handoff-$(1): $(HANDOFF)/$(1)/README.txt
.PHONY: handoff-$(1)
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# TIMING VIEWS AGAINST THE NETLISTS
# Each view against the netlists of its level with their parasitics, at its own corner: the
# partition alone, and the top with the partition netlist in all four copies. Both sides time
# every port against the clock edge at the clock pin.
HANDOFF_NETLISTS_jfu_bank = $(HANDOFF_BANK)/jfu_bank.v
HANDOFF_NETLISTS_jfu_top = $(HANDOFF_BANK)/jfu_bank.v $(HANDOFF)/jfu_top/jfu_top.v
HANDOFF_PARTITION_jfu_bank :=
HANDOFF_PARTITION_jfu_top := jfu_bank

# $(1) level, $(2) corner, $(3) timing view, $(4) work folder with the netlist figures
handoff_model = PORT_LEVEL=$(1) PORT_SIDE=model PORT_CORNER=$(2) PORT_LEFS=$(HANDOFF)/$(1)/$(1).lef PORT_LIBS=$(3) \
  PORT_SDC=sdc/$(1).func.sdc PORT_WORK=$(4) PORT_TOLERANCE=$(HANDOFF_PORT_TOLERANCE) $(LAYOUT) flow/handoff/port_timing.tcl

# $(1) level, $(2) corner
define handoff_ports
$(HANDOFF_CHECKS)/$(1)/ports_$(2): flow/handoff/port_timing.tcl sdc/$(1).func.sdc sdc/$(1).common.sdc \
  $(HANDOFF_NETLISTS_$(1)) $(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF_BANK)/jfu_bank_$(2).spef \
  $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1).lef
	@mkdir -p $(HANDOFF_CHECKS)/$(1)/work_$(2)
	$$(call handoff_run,PORT_LEVEL=$(1) PORT_SIDE=netlist PORT_CORNER=$(2) PORT_LEFS="$(SC_LEFS) $(KIT_MACRO_LEFS)" \
	  PORT_LIBS="$(HANDOFF_KIT_$(2))" PORT_NETLISTS="$(HANDOFF_NETLISTS_$(1))" PORT_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  PORT_PARTITION=$(HANDOFF_PARTITION_$(1)) PORT_PARTITION_SPEF=$(HANDOFF_BANK)/jfu_bank_$(2).spef \
	  PORT_SDC=sdc/$(1).func.sdc PORT_WORK=$(HANDOFF_CHECKS)/$(1)/work_$(2) $(LAYOUT) flow/handoff/port_timing.tcl,\
	  $(HANDOFF_LOGS)/$(1)_ports_$(2)_netlist.log,$(HANDOFF_CHECKS)/$(1)/work_$(2)/netlist.result)
	$$(call handoff_run,$$(call handoff_model,$(1),$(2),$(HANDOFF)/$(1)/$(1)_$(2).lib,$(HANDOFF_CHECKS)/$(1)/work_$(2)),\
	  $(HANDOFF_LOGS)/$(1)_ports_$(2)_model.log,$$@)
endef

$(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_ports,$(l),$(c)))))

# CONSTRAINTS READ BACK
# The timer reads each written file on the routed netlist with its parasitics, and must time
# the level as the mode's own file does: worst slack in all, from the inputs and to the
# outputs, for setup and hold. The netlist holds fill and tap cells, which have no timing
# view and become empty boxes.
HANDOFF_STA_NOISE := Warning 1212: |Warning 198: .* module (FILLER|TAPCELL)[A-Za-z0-9_]* not found

# $(1) level, $(2) mode, $(3) corner, $(4) variant, $(5) constraints, $(6) work folder if not the usual
handoff_sdc_work = $(or $(6),$(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3))
handoff_sta = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_VARIANT=$(4) CHECK_SDC=$(5) \
  CHECK_LIBS="$(HANDOFF_KIT_$(3)) $(HANDOFF_LIBS_$(1)_$(3))" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef CHECK_WORK=$(handoff_sdc_work) CHECK_SOURCE=sdc/$(1).$(2).sdc \
  CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE_$(2)) $(if $(filter written,$(4)),CHECK_REFERENCE=$(handoff_sdc_work)/source.txt) \
  $(NICE) sta -no_init -exit flow/handoff/check_sdc.tcl

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc_check
$(HANDOFF_CHECKS)/$(1)/sdc_$(2)_$(3): flow/handoff/check_sdc.tcl flow/lib.tcl sdc/$(1).$(2).sdc sdc/$(1).common.sdc \
  $(HANDOFF)/$(1)/$(1).$(2).sdc $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef $(HANDOFF_LIBS_$(1)_$(3))
	@mkdir -p $(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3)
	$$(call handoff_run,$$(call handoff_sta,$(1),$(2),$(3),source,sdc/$(1).$(2).sdc),\
	  $(HANDOFF_LOGS)/$(1)_sdc_$(2)_$(3)_source.log,$(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3)/source.result)
	@! grep -E "^(Warning|Error)" $(HANDOFF_LOGS)/$(1)_sdc_$(2)_$(3)_source.log | grep -v -E "$(HANDOFF_STA_NOISE)" \
	  || { echo "HANDOFF FAIL: the timer warned while it read sdc/$(1).$(2).sdc"; exit 1; }
	$$(call handoff_run,$$(call handoff_sta,$(1),$(2),$(3),written,$(HANDOFF)/$(1)/$(1).$(2).sdc),\
	  $(HANDOFF_LOGS)/$(1)_sdc_$(2)_$(3)_written.log,$(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3)/written.result)
	@! grep -E "^(Warning|Error)" $(HANDOFF_LOGS)/$(1)_sdc_$(2)_$(3)_written.log | grep -v -E "$(HANDOFF_STA_NOISE)" \
	  || { echo "HANDOFF FAIL: the timer warned while it read $(HANDOFF)/$(1)/$(1).$(2).sdc"; exit 1; }
	@cat $(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3)/source.result $(HANDOFF_CHECKS)/$(1)/sdc_work_$(2)_$(3)/written.result > $$@
endef

$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,slow fast,\
  $(eval $(call handoff_sdc_check,$(l),$(m),$(c))))))

handoff: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF)/$(l)/README.txt)
	@echo "hand-off views in $(HANDOFF): $(HANDOFF_LEVELS)"
	@grep -h "verdict" $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/$(l)/signoff)

handoff-views: $(foreach l,$(HANDOFF_LEVELS),$($(l)_VIEWS))

# NEGATIVE CASES
# Each check must refuse a bad view: a moved pin in the abstract, the fast view of the top
# offered as its slow one, a written file that has lost its reference pin, and the top's GDS
# held against the partition's sign-off run.
HANDOFF_NEGATIVE := $(HANDOFF)/negative
NEGATIVE_FAST_VIEW := $(HANDOFF)/jfu_top/jfu_top_fast.lib
NEGATIVE_FAST_WORK := $(HANDOFF_NEGATIVE)/fast_as_slow
NEGATIVE_SDC := $(HANDOFF_NEGATIVE)/jfu_bank.func.sdc
NEGATIVE_SDC_WORK := $(HANDOFF_NEGATIVE)/no_reference_pin

# $(1) case, $(2) command that must fail, $(3) its log, $(4) phrase the log must hold
define handoff_refusal
	@mkdir -p $(HANDOFF_NEGATIVE)
	@if $(2) > $(3) 2>&1; then echo "NEGATIVE TEST FAILED: $(1) passed"; exit 1; fi
	@grep -q "$(4)" $(3) || { tail -5 $(3); echo "NEGATIVE TEST FAILED: $(1) stopped without '$(4)'"; exit 1; }
	@echo "$(1): refused as expected: $$(grep -m1 FAIL $(3) | cut -c1-140)"
endef

handoff-negative: $(jfu_top_VIEWS) $(jfu_bank_VIEWS) $(HANDOFF_CHECKS)/jfu_top/ports_slow $(HANDOFF_CHECKS)/jfu_bank/sdc_func_slow
	@rm -rf $(HANDOFF_NEGATIVE)
	@mkdir -p $(NEGATIVE_FAST_WORK) $(NEGATIVE_SDC_WORK)
	@sed '/^  PIN clk$$/,/^  END clk$$/s/LAYER M5 ;/LAYER M4 ;/' $(HANDOFF)/jfu_top/jfu_top.lef > $(HANDOFF_NEGATIVE)/jfu_top.lef
	@! cmp -s $(HANDOFF)/jfu_top/jfu_top.lef $(HANDOFF_NEGATIVE)/jfu_top.lef \
	  || { echo "NEGATIVE TEST FAILED: the case changed nothing"; exit 1; }
	$(call handoff_refusal,clock pin on M4,$(call handoff_abstract,jfu_top,$(HANDOFF_NEGATIVE)/jfu_top.lef),\
	  $(HANDOFF_NEGATIVE)/moved_pin.log,pin clk has)
	@cp $(HANDOFF_CHECKS)/jfu_top/work_slow/netlist.txt $(NEGATIVE_FAST_WORK)/
	$(call handoff_refusal,fast view as slow,$(call handoff_model,jfu_top,slow,$(NEGATIVE_FAST_VIEW),$(NEGATIVE_FAST_WORK)),\
	  $(HANDOFF_NEGATIVE)/fast_as_slow.log,view differs from the netlists)
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/jfu_bank/jfu_bank.func.sdc > $(NEGATIVE_SDC)
	@! cmp -s $(HANDOFF)/jfu_bank/jfu_bank.func.sdc $(NEGATIVE_SDC) \
	  || { echo "NEGATIVE TEST FAILED: the case changed nothing"; exit 1; }
	@cp $(HANDOFF_CHECKS)/jfu_bank/sdc_work_func_slow/source.txt $(NEGATIVE_SDC_WORK)/
	$(call handoff_refusal,no reference pin,$(call handoff_sta,jfu_bank,func,slow,written,$(NEGATIVE_SDC),$(NEGATIVE_SDC_WORK)),\
	  $(HANDOFF_NEGATIVE)/no_reference_pin.log,times the level otherwise)
	$(call handoff_refusal,top GDS against the partition run,bash flow/handoff/check_signoff.sh jfu_top \
	  $(HANDOFF_REPORT_jfu_bank) $(HANDOFF)/jfu_top/jfu_top.gds,$(HANDOFF_NEGATIVE)/other_report.log,is not among the files)

.PHONY: handoff handoff-views handoff-negative
