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
# the routed partition with its clock tree and extracted wires. A placed partition
# (BANK_SOURCE=$(BANK)/3_2_detail_place.odb BANK_CLOCK_TREE=0 BANK_SPEF=) gives ideal clocks
# and estimated wires, for a start before the partition is routed.
BANK_SOURCE ?= $(BANK)/6_final.odb
BANK_FINAL = $(dir $(BANK_SOURCE))
BANK_CLOCK_TREE ?= 1
BANK_SPEF ?= $(BANK_FINAL)6_final.spef
BANK_GDS ?= $(BANK_FINAL)6_final.gds
BANK_VIEWS := $(TOP)/bank
# The top tree is judged against the partition's own mean register arrival, which its clock
# report gives.
BANK_CLOCK_REPORT ?= $(BANK_FINAL)reports/clock.txt
export BANK_CLOCK_REPORT
# The partition's last stage writes these beside its database.
$(BANK_CLOCK_REPORT) $(BANK_SPEF) $(BANK_FINAL)6_final.v: $(BANK_SOURCE) ;
BANK_LEF := $(BANK_VIEWS)/jfu_bank.lef
bank_lib = $(BANK_VIEWS)/jfu_bank_$(1).lib

# $(1) corner, $(2) libraries of that corner, $(3) abstract to write or empty, $(4) view written.
# One corner a session, so that no view takes another corner's delays.
define bank_view
	@mkdir -p $(dir $(4)) $(TOP)/logs
	@echo "jfu_bank $(1) view"
	@MACRO_LEFS="$(KIT_MACRO_LEFS)" VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_LEF=$(3) VIEW_LIB=$(4) \
	VIEW_INPUT=$(BANK_SOURCE) VIEW_SDC=sdc/jfu_bank.func.sdc VIEW_SPEF=$(BANK_SPEF) \
	VIEW_CLOCK_TREE=$(BANK_CLOCK_TREE) $(LAYOUT) flow/jfu_top/bank_views.tcl \
	  > $(TOP)/logs/bank_view_$(1).log 2>&1 || { tail -20 $(TOP)/logs/bank_view_$(1).log; exit 1; }
endef

$(BANK_LEF) $(call bank_lib,slow) &: flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(PERIOD_SOURCES) $(BANK_SOURCE)
	$(call bank_view,slow,$(KIT_LIB_SLOW),$(BANK_LEF),$(call bank_lib,slow))
$(call bank_lib,fast): flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(PERIOD_SOURCES) $(BANK_SOURCE)
	$(call bank_view,fast,$(KIT_LIB_FAST),,$@)
$(call bank_lib,typical): flow/jfu_top/bank_views.tcl sdc/jfu_bank.func.sdc sdc/jfu_bank.common.sdc $(PERIOD_SOURCES) $(BANK_SOURCE)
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

# AFTER PLACEMENT
# The top builds its own tree around the partitions and the FIFO SRAMs, and routes and
# finishes with the shared stages.
TOP_LATE_STAGES := 4_1_clock_tree:jfu_top/clock_tree:3_2_detail_place.odb \
                   5_1_global_route:global_route:4_1_clock_tree.odb \
                   5_2_detail_route:detail_route:5_1_global_route.odb \
                   5_3_eco:eco:5_2_detail_route.odb \
                   6_final:finish:5_3_eco.odb
$(foreach s,$(TOP_LATE_STAGES),$(eval $(call stage_rule,jfu_top,$(call field,$(s),1),$(call field,$(s),2),$(call field,$(s),3))))

$(TOP)/stamps/4_1_clock_tree: $(BANK_CLOCK_REPORT) flow/scan_reorder.tcl
$(TOP)/stamps/5_3_eco $(TOP)/stamps/6_final: $(ROUTED_TIMING)
$(TOP)/stamps/6_final: $(BANK_CLOCK_REPORT)

jfu_top-clock-tree: $(TOP)/4_1_clock_tree.odb
jfu_top-route: $(TOP)/5_2_detail_route.odb

# GDS
# The top is streamed with the partitions and SRAMs as empty cells, and the partition GDS
# then fills its cell.
$(TOP)/6_final_top.gds: $(TOP)/6_final.def flow/stream_gds.py
	STREAM_DEF=$(TOP)/6_final.def STREAM_GDS=$@ STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	STREAM_CELLS="$(foreach v,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)" \
	STREAM_MACROS="$(MACRO_NAMES) jfu_bank" STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(NICE) klayout -zz -r flow/stream_gds.py > $(TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }
	@grep "^STREAM " $(TOP)/logs/6_final_gds.log

$(TOP)/6_final.gds: $(TOP)/6_final_top.gds $(TOP)/6_final.def $(BANK_GDS) flow/jfu_top/merge_gds.py
	MERGE_TOP=$(TOP)/6_final_top.gds MERGE_DEF=$(TOP)/6_final.def MERGE_BLOCK=$(BANK_GDS) MERGE_OUT=$@ \
	  $(NICE) klayout -zz -r flow/jfu_top/merge_gds.py > $(TOP)/logs/6_final_merge.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_final_merge.log; exit 1; }
	@grep "^MERGE " $(TOP)/logs/6_final_merge.log

