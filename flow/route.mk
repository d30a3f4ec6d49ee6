# ----------------------------------------------------------------------
# route.mk: routing and finishing settings for rx_dfe
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# Layers come from fastroute.tcl and capacity from route_capacity.tcl.
# The route is judged for overflow and timing before the detailed route
# starts.
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_capacity.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export ROUTE_REPORT          = $(BUILD_DIR)/reports/global_route.rpt

# ----------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# metal patches for what the kit's deck finds and the router does not
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

# Plain fill cells only, because IHP's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
