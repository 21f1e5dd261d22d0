# Settings shared by every level. Each level's config.mk includes this file
# after its own settings.

# CORNERS
# Timing repair sees the slow corner for setup and the fast one for hold. The SRAMs have a typical view
# alone, which serves at both; the constraints derate it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_VIEW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEW_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_VIEW_LIBS)

# PLACEMENT
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/report_slack.tcl

# CLOCK TREE
# Repair after the tree is the hook's, since the port budgets need the constraints read again once
# the tree is built. A partition's hold reads a few ps worse inside the top than alone, so hold is
# repaired to 6 ps.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# ROUTING AND FINISH
# The platform's reserve is a quarter of every layer's tracks; a level may set its own.
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export ROUTING_LAYER_RESERVE ?= 0.25
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/route_again.tcl
export ROUTE_FURTHER_CALLS ?= 3
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_post.tcl
export SKIP_REPORT_METRICS = 1
