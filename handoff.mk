# ==============================================================================
# handoff.mk
# Power-virus activity and hand-off views of both levels
# ==============================================================================

include tools/sim.mk

.PHONY: virus-activity handoff handoff-slice handoff-top handoff-readback handoff-readback-broken

# ------------------------------------------------------------------------------
# Power-virus activity
# ------------------------------------------------------------------------------
# The top's bench runs the virus on the RTL. A first run is checked and gives
# the steady-state window, and a second run, cut at the window's end, writes
# the DUT's switching activity over that window alone.
VIRUS          := $(BUILD)/virus
VIRUS_ACTIVITY := $(VIRUS)/sgr_top_virus.$(SIM_ACTIVITY_EXT)
VIRUS_WINDOW   := $(VIRUS)/sgr_top_virus_window.txt
VIRUS_TOP      := sgr_tb
VIRUS_SCOPE    := sgr_tb.dut
VIRUS_ARGS     := +test=workload
VIRUS_BENCH    := $(addprefix tb/,sgr_tb_pkg.sv sgr_tb_ahb.sv sgr_tb_tap.sv sgr_tb_ingress.sv \
                  sgr_tb_scoreboard.sv sgr_tb.sv)
# The RTL instantiates only the clock gate and the reset bypass gate of the kit.
VIRUS_CELLS    := $(firstword $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)) \
                  $(firstword $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_*.v))
VIRUS_SOURCES  := $(VIRUS_CELLS) models/$(MACRO).v $(RTL) $(VIRUS_BENCH)

virus-activity: $(VIRUS_ACTIVITY) $(VIRUS_WINDOW)

$(VIRUS)/sources.stamp: $(VIRUS_SOURCES) tests/cases/virus.hex tools/sim.mk scripts/virus_window.tcl FORCE
	$(call stamp,$(VIRUS_TOP) $(VIRUS_SCOPE) $(VIRUS_ARGS))

$(VIRUS_ACTIVITY) $(VIRUS_WINDOW) &: $(VIRUS)/sources.stamp
	@rm -f $(VIRUS_ACTIVITY) $(VIRUS_WINDOW) $(VIRUS_WINDOW).new
	@printf '%s\n' $(abspath $(VIRUS_SOURCES)) > $(VIRUS)/files.f
	@sha256sum $(VIRUS_SOURCES) tests/cases/virus.hex > $(VIRUS)/sources.sha256
	$(call run_bench,$(VIRUS)/files.f,$(VIRUS_TOP),$(VIRUS_ARGS),$(VIRUS)/bench.log)
	tclsh scripts/virus_window.tcl $(VIRUS)/bench.log $(VIRUS_WINDOW).new
	read from to < <(awk '$$1 == "from_ns" { from = $$2 } $$1 == "to_ns" { to = $$2 } END { print from, to }' \
	    $(VIRUS_WINDOW).new); \
	$(call run_activity,$(VIRUS)/files.f,$(VIRUS_TOP),$(VIRUS_ARGS),$(VIRUS)/activity.log,$(VIRUS_SCOPE),$$from,$$to,$(VIRUS_ACTIVITY))
	@! grep -m 5 '^ERROR' $(VIRUS)/activity.log || { echo "FAIL the activity run reports errors"; exit 1; }
# Both runs must be the same run up to the cut.
	@head -n $$(wc -l < $(VIRUS)/activity.log) $(VIRUS)/bench.log | cmp -s - $(VIRUS)/activity.log \
	    || { echo "FAIL the activity run parted from the bench run, see $(VIRUS)/activity.log"; exit 1; }
	@sha256sum --check --quiet $(VIRUS)/sources.sha256 || { echo "FAIL the sources changed during the runs"; exit 1; }
	mv $(VIRUS_WINDOW).new $(VIRUS_WINDOW)
	@ls -l $(VIRUS_ACTIVITY) $(VIRUS_WINDOW)

# ------------------------------------------------------------------------------
# Hand-off settings
# ------------------------------------------------------------------------------
# The hand-off takes each level's stage as sign-off judged it and never remakes
# it. Layouts, extractions, views and IR maps are read where they stand and a
# missing one fails, since as prerequisites they would be rebuilt by any change
# to the flow.
HANDOFF             := $(BUILD)/handoff
HANDOFF_SLICE_STAGE ?= $(SLICE_FINAL)
HANDOFF_TOP_STAGE   ?= $(TOP_FINAL)
HANDOFF_THREADS     ?= 4
HANDOFF_CORNERS     := slow:SS typical:TT fast:FF

