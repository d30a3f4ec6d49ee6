# ----------------------------------------------------------------------
# handoff.mk: abstract, timing and parasitic views for the chip
# ----------------------------------------------------------------------

.PHONY: handoff

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_WORK    = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RC_RULES        = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# capacitance unit of each corner's SPEF, the sign-off spread of the
# nominal rules
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C   = 1
CAP_SCALE_fast_1p32V_m40C = 0.88

# The SRAMs' fast view is at -55 C, so each macro takes the view of
# the corner's kind.
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(SRAMS),$(wildcard $(SRAM_DIR)/lib/$(sram)_$(firstword $(subst _, ,$(1)))_*.lib))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/rx_dfe,.gds .lef .v .sdc \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# One session a corner, so that no view mixes the corners' delays:
# $(call handoff_session,CORNER,EXTRA VIEWS)
define handoff_session
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@test $(words $(call corner_libs,$(1))) -eq $(words x $(SRAMS)) || { echo "handoff: $(1) lacks a library"; exit 1; }
	HANDOFF_CORNER=$(1) \
	HANDOFF_EXTRA="$(2)" \
	HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_LEFS="$(LEFS)" \
	HANDOFF_LIBS="$(call corner_libs,$(1))" \
	HANDOFF_DEF=$(FINAL_DEF) \
	HANDOFF_RULES=$(RC_RULES) \
	HANDOFF_SCALE=$(CAP_SCALE_$(1)) \
	HANDOFF_SDC=$(SDC) \
	SIGNOFF_MODE=func \
	  openroad -no_init -no_splash -exit -threads 1 $(PROJECT_DIR)/flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

HANDOFF_INPUTS = $(FINAL_DEF) $(SDC) $(RC_RULES) $(PROJECT_DIR)/flow/handoff.tcl $(PROJECT_DIR)/flow/handoff.mk

# The slow session also writes the abstract and the constraints.
$(HANDOFF_DIR)/rx_dfe_slow_1p08V_125C.lib $(HANDOFF_DIR)/rx_dfe_slow_1p08V_125C.spef \
  $(HANDOFF_DIR)/rx_dfe.lef $(HANDOFF_DIR)/rx_dfe.sdc &: $(HANDOFF_INPUTS)
	$(call handoff_session,slow_1p08V_125C,lef sdc)

$(HANDOFF_DIR)/rx_dfe_typ_1p20V_25C.lib $(HANDOFF_DIR)/rx_dfe_typ_1p20V_25C.spef &: $(HANDOFF_INPUTS)
	$(call handoff_session,typ_1p20V_25C)

$(HANDOFF_DIR)/rx_dfe_fast_1p32V_m40C.lib $(HANDOFF_DIR)/rx_dfe_fast_1p32V_m40C.spef &: $(HANDOFF_INPUTS)
	$(call handoff_session,fast_1p32V_m40C)

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/rx_dfe.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/rx_dfe.v: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/rx_dfe.v $@

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)
