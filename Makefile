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

include tools/tools.mk
include formal/model.mk

.PHONY: all slice slice-place slice-cts slice-views check-slice check-memory-power \
        top-floorplan top-place ci-flow clean-slice clean-top FORCE
all: slice

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL        := $(sort $(wildcard rtl/*.v))
FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl tools/hooks/*.tcl))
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

# One layout stage: $(1) level folder, $(2) stage, $(3) previous database,
# $(4) script, $(5) further inputs
define layout_stage
$(1)/$(2).stamp: $(3) $(5) $$(FLOW_LIB) FORCE
	$$(call stamp)

$(1)/$(2).odb: $(1)/$(2).stamp
	$$(call run_layout,$(notdir $(1)),$(2),$(4))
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
SLICE_FLOW := $(wildcard flow/sgr_slice/*.tcl)

$(SLICE)/1_synth.stamp: $(RTL) $(SLICE_SDC) tools/synth.tcl $(MACRO_LIB) FORCE
	$(call stamp,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run_synthesis,sgr_slice,$(abspath $(RTL)),$(abspath constraints/sgr_slice/flow.sdc),$(abspath $(SLICE)/1_synth))
	cp $(SLICE)/1_synth/sgr_slice.v $@

$(eval $(call layout_stage,$(SLICE),2_floorplan,$(SLICE)/1_synth.v,flow/sgr_slice/floorplan.tcl,$(SLICE_SDC) $(SLICE_FLOW) $(MACRO_LIB)))
$(eval $(call layout_stage,$(SLICE),3_scan,$(SLICE)/2_floorplan.odb,flow/lib/scan_insert.tcl,$(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),4_gplace,$(SLICE)/3_scan.odb,flow/lib/global_place.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),5_place,$(SLICE)/4_gplace.odb,flow/lib/detail_place.tcl,$(SLICE_SDC) $(SLICE_FLOW)))
$(eval $(call layout_stage,$(SLICE),6_cts,$(SLICE)/5_place.odb,flow/sgr_slice/clock.tcl,$(SLICE_SDC) $(SLICE_FLOW)))

slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice: slice-place slice-views

check-slice: $(SLICE)/5_place.odb
	tclsh scripts/check_floorplan.tcl $(SLICE) 5_place
	tclsh scripts/slvt_share.tcl $(SLICE)/5_place.v

clean-slice:
	rm -rf $(SLICE)

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------
# Each corner is written in a session of its own.
SLICE_VIEW_STAGE := 5_place
SLICE_VIEWS      := $(VIEWS)/sgr_slice.lef $(VIEWS)/sgr_slice_slow.lib $(VIEWS)/sgr_slice_fast.lib

$(VIEWS)/sgr_slice.stamp: $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE_SDC) $(SLICE_FLOW) $(FLOW_LIB) FORCE
	$(call stamp)

$(VIEWS)/sgr_slice_slow.lib $(VIEWS)/sgr_slice.lef &: $(VIEWS)/sgr_slice.stamp
	$(call run_layout,sgr_slice,views_slow,flow/lib/write_views.tcl,VIEW_CORNER=slow)

$(VIEWS)/sgr_slice_fast.lib: $(VIEWS)/sgr_slice.stamp
	$(call run_layout,sgr_slice,views_fast,flow/lib/write_views.tcl,VIEW_CORNER=fast)

slice-views: $(SLICE_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The slice is a black box in synthesis, timed by its slow view.
TOP        := $(BUILD)/sgr_top
TOP_SDC    := $(wildcard constraints/sgr_top/*.sdc)
TOP_FLOW   := $(wildcard flow/sgr_top/*.tcl)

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

top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/5_place.odb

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

FORCE:
