# ----------------------------------------------------------------------
# handoff.mk: abstract, timing and parasitic views for the chip
# ----------------------------------------------------------------------

.PHONY: handoff handoff-check

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_WORK    = $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   = func shift bist
MODEL_MODES     = func shift
SDC_CORNER      = slow_1p08V_125C
RC_RULES        = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SIGNOFF_OUT    ?= $(PROJECT_DIR)/build/signoff/rx_dfe
HANDOFF_RUN     = openroad -no_init -no_splash -exit -threads 1
HANDOFF_STA     = sta -no_init -no_splash -exit -threads 1
MODEL_DIR       = $(HANDOFF_WORK)/model
CHECK_DIR       = $(HANDOFF_WORK)/check
CHECK_SCRIPT    = $(PROJECT_DIR)/flow/handoff_check.py
LAYER_MAP       = $(PLATFORM_DIR)/sg13g2.map

# capacitance unit of each corner's SPEF, the sign-off spread of the
# nominal rules
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C   = 1
CAP_SCALE_fast_1p32V_m40C = 0.88

# ports that the shift model frees from their case analysis
FREE_func  =
FREE_shift = scan_en test_mode
FREE_bist  =

# The SRAMs' fast view is at -55 C, so each macro takes the view of
# the corner's kind.
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(SRAMS),$(wildcard $(SRAM_DIR)/lib/$(sram)_$(firstword $(subst _, ,$(1)))_*.lib))

# stem MODE_CORNER
stem_mode   = $(firstword $(subst _, ,$(1)))
stem_corner = $(patsubst $(call stem_mode,$(1))_%,%,$(1))

# Each model comes alone, for a tool that reads one library for setup
# and hold, and as a pair read with read_liberty -max and -min.
MODEL_PAIR    = max min
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/rx_dfe,.gds .lef .v _scan.txt \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef \
                    $(foreach mode,$(MODEL_MODES),_$(mode)_$(corner).lib \
                      $(foreach analysis,$(MODEL_PAIR),_$(mode)_$(corner)_$(analysis).lib))))

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

# Each corner's parasitics, timing models and constraints come from
# OpenROAD sessions of their own, so that no view mixes the corners'
# delays.
define handoff_environment
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(MODEL_DIR)
	@test $(words $(call corner_libs,$(1))) -eq $(words x $(SRAMS)) || { echo "handoff: $(1) lacks a library"; exit 1; }
	HANDOFF_CORNER=$(1) \
	HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_LEFS="$(LEFS)" \
	HANDOFF_LIBS="$(call corner_libs,$(1))" \
	HANDOFF_DEF=$(FINAL_DEF)
endef

# $(call handoff_parasitics,CORNER)
define handoff_parasitics
	$(call handoff_environment,$(1)) \
	HANDOFF_RULES=$(RC_RULES) \
	HANDOFF_SCALE=$(CAP_SCALE_$(1)) \
	  $(HANDOFF_RUN) $(PROJECT_DIR)/flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics_$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/parasitics_$(1).log; exit 1; }
endef

# $(call handoff_session,CORNER,MODE,MODEL FILE,SDC,NAME)
define handoff_session
	$(call handoff_environment,$(1)) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/rx_dfe_$(1).spef \
	HANDOFF_SDC=$(SDC) \
	HANDOFF_MODEL=$(3) \
	HANDOFF_FREE="$(FREE_$(2))" \
	HANDOFF_WRITE_SDC=$(4) \
	HANDOFF_NAME=$(5) \
	SIGNOFF_MODE=$(2) \
	  $(HANDOFF_RUN) $(PROJECT_DIR)/flow/handoff.tcl > $(HANDOFF_WORK)/$(5).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(5).log; exit 1; }
endef

