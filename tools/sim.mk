# ==============================================================================
# sim.mk
# Simulator commands of the power-virus run
# ==============================================================================

SIM_THREADS      := 4
SIM_ACTIVITY_EXT := saif

# Times on the command line are counted in ticks of the finest precision, the
# bench's 100 fs.
SIM_TICKS_PER_NS := 10000

# POPPY_OFF=link is the simulator's own way around its known fault 1357, which
# it reports on sgr_tagfifo.v and under which values can differ from run to
# run. The activity run must retrace the bench run exactly.
SIM_RUN := POPPY_OFF=link $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1

# ------------------------------------------------------------------------------
# Bench run
# ------------------------------------------------------------------------------
# $(1) file list, $(2) top, $(3) plusargs, $(4) log. The run must exit 0 at
# $finish.
define run_bench
	$(SIM_RUN) -f $(1) --top $(2) $(3) --status $(4).status --status-ended > $(4) 2>&1 \
	    || { tail -5 $(4); echo "FAIL the simulator exited with an error, see $(4)"; exit 1; }
	grep -q '^finish [0-9]' $(4).status || { echo "FAIL the run did not end at \$$finish, see $(4).status"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Activity run
# ------------------------------------------------------------------------------
# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) scope, $(6) and (7)
# shell expressions of the window's start and end in ns, $(8) activity file.
# The run is cut at the window's end and stops at its last time step before
# that, at most a core_clk phase earlier, where the activity ends too.
define run_activity
	from_tick=$$(( $(6) * $(SIM_TICKS_PER_NS) )); \
	to_tick=$$(( $(7) * $(SIM_TICKS_PER_NS) )); \
	$(SIM_RUN) -f $(1) --top $(2) $(3) --activity $(8) --activity-scope $(5) --activity-from $$from_tick \
	    -timeout $$to_tick --status $(4).status --status-ended > $(4) 2>&1; \
	last_tick=$$(sed -n 's/^timeout \([0-9]*\)$$/\1/p' $(4).status); \
	test -n "$$last_tick" && (( last_tick <= to_tick && to_tick - last_tick < $(SIM_TICKS_PER_NS) )) \
	    || { tail -5 $(4); echo "FAIL the activity run did not stop at the window's end, see $(4).status"; exit 1; }; \
	grep -qx '(TIMESCALE 100 fs)' $(8) || { echo "FAIL $(8): time scale other than the tick"; exit 1; }; \
	grep -qx "(DURATION $$(( last_tick - from_tick )))" $(8) \
	    || { echo "FAIL $(8): the activity does not span the window"; exit 1; }
endef
