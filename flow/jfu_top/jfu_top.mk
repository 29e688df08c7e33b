# TOP LEVEL
TOP := $(BUILD)/jfu_top
jfu_top_RTL ?= $(shell jq -r '.files | join(" ")' design.json)
LIB_TYPICAL := $(call CELL_LIBS,LVT,TT) $(call CELL_LIBS,SLVT,TT) $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
               $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
KIT_LIB_SLOW := $(LIB_SLOW)
KIT_LIB_FAST := $(LIB_FAST)
KIT_MACRO_LEFS := $(MACRO_LEFS)

# PARTITION VIEWS
# The top sees each partition through an abstract and one timing view a corner, written from
# the latest partition database. A placed database gives ideal clocks and estimated wires; a
# routed one takes BANK_CLOCK_TREE=1 and its extracted BANK_SPEF_slow, _fast and _typical.
BANK_SOURCE ?= $(BANK)/3_2_detail_place.odb
BANK_CLOCK_TREE ?= 0
BANK_VIEWS := $(TOP)/bank
BANK_LEF := $(BANK_VIEWS)/jfu_bank.lef
bank_lib = $(BANK_VIEWS)/jfu_bank_$(1).lib

# $(1) corner, $(2) libraries of that corner, $(3) abstract to write or empty, $(4) view written.
# One corner a session, so that no view takes another corner's delays.
define bank_view
	@mkdir -p $(dir $(4)) $(TOP)/logs
	@echo "jfu_bank $(1) view"
	@MACRO_LEFS="$(KIT_MACRO_LEFS)" VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_LEF=$(3) VIEW_LIB=$(4) \
	VIEW_INPUT=$(BANK_SOURCE) VIEW_SDC=sdc/jfu_bank.func.sdc VIEW_SPEF=$(BANK_SPEF_$(1)) \
	VIEW_CLOCK_TREE=$(BANK_CLOCK_TREE) $(LAYOUT) flow/jfu_top/bank_views.tcl \
	  > $(TOP)/logs/bank_view_$(1).log 2>&1 || { tail -20 $(TOP)/logs/bank_view_$(1).log; exit 1; }
endef

$(BANK_LEF) $(call bank_lib,slow) &: flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(BANK_SOURCE)
	$(call bank_view,slow,$(KIT_LIB_SLOW),$(BANK_LEF),$(call bank_lib,slow))
$(call bank_lib,fast): flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(BANK_SOURCE)
	$(call bank_view,fast,$(KIT_LIB_FAST),,$@)
$(call bank_lib,typical): flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(BANK_SOURCE)
	$(call bank_view,typical,$(LIB_TYPICAL),,$@)

BANK_VIEW_FILES := $(BANK_LEF) $(foreach c,slow fast typical,$(call bank_lib,$(c)))
jfu_bank-views: $(BANK_VIEW_FILES)

# Every top stage reads the partition views beside the kit's. The partition stages keep the
# kit's alone when the top asks for them, since make hands these values down.
$(TOP)/%: LIB_SLOW = $(KIT_LIB_SLOW) $(call bank_lib,slow)
$(TOP)/%: LIB_FAST = $(KIT_LIB_FAST) $(call bank_lib,fast)
$(TOP)/%: MACRO_LEFS = $(KIT_MACRO_LEFS) $(BANK_LEF)
$(BANK)/%: LIB_SLOW = $(KIT_LIB_SLOW)
$(BANK)/%: LIB_FAST = $(KIT_LIB_FAST)
$(BANK)/%: MACRO_LEFS = $(KIT_MACRO_LEFS)

$(call define_level,jfu_top)
$(TOP)/stamps/1_synth: $(call bank_lib,slow)
$(TOP)/stamps/2_1_floorplan: $(BANK_VIEW_FILES)

# EARLY SIGN-OFF
# CI holds the top constraints to the locked limits on the synthesized netlist. The placed DEF
# (TOP_EARLY_INPUT=$(TOP)/3_2_detail_place.def) adds the taps.
TOP_EARLY_INPUT ?= $(TOP)/1_synth.v
$(TOP)/%.def: $(TOP)/%.odb ;

ci-top-early: $(TOP_EARLY_INPUT) $(BANK_VIEW_FILES)
	signoff run -j $(THREADS) signoff/jfu_top.toml --early $(TOP_EARLY_INPUT)