# $(call port_slacks,CORNER,MODE,TABLE,SIGN-OFF FACTS)
define port_slacks
	CHECK_LIBS="$(call corner_libs,$(1))" \
	CHECK_NETLIST=$(HANDOFF_DIR)/rx_dfe.v \
	CHECK_SPEF=$(HANDOFF_DIR)/rx_dfe_$(1).spef \
	CHECK_SDC=$(HANDOFF_DIR)/rx_dfe_$(2).sdc \
	$(if $(4),CHECK_SIGNOFF_FACTS=$(4)) \
	CHECK_OUT=$(3).part \
	  $(HANDOFF_STA) $(PROJECT_DIR)/flow/handoff_timing.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -n 30 $(basename $(3)).log; exit 1; }
	mv $(3).part $(3)
endef

# $(call model_slacks,CORNER,MODE,MODEL FILE,TABLE,REFERENCE TABLE[,PAIR STEM])
# A pair stem reads PAIR STEM_max.lib with -max and PAIR STEM_min.lib
# with -min in place of the one model file.
define model_slacks
	python3 $(CHECK_SCRIPT) model-sdc --sdc $(HANDOFF_DIR)/rx_dfe_$(2).sdc --ports $(5) --out $(basename $(4)).sdc
	CHECK_LEFS="$(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/rx_dfe.lef" \
	CHECK_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(3)" \
	$(if $(6),CHECK_LIBS_MAX=$(6)_max.lib CHECK_LIBS_MIN=$(6)_min.lib) \
	CHECK_WRAPPER=$(MODEL_DIR)/wrapper.v \
	CHECK_SDC=$(basename $(4)).sdc \
	CHECK_OUT=$(4).part \
	  $(HANDOFF_RUN) $(PROJECT_DIR)/flow/handoff_model_check.tcl > $(basename $(4)).log 2>&1 \
	  || { tail -n 30 $(basename $(4)).log; exit 1; }
	mv $(4).part $(4)
endef

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rx_dfe_$(corner).spef)
VIEW_SCRIPTS  = $(SDC) $(PROJECT_DIR)/flow/handoff.tcl
SLACK_SCRIPTS = $(PROJECT_DIR)/flow/handoff_timing.tcl $(PROJECT_DIR)/flow/handoff_ports.tcl
MODEL_SCRIPTS = $(PROJECT_DIR)/flow/handoff_model_check.tcl $(PROJECT_DIR)/flow/handoff_ports.tcl $(CHECK_SCRIPT)

MODEL_STEMS   = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# kept when a single view is asked for
.SECONDARY: $(HANDOFF_SPEFS) $(MODEL_DIR)/wrapper.v $(foreach stem,$(MODEL_STEMS),$(MODEL_DIR)/rx_dfe_$(stem).written.lib \
              $(MODEL_DIR)/netlist_$(stem).tsv $(MODEL_DIR)/written_$(stem).tsv)

$(HANDOFF_DIR)/rx_dfe_%.spef: $(FINAL_DEF) $(RC_RULES) $(PROJECT_DIR)/flow/handoff_parasitics.tcl
	$(call handoff_parasitics,$*)

# one set of constraints a mode, written at the slow corner
$(HANDOFF_DIR)/rx_dfe_%.sdc: $(HANDOFF_DIR)/rx_dfe_$(SDC_CORNER).spef $(VIEW_SCRIPTS)
	$(call handoff_session,$(SDC_CORNER),$*,,1,sdc_$*)

# ----------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------

# The timer writes a model without the derates, which reads more slack
# at the ports than the netlist. Each port's arcs are raised by that
# difference, measured at the budgets: the netlist in the static timer,
# the model under a wrapper in OpenROAD. Ports that the mode holds keep
# their arcs as written.
$(MODEL_DIR)/wrapper.v: $(HANDOFF_DIR)/rx_dfe.v $(CHECK_SCRIPT)
	mkdir -p $(MODEL_DIR)
	python3 $(CHECK_SCRIPT) wrapper --netlist $< --out $@

$(MODEL_DIR)/rx_dfe_%.written.lib: $(HANDOFF_SPEFS) $(VIEW_SCRIPTS)
	$(call handoff_session,$(call stem_corner,$*),$(call stem_mode,$*),$@,0,model_$*)

