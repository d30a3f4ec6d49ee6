# ----------------------------------------------------------------------
# fill.mk: metal and active fill of the final GDS
# ----------------------------------------------------------------------

# Included by flow/flow.mk, which sets MERGED_GDS and FINAL_GDS.

.PHONY: fill

FILL_DIR     = $(BUILD_DIR)/fill
FILL_SCRIPT  = $(PROJECT_DIR)/flow/fill.py
KIT_KLAYOUT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILLER   = $(KIT_KLAYOUT)/tech/scripts/filler.py

# The kit's filler runs in place on tiles of about 400 um, because on
# the whole die at once it takes hours. fill.py then adds fill where a
# tile is still below its density target and merges every tile's fill
# into the top cell.
$(FINAL_GDS): $(MERGED_GDS) $(FILL_SCRIPT)
	rm -rf $(FILL_DIR)
	python3 $(FILL_SCRIPT) tiles $(MERGED_GDS) $(FILL_DIR) --top rx_dfe
	cd $(FILL_DIR) && xargs -P $(THREADS) -I TILE sh -c \
	  'KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(KIT_FILLER) \
	     -rd output_file=$(FILL_DIR)/TILE.kit.gds $(FILL_DIR)/TILE.gds > TILE.log 2>&1 \
	   && python3 $(FILL_SCRIPT) extra TILE.kit.gds TILE.json TILE.fill.gds >> TILE.log 2>&1 \
	   || { tail -n 5 TILE.log; exit 255; }' < tiles.txt
	mkdir -p $(dir $@)
	python3 $(FILL_SCRIPT) merge $(MERGED_GDS) $(FILL_DIR) $@ --top rx_dfe

fill: $(FINAL_GDS)
