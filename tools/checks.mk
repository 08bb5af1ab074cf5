# ==============================================================================
# checks.mk
# Simulator and timer commands of the project's checks
# ==============================================================================

CHECK_THREADS := 2

# Four states from unknown, no random start
CHECK_SIM     := $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed 1

# Flat timing and parasitic estimates
CHECK_TIMER   := $(PNR_TOOL) -exit -no_init -threads $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Slice bench against the other lane count
# ------------------------------------------------------------------------------
# The damaged input is a copy of the testbench package with the other lane
# count. The slice bench must stop on its first row with its lane-count
# message, not with mismatches of data.
LANES_CHECK = $(CHECKS)/slice_lanes
LANES_CELLS := $(firstword $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v))
LANES_RUN   = $(CHECK_SIM) -f $(LANES_CHECK)/files.f --top sgr_slice_tb +test=rows +seed=1

.PHONY: check-slice-bench-lanes-broken
check-slice-bench-lanes-broken:
	rm -rf $(LANES_CHECK)
	mkdir -p $(LANES_CHECK)
	sed -E 's/^( *localparam int ALIGN_LANES *= *)([12]);/\1<\2>;/; s/<1>/2/; s/<2>/1/' tb/sgr_tb_pkg.sv \
	    > $(LANES_CHECK)/sgr_tb_pkg.sv
	! cmp -s tb/sgr_tb_pkg.sv $(LANES_CHECK)/sgr_tb_pkg.sv
	printf '%s\n' $(LANES_CELLS) models/$(MACRO).v $(SLICE_RTL) $(LANES_CHECK)/sgr_tb_pkg.sv tb/sgr_slice_tb.sv \
	    > $(LANES_CHECK)/files.f
	@if $(LANES_RUN) > $(LANES_CHECK)/run.log 2>&1; then \
	    tail -5 $(LANES_CHECK)/run.log; echo "FAIL the damaged input passed"; exit 1; fi
	@grep -m 1 '^BENCH FAIL' $(LANES_CHECK)/run.log || true
	@grep -q '^BENCH FAIL lane count: ' $(LANES_CHECK)/run.log \
	    || { echo "FAIL the damaged input failed for another reason, see $(LANES_CHECK)/run.log"; exit 1; }
	@echo "PASS the damaged input fails"

# ------------------------------------------------------------------------------
# Top port buffers beside their pins
# ------------------------------------------------------------------------------
# The damaged inputs are a copy of the stage with the buffer of ahb_hrdata[20]
# moved 186 um off its pin, and a folder that holds no database.
PORTS_CHECK  = $(CHECKS)/port_buffers
PORTS_STAGE ?= $(TOP_FINAL)
PORTS_RUN    = DESIGN=sgr_top VIEWS_DIR=$(abspath $(VIEWS)) FLOW_HOME=$(FLOW_HOME) PORTS_STAGE=$(PORTS_STAGE) \
               $(CHECK_TIMER) scripts/check_port_buffers.tcl

.PHONY: check-port-buffers check-port-buffers-broken
check-port-buffers:
	@mkdir -p $(PORTS_CHECK)
	@BUILD_DIR=$(abspath $(TOP)) PORTS_REPORT=$(abspath $(PORTS_CHECK))/sgr_top_$(PORTS_STAGE).txt $(PORTS_RUN) \
	    > $(PORTS_CHECK)/sgr_top_$(PORTS_STAGE).log 2>&1 \
	    || { grep "^FAIL" $(PORTS_CHECK)/sgr_top_$(PORTS_STAGE).log || tail -3 $(PORTS_CHECK)/sgr_top_$(PORTS_STAGE).log; exit 1; }
	@grep "^PASS" $(PORTS_CHECK)/sgr_top_$(PORTS_STAGE).log

check-port-buffers-broken:
	@rm -rf $(PORTS_CHECK)/broken
	@mkdir -p $(PORTS_CHECK)/broken/moved $(PORTS_CHECK)/broken/empty
	MOVE_SOURCE=$(abspath $(TOP))/$(PORTS_STAGE).odb MOVE_TARGET=$(abspath $(PORTS_CHECK))/broken/moved/$(PORTS_STAGE).odb \
	    MOVE_PORT='ahb_hrdata[20]' $(CHECK_TIMER) tests/port_buffers/move_buffer.tcl > $(PORTS_CHECK)/broken/move.log 2>&1 \
	    || { grep "^FAIL" $(PORTS_CHECK)/broken/move.log || tail -3 $(PORTS_CHECK)/broken/move.log; exit 1; }
	@grep "^moved" $(PORTS_CHECK)/broken/move.log
	$(call expect_failure,BUILD_DIR=$(abspath $(PORTS_CHECK))/broken/moved PORTS_REPORT=$(abspath $(PORTS_CHECK))/broken/moved.txt \
	    $(PORTS_RUN),$(PORTS_CHECK)/broken/moved.log,^FAIL ahb_hrdata\[20\]: .* um from its pin)
	$(call expect_failure,BUILD_DIR=$(abspath $(PORTS_CHECK))/broken/empty PORTS_REPORT=$(abspath $(PORTS_CHECK))/broken/empty.txt \
	    $(PORTS_RUN),$(PORTS_CHECK)/broken/missing.log,^FAIL missing .*$(PORTS_STAGE).odb)
