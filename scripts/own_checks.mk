# ----------------------------------------------------------------------
# own_checks.mk: sign-off checks that the signoff command leaves out
# ----------------------------------------------------------------------

# Included after flow/flow.mk, whose paths, libraries and tool commands
# it uses.

OWN_CHECKS_DIR ?= $(BUILD_DIR)/own_checks
FINAL_DIR      ?= $(BUILD_DIR)/final
FINAL_DEF      ?= $(FINAL_DIR)/rx_dfe.def
FINAL_GDS      ?= $(FINAL_DIR)/rx_dfe.gds
FINAL_NETLIST  ?= $(FINAL_DIR)/rx_dfe.v
SIGNOFF_OUT    ?= $(PROJECT_DIR)/build/signoff/rx_dfe
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SIGNOFF_CONFIG ?= $(PROJECT_DIR)/signoff/rx_dfe.toml
TOP_CELL       ?= rx_dfe
RESET_NETLIST  ?= $(FINAL_NETLIST)

SCRIPTS_DIR    = $(PROJECT_DIR)/scripts
CASES_DIR      = $(PROJECT_DIR)/tests/cases
FAULTS_DIR     = $(OWN_CHECKS_DIR)/faults

STDCELL_LEF    = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
RCX_RULES      = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
OPENROAD_RUN   = openroad -no_init -no_splash -exit -threads 4

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
FAST_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

CORNER_LIBS_slow = $(SLOW_LIBS)
CORNER_LIBS_typ  = $(TYPICAL_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS)

# capacitance of the kit's extraction rules at max, nominal and min RC,
# as the sign-off run scales them
CAP_SCALE_slow = 1.12
CAP_SCALE_typ  = 1.0
CAP_SCALE_fast = 0.88

# The power run is at the typical corner, so its supply and pin loads
# drive the clock trunk currents.
POWER_LIBS = $(TYPICAL_LIBS)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

OWN_CHECK_TARGETS = own-macro-power own-ir-taps own-current-density own-clock-trunk own-clock-slew own-topmetal2 \
                    own-utilization own-scan-shift own-reset-x own-bist-faults own-density

.PHONY: own-checks own-checks-faults tap-table $(OWN_CHECK_TARGETS)

# every check runs, and any that fails fails the target
own-checks:
	@passed=0; failed=0; names=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); names="$$names $$check"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "own-checks: FAIL:$$names"; exit 1; fi

# the macros' Liberty at the power run's corner
POWER_MACRO_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
MACRO_POWER_RUN  = python3 $(SCRIPTS_DIR)/signoff_macro_power.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
                   $(addprefix --liberty ,$(POWER_MACRO_LIBS))

own-macro-power:
	$(MACRO_POWER_RUN) --activity $(SIGNOFF_OUT)/activity/activity.tcl --config $(SIGNOFF_CONFIG)

own-ir-taps:
	python3 $(SCRIPTS_DIR)/signoff_ir_taps.py --ir $(SIGNOFF_OUT)/ir --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --config $(SIGNOFF_CONFIG) --liberty $(firstword $(POWER_LIBS)) --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(OWN_CHECKS_DIR)

