# Tools of the flow

# Synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Command lines
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit
SIM_RUN = $(SIM) sim
EQUIV_RUN = tools/equiv.sh

# Versions, which go into every stage's input stamp
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION = $(shell $(PNR) -version 2>/dev/null | head -n 1)
SIM_VERSION = $(shell $(SIM) --version 2>/dev/null | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Stop a recipe where a tool is missing
require_tool = command -v $(firstword $(1)) >/dev/null 2>&1 || { echo "error: $(firstword $(1)) is not installed"; exit 1; }

# The layout rules of the flow call the same router
PNR_TOOL ?= $(PNR)

# Check that every tool is installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "error: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
