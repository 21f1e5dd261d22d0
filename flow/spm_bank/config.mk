export DESIGN_NAME = spm_bank
export PLATFORM = asap7

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/outline.tcl
# The core of RTL freeze, 3,304 sites by 925 rows, sized then for 62% of cells, macros and taps at 1:1.4.
export OUTLINE_CORE_WIDTH = 178.416
export OUTLINE_CORE_HEIGHT = 249.75
export OUTLINE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macros_bank.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
# The channel between the pin edges of a mirrored pair carries the macros' M4 pins out and leaves
# room for the hold buffers that their inputs need. Stacked pairs stand 2 um apart.
export MACRO_PIN_CHANNEL = 6
export MACRO_STACK_GAP = 2
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/pins_bank.tcl

# TAPS AND GRID
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_partition.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/regions_bank.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
# One chain for each scan port of the package's BANK_CHAINS.
export SCAN_CHAINS = clk:4
# Names of synchronizer first stages, on which no chain may end.
export SCAN_SYNCHRONIZER_PATTERN = *sync*

# CLOCK TREE
# Without a bound on skew the builder clocked the lookup entries' write data registers, behind their
# clock gates and a further level of buffers, up to 47 ps after the mean of the port registers, against
# the 40.7 ps that the specification allows, and the hold repair put seven buffers on their inputs
# (runs/24). With a bound of 30 ps the port registers came within 28 ps of their mean (runs/25).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -buf_list {$(CTS_BUF_LIST)}

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# With a quarter of every layer kept back, the bank's global route overflowed by 52,000 tracks, while
# the router's own estimate of what detailed routing can fill gave it a fair chance to close; 15% is
# kept back instead, and detailed routing takes the rest.
export ROUTING_LAYER_RESERVE = 0.15
# Slew is repaired again after the timing repair at global route (flow/scripts/grt_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_post.tcl
# Setup and hold are repaired again on the routed layout (flow/scripts/route_again.tcl), aiming above 0
# since sign-off read the bank's setup 7.4 ps worse than the flow's final report (runs/24).
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 3
# The scan enable tree's buffers that drive a pin over 140 ps on the routed wires are made stronger.
export SCAN_ENABLE_ROUTED_SLEW = 140

# VIEWS AND SHARED SETTINGS
export SLOW_VIEW_LIBS = $(ADDITIONAL_LIBS)
export FAST_VIEW_LIBS = $(ADDITIONAL_LIBS)
export TYPICAL_VIEW_LIBS = $(ADDITIONAL_LIBS)
include $(PROJECT_ROOT)/flow/common.mk