own-current-density:
	python3 $(SCRIPTS_DIR)/signoff_current_density.py --ir $(SIGNOFF_OUT)/ir --def $(FINAL_DEF) \
	  --tech-lef $(TECH_LEF) --lef $(STDCELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
	  --power $(SIGNOFF_OUT)/power/instances.tsv --liberty $(firstword $(POWER_LIBS)) --config $(SIGNOFF_CONFIG) \
	  --net VDD --net VSS --out $(OWN_CHECKS_DIR)

own-clock-trunk:
	mkdir -p $(OWN_CHECKS_DIR)
	TRUNK_LEFS="$(LEFS)" TRUNK_LIBS="$(POWER_LIBS)" TRUNK_DEF=$(FINAL_DEF) TRUNK_SDC=$(SDC) SIGNOFF_MODE=func \
	  TRUNK_TECH_LEF=$(TECH_LEF) TRUNK_RULES=$(RCX_RULES) TRUNK_OUT=$(OWN_CHECKS_DIR) \
	  $(OPENROAD_RUN) $(SCRIPTS_DIR)/signoff_clock_trunk.tcl > $(OWN_CHECKS_DIR)/clock_trunk.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(OWN_CHECKS_DIR)/clock_trunk.log | tail -n 40; exit $$status

# every corner and mode, one session each; the first extracts
own-clock-slew:
	mkdir -p $(OWN_CHECKS_DIR)/clock_slew
	rm -f $(OWN_CHECKS_DIR)/clock_slew/rx_dfe.spef
	@failed=0; \
	for corner in slow typ fast; do \
	  for mode in func shift bist; do \
	    SLEW_LEFS="$(LEFS)" SLEW_DEF=$(FINAL_DEF) SLEW_SDC=$(SDC) SLEW_RULES=$(RCX_RULES) \
	      SLEW_SPEF=$(OWN_CHECKS_DIR)/clock_slew/rx_dfe.spef SLEW_CORNER=$$corner SLEW_MODE=$$mode \
	      SLEW_LIBS="$$(case $$corner in slow) echo $(CORNER_LIBS_slow);; typ) echo $(CORNER_LIBS_typ);; fast) echo $(CORNER_LIBS_fast);; esac)" \
	      SLEW_CAP_SCALE=$$(case $$corner in slow) echo $(CAP_SCALE_slow);; typ) echo $(CAP_SCALE_typ);; fast) echo $(CAP_SCALE_fast);; esac) \
	      SLEW_REPORT=$(OWN_CHECKS_DIR)/clock_slew/$${corner}_$$mode.csv \
	      $(OPENROAD_RUN) $(SCRIPTS_DIR)/signoff_clock_slew.tcl > $(OWN_CHECKS_DIR)/clock_slew/$${corner}_$$mode.log 2>&1 \
	      || failed=1; \
	    grep -E '^(signoff_clock_slew|FAULT|slow|typ|fast|Error)' $(OWN_CHECKS_DIR)/clock_slew/$${corner}_$$mode.log \
	      || { echo "signoff_clock_slew: FAIL, no verdict at $$corner $$mode"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

own-topmetal2:
	python3 $(SCRIPTS_DIR)/signoff_topmetal2.py --gds $(FINAL_GDS) --top $(TOP_CELL) --markers $(OWN_CHECKS_DIR)/topmetal2_markers.gds

own-utilization:
	python3 $(SCRIPTS_DIR)/signoff_utilization.py --def $(FINAL_DEF) --lef $(TECH_LEF) --lef $(STDCELL_LEF) \
	  $(addprefix --lef ,$(SRAM_LEFS))

own-scan-shift:
	python3 $(SCRIPTS_DIR)/signoff_scan_shift.py --netlist $(SCAN_NETLIST) --liberty $(firstword $(TYPICAL_LIBS)) \
	  $(addprefix --lef ,$(SRAM_LEFS)) --simulator "$(SIM_RUN)" --work $(OWN_CHECKS_DIR)/scan_shift

# the kit's cell and macro models, four-state
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SRAM_MODELS)

own-reset-x:
	python3 $(SCRIPTS_DIR)/signoff_reset_x.py --netlist $(RESET_NETLIST) $(addprefix --model ,$(CELL_MODELS)) \
	  --simulator "$(SIM_RUN)" --work $(OWN_CHECKS_DIR)/reset_x

# the integration notes' table of the taps, from own-ir-taps' output
TAP_RUN ?= route_06

tap-table:
	python3 $(SCRIPTS_DIR)/tap_table.py --taps $(OWN_CHECKS_DIR)/ir_taps.csv --run $(TAP_RUN) \
	  --out $(PROJECT_DIR)/doc/tap_table.rst

