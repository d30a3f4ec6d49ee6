# ----------------------------------------------------------------------
# clock_structure.mk: clock structure report on the final layout
# ----------------------------------------------------------------------

# Included after flow/flow.mk and scripts/own_checks.mk, whose paths,
# libraries and capacitance scales it uses.

STRUCTURE_DIR  ?= $(BUILD_DIR)/clock_structure
STRUCTURE_SPEF  = $(STRUCTURE_DIR)/rx_dfe.spef
STRUCTURE_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

STRUCTURE_LIBS_slow = $(SLOW_LIBS)
STRUCTURE_LIBS_fast = $(FAST_LIBS)

# one session a corner: $(call clock_structure,CORNER)
define clock_structure
	STRUCTURE_LEFS="$(LEFS)" STRUCTURE_LIBS="$(STRUCTURE_LIBS_$(1))" STRUCTURE_DEF=$(FINAL_DEF) \
	  STRUCTURE_SDC=$(SDC) SIGNOFF_MODE=func STRUCTURE_RULES=$(STRUCTURE_RULES) STRUCTURE_SPEF=$(STRUCTURE_SPEF) \
	  STRUCTURE_CORNER=$(1) STRUCTURE_CAP_SCALE=$(CAP_SCALE_$(1)) \
	  STRUCTURE_REPORT=$(REPORT_DIR)/clock_structure_$(1).rpt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(PROJECT_DIR)/flow/clock_structure.tcl \
	  > $(STRUCTURE_DIR)/clock_structure_$(1).log 2>&1 \
	  || { grep -v '^\[INFO' $(STRUCTURE_DIR)/clock_structure_$(1).log | tail -n 20; exit 1; }
	grep '^clock_structure: ' $(STRUCTURE_DIR)/clock_structure_$(1).log
endef

.PHONY: clock-report

# The slow corner extracts, and the fast corner scales that extraction.
clock-report:
	@test -f $(FINAL_DEF) || { echo "clock-report: FAIL, no final DEF at $(FINAL_DEF)"; exit 1; }
	mkdir -p $(STRUCTURE_DIR) $(REPORT_DIR)
	rm -f $(STRUCTURE_SPEF) $(REPORT_DIR)/clock_structure_slow.rpt $(REPORT_DIR)/clock_structure_fast.rpt
	$(call clock_structure,slow)
	$(call clock_structure,fast)