$(MODEL_DIR)/netlist_%.tsv: $(HANDOFF_DIR)/rx_dfe.v $(HANDOFF_SPEFS) $(HANDOFF_DIR)/rx_dfe_func.sdc $(HANDOFF_DIR)/rx_dfe_shift.sdc $(SLACK_SCRIPTS)
	mkdir -p $(MODEL_DIR)
	$(call port_slacks,$(call stem_corner,$*),$(call stem_mode,$*),$@)

$(MODEL_DIR)/written_%.tsv: $(MODEL_DIR)/rx_dfe_%.written.lib $(MODEL_DIR)/netlist_%.tsv $(MODEL_DIR)/wrapper.v \
                            $(HANDOFF_DIR)/rx_dfe.lef $(MODEL_SCRIPTS)
	$(call model_slacks,$(call stem_corner,$*),$(call stem_mode,$*),$<,$@,$(MODEL_DIR)/netlist_$*.tsv)

$(HANDOFF_DIR)/rx_dfe_%.lib: $(MODEL_DIR)/rx_dfe_%.written.lib $(MODEL_DIR)/netlist_%.tsv $(MODEL_DIR)/written_%.tsv \
                             $(PROJECT_DIR)/flow/handoff_model.py
	python3 $(PROJECT_DIR)/flow/handoff_model.py --model $< --netlist-ports $(MODEL_DIR)/netlist_$*.tsv \
	  --model-ports $(MODEL_DIR)/written_$*.tsv --sdc $(HANDOFF_DIR)/rx_dfe_$(call stem_mode,$*).sdc \
	  --out $@ > $(MODEL_DIR)/raised_$*.txt
	head -n 1 $(MODEL_DIR)/raised_$*.txt

# The pair: outputs raised to the netlist's setup slack in the one read
# for setup (max) and to its hold slack in the one read for hold (min),
# so that neither reads the middle of the two. A pattern with the
# shorter stem is taken before rx_dfe_%.lib.
define model_pair
$(HANDOFF_DIR)/rx_dfe_%_$(1).lib: $(MODEL_DIR)/rx_dfe_%.written.lib $(MODEL_DIR)/netlist_%.tsv $(MODEL_DIR)/written_%.tsv \
                                  $(PROJECT_DIR)/flow/handoff_model.py
	python3 $(PROJECT_DIR)/flow/handoff_model.py --model $$< --netlist-ports $(MODEL_DIR)/netlist_$$*.tsv \
	  --model-ports $(MODEL_DIR)/written_$$*.tsv --sdc $(HANDOFF_DIR)/rx_dfe_$$(call stem_mode,$$*).sdc \
	  --analysis $(1) --out $$@ > $(MODEL_DIR)/raised_$$*_$(1).txt
	head -n 1 $(MODEL_DIR)/raised_$$*_$(1).txt
endef
$(foreach analysis,$(MODEL_PAIR),$(eval $(call model_pair,$(analysis))))

# ----------------------------------------------------------------------
# Abstract and scan description
# ----------------------------------------------------------------------

# pins and supply pins as placed, obstructions with the pins cut out
$(HANDOFF_DIR)/rx_dfe.lef: $(FINAL_DEF) $(PROJECT_DIR)/flow/handoff_lef.py
	mkdir -p $(HANDOFF_DIR)
	python3 $(PROJECT_DIR)/flow/handoff_lef.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --cell-lef $(filter-out $(TECH_LEF),$(LEFS)) --out $@

# chains traced through the final netlist, settings from the shift
# constraints
$(HANDOFF_DIR)/rx_dfe_scan.txt: $(FINAL_DEF) $(HANDOFF_DIR)/rx_dfe_shift.sdc $(PROJECT_DIR)/flow/handoff_scan.py
	python3 $(PROJECT_DIR)/flow/handoff_scan.py --netlist $(FINAL_DIR)/rx_dfe.v --shift-sdc $(HANDOFF_DIR)/rx_dfe_shift.sdc --out $@

# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

