# ==============================================================================
# equiv.mk
# Equivalence check of a layout netlist against its RTL
# ==============================================================================

EQUIV_BUDGET_S := 600
EQUIV_THREADS  := 4

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# $(1) top, $(2) sources, $(3) netlist, $(4) synthesis stages, $(5) folder,
# $(6) clocks, $(7) held inputs (NAME=VALUE), $(8) outputs left out, $(9) libraries,
# $(10) modules compared at their pins
#
# The checker runs in the real folder with its inputs one folder below, since it
# refuses links and inputs beside its job. Exit 2 is no answer and fails.
define run_equiv
	@rm -rf $(5)
	@mkdir -p $(5)/inputs
	@start=$$(date +%s); \
	work=$$(realpath $(5)); \
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(9)) $(addprefix --blackbox ,$(10)) $(addprefix --remove-port ,$(8)) \
	    --findings $$work/inputs/reference.findings -o $$work/inputs/reference.v $(2) > $$work/reference.log 2>&1 \
	    || { tail -5 $$work/reference.log; exit 1; }; \
	EQUIV_DIR=$$work EQUIV_TOP=$(1) EQUIV_NETLIST=$(3) EQUIV_STAGES=$(4) EQUIV_CLOCKS="$(6)" \
	EQUIV_CONSTANTS="$(7)" EQUIV_REMOVED_PORTS="$(8)" EQUIV_LIBS="$$(realpath $(9))" \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(EQUIV_THREADS) \
	tclsh tools/equiv_job.tcl || exit 1; \
	cd $$work && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict:" run.log || tail -5 run.log; \
	echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; \
	test $$status -eq 0
endef
