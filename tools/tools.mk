# Tool commands and options

# Synthesis
SYNTH_CMD     := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_CMD) --version 2>/dev/null | tail -n 1)
SYNTH_RUN      = $(SYNTH_CMD) tools/synth.tcl

# Place and route
PNR_CMD       := laypnr
PNR_VERSION   := $(shell $(PNR_CMD) -version 2>/dev/null | tail -n 1)
PNR_RUN        = $(PNR_CMD) -no_init -no_splash -threads $(THREADS) -exit

# Simulator
SIM_CMD       := poppy
SIM_VERSION   := $(shell $(SIM_CMD) --version 2>/dev/null | tail -n 1)

# Equivalence checker
EQUIV_CMD     := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_CMD) --version 2>/dev/null | tail -n 1)
EQUIV_RUN      = tools/equiv.sh

# Settings that only these tools read
FLOW_HOOKS    := $(CURDIR)/tools/hooks

TOOL_VERSIONS  = $(SYNTH_VERSION) | $(PNR_VERSION) | $(EQUIV_VERSION)

# Four-state simulation hook of the scan and reset checks
SIM_RUN        = tools/sim.sh
