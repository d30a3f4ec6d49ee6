# ----------------------------------------------------------------------
# clock.mk: clock tree settings for rx_dfe
# ----------------------------------------------------------------------

# Spine, ribs and taps are placed by clock_tree.tcl, and the tree
# builder grows the leaf trees under the taps and the clock gates.
# IHP's fanout limit of 8 binds the clock tree too.
export PRE_CTS_TCL      = $(FLOW_DIR)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8

# The port budgets follow the tree, so timing is repaired only after
# the constraints are read again in clock_repair.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export CLOCK_SDC              = $(FLOW_DIR)/constraints/rx_dfe.sdc
export CLOCK_REPORT           = $(BUILD_DIR)/reports/clock_tree.rpt

# Hold into the SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