$(HANDOFF_DIR)/rx_dfe.gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# the final netlist, written again from the DEF with the antenna diodes
$(HANDOFF_DIR)/rx_dfe.v: $(FINAL_DEF) $(PROJECT_DIR)/flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	HANDOFF_LEFS="$(LEFS)" HANDOFF_DEF=$(FINAL_DEF) HANDOFF_NETLIST=$@ \
	  openroad -no_init -no_splash -exit -threads 1 $(PROJECT_DIR)/flow/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	grep -c sg13g2_antennanp $@

handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

CHECK_REPORT = $(CHECK_DIR)/handoff_check.rpt
CHECK_TABLES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_DIR)/ports_$(mode)_$(corner).tsv)) \
               $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_DIR)/model_$(mode)_$(corner).tsv \
                 $(CHECK_DIR)/pair_$(mode)_$(corner).tsv))

# netlist, parasitics and constraints in the static timer as the chip
# reads them, one session a mode and corner
$(CHECK_DIR)/ports_%.tsv: $(HANDOFF_VIEWS) $(SLACK_SCRIPTS)
	mkdir -p $(CHECK_DIR)
	$(call port_slacks,$(call stem_corner,$*),$(call stem_mode,$*),$@,$(SIGNOFF_OUT)/timing/$(call stem_mode,$*)/$(call stem_corner,$*)/sta.tsv)

# abstract and timing model under a wrapper in OpenROAD, beside the
# kit's views
$(CHECK_DIR)/model_%.tsv: $(CHECK_DIR)/ports_%.tsv $(MODEL_DIR)/wrapper.v $(MODEL_SCRIPTS)
	$(call model_slacks,$(call stem_corner,$*),$(call stem_mode,$*),$(HANDOFF_DIR)/rx_dfe_$*.lib,$@,$<)

# the pair, read with -max and -min
$(CHECK_DIR)/pair_%.tsv: $(CHECK_DIR)/ports_%.tsv $(MODEL_DIR)/wrapper.v $(MODEL_SCRIPTS)
	$(call model_slacks,$(call stem_corner,$*),$(call stem_mode,$*),,$@,$<,$(HANDOFF_DIR)/rx_dfe_$*)

# Every view is read back, and any problem fails the target.
handoff-check: $(CHECK_TABLES)
	python3 $(CHECK_SCRIPT) summary --views $(HANDOFF_DIR) --check $(CHECK_DIR) --work $(HANDOFF_WORK) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --netlist $(FINAL_DIR)/rx_dfe.v --pins $(PIN_FILE) --layer-map $(LAYER_MAP) \
	  --signoff $(SIGNOFF_OUT)/timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --model-modes $(MODEL_MODES) --out $(CHECK_REPORT)

# A bad pair must fail the read-back: the one model, whose tck outputs
# read the middle of their late and early delays, given as both the -max
# and the -min model of the func mode at the slow corner.
PAIR_FAULT_DIR    = $(HANDOFF_WORK)/pair_fault
PAIR_FAULT_STEM   = func_$(SDC_CORNER)

.PHONY: handoff-pair-fault
handoff-pair-fault: $(CHECK_TABLES)
	rm -rf $(PAIR_FAULT_DIR) && mkdir -p $(PAIR_FAULT_DIR)/views
	cp $(CHECK_TABLES) $(PAIR_FAULT_DIR)/
	for analysis in $(MODEL_PAIR); do \
	  sed "s/^library (\([^)]*\))/library (\1_$$analysis)/" $(HANDOFF_DIR)/rx_dfe_$(PAIR_FAULT_STEM).lib \
	    > $(PAIR_FAULT_DIR)/views/rx_dfe_$(PAIR_FAULT_STEM)_$$analysis.lib || exit 1; \
	done
	$(call model_slacks,$(SDC_CORNER),func,,$(PAIR_FAULT_DIR)/pair_$(PAIR_FAULT_STEM).tsv,$(CHECK_DIR)/ports_$(PAIR_FAULT_STEM).tsv,$(PAIR_FAULT_DIR)/views/rx_dfe_$(PAIR_FAULT_STEM))
	! python3 $(CHECK_SCRIPT) summary --views $(HANDOFF_DIR) --check $(PAIR_FAULT_DIR) --work $(HANDOFF_WORK) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --netlist $(FINAL_DIR)/rx_dfe.v --pins $(PIN_FILE) --layer-map $(LAYER_MAP) \
	  --signoff $(SIGNOFF_OUT)/timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --model-modes $(MODEL_MODES) --out $(PAIR_FAULT_DIR)/handoff_check.rpt
	grep '^PROBLEM pair func $(SDC_CORNER) tdr_tdo' $(PAIR_FAULT_DIR)/handoff_check.rpt
	@echo "handoff-pair-fault: the read-back failed on the bad pair as required"