# the fault bench of the sign-off configuration on the final netlist
own-bist-faults:
	python3 $(SCRIPTS_DIR)/signoff_bist_faults.py --netlist $(FINAL_NETLIST) --config $(SIGNOFF_CONFIG) \
	  $(addprefix --model ,$(CELL_MODELS)) --simulator "$(SIM_RUN)" --work $(OWN_CHECKS_DIR)/bist_faults

# The kit's density deck, run by sign-off on the filled GDS, with the
# chip's global TopMetal2 minimum set apart.
own-density:
	python3 $(SCRIPTS_DIR)/signoff_density.py --report $(SIGNOFF_OUT)/drc/density.lyrdb --log $(SIGNOFF_OUT)/drc/density.log

# ----------------------------------------------------------------------
# Failures on bad inputs
# ----------------------------------------------------------------------

# Each bad input is made from the good one, and the check must fail on it
# with the fault that was put in.
own-checks-faults:
	rm -rf $(FAULTS_DIR)
	mkdir -p $(FAULTS_DIR)

# the banks' macro_mw at 0.8 mW, and bank enables that are not one access
# a cycle
	sed 's/^\(macro_mw\.RM_IHPSG13_1P_512x64_c2_bm_bist *= *\)\([0-9.]*\)/\1 0.8/' $(SIGNOFF_CONFIG) \
	  > $(FAULTS_DIR)/macro_mw.toml
	! grep -q "^macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.925" $(FAULTS_DIR)/macro_mw.toml
	! $(MACRO_POWER_RUN) --activity $(SIGNOFF_OUT)/activity/activity.tcl --config $(FAULTS_DIR)/macro_mw.toml \
	  > $(FAULTS_DIR)/macro_mw.log
	grep -F "FAULT: macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist is 0.8000 mW" $(FAULTS_DIR)/macro_mw.log
	sed '/gen_bank\\\[0\\\]\.u_cube_bank\.u_bank_sram\.gen_512x64\.u_macro\.A_REN)/s/{\([-0-9.e+]*\) [-0-9.e+]*}/{\1 0.5}/' \
	  $(SIGNOFF_OUT)/activity/activity.tcl > $(FAULTS_DIR)/activity.tcl
	! $(MACRO_POWER_RUN) --activity $(FAULTS_DIR)/activity.tcl --config $(SIGNOFF_CONFIG) > $(FAULTS_DIR)/activity.log
	grep -F "is not the sum of WEN" $(FAULTS_DIR)/activity.log

# IR drop over the limit, a row that cannot be read, and a tap landing
# over its current limit
	bash $(CASES_DIR)/ir_bad/make_bad_ir.sh $(SIGNOFF_OUT)/ir $(FAULTS_DIR)/ir_drop $(FAULTS_DIR)/ir_torn \
	  $(FAULTS_DIR)/ir_landing
	! python3 $(SCRIPTS_DIR)/signoff_ir_taps.py --ir $(FAULTS_DIR)/ir_drop --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --config $(SIGNOFF_CONFIG) --liberty $(firstword $(POWER_LIBS)) --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(FAULTS_DIR)/ir_drop > $(FAULTS_DIR)/ir_drop.log
	grep -F "FAULT: VDD drops" $(FAULTS_DIR)/ir_drop.log
	! python3 $(SCRIPTS_DIR)/signoff_ir_taps.py --ir $(FAULTS_DIR)/ir_torn --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --config $(SIGNOFF_CONFIG) --liberty $(firstword $(POWER_LIBS)) --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(FAULTS_DIR)/ir_torn > $(FAULTS_DIR)/ir_torn.log
	grep -F "cannot be read" $(FAULTS_DIR)/ir_torn.log
	! python3 $(SCRIPTS_DIR)/signoff_ir_taps.py --ir $(FAULTS_DIR)/ir_landing --power $(SIGNOFF_OUT)/power/instances.tsv \
	  --config $(SIGNOFF_CONFIG) --liberty $(firstword $(POWER_LIBS)) --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --out $(FAULTS_DIR)/ir_landing > $(FAULTS_DIR)/ir_landing.log
	grep -F "VDD tap 1: the landing to the" $(FAULTS_DIR)/ir_landing.log