# IR maps and voltage tables of each level, before and after the hot-spot work
HANDOFF_SLICE_IR_BEFORE ?= $(BUILD)/sgr_slice_ir_before.png $(IR_BEFORE)/sgr_slice/ir/VDD.voltage.csv $(IR_BEFORE)/sgr_slice/ir/VSS.voltage.csv
HANDOFF_SLICE_IR_AFTER  ?= $(BUILD)/sgr_slice_ir.png $(SLICE_IR)/VDD.voltage.csv $(SLICE_IR)/VSS.voltage.csv
HANDOFF_TOP_IR_BEFORE   ?= $(BUILD)/sgr_top_ir_before.png $(IR_BEFORE)/sgr_top/ir/VDD.voltage.csv $(IR_BEFORE)/sgr_top/ir/VSS.voltage.csv
HANDOFF_TOP_IR_AFTER    ?= $(BUILD)/sgr_top_ir.png $(TOP_IR)/VDD.voltage.csv $(TOP_IR)/VSS.voltage.csv

# Content stamp over inputs that are read but not made here: $(1) files
define input_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "FAIL missing $$file"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------
# Timing model and abstract of the top, each corner in a session of its own
TOP_HANDOFF_VIEWS := $(TOP)/$(HANDOFF_TOP_STAGE).views
TOP_HANDOFF_SPEFS := $(TOP)/$(HANDOFF_TOP_STAGE).parasitics

$(TOP_HANDOFF_VIEWS)/%: private THREADS := $(HANDOFF_THREADS)

$(TOP_HANDOFF_VIEWS).stamp: FORCE
	$(call input_stamp,$(TOP)/$(HANDOFF_TOP_STAGE).odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_SPEFS)/$(lastword $(subst :, ,$(corner))).spef) \
	    $(SLICE_VIEWS) $(TOP_SDC) $(TOP_FLOW) $(FLOW_LIB) scripts/stage_views.tcl)

top_view_settings = VIEW_STAGE=$(HANDOFF_TOP_STAGE) VIEW_CORNER=$(1) VIEW_PARASITICS=$(abspath $(TOP_HANDOFF_SPEFS)) \
    VIEW_OUT=$(abspath $(TOP_HANDOFF_VIEWS)) VIEW_THREADS=$(HANDOFF_THREADS)

# The slow session also writes the abstract.
$(TOP_HANDOFF_VIEWS)/sgr_top_slow.lib $(TOP_HANDOFF_VIEWS)/sgr_top.lef &: $(TOP_HANDOFF_VIEWS).stamp
	$(call run_layout,sgr_top,handoff_slow,scripts/stage_views.tcl,$(call top_view_settings,slow))

$(TOP_HANDOFF_VIEWS)/sgr_top_typical.lib: $(TOP_HANDOFF_VIEWS).stamp
	$(call run_layout,sgr_top,handoff_typical,scripts/stage_views.tcl,$(call top_view_settings,typical))

$(TOP_HANDOFF_VIEWS)/sgr_top_fast.lib: $(TOP_HANDOFF_VIEWS).stamp
	$(call run_layout,sgr_top,handoff_fast,scripts/stage_views.tcl,$(call top_view_settings,fast))

TOP_HANDOFF_VIEW_FILES := $(TOP_HANDOFF_VIEWS)/sgr_top.lef \
                          $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_VIEWS)/sgr_top_$(firstword $(subst :, ,$(corner))).lib)

# ------------------------------------------------------------------------------
# Level folders
# ------------------------------------------------------------------------------
# Files of one level: $(1) level, $(2) level folder, $(3) stage, $(4) folder
# of its LEF and Liberty views, $(5) and $(6) IR files before and after
handoff_files = gds/$(1).gds=$(2)/$(3).gds \
    lef/$(1).lef=$(4)/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(3),$(4),$(subst :, ,$(corner)))) \
    netlist/$(1).v=$(2)/$(3).v \
    $(foreach mode,func shift mbist $(1),sdc/$(mode).sdc=constraints/$(1)/$(mode).sdc) \
    $(foreach script,$(call sdc_sources,$(1)),sdc/$(notdir $(script))=$(script)) \
    activity/$(notdir $(VIRUS_ACTIVITY))=$(VIRUS_ACTIVITY) \
    activity/$(notdir $(VIRUS_WINDOW))=$(VIRUS_WINDOW) \
    $(foreach file,$(5),ir/before/$(notdir $(file))=$(file)) \
    $(foreach file,$(6),ir/after/$(notdir $(file))=$(file))

# Liberty and SPEF of one corner: $(5) corner name and kit tag
handoff_corner = lib/$(1)_$(firstword $(5)).lib=$(4)/$(1)_$(firstword $(5)).lib \
    spef/$(1)_$(firstword $(5)).spef=$(2)/$(3).parasitics/$(lastword $(5)).spef