# FLAT TIMING
# Both levels as netlists, each with its own parasitics, in both modes at both corners. Routed
# levels take FLAT_CLOCK_TREE=1 and their extracted files in the FLAT_*_SPEF_* variables.
FLAT := $(TOP)/flat
FLAT_TOP_NETLIST ?= $(TOP)/3_2_detail_place.v
FLAT_BANK_NETLIST ?= $(BANK)/3_2_detail_place.v
FLAT_CLOCK_TREE ?= 0
FLAT_TOP_SPEF_slow ?= $(FLAT)/jfu_top_slow.spef
FLAT_TOP_SPEF_fast ?= $(FLAT)/jfu_top_fast.spef
FLAT_BANK_SPEF_slow ?= $(FLAT)/jfu_bank_slow.spef
FLAT_BANK_SPEF_fast ?= $(FLAT)/jfu_bank_fast.spef

# $(1) level, $(2) placed database, $(3) SPEF written, one file a corner beside it
define estimated_spef
	@mkdir -p $(dir $(3)) $(TOP)/logs
	@echo "$(1) estimated parasitics"
	@FLOW_LEVEL=$(1) FLOW_SDC=sdc/$(1).func.sdc FLOW_INPUT=$(2) FLOW_DIR=$(dir $(3)) SPEF_OUT=$(3) \
	$(LAYOUT) scripts/estimate_spef.tcl > $(TOP)/logs/spef_$(1).log 2>&1 \
	  || { tail -20 $(TOP)/logs/spef_$(1).log; exit 1; }
endef

$(FLAT)/jfu_top_slow.spef $(FLAT)/jfu_top_fast.spef &: $(TOP)/3_2_detail_place.odb scripts/estimate_spef.tcl
	$(call estimated_spef,jfu_top,$<,$(FLAT)/jfu_top.spef)
$(FLAT)/jfu_bank_slow.spef $(FLAT)/jfu_bank_fast.spef: LIB_SLOW = $(KIT_LIB_SLOW)
$(FLAT)/jfu_bank_slow.spef $(FLAT)/jfu_bank_fast.spef: LIB_FAST = $(KIT_LIB_FAST)
$(FLAT)/jfu_bank_slow.spef $(FLAT)/jfu_bank_fast.spef: MACRO_LEFS = $(KIT_MACRO_LEFS)
$(FLAT)/jfu_bank_slow.spef $(FLAT)/jfu_bank_fast.spef &: $(BANK_SOURCE) scripts/estimate_spef.tcl
	$(call estimated_spef,jfu_bank,$<,$(FLAT)/jfu_bank.spef)

FLAT_INPUTS = scripts/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
              $(FLAT_TOP_SPEF_$(1)) $(FLAT_BANK_SPEF_$(1))

# $(1) mode, $(2) corner, $(3) libraries of that corner
define flat_timing
	@mkdir -p $(FLAT)/$(1)_$(2)
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" FLAT_REPORTS=$(FLAT)/$(1)_$(2) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF_$(2)) \
	FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) $(LAYOUT) scripts/flat_timing.tcl \
	  > $(FLAT)/$(1)_$(2)/flat_timing.log 2>&1 || { tail -30 $(FLAT)/$(1)_$(2)/flat_timing.log; exit 1; }
	@grep -E "^FLAT " $(FLAT)/$(1)_$(2)/flat_timing.log
endef

flat-timing: $(call FLAT_INPUTS,slow) $(call FLAT_INPUTS,fast)
	$(call flat_timing,func,slow,$(KIT_LIB_SLOW))
	$(call flat_timing,func,fast,$(KIT_LIB_FAST))
	$(call flat_timing,shift,slow,$(KIT_LIB_SLOW))
	$(call flat_timing,shift,fast,$(KIT_LIB_FAST))

# PICTURE
jfu_top-picture: $(TOP)/3_2_detail_place.odb
	@echo "picture in $(TOP)/reports/placement.png"
	@PICTURE_DEF=$(TOP)/3_2_detail_place.def PICTURE_LEFS="$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)" \
	PICTURE_OUT=$(abspath $(TOP)/reports/placement.png) QT_QPA_PLATFORM=offscreen \
	  $(NICE) openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1

# BUMPS
# Writes the feed points for the power.sources table of signoff/jfu_top.toml.
jfu_top-bumps: $(TOP)/3_2_detail_place.odb
	@echo "feed points in $(TOP)/reports/bumps.toml"
	@BUMP_DEF=$(TOP)/3_2_detail_place.def BUMP_LEFS="$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)" \
	BUMP_OUT=$(TOP)/reports/bumps.toml $(NICE) openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  > $(TOP)/logs/bumps.log 2>&1 || { tail -5 $(TOP)/logs/bumps.log; exit 1; }

.PHONY: jfu_bank-views ci-top-early flat-timing jfu_top-picture jfu_top-bumps
