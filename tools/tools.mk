# Tool commands

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4

# router, for the layout include
PNR_EXE := $(shell command -v laypnr)

# detailed route options of a metal-only change: antennas are cured by metal
# bridges alone, where the router's default may add a diode or repeater
PNR_METAL_ROUTE_ARGS := -bridge_antennas

# synthesis
# Arguments: output folder, SDC, then the RTL in order.
synthesize = gatesyn $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
  || { tail -n 20 $(1)/synth.log; exit 1; }; \
  grep -h 'FLOW-04[012]\|PROOF-001' $(1)/synth.log

# simulator
# Arguments: log file, top, source files, plusargs.
simulate = poppy sim --top $(2) --seed 1 --threads $(TOOL_THREADS) -Itb/models $(3) $(4) > $(1) 2> $(1).err

# unknown-output check after reset
xcheck_run = $(TOOLS_DIR)/xcheck.sh

# simulator for the scan and memory test benches, RTL or netlist
# Arguments of the script: log file, top, source files, plusargs.
TEST_SIM := $(TOOLS_DIR)/test_sim.sh

# equivalence
# Arguments: netlist, output folder, RTL, folder of synthesis stages.
prove_equal = EQ_HINTS=$(4) $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3)

# patched netlist against a synthesis, for the ECO's cone rounds
# Arguments: golden netlist, candidate netlist, output folder.
eco_check = TOOL_THREADS=$(TOOL_THREADS) $(TOOLS_DIR)/eco_check.sh

# versions, and a stop where a tool is missing
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $$(gatesyn --version | head -n 1)"
	@echo "tools: $$(laypnr -version | head -n 1)"
	@echo "tools: $$(poppy --version | head -n 1)"
	@echo "tools: $$(eqcheck --version | head -n 1)"