# Files outside the project that a level's constraints source by their path
sdc_sources = $(sort $(shell sed -n 's|^ *source  *\(/[^ ;]*\).*|\1|p' constraints/$(1)/*.sdc))

# Notes of every level: $(1) level
handoff_notes = \
    'note:Every corner of the SPEF holds the same parasitics, because the kit has one set of extraction rules.' \
    'note:The Liberty views are timing models and hold no power data. The LEF abstract holds no antenna data.' \
    'note:The mode constraints source $(call sdc_sources,$(1)) by that path. A copy stands in sdc/.' \
    'note:The virus activity reads and writes every macro in every cycle, which gives 2.0 mW a macro from the memory view with nothing added.'

TOP_MODEL_NOTE := 'note:The timing models leave out path exceptions given with -through or -to, such as the multicycle paths to the core scan outputs and through the slice scan hop, so they are tighter than the constraints there.'

handoff_after_note = $(if $(strip $(1)),,'note:No IR maps after the hot-spot work were given ($(2) is empty).')

# Folder of one level: $(1) level, $(2) item list, $(3) further notes
define handoff_folder
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	python3 scripts/handoff_folder.py $(HANDOFF)/$(1) $$commit $(2) $(call handoff_notes,$(1)) $(3)
endef

# Both folders are made first, and then every view is read back by the tool
# that uses it, and each manifest says which did.
handoff: handoff-slice handoff-top
	$(MAKE) --no-print-directory handoff-readback


# The slice views must come from the database that is handed off, which their
# stamp records by hash.
handoff-slice: $(VIRUS_ACTIVITY) $(VIRUS_WINDOW)
	@test -s $(SLICE)/$(HANDOFF_SLICE_STAGE).odb || { echo "FAIL missing $(SLICE)/$(HANDOFF_SLICE_STAGE).odb"; exit 1; }; \
	odb_hash=$$(sha256sum < $(SLICE)/$(HANDOFF_SLICE_STAGE).odb | cut -d' ' -f1); \
	grep -q "^$$odb_hash " $(VIEWS)/sgr_slice.stamp \
	    || { echo "FAIL $(VIEWS) holds no views of $(SLICE)/$(HANDOFF_SLICE_STAGE).odb"; exit 1; }
	$(call handoff_folder,sgr_slice,$(call handoff_files,sgr_slice,$(SLICE),$(HANDOFF_SLICE_STAGE),$(VIEWS),$(HANDOFF_SLICE_IR_BEFORE),$(HANDOFF_SLICE_IR_AFTER)),\
	    'note:Stage $(HANDOFF_SLICE_STAGE).' $(call handoff_after_note,$(HANDOFF_SLICE_IR_AFTER),HANDOFF_SLICE_IR_AFTER))

# The top's GDS is the one that its own target merged with the slices' GDS.
handoff-top: $(VIRUS_ACTIVITY) $(VIRUS_WINDOW) $(TOP_HANDOFF_VIEW_FILES)
	$(call handoff_folder,sgr_top,$(call handoff_files,sgr_top,$(TOP),$(HANDOFF_TOP_STAGE),$(TOP_HANDOFF_VIEWS),$(HANDOFF_TOP_IR_BEFORE),$(HANDOFF_TOP_IR_AFTER)),\
	    'note:Stage $(HANDOFF_TOP_STAGE).' $(TOP_MODEL_NOTE) $(call handoff_after_note,$(HANDOFF_TOP_IR_AFTER),HANDOFF_TOP_IR_AFTER))

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------
# The timer links each level's netlist, the top's with the slice's LEF and
# Liberty, and reads each mode's constraints at the slow corner and the
# parasitics at every corner, one corner and mode a session. The top's own LEF
# and Liberty are linked under a parent, the power analysis reads the activity
# on the top's netlist, and KLayout reads each GDS. The listing then joins the
# results to the manifests.
READBACK      := $(HANDOFF)/readback
READBACK_JOBS := 4

handoff-readback:
	READBACK_TIMER="$(CHECK_TIMER)" FLOW_HOME=$(FLOW_HOME) \
	    python3 scripts/handoff_readback.py $(HANDOFF) $(READBACK) $(READBACK_JOBS)

# The damaged copy's slice constraints have lost every output delay, so the
# timer finds the slice's outputs unconstrained. Files are linked, not copied,
# and the manifests, which the listing rewrites, are copied.
READBACK_BROKEN := $(HANDOFF)/broken
handoff-readback-broken:
	rm -rf $(READBACK_BROKEN)
	mkdir -p $(READBACK_BROKEN)
	cp -al $(HANDOFF)/sgr_slice $(HANDOFF)/sgr_top $(READBACK_BROKEN)/
	for level in sgr_slice sgr_top; do rm $(READBACK_BROKEN)/$$level/MANIFEST.tsv; \
	    cp $(HANDOFF)/$$level/MANIFEST.tsv $(READBACK_BROKEN)/$$level/; done
	sed -i '/set_output_delay/d' $(READBACK_BROKEN)/sgr_slice/sdc/sgr_slice.sdc
	! cmp -s $(HANDOFF)/sgr_slice/sdc/sgr_slice.sdc $(READBACK_BROKEN)/sgr_slice/sdc/sgr_slice.sdc
	$(call expect_failure,READBACK_TIMER="$(CHECK_TIMER)" FLOW_HOME=$(FLOW_HOME) \
	    python3 scripts/handoff_readback.py $(READBACK_BROKEN) $(READBACK_BROKEN)/readback $(READBACK_JOBS),$(READBACK_BROKEN)/readback.log,^FAIL sgr_slice\.slow\.func: FAIL .*unconstrained endpoints)