jfu_top-final: $(TOP)/6_final.gds

# EARLY SIGN-OFF
# CI holds the top constraints to the locked limits on the synthesized netlist. The placed DEF
# (TOP_EARLY_INPUT=$(TOP)/3_2_detail_place.def) adds the taps.
TOP_EARLY_INPUT ?= $(TOP)/1_synth.v
$(TOP)/%.def: $(TOP)/%.odb ;

ci-top-early: $(TOP_EARLY_INPUT) $(BANK_VIEW_FILES)
	signoff run -j $(THREADS) signoff/jfu_top.toml --early $(TOP_EARLY_INPUT)

# FLAT TIMING
# Both levels as netlists, each with its own parasitics, in both modes at both corners. The
# routed levels are the default; placed ones take FLAT_CLOCK_TREE=0, their netlists and the
# estimated files of the rules below.
FLAT := $(TOP)/flat
FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_BANK_NETLIST ?= $(BANK_FINAL)6_final.v
FLAT_CLOCK_TREE ?= 1
FLAT_TOP_SPEF_slow ?= $(TOP)/6_final.spef
FLAT_TOP_SPEF_fast ?= $(TOP)/6_final.spef
FLAT_BANK_SPEF_slow ?= $(BANK_SPEF)
FLAT_BANK_SPEF_fast ?= $(BANK_SPEF)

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
$(FLAT)/jfu_bank_slow.spef $(FLAT)/jfu_bank_fast.spef &: $(BANK)/3_2_detail_place.odb scripts/estimate_spef.tcl
	$(call estimated_spef,jfu_bank,$<,$(FLAT)/jfu_bank.spef)

# The top's last stage writes its netlist and parasitics beside its database.
$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

FLAT_INPUTS = scripts/flat_timing.tcl scripts/path_groups_lib.tcl $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) \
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
jfu_top-picture: $(TOP)/6_final.odb
	@mkdir -p doc/images $(TOP)/reports
	PICTURE_DEF=$(TOP)/6_final.def PICTURE_LEFS="$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)" \
	PICTURE_OUT=$(abspath $(TOP)/reports/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(NICE) openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -5 $(TOP)/logs/picture.log; exit 1; }
	convert $(TOP)/reports/layout.png -resize 800x -colors 64 doc/images/jfu_top.png

# FLOORPLAN CHECK
# The placed top against its floorplan and scan targets, and the same check refusing a turned
# partition, settings with a wide channel and signals on M8, and a loose and a renamed spare.
TOP_CHECK_DEF ?= $(TOP)/3_2_detail_place.def
TOP_NEGATIVE := $(TOP)/check_negative
check_top = CHECK_DEF=$(1) CHECK_SETTINGS=$(2) MACRO_LEFS="$(KIT_MACRO_LEFS) $(BANK_LEF)" \
  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

check-floorplan-top: $(TOP_CHECK_DEF)
	$(call check_top,$(TOP_CHECK_DEF),flow/jfu_top/settings.tcl)

check-floorplan-top-negative: $(TOP_CHECK_DEF)
	@mkdir -p $(TOP_NEGATIVE)
	@sed 's/^\(    - u_bank1 jfu_bank + [A-Z]* ( [0-9-]* [0-9-]* )\) FN ;/\1 N ;/' $(TOP_CHECK_DEF) > $(TOP_NEGATIVE)/turned.def
	@sed -f tests/cases/floorplan_spares.sed $(TOP_CHECK_DEF) > $(TOP_NEGATIVE)/spares.def
	@[ $$(diff $(TOP_CHECK_DEF) $(TOP_NEGATIVE)/spares.def | grep -c '^>') -ge 2 ] || \
	  { echo "NEGATIVE TEST FAILED: $(TOP_CHECK_DEF) holds no spare_g00_nand2_0 or spare_g00_flop_1 to change"; exit 1; }
	@{ cat flow/jfu_top/settings.tcl; echo 'set channel_width 14.0'; echo 'set signal_layers {M2 M8}'; } \
	  > $(TOP_NEGATIVE)/settings.tcl
	@for case in turned:$(TOP_NEGATIVE)/turned.def:flow/jfu_top/settings.tcl:"u_bank1 is turned R0, not MY" \
	  settings:$(TOP_CHECK_DEF):$(TOP_NEGATIVE)/settings.tcl:"over 12.0 um" \
	  settings:$(TOP_CHECK_DEF):$(TOP_NEGATIVE)/settings.tcl:"on M8, above M7" \
	  spares:$(TOP_NEGATIVE)/spares.def:flow/jfu_top/settings.tcl:"spare_g00_nand2_0 is PLACED, not fixed" \
	  spares:$(TOP_NEGATIVE)/spares.def:flow/jfu_top/settings.tcl:"spare_g00_nand2_0 at y 0.000 um stands outside the band" \
	  spares:$(TOP_NEGATIVE)/spares.def:flow/jfu_top/settings.tcl:"extra_flop_1 is a flop without scan"; do \
	  IFS=: read name def settings text <<< "$$case"; \
	  if $(call check_top,$$def,$$settings) > $(TOP_NEGATIVE)/$$name.log 2>&1; then \
	    echo "NEGATIVE TEST FAILED: $$name passed the check"; exit 1; fi; \
	  grep -q "$$text" $(TOP_NEGATIVE)/$$name.log || { tail -5 $(TOP_NEGATIVE)/$$name.log; \
	    echo "NEGATIVE TEST FAILED: $$name did not report $$text"; exit 1; }; \
	  echo "$$name: refused as expected ($$text)"; \
	done