# A bad abstract must fail the read-back too: the views with a LEF whose
# first pin on the north edge lies 1 um further east than in the GDS, and
# with one whose first two pins on the north edge have their shapes
# exchanged, so that each lies on the other's label.
LEF_FAULT_DIR = $(HANDOFF_WORK)/lef_fault

.PHONY: handoff-lef-fault
handoff-lef-fault: $(CHECK_TABLES)
	rm -rf $(LEF_FAULT_DIR) && mkdir -p $(LEF_FAULT_DIR)/views
	for view in $(filter-out %.lef,$(HANDOFF_VIEWS)); do ln -s $$view $(LEF_FAULT_DIR)/views/ || exit 1; done
	python3 $(CHECK_SCRIPT) move-pin --lef $(HANDOFF_DIR)/rx_dfe.lef --edge north --dx 1.0 --out $(LEF_FAULT_DIR)/views/rx_dfe.lef \
	  > $(LEF_FAULT_DIR)/moved.txt
	! python3 $(CHECK_SCRIPT) summary --views $(LEF_FAULT_DIR)/views --check $(CHECK_DIR) --work $(HANDOFF_WORK) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --netlist $(FINAL_DIR)/rx_dfe.v --pins $(PIN_FILE) --layer-map $(LAYER_MAP) \
	  --signoff $(SIGNOFF_OUT)/timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --model-modes $(MODEL_MODES) --out $(LEF_FAULT_DIR)/handoff_check.rpt
	grep "^PROBLEM LEF pin $$(cat $(LEF_FAULT_DIR)/moved.txt) .* has no equal pin shape in the GDS" $(LEF_FAULT_DIR)/handoff_check.rpt
	python3 $(CHECK_SCRIPT) move-pin --lef $(HANDOFF_DIR)/rx_dfe.lef --edge north --swap --out $(LEF_FAULT_DIR)/views/rx_dfe.lef \
	  > $(LEF_FAULT_DIR)/swapped.txt
	! python3 $(CHECK_SCRIPT) summary --views $(LEF_FAULT_DIR)/views --check $(CHECK_DIR) --work $(HANDOFF_WORK) \
	  --def $(FINAL_DEF) --gds $(FINAL_GDS) --netlist $(FINAL_DIR)/rx_dfe.v --pins $(PIN_FILE) --layer-map $(LAYER_MAP) \
	  --signoff $(SIGNOFF_OUT)/timing --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --model-modes $(MODEL_MODES) --out $(LEF_FAULT_DIR)/handoff_check_swapped.rpt
	grep "^PROBLEM LEF pin $$(cat $(LEF_FAULT_DIR)/swapped.txt) .*: the GDS labels it" $(LEF_FAULT_DIR)/handoff_check_swapped.rpt
	@echo "handoff-lef-fault: the read-back failed on both bad abstracts as required"

# ----------------------------------------------------------------------
# Fill and timing
# ----------------------------------------------------------------------

