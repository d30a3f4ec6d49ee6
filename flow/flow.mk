# ----------------------------------------------------------------------
# flow.mk: synthesis to GDS, layout checks and sign-off
# ----------------------------------------------------------------------

PROJECT_DIR := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))

CHANNELS ?= 4
THREADS  ?= 8

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# RTL in the order that design.json lists it
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
RTL_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
endif
endif

SDC      := $(PROJECT_DIR)/flow/constraints/rx_dfe.sdc
PIN_FILE := $(PROJECT_DIR)/flow/pins/rx_dfe.pins

PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS          = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEFS           = $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SLOW_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
EQUIV_LIB      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS    = $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

BUILD_DIR      ?= $(PROJECT_DIR)/build/rx_dfe
SYNTH_DIR       = $(BUILD_DIR)/synth
PLACED_DIR      = $(BUILD_DIR)/placed
REPORT_DIR      = $(BUILD_DIR)/reports
LAYOUT_RESULTS  = $(BUILD_DIR)/layout/results/ihp-sg13g2/rx_dfe/base
LAYOUT_REPORTS  = $(BUILD_DIR)/layout/reports/ihp-sg13g2/rx_dfe/base
PLACED_DEF      = $(PLACED_DIR)/rx_dfe.def

export PLACED_DIR
export PLACED_REPORT_DIR = $(REPORT_DIR)

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth synth-sizes

synth: $(SYNTH_DIR)/rx_dfe.v

$(SYNTH_DIR)/rx_dfe.v: $(RTL_FILES) $(SDC) $(PROJECT_DIR)/tools/synthesis.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL"; exit 1; }
	$(call synthesize,$(SYNTH_DIR),$(CHANNELS))

# cells by unit at four and two channels
synth-sizes:
	$(call synthesize,$(BUILD_DIR)/synth_channels4,4)
	$(call synthesize,$(BUILD_DIR)/synth_channels2,2)
	@for channels in 4 2; do \
	  echo "CHANNELS = $$channels"; \
	  cat $(BUILD_DIR)/synth_channels$$channels/cells_by_unit.rpt; \
	done

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

.PHONY: place place-check place-equiv place-picture early

LAYOUT_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,config.mk floorplan.tcl make_tracks.tcl fastroute.tcl scan_swap.tcl \
                   macros.tcl pins.tcl tapcell.tcl pdn.tcl grid_combs.tcl check_supply.tcl scan_stitch.tcl placed.tcl)

# The stock flow starts from the synthesized netlist and the constraints.
$(PLACED_DEF): $(SYNTH_DIR)/rx_dfe.v $(SDC) $(PIN_FILE) $(LAYOUT_SCRIPTS)
	rm -rf $(BUILD_DIR)/layout $(PLACED_DIR)
	mkdir -p $(LAYOUT_RESULTS) $(REPORT_DIR)
	cp $(SYNTH_DIR)/rx_dfe.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) place

# Every mode is read on the placed layout. An endpoint fails only if no
# signoff mode times it.
$(REPORT_DIR)/placed.checked: $(PLACED_DEF) $(PROJECT_DIR)/flow/check_placed.tcl $(PROJECT_DIR)/flow/check_untimed.tcl
	for mode in layout func shift bist; do \
	  env $$( [ $$mode = layout ] || echo SIGNOFF_MODE=$$mode ) \
	    CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(SLOW_LIBS)" CHECK_DEF=$(PLACED_DEF) SDC_FILE=$(SDC) \
	    CHECK_UNTIMED=$(REPORT_DIR)/untimed_$$mode.txt \
	    $(LAYOUT_SCRIPT) $(PROJECT_DIR)/flow/check_placed.tcl > $(REPORT_DIR)/check_placed_$$mode.log 2>&1 \
	    || { tail -n 30 $(REPORT_DIR)/check_placed_$$mode.log; exit 1; }; \
	  tail -n 1 $(REPORT_DIR)/check_placed_$$mode.log; \
	done
	tclsh $(PROJECT_DIR)/flow/check_untimed.tcl $(foreach mode,func shift bist,$(REPORT_DIR)/untimed_$(mode).txt)
	touch $@

place: $(REPORT_DIR)/placed.checked

# floorplan and scan targets, on the placed layout and on a bad copy
place-check: $(PLACED_DEF)
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(PLACED_DEF) --pins $(PIN_FILE) \
	  --routing $(PROJECT_DIR)/flow/fastroute.tcl $(addprefix --lef ,$(LEFS))
	bash $(PROJECT_DIR)/tests/cases/floorplan_bad/make_bad_def.sh $(PLACED_DEF) $(REPORT_DIR)/floorplan_bad.def
	! python3 $(PROJECT_DIR)/scripts/check_floorplan.py --def $(REPORT_DIR)/floorplan_bad.def --pins $(PIN_FILE) \
	  --routing $(PROJECT_DIR)/flow/fastroute.tcl $(addprefix --lef ,$(LEFS)) > $(REPORT_DIR)/floorplan_bad.log
	grep -F "not turned 90 degrees" $(REPORT_DIR)/floorplan_bad.log
	python3 $(PROJECT_DIR)/flow/power_sources.py $(PLACED_DEF) --config $(PROJECT_DIR)/signoff/rx_dfe.toml
	sed 's/"TopMetal1", 306.36,/"TopMetal1", 316.36,/' $(PROJECT_DIR)/signoff/rx_dfe.toml > $(REPORT_DIR)/sources_bad.toml
	! python3 $(PROJECT_DIR)/flow/power_sources.py $(PLACED_DEF) --config $(REPORT_DIR)/sources_bad.toml > $(REPORT_DIR)/sources_bad.log
	grep -F "is not the tap pin" $(REPORT_DIR)/sources_bad.log