# BUMPS
# Writes the feed points for the power.sources table of signoff/jfu_top.toml.
jfu_top-bumps: $(TOP)/3_2_detail_place.odb
	@echo "feed points in $(TOP)/reports/bumps.toml"
	@BUMP_DEF=$(TOP)/3_2_detail_place.def BUMP_LEFS="$(TECH_LEF) $(SC_LEFS) $(KIT_MACRO_LEFS) $(BANK_LEF)" \
	BUMP_OUT=$(TOP)/reports/bumps.toml $(NICE) openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  > $(TOP)/logs/bumps.log 2>&1 || { tail -5 $(TOP)/logs/bumps.log; exit 1; }

.PHONY: jfu_bank-views ci-top-early flat-timing jfu_top-picture jfu_top-bumps jfu_top-clock-tree jfu_top-route \
        jfu_top-final check-floorplan-top check-floorplan-top-negative

# METAL-ONLY ECO TRIAL
# The top's trial is timed, synthesized and streamed against the partition views and GDS that
# the base's build folder holds.
$(eval $(call eco_trial,jfu_top,design.json))
ECO_BANK_VIEWS := $(ECO_BASE)/jfu_top/bank
ECO_BANK_GDS := $(ECO_BASE)/jfu_bank/6_final.gds
$(jfu_top_TRIAL)/%: LIB_SLOW = $(KIT_LIB_SLOW) $(ECO_BANK_VIEWS)/jfu_bank_slow.lib
$(jfu_top_TRIAL)/%: LIB_FAST = $(KIT_LIB_FAST) $(ECO_BANK_VIEWS)/jfu_bank_fast.lib
$(jfu_top_TRIAL)/%: MACRO_LEFS = $(KIT_MACRO_LEFS) $(ECO_BANK_VIEWS)/jfu_bank.lef
jfu_top-spare-distance: LIB_SLOW = $(KIT_LIB_SLOW) $(ECO_BANK_VIEWS)/jfu_bank_slow.lib
jfu_top-spare-distance: LIB_FAST = $(KIT_LIB_FAST) $(ECO_BANK_VIEWS)/jfu_bank_fast.lib
jfu_top-spare-distance: MACRO_LEFS = $(KIT_MACRO_LEFS) $(ECO_BANK_VIEWS)/jfu_bank.lef

$(jfu_top_TRIAL)/6_final_top.gds: $(jfu_top_TRIAL)/6_final.def flow/stream_gds.py
	STREAM_DEF=$< STREAM_GDS=$@ STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	STREAM_CELLS="$(foreach v,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)" \
	STREAM_MACROS="$(MACRO_NAMES) jfu_bank" STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(NICE) klayout -zz -r flow/stream_gds.py > $(jfu_top_TRIAL)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(jfu_top_TRIAL)/logs/6_final_gds.log; exit 1; }
	@grep "^STREAM " $(jfu_top_TRIAL)/logs/6_final_gds.log

$(jfu_top_TRIAL)/6_final.gds: $(jfu_top_TRIAL)/6_final_top.gds $(jfu_top_TRIAL)/6_final.def $(ECO_BANK_GDS) \
                              flow/jfu_top/merge_gds.py
	MERGE_TOP=$(jfu_top_TRIAL)/6_final_top.gds MERGE_DEF=$(jfu_top_TRIAL)/6_final.def MERGE_BLOCK=$(ECO_BANK_GDS) \
	MERGE_OUT=$@ $(NICE) klayout -zz -r flow/jfu_top/merge_gds.py > $(jfu_top_TRIAL)/logs/6_final_merge.log 2>&1 \
	  || { tail -20 $(jfu_top_TRIAL)/logs/6_final_merge.log; exit 1; }
	@grep "^MERGE " $(jfu_top_TRIAL)/logs/6_final_merge.log

jfu_top-eco-trial: $(jfu_top_TRIAL)/6_final.gds $(jfu_top_TRIAL)/1_synth.v $(jfu_top_TRIAL)/design.json

jfu_top-eco-trial-signoff: jfu_top-eco-trial
	$(NICE) signoff run -j $(THREADS) -D build=$(ECO_BASE) -D bank=$(ECO_BASE)/jfu_bank \
	  -D bank_signoff=$(ECO_BASE)/signoff/jfu_bank -D trial=$(jfu_top_TRIAL) \
	  --out $(BUILD)/signoff/jfu_top_eco_trial --only $(ECO_CHECKS) signoff/jfu_top_eco_trial.toml

.PHONY: jfu_top-eco-trial jfu_top-eco-trial-signoff