# one strap segment over its current limit, one rail segment through a
# cell pin over it, and a macro passing current through bars not judged
	bash $(CASES_DIR)/current_density_bad/make_bad_currents.sh $(SIGNOFF_OUT)/ir $(FAULTS_DIR)/currents \
	  $(FAULTS_DIR)/currents_pin $(FAULTS_DIR)/currents_macro
	for bad in currents currents_pin currents_macro; do \
	  ! python3 $(SCRIPTS_DIR)/signoff_current_density.py --ir $(FAULTS_DIR)/$$bad --def $(FINAL_DEF) \
	    --tech-lef $(TECH_LEF) --lef $(STDCELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
	    --power $(SIGNOFF_OUT)/power/instances.tsv --liberty $(firstword $(POWER_LIBS)) --config $(SIGNOFF_CONFIG) \
	    --net VDD --net VSS --out $(FAULTS_DIR)/$$bad > $(FAULTS_DIR)/$$bad.log || exit 1; \
	done
	grep -F "FAULT: VDD TopMetal1 grid" $(FAULTS_DIR)/currents.log
	grep -F "FAULT: VDD Metal1 rail+pin" $(FAULTS_DIR)/currents_pin.log
	grep -F "bars that no segment covers" $(FAULTS_DIR)/currents_macro.log

# clock trunk against DC limits a thousand times lower
	bash $(CASES_DIR)/clock_trunk_bad/make_bad_lef.sh $(TECH_LEF) $(FAULTS_DIR)/low_limits.lef
	! TRUNK_LEFS="$(LEFS)" TRUNK_LIBS="$(POWER_LIBS)" TRUNK_DEF=$(FINAL_DEF) TRUNK_SDC=$(SDC) SIGNOFF_MODE=func \
	  TRUNK_TECH_LEF=$(FAULTS_DIR)/low_limits.lef TRUNK_RULES=$(RCX_RULES) TRUNK_OUT=$(FAULTS_DIR)/clock_trunk \
	  $(OPENROAD_RUN) $(SCRIPTS_DIR)/signoff_clock_trunk.tcl > $(FAULTS_DIR)/clock_trunk.log 2>&1
	grep -F "times the limit" $(FAULTS_DIR)/clock_trunk.log

# clock-path slew limit of 1 ps, at one corner and mode
	bash $(CASES_DIR)/clock_slew_bad/make_bad_sdc.sh $(SDC) $(FAULTS_DIR)/tight_slew.sdc
	! SLEW_LEFS="$(LEFS)" SLEW_DEF=$(FINAL_DEF) SLEW_SDC=$(FAULTS_DIR)/tight_slew.sdc SLEW_RULES=$(RCX_RULES) \
	  SLEW_SPEF=$(FAULTS_DIR)/rx_dfe.spef SLEW_CORNER=typ SLEW_MODE=func SLEW_LIBS="$(CORNER_LIBS_typ)" \
	  SLEW_CAP_SCALE=$(CAP_SCALE_typ) SLEW_REPORT=$(FAULTS_DIR)/clock_slew.csv \
	  $(OPENROAD_RUN) $(SCRIPTS_DIR)/signoff_clock_slew.tcl > $(FAULTS_DIR)/clock_slew.log 2>&1
	grep -F "from constraints, clock clk" $(FAULTS_DIR)/clock_slew.log

# two wide TopMetal2 lines 3 um apart
	python3 $(CASES_DIR)/topmetal2_bad/make_bad_gds.py $(FINAL_GDS) $(FAULTS_DIR)/topmetal2.gds $(TOP_CELL)
	! python3 $(SCRIPTS_DIR)/signoff_topmetal2.py --gds $(FAULTS_DIR)/topmetal2.gds --top $(TOP_CELL) \
	  > $(FAULTS_DIR)/topmetal2.log
	grep -F "FAULT: TM2.bR" $(FAULTS_DIR)/topmetal2.log

# rows a quarter longer, so the core is too large
	bash $(CASES_DIR)/utilization_bad/make_bad_def.sh $(FINAL_DEF) $(FAULTS_DIR)/utilization.def
	! python3 $(SCRIPTS_DIR)/signoff_utilization.py --def $(FAULTS_DIR)/utilization.def --lef $(TECH_LEF) \
	  --lef $(STDCELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) > $(FAULTS_DIR)/utilization.log
	grep -F "lies outside" $(FAULTS_DIR)/utilization.log

# one scan flop that never shifts
	python3 $(CASES_DIR)/scan_bad/make_bad_netlist.py $(SCAN_NETLIST) $(FAULTS_DIR)/scan.v
	! python3 $(SCRIPTS_DIR)/signoff_scan_shift.py --netlist $(FAULTS_DIR)/scan.v --liberty $(firstword $(TYPICAL_LIBS)) \
	  $(addprefix --lef ,$(SRAM_LEFS)) --simulator "$(SIM_RUN)" --work $(FAULTS_DIR)/scan_shift > $(FAULTS_DIR)/scan_shift.log
	grep -F "bits differ" $(FAULTS_DIR)/scan_shift.log

# cfg_ready held by a register without reset, and scan_out[0] fed from
# an SRAM read register
	python3 $(CASES_DIR)/reset_bad/make_bad_netlist.py $(RESET_NETLIST) $(FAULTS_DIR)/reset.v
	! python3 $(SCRIPTS_DIR)/signoff_reset_x.py --netlist $(FAULTS_DIR)/reset.v $(addprefix --model ,$(CELL_MODELS)) \
	  --simulator "$(SIM_RUN)" --work $(FAULTS_DIR)/reset_x > $(FAULTS_DIR)/reset_x.log
	grep -F "FAULT: cfg_ready is x" $(FAULTS_DIR)/reset_x.log
	python3 $(CASES_DIR)/reset_bad/make_read_end_netlist.py $(RESET_NETLIST) $(FAULTS_DIR)/read_end.v
	! python3 $(SCRIPTS_DIR)/signoff_reset_x.py --netlist $(FAULTS_DIR)/read_end.v $(addprefix --model ,$(CELL_MODELS)) \
	  --simulator "$(SIM_RUN)" --work $(FAULTS_DIR)/read_end_x > $(FAULTS_DIR)/read_end_x.log
	grep -F "FAULT: scan_out[0] is x" $(FAULTS_DIR)/read_end_x.log

# the window collar's fail register stuck at its reset value
	python3 $(CASES_DIR)/bist_fault_bad/make_bad_netlist.py $(FINAL_NETLIST) $(FAULTS_DIR)/bist.v
	! python3 $(SCRIPTS_DIR)/signoff_bist_faults.py --netlist $(FAULTS_DIR)/bist.v --config $(SIGNOFF_CONFIG) \
	  $(addprefix --model ,$(CELL_MODELS)) --simulator "$(SIM_RUN)" --work $(FAULTS_DIR)/bist_faults > $(FAULTS_DIR)/bist_faults.log
	grep -F "FAULT: run2 ended" $(FAULTS_DIR)/bist_faults.log

# a Metal1 slit marker besides the chip's TopMetal2 minimum
	python3 $(CASES_DIR)/density_bad/make_bad_report.py $(SIGNOFF_OUT)/drc/density.lyrdb $(FAULTS_DIR)/density.lyrdb
	! python3 $(SCRIPTS_DIR)/signoff_density.py --report $(FAULTS_DIR)/density.lyrdb --log $(SIGNOFF_OUT)/drc/density.log \
	  > $(FAULTS_DIR)/density.log
	grep -F "FAULT: Slt.i_M1" $(FAULTS_DIR)/density.log
	@echo "own-checks-faults: every check failed on its bad input"