# The fill lies in the GDS only, and the sign-off and hand-off
# extraction does not see it. The hand-off netlist is timed again with
# every capacitance of its parasitics raised: by 1.11, the plate
# estimate of the fill's share, and by 1.25, which leaves room for the
# fringe terms; and with parasitics extracted from the final layout with
# every fill rectangle of Metal1 to TopMetal1 added as grounded metal,
# which bounds the floating fill's capacitance from above.
FILL_CAP_SCALES = 1.11 1.25
FILL_EXTRACTED  = extracted
FILL_MODES      = func shift
FILL_CORNERS    = slow_1p08V_125C fast_1p32V_m40C
FILL_DIR        = $(HANDOFF_WORK)/fill
FILL_REPORT     = $(FILL_DIR)/fill_margin.rpt
FILL_RECTS      = $(FILL_DIR)/fill_rects.txt
FILL_NOMINAL    = $(FILL_DIR)/$(FILL_EXTRACTED)_nominal.spef
FILL_OWN_NOMINAL = $(HANDOFF_DIR)/rx_dfe_typ_1p20V_25C.spef
FILL_COLUMNS    = $(FILL_CAP_SCALES) $(FILL_EXTRACTED)
FILL_TABLES     = $(foreach column,$(FILL_COLUMNS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
                    $(FILL_DIR)/ports_$(column)_$(mode)_$(corner).tsv)))

.PHONY: fill-margin fill-margin-fault
.SECONDARY: $(foreach column,$(FILL_COLUMNS),$(foreach corner,$(FILL_CORNERS),$(FILL_DIR)/$(column)_$(corner).spef)) \
            $(FILL_RECTS) $(FILL_NOMINAL)

# $(call fill_spef,SCALE,CORNER): the capacitance unit raised
define fill_spef
$(FILL_DIR)/$(1)_$(2).spef: $(HANDOFF_DIR)/rx_dfe_$(2).spef $(PROJECT_DIR)/flow/fill_margin.py
	mkdir -p $(FILL_DIR)
	python3 $(PROJECT_DIR)/flow/fill_margin.py scale --spef $$< --factor $(1) --out $$@
endef

# the fill rectangles of the final GDS
$(FILL_RECTS): $(FINAL_GDS) $(PROJECT_DIR)/flow/fill_margin.py
	mkdir -p $(FILL_DIR)
	python3 $(PROJECT_DIR)/flow/fill_margin.py rects --gds $< --top rx_dfe --out $@

# one extraction with the fill, at the kit's nominal rules
$(FILL_NOMINAL): $(FINAL_DEF) $(FILL_RECTS) $(RC_RULES) $(PROJECT_DIR)/flow/fill_parasitics.tcl
	FILL_LEFS="$(LEFS)" FILL_DEF=$(FINAL_DEF) FILL_RECTS=$(FILL_RECTS) FILL_RULES=$(RC_RULES) FILL_SPEF=$@.part.spef \
	  $(HANDOFF_RUN) $(PROJECT_DIR)/flow/fill_parasitics.tcl > $(FILL_DIR)/fill_parasitics.log 2>&1 \
	  || { tail -n 30 $(FILL_DIR)/fill_parasitics.log; exit 1; }
	mv $@.part.spef $@

# each corner's from it, through the capacitance unit as the hand-off's
define fill_extracted_spef
$(FILL_DIR)/$(FILL_EXTRACTED)_$(1).spef: $(FILL_NOMINAL) $(PROJECT_DIR)/flow/fill_margin.py
	python3 $(PROJECT_DIR)/flow/fill_margin.py scale --spef $$< --factor $(CAP_SCALE_$(1)) --out $$@
endef

# $(call fill_ports,COLUMN,MODE,CORNER): the netlist timed with it
define fill_ports
$(FILL_DIR)/ports_$(1)_$(2)_$(3).tsv: $(FILL_DIR)/$(1)_$(3).spef $(HANDOFF_VIEWS) $(SLACK_SCRIPTS)
	CHECK_LIBS="$(call corner_libs,$(3))" \
	CHECK_NETLIST=$(HANDOFF_DIR)/rx_dfe.v \
	CHECK_SPEF=$$< \
	CHECK_SDC=$(HANDOFF_DIR)/rx_dfe_$(2).sdc \
	CHECK_OUT=$$@.part \
	  $(HANDOFF_STA) $(PROJECT_DIR)/flow/handoff_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 30 $$(basename $$@).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach scale,$(FILL_CAP_SCALES),$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_spef,$(scale),$(corner)))))
$(foreach corner,$(FILL_CORNERS),$(eval $(call fill_extracted_spef,$(corner))))
$(foreach column,$(FILL_COLUMNS),$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(eval $(call fill_ports,$(column),$(mode),$(corner))))))

