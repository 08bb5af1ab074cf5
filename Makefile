# ==============================================================================
# Makefile
# Seagull-RED views, synthesis and layout
# ==============================================================================

SHELL      := /bin/bash
BUILD      ?= build
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
KIT_LIBS   := $(PLATFORM)/lib/NLDM
VIEWS      := $(BUILD)/views
# Power plan of the layouts: 1.1, or release 1.0's grid and IR stage
POWER_PLAN ?= 1.1
# The slice macros' last clock buffer, BUFx12 unless a trial names another;
# set, it enters the stamp of the slice's clock stage alone, the one stage
# that reads it, and the later stages follow from their databases.
MACRO_CLOCK_BUFFER ?=
ifeq ($(filter 1.0 1.1,$(POWER_PLAN)),)
$(error POWER_PLAN must be 1.0 or 1.1)
endif

include tools/tools.mk
include tools/checks.mk
include tools/equiv.mk
include formal/model.mk

.PHONY: all slice slice-place slice-cts slice-route slice-gds slice-picture slice-views slice-ir-map top-ir-map check-slice check-memory-power \
        slice-ir-before top-ir-before ir-maps ir-hotspots \
        top-floorplan top-place ci-flow clean-slice clean-top FORCE
all: slice

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL        := $(sort $(wildcard rtl/*.v))
# The slice is built from its own units only, so that a change in the top's
# RTL does not redo the slice's layout.
SLICE_RTL  := $(sort rtl/sgr_slice.v rtl/sgr_bist_collar.v rtl/sgr_buf_ram.v rtl/sgr_icg.v $(wildcard rtl/sgr_lane*.v))
# Scripts that every level runs. A level's own hooks count only for that level,
# so that a change to the top's settings does not redo the slice's layout.
LEVEL_HOOKS = $(wildcard tools/hooks/$(1)_*.tcl)
FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl) $(filter-out tools/hooks/sgr_%,$(wildcard tools/hooks/*.tcl)))
MACRO      := fakeregfile_128x64
MACRO_LIB  := $(VIEWS)/$(MACRO).lib

# ------------------------------------------------------------------------------
# Libraries for synthesis
# ------------------------------------------------------------------------------
# RVT first: it gives the flops and clock gates. LVT and SLVT add logic cells.
LOGIC_GROUPS    := INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz \
                   OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS      := $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIBS)/asap7sc7p5t_,$(subst %,$(vt),$(LOGIC_GROUPS)))) \
                   $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_MACRO_LIBS = $(abspath $(MACRO_LIB))
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# each stamp holds the hashes of its inputs and is rewritten only when they
# differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Sign-off's own extraction of one layout stage: $(1) configuration, $(2) level
# folder, $(3) stage, $(4) further settings. The SPEF files lose their date
# line, so that the same layout gives the same stamp.
define signoff_parasitics
	signoff run $(1) --only parasitics -D build=$(BUILD) -D stage=$(3) $(4) -j $(THREADS) --out $(2)/$(3).signoff \
	    > $(2)/logs/$(3).parasitics.log 2>&1 || { tail -5 $(2)/logs/$(3).parasitics.log; exit 1; }
	rm -rf $(2)/$(3).parasitics
	mkdir -p $(2)/$(3).parasitics
	for spef in $(2)/$(3).signoff/parasitics/*.spef; do sed '/^\*DATE/d' $$spef > $(2)/$(3).parasitics/$$(basename $$spef); done
endef

# One layout stage: $(1) level folder, $(2) stage, $(3) previous database,
# $(4) script, $(5) further inputs, $(6) settings that this stage alone reads
define layout_stage
$(1)/$(2).stamp: $(3) $(5) $$(FLOW_LIB) FORCE
	$$(call stamp,$(POWER_PLAN)$(6))

$(1)/$(2).odb: $(1)/$(2).stamp
	$$(call run_layout,$(notdir $(1)),$(2),$(4),POWER_PLAN=$(POWER_PLAN) MACRO_CLOCK_BUFFER=$(MACRO_CLOCK_BUFFER))
endef

# Sign-off's extraction of a stage as a target: $(1) level folder, $(2) stage,
# $(3) configuration, $(4) further settings. The extraction follows from the
# layout alone, so a change to the configuration's checks redoes none.
define parasitics_stage
$(1)/$(2).parasitics.stamp: $(1)/$(2).odb FORCE
	$$(call stamp)

$(1)/$(2).parasitics/SS.spef: $(1)/$(2).parasitics.stamp
	$$(call signoff_parasitics,$(3),$(1),$(2),$(4))
endef

# ------------------------------------------------------------------------------
# Memory view
# ------------------------------------------------------------------------------
$(VIEWS)/$(MACRO).stamp: scripts/memory_power_lib.tcl $(KIT_LIBS)/$(MACRO).lib FORCE
	$(call stamp)

$(MACRO_LIB): $(VIEWS)/$(MACRO).stamp
	tclsh scripts/memory_power_lib.tcl $(KIT_LIBS)/$(MACRO).lib $@

check-memory-power: $(MACRO_LIB)
	MEMORY_LIB=$(MACRO_LIB) sta -no_init -exit scripts/memory_power_check.tcl

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
SLICE      := $(BUILD)/sgr_slice
SLICE_SDC  := $(wildcard constraints/sgr_slice/*.sdc)
SLICE_FLOW := $(wildcard flow/sgr_slice/*.tcl) $(call LEVEL_HOOKS,sgr_slice)

$(SLICE)/1_synth.stamp: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl $(MACRO_LIB) FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run_synthesis,sgr_slice,$(abspath $(SLICE_RTL)),$(abspath constraints/sgr_slice/flow.sdc),$(abspath $(SLICE)/1_synth))
	cp $(SLICE)/1_synth/sgr_slice.v $@

$(eval $(call layout_stage,$(SLICE),2_floorplan,$(SLICE)/1_synth.v,flow/sgr_slice/floorplan.tcl,$(SLICE_SDC) $(SLICE_FLOW) $(MACRO_LIB)))
$(eval $(call layout_stage,$(SLICE),3_scan,$(SLICE)/2_floorplan.odb,flow/lib/scan_insert.tcl,$(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),4_gplace,$(SLICE)/3_scan.odb,flow/lib/global_place.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),5_place,$(SLICE)/4_gplace.odb,flow/lib/detail_place.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),6_cts,$(SLICE)/5_place.odb,flow/sgr_slice/clock.tcl,$(SLICE_SDC) $(SLICE_FLOW),$(if $(MACRO_CLOCK_BUFFER), macro clock $(MACRO_CLOCK_BUFFER))))
$(eval $(call layout_stage,$(SLICE),7_groute,$(SLICE)/6_cts.odb,flow/lib/global_route.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),8_route,$(SLICE)/7_groute.odb,flow/lib/detail_route.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),9_fill,$(SLICE)/8_route.odb,flow/lib/fill.tcl,$(SLICE_SDC) $(SLICE_FLOW)))

# The ECO works on sign-off's own extraction of the filled layout, which reads
# the slice's paths about 35 ps faster than the flow's.
$(eval $(call parasitics_stage,$(SLICE),9_fill,signoff/sgr_slice.toml))
$(eval $(call parasitics_stage,$(SLICE),10_eco,signoff/sgr_slice.toml))
$(eval $(call parasitics_stage,$(SLICE),11_ir,signoff/sgr_slice.toml))

$(SLICE)/10_eco.stamp: $(SLICE)/9_fill.odb $(SLICE)/9_fill.parasitics/SS.spef $(SLICE_SDC) $(SLICE_FLOW) $(FLOW_LIB) FORCE
	$(call stamp,$(POWER_PLAN))

$(SLICE)/10_eco.odb: $(SLICE)/10_eco.stamp
	$(call run_layout,sgr_slice,10_eco,flow/sgr_slice/eco.tcl,ECO_PARASITICS=$(abspath $(SLICE)/9_fill.parasitics) POWER_PLAN=$(POWER_PLAN))

# Release 1.0's IR stage frees sites around the clock buffers on the routed
# database. Plan 1.1 builds its remedy into the grid and the global-route
# stage, and its last stage is the ECO.
$(SLICE)/11_ir.stamp: $(SLICE)/10_eco.odb $(SLICE_SDC) $(SLICE_FLOW) $(FLOW_LIB) FORCE
	$(call stamp)

$(SLICE)/11_ir.odb: $(SLICE)/11_ir.stamp
	$(call run_layout,sgr_slice,11_ir,flow/lib/ir_repair.tcl,POWER_PLAN=$(POWER_PLAN))

SLICE_FINAL := $(if $(filter 1.0,$(POWER_PLAN)),11_ir,10_eco)

slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-route: $(SLICE)/$(SLICE_FINAL).odb
slice-gds: $(SLICE)/$(SLICE_FINAL).gds
slice: slice-gds slice-views slice-picture

# The cells' own GDS replaces their LEF views. The buffer macro has no layout
# in the kit and stays an empty cell.
SLICE_GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM)/lef/$(MACRO).lef
SLICE_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/%.gds: $(SLICE)/%.odb flow/lib/stream_gds.py
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(SLICE)/$*.def -rd out=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS)" \
	    -rd gds="$(SLICE_GDS_CELLS)" -rd allow_empty='$(MACRO)' > $(SLICE)/logs/gds.log 2>&1 \
	    || { tail -5 $(SLICE)/logs/gds.log; exit 1; }
	tail -1 $(SLICE)/logs/gds.log

slice-picture: $(BUILD)/sgr_slice.png
$(BUILD)/sgr_slice.png: $(SLICE)/$(SLICE_FINAL).gds flow/sgr_slice/picture.py
	klayout -zz -r flow/sgr_slice/picture.py -rd gds=$(SLICE)/$(SLICE_FINAL).gds -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	    -rd out=$@ > $(SLICE)/logs/picture.log 2>&1 || { tail -5 $(SLICE)/logs/picture.log; exit 1; }

# Static IR drop of the last sign-off run, against the slice's limit at the
# typical corner's supply, which both levels' maps share
IR_VOLT       := 0.7
SLICE_IR      := $(BUILD)/signoff/sgr_slice/ir
SLICE_IR_PCT  := 0.4
slice-ir-map: $(BUILD)/sgr_slice_ir.png
$(BUILD)/sgr_slice_ir.png: $(SLICE_IR)/VDD.voltage.csv $(SLICE_IR)/VSS.voltage.csv flow/lib/ir_map.py
	python3 flow/lib/ir_map.py $(IR_VOLT) $(SLICE_IR_PCT) $@ $(SLICE_IR)/VDD.voltage.csv $(SLICE_IR)/VSS.voltage.csv

# The same maps of release 1.0's power plan, from sign-off on layouts built
# with POWER_PLAN=1.0 in a folder of their own: $(1) level, $(2) the level's
# limit in percent, $(3) further settings. The top's power counts each slice
# with its own whole run's, which it looks for in that folder, so the slice
# gets a whole run and the top its power and IR checks alone.
BEFORE_BUILD := $(BUILD)/plan-1.0
COMMA        := ,
IR_BEFORE    := $(BEFORE_BUILD)/signoff

$(BEFORE_BUILD)/sgr_slice/11_ir.gds $(BEFORE_BUILD)/sgr_top/11_ir.gds: FORCE
	$(MAKE) --no-print-directory POWER_PLAN=1.0 BUILD=$(BEFORE_BUILD) $@

define ir_before_maps
$(IR_BEFORE)/$(1)/ir/VDD.voltage.csv: $(BEFORE_BUILD)/$(1)/11_ir.gds
	signoff run signoff/$(1).toml -D build=$(BEFORE_BUILD) -D stage=11_ir $(3) -j $(THREADS) \
	    --out $(IR_BEFORE)/$(1) > $(BEFORE_BUILD)/$(1)/logs/ir.log 2>&1 || { tail -5 $(BEFORE_BUILD)/$(1)/logs/ir.log; exit 1; }

$(BUILD)/$(1)_ir_before.png: $(IR_BEFORE)/$(1)/ir/VDD.voltage.csv flow/lib/ir_map.py
	python3 flow/lib/ir_map.py $(IR_VOLT) $(2) $$@ $(IR_BEFORE)/$(1)/ir/VDD.voltage.csv $(IR_BEFORE)/$(1)/ir/VSS.voltage.csv
endef

slice-ir-before: $(BUILD)/sgr_slice_ir_before.png
$(eval $(call ir_before_maps,sgr_slice,$(SLICE_IR_PCT),))

check-slice: $(SLICE)/5_place.odb
	tclsh scripts/check_floorplan.tcl $(SLICE) 5_place
	tclsh scripts/slvt_share.tcl $(SLICE)/5_place.v

clean-slice:
	rm -rf $(SLICE)

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own.
SLICE_VIEW_STAGE := $(SLICE_FINAL)
SLICE_VIEWS      := $(VIEWS)/sgr_slice.lef $(VIEWS)/sgr_slice_slow.lib $(VIEWS)/sgr_slice_typical.lib \
                    $(VIEWS)/sgr_slice_fast.lib

# The views are timed on sign-off's own extraction of the final slice, so that
# the top reads the slice as sign-off does.
VIEW_SPEFS := $(SLICE)/$(SLICE_VIEW_STAGE).parasitics

$(VIEWS)/sgr_slice.stamp: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(VIEW_SPEFS)/SS.spef $(SLICE_SDC) $(SLICE_FLOW) $(FLOW_LIB) FORCE
	$(call stamp,$(SLICE_VIEW_STAGE))

# The slow session also writes the abstract and the netlist for flat timing.
$(VIEWS)/sgr_slice_slow.lib $(VIEWS)/sgr_slice.lef $(VIEWS)/sgr_slice.v &: $(VIEWS)/sgr_slice.stamp
	$(call run_layout,sgr_slice,views_slow,flow/lib/write_views.tcl,VIEW_CORNER=slow VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_PARASITICS=$(abspath $(VIEW_SPEFS)) POWER_PLAN=$(POWER_PLAN))

$(VIEWS)/sgr_slice_typical.lib: $(VIEWS)/sgr_slice.stamp
	$(call run_layout,sgr_slice,views_typical,flow/lib/write_views.tcl,VIEW_CORNER=typical VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_PARASITICS=$(abspath $(VIEW_SPEFS)) POWER_PLAN=$(POWER_PLAN))

$(VIEWS)/sgr_slice_fast.lib: $(VIEWS)/sgr_slice.stamp
	$(call run_layout,sgr_slice,views_fast,flow/lib/write_views.tcl,VIEW_CORNER=fast VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_PARASITICS=$(abspath $(VIEW_SPEFS)) POWER_PLAN=$(POWER_PLAN))

slice-views: $(SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The slice is a black box in synthesis, timed by its slow view.
TOP        := $(BUILD)/sgr_top
TOP_SDC    := $(wildcard constraints/sgr_top/*.sdc)
TOP_FLOW   := $(wildcard flow/sgr_top/*.tcl) $(call LEVEL_HOOKS,sgr_top)

# The top runs on fewer threads than the slice, so that both can run at once.
$(TOP)/%: private THREADS := $(TOP_THREADS)

$(TOP)/1_synth.stamp: $(RTL) $(TOP_SDC) tools/synth.tcl $(VIEWS)/sgr_slice_slow.lib FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	$(call run_synthesis,sgr_top,$(abspath $(RTL)),$(abspath constraints/sgr_top/flow.sdc),$(abspath $(TOP)/1_synth),sgr_slice,$(abspath $(VIEWS)/sgr_slice_slow.lib))
	cp $(TOP)/1_synth/sgr_top.v $@

$(eval $(call layout_stage,$(TOP),2_floorplan,$(TOP)/1_synth.v,flow/sgr_top/floorplan.tcl,$(TOP_SDC) $(TOP_FLOW) $(SLICE_VIEWS)))
$(eval $(call layout_stage,$(TOP),3_scan,$(TOP)/2_floorplan.odb,flow/lib/scan_insert.tcl,$(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),4_gplace,$(TOP)/3_scan.odb,flow/lib/global_place.tcl,$(TOP_SDC) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),5_place,$(TOP)/4_gplace.odb,flow/lib/detail_place.tcl,$(TOP_SDC) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),6_cts,$(TOP)/5_place.odb,flow/sgr_top/clock.tcl,$(TOP_SDC) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),7_groute,$(TOP)/6_cts.odb,flow/sgr_top/global_route.tcl,$(TOP_SDC) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),8_route,$(TOP)/7_groute.odb,flow/lib/detail_route.tcl,$(TOP_SDC) $(TOP_FLOW)))
$(eval $(call layout_stage,$(TOP),9_fill,$(TOP)/8_route.odb,flow/lib/fill.tcl,$(TOP_SDC) $(TOP_FLOW)))

# As at the slice, the ECO works on sign-off's own extraction.
TOP_SIGNOFF_VARS := -D slice_views=$(VIEWS) -D slice_stage=$(SLICE_FINAL)
$(eval $(call parasitics_stage,$(TOP),9_fill,signoff/sgr_top.toml,$(TOP_SIGNOFF_VARS)))
$(eval $(call parasitics_stage,$(TOP),10_eco,signoff/sgr_top.toml,$(TOP_SIGNOFF_VARS)))
$(eval $(call parasitics_stage,$(TOP),11_ir,signoff/sgr_top.toml,$(TOP_SIGNOFF_VARS)))

$(TOP)/10_eco.stamp: $(TOP)/9_fill.odb $(TOP)/9_fill.parasitics/SS.spef $(TOP_SDC) $(TOP_FLOW) $(FLOW_LIB) FORCE
	$(call stamp,$(POWER_PLAN))

$(TOP)/10_eco.odb: $(TOP)/10_eco.stamp
	$(call run_layout,sgr_top,10_eco,flow/sgr_top/eco.tcl,ECO_PARASITICS=$(abspath $(TOP)/9_fill.parasitics) POWER_PLAN=$(POWER_PLAN))

$(TOP)/11_ir.stamp: $(TOP)/10_eco.odb $(TOP_SDC) $(TOP_FLOW) $(FLOW_LIB) FORCE
	$(call stamp)

$(TOP)/11_ir.odb: $(TOP)/11_ir.stamp
	$(call run_layout,sgr_top,11_ir,flow/lib/ir_repair.tcl,POWER_PLAN=$(POWER_PLAN))

TOP_FINAL := $(if $(filter 1.0,$(POWER_PLAN)),11_ir,10_eco)

.PHONY: top-cts top-route top-gds top-ir top-picture
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/$(TOP_FINAL).odb
# Static IR drop of the top's last whole sign-off run, against the top's share
# of the limit at the typical corner's supply
TOP_IR      := $(BUILD)/signoff/sgr_top/ir
TOP_IR_PCT  := 2.0
top-ir-map: $(BUILD)/sgr_top_ir.png
$(BUILD)/sgr_top_ir.png: $(TOP_IR)/VDD.voltage.csv $(TOP_IR)/VSS.voltage.csv flow/lib/ir_map.py
	python3 flow/lib/ir_map.py $(IR_VOLT) $(TOP_IR_PCT) $@ $(TOP_IR)/VDD.voltage.csv $(TOP_IR)/VSS.voltage.csv

top-ir-before: $(BUILD)/sgr_top_ir_before.png
$(IR_BEFORE)/sgr_top/ir/VDD.voltage.csv: $(IR_BEFORE)/sgr_slice/ir/VDD.voltage.csv
$(eval $(call ir_before_maps,sgr_top,$(TOP_IR_PCT),--only power$(COMMA)ir -D slice_views=$(BEFORE_BUILD)/views -D slice_stage=11_ir))

# Every IR map that the hand-off takes: both levels, before (plan 1.0) and
# after (the last whole sign-off runs), on one colour scale per level
ir-maps: $(BUILD)/sgr_slice_ir.png $(BUILD)/sgr_top_ir.png $(BUILD)/sgr_slice_ir_before.png $(BUILD)/sgr_top_ir_before.png

# Hot spots of both levels, plan 1.0 against the last sign-off runs: the
# worst drop and the worst excesses over the clock tree and the lane
# (specification, section 10.1)
ir-hotspots: $(IR_BEFORE)/sgr_slice/ir/VDD.voltage.csv $(IR_BEFORE)/sgr_top/ir/VDD.voltage.csv
	python3 scripts/ir_hotspots.py $(IR_VOLT) $(SLICE_IR_PCT) $(IR_BEFORE)/sgr_slice/ir $(BEFORE_BUILD)/sgr_slice/11_ir.def \
	    $(SLICE_IR) $(SLICE)/$(SLICE_FINAL).def $(BUILD)/ir_hotspots_slice.csv
	python3 scripts/ir_hotspots.py $(IR_VOLT) $(TOP_IR_PCT) $(IR_BEFORE)/sgr_top/ir $(BEFORE_BUILD)/sgr_top/11_ir.def \
	    $(TOP_IR) $(TOP)/$(TOP_FINAL).def $(BUILD)/ir_hotspots_top.csv

# Sign-off's own extraction of the final top is built too, for flat timing
# across the levels.
top-gds: $(TOP)/$(TOP_FINAL).gds $(TOP)/$(TOP_FINAL).parasitics/SS.spef
top-ir: $(TOP)/$(TOP_IR_STAGE).ir_draw.json
top-picture: $(BUILD)/sgr_top.png

# Early IR drop at virus power on the placed top, or on TOP_IR_STAGE. Each
# slice draws the vectorless virus power of the database that its views come
# from, or SLICE_MW where given, at the centres of its supply pins as
# sign-off draws it (ir_draw.json); ir.json keeps the solver's own figures,
# with each slice's current spread over all its pin nodes.
TOP_IR_STAGE ?= 5_place
SLICE_MW     ?=
$(TOP)/slice_power.json: $(SLICE)/$(SLICE_VIEW_STAGE).odb flow/sgr_top/slice_power.tcl flow/sgr_top/virus.tcl
	$(call run_layout,sgr_top,slice_power,flow/sgr_top/slice_power.tcl,SLICE_BUILD_DIR=$(abspath $(SLICE)) POWER_STAGE=$(SLICE_VIEW_STAGE) POWER_OUT=$(abspath $@))

# A given SLICE_MW is no file, so the estimate is then always redone.
$(TOP)/$(TOP_IR_STAGE).ir.json: $(TOP)/$(TOP_IR_STAGE).odb $(TOP)/slice_power.json flow/sgr_top/ir.tcl flow/sgr_top/virus.tcl \
                                $(if $(SLICE_MW),FORCE)
	$(call run_layout,sgr_top,ir,flow/sgr_top/ir.tcl,IR_STAGE=$(TOP_IR_STAGE) SLICE_POWER=$(abspath $(TOP)/slice_power.json) SLICE_MW=$(SLICE_MW))

$(TOP)/$(TOP_IR_STAGE).ir_draw.json: $(TOP)/$(TOP_IR_STAGE).ir.json flow/sgr_top/ir_draw.py
	OPENBLAS_NUM_THREADS=$(TOP_THREADS) python3 flow/sgr_top/ir_draw.py $(IR_VOLT) u_slice $@ \
	    VDD=$(TOP)/ir/$(TOP_IR_STAGE).VDD.sp VSS=$(TOP)/ir/$(TOP_IR_STAGE).VSS.sp

# The slices' GDS replaces their abstract.
$(TOP)/%.gds: $(TOP)/%.odb $(SLICE)/$(SLICE_FINAL).gds flow/lib/stream_gds.py
	klayout -zz -r flow/lib/stream_gds.py -rd def=$(TOP)/$*.def -rd out=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(SLICE_GDS_LEFS) $(abspath $(VIEWS)/sgr_slice.lef)" \
	    -rd gds="$(SLICE_GDS_CELLS) $(abspath $(SLICE)/$(SLICE_FINAL).gds)" -rd allow_empty='$(MACRO)' > $(TOP)/logs/gds.log 2>&1 \
	    || { tail -5 $(TOP)/logs/gds.log; exit 1; }
	tail -1 $(TOP)/logs/gds.log

$(BUILD)/sgr_top.png: $(TOP)/$(TOP_FINAL).odb flow/sgr_top/picture.py
	DEF_FILE=$(abspath $(TOP)/$(TOP_FINAL).def) IMAGE=$(abspath $@) VIEWS_DIR=$(abspath $(VIEWS)) FLOW_HOME=$(FLOW_HOME) \
	    klayout -zz -r flow/sgr_top/picture.py > $(TOP)/logs/picture.log 2>&1 || { tail -5 $(TOP)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------
# The slice through global placement, then its floorplan, scan and threshold
# targets
ci-flow: $(SLICE)/4_gplace.odb
	tclsh scripts/check_floorplan.tcl $(SLICE) 4_gplace
	tclsh scripts/slvt_share.tcl $(SLICE)/1_synth.v
	tclsh scripts/slvt_share.tcl $(SLICE)/4_gplace.v

# The CI flow's last netlist against the slice RTL, with scan held off and its
# outputs left out of both sides. Placement repair swaps some flops to LVT and
# SLVT, which synthesis never uses, so their libraries are read too.
EQUIV      := $(BUILD)/equiv
EQUIV_LIBS  = $(SYNTH_LIBS) $(foreach vt,LVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(MACRO_LIB)

.PHONY: ci ci-model ci-function ci-mutants ci-slice-bench equiv-slice equiv-top ci-early-slice ci-early-top
equiv-slice: $(SLICE)/4_gplace.odb
	$(call run_equiv,sgr_slice,$(abspath $(SLICE_RTL)),$(abspath $(SLICE)/4_gplace.v),$(abspath $(SLICE)/1_synth/stages),$(EQUIV)/sgr_slice,core_clk,scan_en=0 test_mode=0,scan_out,$(EQUIV_LIBS))

# The top's synthesized netlist against its RTL, with the eight slices compared
# at their pins.
CI_TOP_SYNTH := $(BUILD)/ci/sgr_top_synth
TOP_CLOCKS   := core_clk hclk tck

equiv-top: $(CI_TOP_SYNTH)/sgr_top.v
	$(call run_equiv,sgr_top,$(abspath $(RTL)),$(abspath $(CI_TOP_SYNTH)/sgr_top.v),$(abspath $(CI_TOP_SYNTH)/stages),$(EQUIV)/sgr_top,$(TOP_CLOCKS),scan_en=0 test_mode=0,scan_out,$(EQUIV_LIBS),sgr_slice)

# The checks of the sources share no files with the flow and run beside it,
# and the top's mutants, the longest step, run beside both from the start.
# Each step runs in a make of its own with its log in build/ci. A failed step
# fails the whole, but the later steps of its chain still run and are counted.
CI_SOURCE_STEPS := ci-model ci-function
CI_MUTANT_STEPS := ci-mutants
CI_FLOW_STEPS   := ci-flow equiv-slice ci-early-slice check-slice ci-early-top equiv-top ci-slice-bench
CI_CORES        ?= 4
CI_MUTANT_CORES ?= 8

ci:
	@rm -rf $(BUILD)/ci/results
	@mkdir -p $(BUILD)/ci/results
	@run_steps() { \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	        echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee $(BUILD)/ci/results/$$step; \
	    done; \
	}; \
	run_steps $(CI_SOURCE_STEPS) & \
	run_steps $(CI_MUTANT_STEPS) & \
	run_steps $(CI_FLOW_STEPS); \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_SOURCE_STEPS) $(CI_MUTANT_STEPS) $(CI_FLOW_STEPS); do \
	    if grep -qs '^PASS' $(BUILD)/ci/results/$$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "$$step:"; \
	        tail -15 $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

PYTHON ?= python3

ci-model:
	$(PYTHON) -m pytest -q model/

# The top's configuration holds every RTL unit, so its mutants are drawn and
# its line and branch coverage counted over the whole design.
ci-function:
	signoff run signoff/sgr_top.toml -j $(CI_CORES) --only lock,design,bench,coverage --out $(BUILD)/ci/function

ci-mutants:
	signoff run signoff/sgr_top.toml -j $(CI_MUTANT_CORES) --only mutants --out $(BUILD)/ci/mutants

# The slice's own testbench, the design's bench of the slice, which reads the
# model's vectors at the slice's ports
ci-slice-bench:
	signoff run signoff/sgr_slice.toml -j $(CI_CORES) --only design,bench --out $(BUILD)/ci/slice-bench

ci-early-slice: $(SLICE)/4_gplace.odb
	signoff run signoff/sgr_slice.toml -j $(CI_CORES) --early $(SLICE)/4_gplace.def --out $(BUILD)/ci/early-slice

# CI checks the top's constraints on a netlist synthesized with the slice as a
# black box, so that it needs no routed slice; the slice then has its RTL's
# ports and no timing arcs.
$(CI_TOP_SYNTH)/sgr_top.v: $(RTL) $(TOP_SDC) tools/synth.tcl $(MACRO_LIB)
	$(call run_synthesis,sgr_top,$(abspath $(RTL)),$(abspath constraints/sgr_top/flow.sdc),$(abspath $(CI_TOP_SYNTH)),sgr_slice,)

ci-early-top: signoff/sgr_top.toml $(CI_TOP_SYNTH)/sgr_top.v
	signoff run signoff/sgr_top.toml -j $(CI_CORES) -D slice_views=$(BUILD)/ci/no_views --early $(CI_TOP_SYNTH)/sgr_top.v --out $(BUILD)/ci/early-top

FORCE:

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
# The checks read the databases and netlists as the flow left them and build
# nothing of the flow; a missing input fails. The *-broken targets run each
# check on a damaged copy and pass only when the check fails.
CHECKS            := $(BUILD)/checks
# The scan shift check reads the netlists that are handed off: the final
# stage of each level, after the clock tree, hold repair and the ECO.
CHECK_SLICE_STAGE ?= $(SLICE_FINAL)
CHECK_TOP_STAGE   ?= $(TOP_FINAL)
# Flat timing reads the routed levels on sign-off's own extraction of each;
# placed stages are read on placement estimates, with ideal clocks unless
# FLAT_CLOCK_BUILT is 1.
FLAT_SLICE_STAGE  ?= $(SLICE_FINAL)
FLAT_TOP_STAGE    ?= $(TOP_FINAL)
FLAT_ROUTED       := $(and $(filter 10_eco 11_ir,$(FLAT_SLICE_STAGE)),$(filter 10_eco 11_ir,$(FLAT_TOP_STAGE)))
FLAT_CLOCK_BUILT  ?= $(if $(FLAT_ROUTED),1,0)
CHECK_ENV         := FLOW_HOME=$(FLOW_HOME)
XRESET_MODELS     := models/fakeregfile_128x64.v

.PHONY: checks checks-broken check-hotspots-broken check-scan-slice check-scan-top check-scan-broken \
        check-xreset check-xreset-netlist check-xreset-broken check-flat-timing \
        check-cells check-cells-broken check-ir check-ir-broken cell-units check-cell-units-broken

checks: check-scan-slice check-scan-top check-xreset check-xreset-netlist \
        check-flat-timing check-cells check-ir check-port-buffers
checks-broken: check-scan-broken check-xreset-broken check-cells-broken check-ir-broken check-flat-broken check-hotspots-broken \
               check-cell-units-broken check-slice-bench-lanes-broken check-port-buffers-broken

# Expect a failure: $(1) command, $(2) log, $(3) line that the failure must print
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL the damaged input passed"; exit 1; fi
	@grep -E "^(FAIL|CHAIN|SCAN|XRESET)" $(2) | head -40
	@grep -q -E "$(3)" $(2) || { echo "FAIL the damaged input failed for another reason, see $(2)"; exit 1; }
	@echo "PASS the damaged input fails"
endef

# Scan shift through every chain
check-scan-slice:
	$(CHECK_ENV) tclsh scripts/scan_shift.tcl $(CHECKS)/scan/sgr_slice $(SLICE)/4_gplace.chains.json \
	    "$(CHECK_SIM)" $(SLICE)/$(CHECK_SLICE_STAGE).v

check-scan-top:
	$(CHECK_ENV) tclsh scripts/scan_shift.tcl $(CHECKS)/scan/sgr_top $(TOP)/4_gplace.chains.json \
	    "$(CHECK_SIM)" $(TOP)/$(CHECK_TOP_STAGE).v $(SLICE)/$(CHECK_SLICE_STAGE).v

check-scan-broken:
	tclsh tests/scan/break_chain.tcl $(SLICE)/$(CHECK_SLICE_STAGE).v $(CHECKS)/scan/broken/sgr_slice.v
	$(call expect_failure,$(CHECK_ENV) tclsh scripts/scan_shift.tcl $(CHECKS)/scan/broken $(SLICE)/4_gplace.chains.json \
	    "$(CHECK_SIM)" $(CHECKS)/scan/broken/sgr_slice.v,$(CHECKS)/scan/broken.log,^SCAN FAIL)

# Control outputs after each reset, on the RTL and on the synthesized netlists
check-xreset:
	$(CHECK_ENV) tclsh scripts/xreset.tcl $(CHECKS)/xreset/rtl "$(CHECK_SIM)" $(XRESET_MODELS) $(RTL)

check-xreset-netlist:
	$(CHECK_ENV) tclsh scripts/xreset.tcl $(CHECKS)/xreset/netlist "$(CHECK_SIM)" -cells \
	    $(XRESET_MODELS) $(SLICE)/1_synth.v $(TOP)/1_synth.v

# The damaged copy loses the reset of the owed-credit counters.
check-xreset-broken:
	rm -rf $(CHECKS)/xreset/broken_rtl
	mkdir -p $(CHECKS)/xreset/broken_rtl
	cp $(RTL) $(CHECKS)/xreset/broken_rtl/
	sed -i '/owed *<= DEPTH\[7:0\];/d' $(CHECKS)/xreset/broken_rtl/sgr_credit.v
	! cmp -s rtl/sgr_credit.v $(CHECKS)/xreset/broken_rtl/sgr_credit.v
	$(call expect_failure,$(CHECK_ENV) tclsh scripts/xreset.tcl $(CHECKS)/xreset/broken "$(CHECK_SIM)" \
	    $(XRESET_MODELS) $(addprefix $(CHECKS)/xreset/broken_rtl/,$(notdir $(RTL))),$(CHECKS)/xreset/broken.log,unknown ing_credit [1-9])

# Flat timing of both levels, every corner and mode
FLAT_SETTINGS = BUILD_DIR=$(abspath $(CHECKS)/flat) VIEWS_DIR=$(abspath $(VIEWS)) FLOW_HOME=$(FLOW_HOME) \
    FLAT_TOP_NETLIST=$(TOP)/$(FLAT_TOP_STAGE).v FLAT_SLICE_NETLIST=$(SLICE)/$(FLAT_SLICE_STAGE).v \
    FLAT_CLOCK_BUILT=$(FLAT_CLOCK_BUILT)

check-flat-timing:
	@rm -rf $(CHECKS)/flat
	@mkdir -p $(CHECKS)/flat
ifeq ($(FLAT_ROUTED),)
	@for level in sgr_slice:$(SLICE):$(FLAT_SLICE_STAGE) sgr_top:$(TOP):$(FLAT_TOP_STAGE); do \
	    IFS=: read design folder stage <<< "$$level"; \
	    DESIGN=$$design BUILD_DIR=$(abspath .)/$$folder VIEWS_DIR=$(abspath $(VIEWS)) FLOW_HOME=$(FLOW_HOME) \
	    FLAT_STAGE=$$stage FLAT_OUT=$(abspath $(CHECKS)/flat) \
	    $(CHECK_TIMER) scripts/flat_parasitics.tcl > $(CHECKS)/flat/$$design.parasitics.log 2>&1 \
	    || { grep "^FAIL" $(CHECKS)/flat/$$design.parasitics.log; tail -3 $(CHECKS)/flat/$$design.parasitics.log; exit 1; }; \
	done
else
	@for corner in slow:SS fast:FF; do \
	    IFS=: read name tag <<< "$$corner"; \
	    for level in sgr_slice:$(SLICE):$(FLAT_SLICE_STAGE) sgr_top:$(TOP):$(FLAT_TOP_STAGE); do \
	        IFS=: read design folder stage <<< "$$level"; \
	        spef=$$folder/$$stage.parasitics/$$tag.spef; \
	        test -s $$spef || { echo "FAIL missing $$spef"; exit 1; }; \
	        ln -s "$$(realpath -s $$spef)" $(CHECKS)/flat/$${design}_$$name.spef; \
	    done; \
	done
endif
	@status=0; \
	for corner in slow fast; do for mode in func shift mbist; do \
	    $(FLAT_SETTINGS) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_TOP_SPEF=$(CHECKS)/flat/sgr_top_$$corner.spef FLAT_SLICE_SPEF=$(CHECKS)/flat/sgr_slice_$$corner.spef \
	    FLAT_REPORT=$(CHECKS)/flat/$$mode.$$corner.rpt \
	    $(CHECK_TIMER) scripts/flat_timing.tcl > $(CHECKS)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	    cat $(CHECKS)/flat/$$mode.$$corner.rpt 2>/dev/null || { echo "FAIL no report, see $(CHECKS)/flat/$$mode.$$corner.log"; status=1; }; \
	done; done; \
	exit $$status

# The damaged input is the final levels read as if their clocks were ideal:
# the skew then cannot be measured, and the check must fail.
check-flat-broken:
	$(call expect_failure,$(FLAT_SETTINGS) FLAT_CLOCK_BUILT=0 FLAT_CORNER=slow FLAT_MODE=func \
	    FLAT_TOP_SPEF=$(TOP)/$(FLAT_TOP_STAGE).parasitics/SS.spef FLAT_SLICE_SPEF=$(SLICE)/$(FLAT_SLICE_STAGE).parasitics/SS.spef \
	    FLAT_REPORT=$(CHECKS)/flat_broken/func.slow.rpt $(CHECK_TIMER) scripts/flat_timing.tcl,$(CHECKS)/flat_broken/func.slow.log,^FAIL clocks are ideal)

# SLVT share, placed cells and utilization of both levels
# They count the final, routed databases unless told otherwise.
CELLS_SLICE_STAGE ?= $(SLICE_FINAL)
CELLS_TOP_STAGE   ?= $(TOP_FINAL)
check-cells:
	tclsh scripts/cell_share.tcl $(SLICE) $(CELLS_SLICE_STAGE) $(TOP) $(CELLS_TOP_STAGE)

# The damaged copy has every RVT cell of the slice swapped to SLVT.
check-cells-broken:
	@mkdir -p $(CHECKS)/cells
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SLICE)/$(CHECK_SLICE_STAGE).v > $(CHECKS)/cells/$(CHECK_SLICE_STAGE).v
	cp $(SLICE)/$(CHECK_SLICE_STAGE).cells.json $(CHECKS)/cells/
	$(call expect_failure,tclsh scripts/cell_share.tcl $(CHECKS)/cells $(CHECK_SLICE_STAGE) $(CHECKS)/cells $(CHECK_SLICE_STAGE),$(CHECKS)/cells/broken.log,^FAIL SLVT share of all cells)

# Cells and area by unit after synthesis and placement of both levels, each
# table's total held to the stage's own count. The top counts each slice with
# the slice's cells at the same stage.
UNITS        ?= $(BUILD)/cell_units
UNITS_LEVELS ?= sgr_slice sgr_top
UNITS_SLICE  ?= $(SLICE)
UNITS_TOP    ?= $(TOP)
UNITS_VIEWS  ?= $(VIEWS)
UNITS_ENV     = VIEWS_DIR=$(abspath $(UNITS_VIEWS)) FLOW_HOME=$(FLOW_HOME)

cell-units:
	@rm -rf $(UNITS)
	@mkdir -p $(UNITS)
	@status=0; \
	for level in $(UNITS_LEVELS); do for stage in 1_synth 5_place; do \
	    folder=$(UNITS_TOP); lanes=; \
	    if [ $$level = sgr_slice ]; then folder=$(UNITS_SLICE); fi; \
	    if [ $$level = sgr_slice ] && [ $$stage = 1_synth ]; then lanes=$(abspath $(UNITS))/$${level}_$$stage.lanes.csv; fi; \
	    table=$(abspath $(UNITS))/$${level}_$$stage.csv; \
	    log=$(UNITS)/$${level}_$$stage.log; \
	    DESIGN=$$level BUILD_DIR=$$(realpath -m $$folder) $(UNITS_ENV) UNITS_STAGE=$$stage UNITS_OUT=$$table \
	    UNITS_LANES_OUT=$$lanes UNITS_SLICE_FIGURES=$(abspath $(UNITS_SLICE))/$$stage.cells.json \
	    $(CHECK_TIMER) scripts/unit_cells.tcl > $$log 2>&1 \
	    || { grep "^FAIL" $$log || tail -3 $$log; status=1; continue; }; \
	    $(PYTHON) scripts/unit_cells_table.py $$folder/$$stage.cells.json $$table $$lanes || status=1; \
	done; done; \
	exit $$status

# A copy of the slice's synthesized table with one cell more in its total row,
# and a level folder that holds no database
check-cell-units-broken:
	@rm -rf $(CHECKS)/cell_units
	@mkdir -p $(CHECKS)/cell_units/empty
	@DESIGN=sgr_slice BUILD_DIR=$(abspath $(UNITS_SLICE)) $(UNITS_ENV) UNITS_STAGE=1_synth \
	    UNITS_OUT=$(abspath $(CHECKS))/cell_units/sgr_slice_1_synth.csv $(CHECK_TIMER) scripts/unit_cells.tcl \
	    > $(CHECKS)/cell_units/sgr_slice_1_synth.log 2>&1 || { tail -3 $(CHECKS)/cell_units/sgr_slice_1_synth.log; exit 1; }
	awk -F, 'BEGIN { OFS = "," } $$1 == "total" { $$3 += 1 } { print }' $(CHECKS)/cell_units/sgr_slice_1_synth.csv \
	    > $(CHECKS)/cell_units/damaged.csv
	! cmp -s $(CHECKS)/cell_units/sgr_slice_1_synth.csv $(CHECKS)/cell_units/damaged.csv
	$(call expect_failure,$(PYTHON) scripts/unit_cells_table.py $(UNITS_SLICE)/1_synth.cells.json $(CHECKS)/cell_units/damaged.csv,$(CHECKS)/cell_units/damaged.log,^FAIL .*total [0-9]+ cells.* gives)
	$(call expect_failure,DESIGN=sgr_slice BUILD_DIR=$(abspath $(CHECKS))/cell_units/empty $(UNITS_ENV) UNITS_STAGE=5_place \
	    UNITS_OUT=$(abspath $(CHECKS))/cell_units/empty/table.csv $(CHECK_TIMER) scripts/unit_cells.tcl,$(CHECKS)/cell_units/missing.log,^FAIL missing .*5_place.odb)

# Static IR drop at 1.25 times virus power, from sign-off's reports
check-ir:
	tclsh scripts/ir_margin.tcl $(BUILD)/signoff/sgr_top/report.json $(BUILD)/signoff/sgr_slice/report.json

# Two damaged reports: a top drop of 2.2% on VDD, which with the slice's 0.4%
# gives 3.25% at 1.25 times, and a slice report without its drop figures.
check-ir-broken:
	@mkdir -p $(CHECKS)/ir
	@echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "status": "fail", "text": "2.2 % (at most 2)"}, {"name": "drop/VSS", "status": "pass", "text": "1.1 % (at most 2)"}]}}}' > $(CHECKS)/ir/top.json
	@echo '{"checks": {"ir": {"items": [{"name": "drop/VDD", "status": "pass", "text": "0.4 % (at most 0.4)"}, {"name": "drop/VSS", "status": "pass", "text": "0.2 % (at most 0.4)"}]}}}' > $(CHECKS)/ir/slice.json
	@echo '{"checks": {"ir": {"items": []}}}' > $(CHECKS)/ir/slice_empty.json
	$(call expect_failure,tclsh scripts/ir_margin.tcl $(CHECKS)/ir/top.json $(CHECKS)/ir/slice.json,$(CHECKS)/ir/over.log,^FAIL VDD drops)
	$(call expect_failure,tclsh scripts/ir_margin.tcl $(CHECKS)/ir/top.json $(CHECKS)/ir/slice_empty.json,$(CHECKS)/ir/missing.log,^FAIL no drop of VDD)

# The hot-spot measure on the slice's final IR results, once with a voltage
# table whose line 1000 has lost its voltage
check-hotspots-broken:
	@mkdir -p $(CHECKS)/hotspots/ir
	cp $(SLICE_IR)/VDD.voltage.csv $(CHECKS)/hotspots/ir/VDD.voltage.csv
	sed '1000s/,[^,]*$$/,/' $(SLICE_IR)/VSS.voltage.csv > $(CHECKS)/hotspots/ir/VSS.voltage.csv
	$(call expect_failure,python3 scripts/ir_hotspots.py $(IR_VOLT) $(SLICE_IR_PCT) $(SLICE_IR) $(SLICE)/$(SLICE_FINAL).def \
	    $(CHECKS)/hotspots/ir $(SLICE)/$(SLICE_FINAL).def,$(CHECKS)/hotspots/broken.log,^FAIL ir_hotspots: .*unparsed line 1000)

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------
# Sign-off's power check on the slice's final layout, once for each stream at
# one row per cycle: the FP32 virus and the BF16 and FP8 sums. The BF16 and FP8
# runs print no window and are not among the slice bench's runs, so each is
# named by its plusargs and takes the steady state that its run reports,
# 2,600 cycles from cycle 246 at 0.909 ns (224 to 2,587 ns). Each run gets a
# copy of the slice's configuration with its own workload and window, and the
# three run side by side. The table fails on a run whose power check did not
# pass or left no report.
WORKLOAD_POWER := $(BUILD)/workload_power
WORKLOADS      := virus:test=workload:steady_from_ns:steady_to_ns bf16:+test=bf16:224:2587 fp8:+test=fp8:224:2587
WORKLOAD_THREADS ?= 4

.PHONY: workload-power
workload-power:
	@rm -rf $(WORKLOAD_POWER)
	@quote() { case $$1 in *[!0-9.]*) echo "\"$$1\"";; *) echo $$1;; esac; }; \
	runs=; \
	for entry in $(WORKLOADS); do \
	    IFS=: read name run from to <<< "$$entry"; \
	    mkdir -p $(WORKLOAD_POWER)/$$name; \
	    sed -e "s|^from_ns = .*|workload = \"$$run\"\nfrom_ns = $$(quote $$from)|" -e "s|^to_ns   = .*|to_ns   = $$(quote $$to)|" \
	        signoff/sgr_slice.toml > $(WORKLOAD_POWER)/$$name/sgr_slice.toml; \
	    grep -q "^workload = \"$$run\"" $(WORKLOAD_POWER)/$$name/sgr_slice.toml || { echo "FAIL no power window in signoff/sgr_slice.toml"; exit 1; }; \
	    runs="$$runs $$name=$(WORKLOAD_POWER)/$$name/run"; \
	done; \
	for entry in $(WORKLOADS); do \
	    IFS=: read name run from to <<< "$$entry"; \
	    signoff run $(WORKLOAD_POWER)/$$name/sgr_slice.toml --only power -D build=$(BUILD) -D stage=$(SLICE_FINAL) \
	        -j $(WORKLOAD_THREADS) --out $(WORKLOAD_POWER)/$$name/run > $(WORKLOAD_POWER)/$$name/run.log 2>&1 & \
	done; \
	wait; \
	$(PYTHON) scripts/workload_power.py $$runs | tee $(WORKLOAD_POWER)/table.txt; \
	test $${PIPESTATUS[0]} -eq 0

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on the slice and then the top (the
# top's levels check reads the slice's run), then the project's own checks,
# which read the runs' reports. A failure stops nothing that follows, and the
# target fails at the end if any step failed.
# The runs record their figures in runs/signoff.csv, at a fixed core count.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?= --record

.PHONY: signoff signoff-slice signoff-top check-flat-broken
# The whole run builds the slice first and then calls this target with
# SLICE_READY=1, so that it does not judge the slice's stamps while the top's
# build in the background reads them.
signoff-slice: $(if $(SLICE_READY),,slice)
	signoff run signoff/sgr_slice.toml -D build=$(BUILD) -D stage=$(SLICE_FINAL) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/sgr_slice

# The top's levels check reads the slice's run, which must be there.
signoff-top: top-gds top-picture signoff/sgr_top.power.toml
	@test -s $(BUILD)/signoff/sgr_slice/report.json || { echo "FAIL no sign-off run of the slice in $(BUILD)/signoff"; exit 1; }
	signoff run signoff/sgr_top.toml -D build=$(BUILD) -D stage=$(TOP_FINAL) $(TOP_SIGNOFF_VARS) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	    --out $(BUILD)/signoff/sgr_top

# The top is built while the slice's sign-off runs, since it needs only the
# slice's views.
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory slice || failed=1; \
	mkdir -p $(BUILD); \
	{ $(MAKE) --no-print-directory top-gds top-picture signoff/sgr_top.power.toml > $(BUILD)/top_build.log 2>&1 \
	    || touch $(BUILD)/top_build.failed; } & \
	$(MAKE) --no-print-directory signoff-slice SLICE_READY=1 || failed=1; \
	wait; \
	if [ -e $(BUILD)/top_build.failed ]; then tail -5 $(BUILD)/top_build.log; failed=1; fi; \
	for step in signoff-top checks; do \
	    $(MAKE) --no-print-directory $$step || failed=1; \
	done; \
	exit $$failed

# Bump feed points for the sign-off's IR check, kept in signoff/ so that the
# configuration reads them from a checkout.
signoff/sgr_top.power.toml: $(TOP)/2_floorplan.odb
	{ echo "# Bump feed points of the top for the sign-off's IR check, generated from the"; \
	  echo "# top's floorplan by flow/sgr_top/bumps.tcl (make signoff/sgr_top.power.toml)."; \
	  cat $(TOP)/power_sources.toml; } > $@

# Virus activity and hand-off views
include handoff.mk
