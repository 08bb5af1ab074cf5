# ==============================================================================
# checks.mk
# Simulator and timer commands of the project's checks
# ==============================================================================

CHECK_THREADS := 2

# Four states from unknown, no random start
CHECK_SIM     := $(SIM_TOOL) sim --threads $(CHECK_THREADS) --seed 1

# Flat timing and parasitic estimates
CHECK_TIMER   := $(PNR_TOOL) -exit -no_init -threads $(CHECK_THREADS)