fill-margin: $(FILL_TABLES) $(FILL_NOMINAL) $(FILL_OWN_NOMINAL) $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(CHECK_DIR)/ports_$(mode)_$(corner).tsv))
	python3 $(PROJECT_DIR)/flow/fill_margin.py compare --check $(CHECK_DIR) --fill $(FILL_DIR) --scales $(FILL_CAP_SCALES) \
	  --extracted $(FILL_EXTRACTED) --own-spef $(FILL_OWN_NOMINAL) --fill-spef $(FILL_NOMINAL) \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --out $(FILL_REPORT)

# bad inputs: a raised table without its worst hold slack, one with a
# negative slack, a table with the fill extracted and a negative hold
# slack, a SPEF without its capacitance unit and the GDS from before the
# fill must each fail
fill-margin-fault: $(FILL_TABLES) $(FILL_NOMINAL) $(FILL_OWN_NOMINAL) $(MERGED_GDS)
	rm -rf $(FILL_DIR)/fault && mkdir -p $(FILL_DIR)/fault
	cp $(FILL_TABLES) $(FILL_DIR)/fault/
	sed -i '/^worst\thold/d' $(FILL_DIR)/fault/ports_$(lastword $(FILL_CAP_SCALES))_func_$(lastword $(FILL_CORNERS)).tsv
	! python3 $(PROJECT_DIR)/flow/fill_margin.py compare --check $(CHECK_DIR) --fill $(FILL_DIR)/fault --scales $(FILL_CAP_SCALES) \
	  --extracted $(FILL_EXTRACTED) --own-spef $(FILL_OWN_NOMINAL) --fill-spef $(FILL_NOMINAL) \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --out $(FILL_DIR)/fault/missing.rpt
	cp $(FILL_TABLES) $(FILL_DIR)/fault/
	sed -i 's/^worst\tsetup\t.*/worst\tsetup\t-0.0010/' $(FILL_DIR)/fault/ports_$(firstword $(FILL_CAP_SCALES))_shift_$(firstword $(FILL_CORNERS)).tsv
	! python3 $(PROJECT_DIR)/flow/fill_margin.py compare --check $(CHECK_DIR) --fill $(FILL_DIR)/fault --scales $(FILL_CAP_SCALES) \
	  --extracted $(FILL_EXTRACTED) --own-spef $(FILL_OWN_NOMINAL) --fill-spef $(FILL_NOMINAL) \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --out $(FILL_DIR)/fault/negative.rpt
	cp $(FILL_TABLES) $(FILL_DIR)/fault/
	sed -i 's/^worst\thold\t.*/worst\thold\t-0.0010/' $(FILL_DIR)/fault/ports_$(FILL_EXTRACTED)_func_$(lastword $(FILL_CORNERS)).tsv
	! python3 $(PROJECT_DIR)/flow/fill_margin.py compare --check $(CHECK_DIR) --fill $(FILL_DIR)/fault --scales $(FILL_CAP_SCALES) \
	  --extracted $(FILL_EXTRACTED) --own-spef $(FILL_OWN_NOMINAL) --fill-spef $(FILL_NOMINAL) \
	  --modes $(FILL_MODES) --corners $(FILL_CORNERS) --out $(FILL_DIR)/fault/extracted.rpt
	head -n 20 $(HANDOFF_DIR)/rx_dfe_$(firstword $(FILL_CORNERS)).spef | grep -v '^\*C_UNIT' > $(FILL_DIR)/fault/no_unit.spef
	! python3 $(PROJECT_DIR)/flow/fill_margin.py scale --spef $(FILL_DIR)/fault/no_unit.spef --factor 1.11 \
	  --out $(FILL_DIR)/fault/no_unit_raised.spef
	! python3 $(PROJECT_DIR)/flow/fill_margin.py rects --gds $(MERGED_GDS) --top rx_dfe --out $(FILL_DIR)/fault/no_fill.txt
	@echo "fill-margin-fault: the five bad inputs failed as required"
