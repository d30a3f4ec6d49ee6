# ----------------------------------------------------------------------
# antenna.mk: the kit's antenna deck, strict, on the final GDS
# ----------------------------------------------------------------------
#
# The kit's antenna deck passes a gate whose net holds a diode anywhere,
# even one that only a higher metal joins. This target makes a copy of
# the installed deck at run time in the build folder with that allowance
# taken out, so that each gate's ratio counts unless a diode of over
# 0.16 um2 lies on its own net's wiring, and runs it on the final GDS.
# Any marker fails the target.

.PHONY: antenna-strict

ANTENNA_DIR   = $(BUILD_DIR)/antenna
KIT_DECKS     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK  = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_RDB   = $(ANTENNA_DIR)/antenna_strict.lyrdb

antenna-strict: $(FINAL_GDS)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@test $$(diff $(KIT_DECKS)/antenna.drc $(ANTENNA_DECK) | grep -c '^>') -eq 4 \
	  || { echo "antenna-strict: the deck's edit did not take at all four places"; exit 1; }
	klayout -b -r $(ANTENNA_DECK) -rd input=$(FINAL_GDS) -rd topcell=rx_dfe -rd report=$(ANTENNA_RDB) \
	  > $(ANTENNA_DIR)/antenna_strict.log 2>&1 || { tail -n 20 $(ANTENNA_DIR)/antenna_strict.log; exit 1; }
	python3 $(PROJECT_DIR)/flow/antenna_count.py $(ANTENNA_RDB)

# bad inputs: the report with one marker added, and a report with no
# antenna rule, must each fail
.PHONY: antenna-strict-fault
antenna-strict-fault:
	@test -f $(ANTENNA_RDB) || { echo "antenna-strict-fault: run make antenna-strict first"; exit 1; }
	python3 $(PROJECT_DIR)/tests/cases/antenna_bad/make_bad_report.py $(ANTENNA_RDB) $(ANTENNA_DIR)/marker.lyrdb
	! python3 $(PROJECT_DIR)/flow/antenna_count.py $(ANTENNA_DIR)/marker.lyrdb
	sed '/<name>Ant\./d' $(ANTENNA_RDB) > $(ANTENNA_DIR)/no_rules.lyrdb
	! python3 $(PROJECT_DIR)/flow/antenna_count.py $(ANTENNA_DIR)/no_rules.lyrdb
	@echo "antenna-strict-fault: both bad inputs failed as required"