# placed netlist against the RTL
place-equiv: $(PLACED_DEF)
	$(EQUIV_RUN) $(PLACED_DIR)/rx_dfe.v $(SYNTH_DIR)/stages $(BUILD_DIR)/equivalence $(CHANNELS) \
	  $(EQUIV_LIB) "$(SRAM_MODELS)" $(RTL_FILES)

place-picture: $(PLACED_DEF)
	PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(REPORT_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/picture.log; exit 1; }

# constraints of every mode on the placed layout
early: $(PLACED_DEF)
	cd $(PROJECT_DIR) && signoff run signoff/rx_dfe.toml --early $(PLACED_DEF) --out $(BUILD_DIR)/early

# ----------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------

.PHONY: cts grt route final gds layout route-picture

CTS_DB     = $(LAYOUT_RESULTS)/4_cts.odb
GRT_DB     = $(LAYOUT_RESULTS)/5_1_grt.odb
ROUTE_DB   = $(LAYOUT_RESULTS)/5_route.odb
FINAL_DIR  = $(BUILD_DIR)/final
FINAL_DEF  = $(FINAL_DIR)/rx_dfe.def
FINAL_GDS  = $(FINAL_DIR)/rx_dfe.gds
RUNS_DIR   = $(PROJECT_DIR)/runs

CLOCK_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,clock.mk clock_tree.tcl clock_repair.tcl clock_report.tcl macro_pins.tcl)
ROUTE_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,route.mk route_capacity.tcl global_route.tcl check_overflow.py)

# Each stage starts from the database of the one before, so a change
# reruns only the stages from its own on.
$(CTS_DB): $(PLACED_DEF) $(CLOCK_SCRIPTS) $(SDC)
	$(LAYOUT_FLOW) do-cts
	grep -F "Worst port skew" $(REPORT_DIR)/clock_tree.rpt

cts: $(CTS_DB)

# The detailed route starts only from a global route without overflow.
$(GRT_DB): $(CTS_DB) $(ROUTE_SCRIPTS)
	rm -f $(GRT_DB) $(LAYOUT_REPORTS)/congestion*.rpt $(REPORT_DIR)/global_route.rpt
	$(LAYOUT_FLOW) do-5_1_grt
	python3 $(PROJECT_DIR)/flow/check_overflow.py $(LAYOUT_REPORTS) $(REPORT_DIR)/global_route.rpt
	head -n 3 $(REPORT_DIR)/global_route.rpt

grt: $(GRT_DB)

$(ROUTE_DB): $(GRT_DB) $(PROJECT_DIR)/flow/route_eco.tcl
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(ROUTE_DB)

$(FINAL_DEF): $(ROUTE_DB)
	$(LAYOUT_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(FINAL_DIR)
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_DIR)/rx_dfe.v

final: $(FINAL_DEF)

# The flow's KLayout merge streams the DEF with the cells' and macros'
# own layouts, and fill.mk adds the metal and active fill.
MERGED_GDS = $(LAYOUT_RESULTS)/6_final.gds

$(MERGED_GDS): $(FINAL_DEF)
	$(LAYOUT_FLOW) do-gds

include $(PROJECT_DIR)/flow/fill.mk

gds: $(FINAL_GDS)

layout: $(FINAL_GDS)

# the record's picture and the README's smaller one
route-picture: $(FINAL_DEF)
	for picture in routed:700 rx_dfe_small:640; do \
	  PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(RUNS_DIR)/$${picture%:*}.png PICTURE_WIDTH=$${picture#*:} \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/picture.tcl \
	    > $(REPORT_DIR)/route_picture.log 2>&1 || { tail -n 20 $(REPORT_DIR)/route_picture.log; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

.PHONY: signoff release power-sources

# The project's own sign-off scripts run behind the whole sign-off run
# through this target, which they define.
OWN_CHECKS ?= own-checks

# Both parts always run, and either failing fails the target.
signoff: $(FINAL_GDS)
	cd $(PROJECT_DIR) && signoff run signoff/rx_dfe.toml; status=$$?; \
	  $(MAKE) --no-print-directory -C $(PROJECT_DIR) $(OWN_CHECKS) || status=1; \
	  exit $$status

# The release bars, in a folder of their own, on the layout that make
# signoff judged; an open item fails it.
release: $(FINAL_GDS)
	cd $(PROJECT_DIR) && signoff run signoff/rx_dfe.toml --release --out $(PROJECT_DIR)/build/signoff/release

# the taps of [power] in signoff/rx_dfe.toml, from the final DEF
power-sources: $(FINAL_DEF)
	python3 $(PROJECT_DIR)/flow/power_sources.py $(FINAL_DEF) --config $(PROJECT_DIR)/signoff/rx_dfe.toml
