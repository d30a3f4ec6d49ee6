# ----------------------------------------------------------------------
# tools.mk: synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------

ifndef TOOLS_DIR
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
EQUIV_TOOL  ?= eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# One run per netlist folder: $(call synthesize,FOLDER,CHANNELS)
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	SYNTH_OUT=$(1) \
	SYNTH_TOP=rx_dfe \
	SYNTH_PARAMETERS="CHANNELS=$(2)" \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(1)/run.json $(TOOLS_DIR)/synthesis.tcl > $(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The stock flow runs on the layout tool from the synthesized netlist.
# Its own synthesis outputs are named old, so that make never rebuilds
# them.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_SCRIPT = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

EQUIV_RUN = TOOL_SYNTH=$(SYNTH_TOOL) TOOL_EQUIV=$(EQUIV_TOOL) bash $(TOOLS_DIR)/equivalence.sh

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

SIM_TOOL ?= poppy

# four-state run of a file list and a top: $(SIM_RUN) FILES TOP
SIM_RUN = TOOL_SIM=$(SIM_TOOL) bash $(TOOLS_DIR)/simulate.sh

endif
