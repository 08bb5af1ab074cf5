# ==============================================================================
# tools.mk
# Tool commands behind the Makefile's stages
# ==============================================================================

THREADS     := 8
TOP_THREADS := 6
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
FLOW_HOOKS  := $(CURDIR)/tools/hooks

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) top, $(2) sources, $(3) SDC, $(4) output folder, $(5) black boxes, $(6) their views
define run_synthesis
	@mkdir -p $(4)
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS) $(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(4)/runtime.txt; cat $(4)/runtime.txt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(1) level, $(2) stage name, $(3) script, $(4) further settings
define run_layout
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD)/$(1)) VIEWS_DIR=$(abspath $(VIEWS)) FLOW_HOME=$(FLOW_HOME) \
	FLOW_HOOKS=$(FLOW_HOOKS) $(4) $(PNR_TOOL) -exit -no_init -threads $(THREADS) \
	-log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null 2>&1 \
	|| { grep -E "^(Error|\[ERROR)" $(BUILD)/$(1)/logs/$(2).log | tail -5; tail -5 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/logs/$(2).runtime; cat $(BUILD)/$(1)/logs/$(2).runtime
endef

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(PNR_TOOL) -version | head -1
	@$(SIM_TOOL) --version | head -1
	@$(EQUIV_TOOL) --version | head -1
